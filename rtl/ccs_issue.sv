// Issue pipeline

module ccs_issue
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic [11:0]    now,

  input  logic           pick_valid,
  input  logic [6:0]     pick_id,
  input  logic [2:0]     pick_index,
  output logic           pick_enable,

  input  logic [6:0]     reissue_id,
  input  logic [2:0]     reissue_index,
  input  logic [2:0]     reissue_attempt,
  input  logic [2:0]     reissue_rail,
  input  logic           reissue_take,
  output logic           reissue_busy,
  output logic           reissue_pop,
  input  logic           any_room,

  output logic           table_request,
  output logic [6:0]     table_id,
  input  logic           table_grant,
  input  issue_record_t  table_record,
  input  logic           table_write,
  input  logic [6:0]     table_write_id,
  input  issue_record_t  table_write_record,

  output logic           choose_valid,
  output logic [7:0]     choose_size,
  output logic           choose_reissue,
  output logic [2:0]     choose_old_rail,
  input  logic [7:0]     chosen,

  output logic           return_valid,
  output logic [6:0]     return_id,
  output logic [2:0]     return_index,

  output logic [7:0]     reserve_now,
  output logic           reserve_next_valid,
  output logic [2:0]     reserve_next_bank,
  output logic [6:0]     reserve_next_row,
  output logic [7:0]     issue_write_valid,
  output logic [6:0]     issue_write_row,
  output logic [2:0]     issue_write_rail,
  output logic [2:0]     issue_write_attempt,
  output logic [11:0]    issue_write_tick,

  input  logic           dropped_valid,
  input  logic [2:0]     dropped_rail,
  input  logic [6:0]     dropped_id,
  input  logic [2:0]     dropped_index,
  input  logic [2:0]     dropped_attempt,
  output logic [7:0]     skid_dropped,

  output logic [7:0]     issue_valid,
  input  logic [7:0]     issue_ready,
  output logic [95:0]    issue_data [8],
  output logic [7:0]     issue_fire,

  output logic [15:0]    held_valid,
  output logic [6:0]     held_id [16]
);

  localparam int CACHE_ENTRIES = 4;

  typedef struct packed {
    logic        valid;
    logic [6:0]  id;
    logic [2:0]  index;
    logic [2:0]  attempt;
    logic        reissue;
    logic [2:0]  old_rail;
  } chunk_t;

  // Register the pick or a reissue
  chunk_t        pick_q;
  chunk_t        choose_q;
  logic          choose_read_q;
  logic          choose_hit_q;
  logic          choose_refused_q;
  issue_record_t choose_record_q;

  assign pick_enable = any_room & ~reissue_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else if (reissue_take) begin
      pick_q.valid <= 1'b1;
      pick_q.id <= reissue_id;
      pick_q.index <= reissue_index;
      pick_q.attempt <= reissue_attempt;
      pick_q.reissue <= 1'b1;
      pick_q.old_rail <= reissue_rail;
    end else begin
      pick_q.valid <= pick_valid & pick_enable;
      pick_q.id <= pick_id;
      pick_q.index <= pick_index;
      pick_q.attempt <= '0;
      pick_q.reissue <= 1'b0;
      pick_q.old_rail <= '0;
    end
  end

  // Look up the record cache
  logic [CACHE_ENTRIES-1:0] cache_valid_q;
  logic [6:0]               cache_id_q [CACHE_ENTRIES];
  issue_record_t            cache_record_q [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] cache_hit;
  issue_record_t            hit_record;
  logic                     hit;

  logic                     forward;

  always_comb begin
    hit_record = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      cache_hit[e] = cache_valid_q[e] && cache_id_q[e] == pick_q.id;
      if (cache_hit[e]) begin
        hit_record = hit_record | cache_record_q[e];
      end
    end
  end

  // Reuse the record that the table returns for the chunk ahead
  assign forward = choose_read_q & (choose_q.id == pick_q.id);
  assign hit = (cache_hit != '0) | forward;

  assign table_request = pick_q.valid & ~hit;
  assign table_id = pick_q.id;

  // Carry the chunk to the rail choice

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_q <= '0;
      choose_read_q <= 1'b0;
      choose_hit_q <= 1'b0;
      choose_refused_q <= 1'b0;
      choose_record_q <= '0;
    end else begin
      choose_q <= pick_q;
      choose_read_q <= table_request & table_grant;
      choose_hit_q <= hit;
      choose_refused_q <= ~hit & ~table_grant;
      choose_record_q <= forward ? table_record : hit_record;
    end
  end

  // Take the record from the cache or the table
  issue_record_t record;

  assign record = choose_hit_q ? choose_record_q : table_record;

  assign choose_valid = choose_q.valid & ~choose_refused_q;
  assign choose_size = record.size;
  assign choose_reissue = choose_q.reissue;
  assign choose_old_rail = choose_q.old_rail;

  // Fill the cache after a table read or an intake write
  logic [1:0]    fill_pointer_q;
  logic          fill;
  logic          read_fill;
  logic [6:0]    fill_id;
  issue_record_t fill_record;
  logic       already_cached;
  logic [CACHE_ENTRIES-1:0] invalidate;

  always_comb begin
    already_cached = 1'b0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (cache_valid_q[e] && cache_id_q[e] == choose_q.id) begin
        already_cached = 1'b1;
      end
      invalidate[e] = table_write && cache_id_q[e] == table_write_id;
    end
  end

  // An intake write replaces any cached copy of its row, so that a reused id never sees the old
  // record.
  assign read_fill = choose_valid & ~choose_hit_q & ~already_cached;
  assign fill = read_fill | table_write;
  assign fill_id = table_write ? table_write_id : choose_q.id;
  assign fill_record = table_write ? table_write_record : table_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer_q <= '0;
      cache_valid_q <= '0;
    end else begin
      cache_valid_q <= cache_valid_q & ~invalidate;
      if (fill) begin
        cache_valid_q[fill_pointer_q] <= 1'b1;
        fill_pointer_q <= fill_pointer_q + 2'd1;
      end
    end
  end

  // Gate each cache entry on its fill
  for (genvar e = 0; e < CACHE_ENTRIES; e++) begin : g_cache
    logic          entry_clk;
    logic [6:0]    id_q;
    issue_record_t record_q;

    ccs_clock_gate u_gate (
      .clk(clk),
      .enable((fill && fill_pointer_q == 2'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        id_q <= '0;
        record_q <= '0;
      end else begin
        id_q <= fill_id;
        record_q <= fill_record;
      end
    end

    assign cache_id_q[e] = id_q;
    assign cache_record_q[e] = record_q;
  end

  // Register the chosen rail and the payload
  logic          payload_valid_q;
  logic [7:0]    payload_rail_q;
  logic [6:0]    payload_id_q;
  logic [2:0]    payload_bank_q;
  logic [2:0]    payload_index_q;
  logic [2:0]    payload_attempt_q;
  issue_record_t payload_record_q;
  logic          chosen_any;
  logic [2:0]    chosen_number;

  assign chosen_any = chosen != '0;

  always_comb begin
    chosen_number = '0;
    for (int r = 0; r < 8; r++) begin
      if (chosen[r]) begin
        chosen_number = chosen_number | 3'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_valid_q <= 1'b0;
      payload_rail_q <= '0;
      payload_id_q <= '0;
      payload_bank_q <= '0;
      payload_index_q <= '0;
      payload_attempt_q <= '0;
      payload_record_q <= '0;
    end else begin
      payload_valid_q <= chosen_any;
      payload_rail_q <= chosen;
      payload_id_q <= choose_q.id;
      payload_bank_q <= slot_bank(CHUNK_SLOTS, choose_q.id[3:0], choose_q.index);
      payload_index_q <= choose_q.index;
      payload_attempt_q <= choose_q.attempt;
      payload_record_q <= record;
    end
  end

  // Return a chunk that found no rail
  logic       return_valid_q;
  logic [6:0] return_id_q;
  logic [2:0] return_index_q;
  logic       busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_id_q <= '0;
      return_index_q <= '0;
      busy_q <= 1'b0;
    end else begin
      return_valid_q <= choose_q.valid & ~choose_q.reissue & ~chosen_any;
      return_id_q <= choose_q.id;
      return_index_q <= choose_q.index;
      if (reissue_take) begin
        busy_q <= 1'b1;
      end else if (choose_q.valid && choose_q.reissue) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign return_valid = return_valid_q;
  assign return_id = return_id_q;
  assign return_index = return_index_q;
  assign reissue_busy = busy_q;
  assign reissue_pop = choose_q.valid & choose_q.reissue & chosen_any;

  // Reserve the bank's write slot for the ISSUE write
  logic [2:0]  choice_bank;
  logic [6:0]  choice_row;
  logic [11:0] choice_tick_q;
  logic        next_valid_q;
  logic [2:0]  next_bank_q;
  logic [6:0]  next_row_q;
  logic [2:0]  next_rail_q;
  logic [2:0]  next_attempt_q;
  logic [11:0] next_tick_q;
  logic        write_valid_q;
  logic [2:0]  write_bank_q;
  logic [6:0]  write_row_q;
  logic [2:0]  write_rail_q;
  logic [2:0]  write_attempt_q;
  logic [11:0] write_tick_q;
  logic [2:0]  payload_rail_number_q;

  assign choice_bank = payload_bank_q;
  assign choice_row = slot_row(CHUNK_SLOTS, payload_id_q);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reserve_now[b] = payload_valid_q && choice_bank == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_tick_q <= '0;
      payload_rail_number_q <= '0;
      next_valid_q <= 1'b0;
      next_bank_q <= '0;
      next_row_q <= '0;
      next_rail_q <= '0;
      next_attempt_q <= '0;
      next_tick_q <= '0;
      write_valid_q <= 1'b0;
      write_bank_q <= '0;
      write_row_q <= '0;
      write_rail_q <= '0;
      write_attempt_q <= '0;
      write_tick_q <= '0;
    end else begin
      choice_tick_q <= now;
      payload_rail_number_q <= chosen_number;
      next_valid_q <= payload_valid_q;
      next_bank_q <= choice_bank;
      next_row_q <= choice_row;
      next_rail_q <= payload_rail_number_q;
      next_attempt_q <= payload_attempt_q;
      next_tick_q <= choice_tick_q;
      write_valid_q <= next_valid_q;
      write_bank_q <= next_bank_q;
      write_row_q <= next_row_q;
      write_rail_q <= next_rail_q;
      write_attempt_q <= next_attempt_q;
      write_tick_q <= next_tick_q;
    end
  end

  assign reserve_next_valid = next_valid_q;
  assign reserve_next_bank = next_bank_q;
  assign reserve_next_row = next_row_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      issue_write_valid[b] = write_valid_q && write_bank_q == 3'(b);
    end
  end

  assign issue_write_row = write_row_q;
  assign issue_write_rail = write_rail_q;
  assign issue_write_attempt = write_attempt_q;
  assign issue_write_tick = write_tick_q;

  // Build the issue word
  logic [95:0] issue_word;
  logic [47:0] offset;

  assign offset = 48'(payload_record_q.size) * 48'(payload_index_q);

  always_comb begin
    issue_word[47:0] = payload_record_q.base + offset;
    issue_word[55:48] = payload_record_q.size;
    issue_word[71:56] = payload_record_q.peer;
    issue_word[78:72] = payload_id_q;
    issue_word[89:79] = payload_record_q.lap;
    issue_word[92:90] = payload_index_q;
    issue_word[95:93] = payload_attempt_q;
  end

  // Rail issue registers
  for (genvar r = 0; r < 8; r++) begin : g_rail
    ccs_issue_rail #(
      .RAIL(3'(r))
    ) u_rail (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .load_valid(payload_valid_q & payload_rail_q[r]),
      .load_data(issue_word),
      .dropped_valid(dropped_valid),
      .dropped_rail(dropped_rail),
      .dropped_id(dropped_id),
      .dropped_index(dropped_index),
      .dropped_attempt(dropped_attempt),
      .skid_dropped(skid_dropped[r]),
      .issue_valid(issue_valid[r]),
      .issue_ready(issue_ready[r]),
      .issue_data(issue_data[r]),
      .issue_fire(issue_fire[r]),
      .out_held(held_valid[r]),
      .out_id(held_id[r]),
      .skid_held(held_valid[r + 8]),
      .skid_id(held_id[r + 8])
    );
  end

endmodule
