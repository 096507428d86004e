// Descriptor intake

module ccs_intake
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           cfg_valid,
  input  logic           cfg_enable,
  input  logic           banks_cleared,

  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [127:0]   desc_data,

  input  logic [STEPS-1:0] step_active,
  output logic [6:0]     next_id,
  output logic           accept_valid,
  output logic [6:0]     accept_id,

  output logic           write_request,
  output logic [6:0]     write_id,
  output logic [127:0]   write_record,
  input  logic           write_grant,

  output logic [7:0]     init_valid,
  output logic [6:0]     init_row,
  output logic [10:0]    init_lap,
  output logic [7:0]     init_size,
  output logic [3:0]     init_deps,
  input  logic [7:0]     init_taken,

  output logic           init_done_valid,
  output logic [6:0]     init_done_id,
  output logic           init_done_malformed
);

  localparam int MAX_CHUNKS = CHUNK_SLOTS / STEPS;

  typedef struct packed {
    logic [127:0] data;
    logic [6:0]   id;
    logic [10:0]  lap;
  } held_step_t;

  // Allocate sequence numbers
  logic [SEQ_W-1:0] sequence_q;
  logic             ready_q;
  logic             fire;
  held_step_t       skid_q;
  logic             skid_valid_q;
  logic             skid_move;

  assign fire = desc_valid & ready_q;
  assign desc_ready = ready_q;
  assign next_id = sequence_q[6:0];
  assign accept_valid = fire;
  assign accept_id = sequence_q[6:0];

  // Hold the descriptor until the write buffer has room
  logic [1:0]  buffer_count_q;
  held_step_t  buffer_first_q;
  held_step_t  buffer_second_q;
  logic        buffer_pop;

  assign skid_move = skid_valid_q && (buffer_count_q != 2'd2 || buffer_pop);

  logic skid_clk;

  ccs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(fire | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else begin
      skid_q.data <= desc_data;
      skid_q.id <= sequence_q[6:0];
      skid_q.lap <= sequence_q[SEQ_W-1:7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (fire) begin
        sequence_q <= sequence_q + 18'd1;
      end
      skid_valid_q <= fire | (skid_valid_q & ~skid_move);
      ready_q <= cfg_valid & cfg_enable & banks_cleared & ~fire & ~(skid_valid_q & ~skid_move)
               & ~step_active[sequence_q[6:0]];
    end
  end

  // Queue records for the step table
  logic first_load;
  logic second_load;
  logic first_clk;
  logic second_clk;
  logic to_first;

  assign to_first = buffer_count_q == 2'd0 || (buffer_count_q == 2'd1 && buffer_pop);
  assign first_load = buffer_pop | (skid_move & to_first);
  assign second_load = skid_move & ~to_first;

  ccs_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  ccs_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      buffer_first_q <= '0;
    end else begin
      buffer_first_q <= (skid_move && to_first) ? skid_q : buffer_second_q;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      buffer_second_q <= '0;
    end else begin
      buffer_second_q <= skid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_count_q + {1'b0, skid_move} - {1'b0, buffer_pop};
    end
  end

  // Check the descriptor fields
  held_step_t  head;
  logic [7:0]  head_size;
  logic [3:0]  head_count;
  logic [3:0]  head_deps;
  logic        head_malformed;

  assign head = buffer_first_q;
  assign head_size = head.data[DESC_SIZE_LSB +: 8];
  assign head_count = head.data[DESC_COUNT_LSB +: 4];
  assign head_deps = head.data[DESC_DEPS_LSB +: 4];
  assign head_malformed = head_size == '0 || head_count == '0 || 32'(head_count) > MAX_CHUNKS
                       || head_deps > 4'd8 || head.data[127:DESC_RESERVED_LSB] != '0;

  // Write the record while no INITs are outstanding
  logic       init_busy_q;
  logic [7:0] init_pending_q;

  assign write_request = (buffer_count_q != 2'd0) & ~init_busy_q;
  assign write_id = head.id;
  assign write_record = {13'd0, head.lap, head.data[103:0]};
  assign buffer_pop = write_request & write_grant;

  // Find the banks of the new step's chunks
  logic [7:0] head_banks;

  always_comb begin
    head_banks = '0;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      if (4'(c) < head_count) begin
        head_banks[slot_bank(CHUNK_SLOTS, head.id[3:0], 3'(c))] = 1'b1;
      end
    end
  end

  // Send one INIT per chunk, each to its own bank
  logic [6:0]  init_id_q;
  logic [10:0] init_lap_q;
  logic [7:0]  init_size_q;
  logic [3:0]  init_deps_q;
  logic [7:0]  init_remaining;

  assign init_valid = init_pending_q;
  assign init_remaining = init_pending_q & ~init_taken;
  assign init_row = slot_row(CHUNK_SLOTS, init_id_q);
  assign init_lap = init_lap_q;
  assign init_size = init_size_q;
  assign init_deps = init_deps_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= 1'b0;
      init_pending_q <= '0;
      init_id_q <= '0;
      init_lap_q <= '0;
      init_size_q <= '0;
      init_deps_q <= '0;
    end else if (buffer_pop && !head_malformed) begin
      init_busy_q <= 1'b1;
      init_pending_q <= head_banks;
      init_id_q <= head.id;
      init_lap_q <= head.lap;
      init_size_q <= head_size;
      init_deps_q <= head_deps;
    end else begin
      init_pending_q <= init_remaining;
      init_busy_q <= init_remaining != '0;
    end
  end

  // Mark the step initialized when its last INIT lands
  logic [1:0]  done_valid_q;
  logic [6:0]  done_id_q [2];
  logic [1:0]  done_malformed_q;
  logic        last_taken;

  assign last_taken = init_busy_q & (init_remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
      done_id_q[0] <= '0;
      done_id_q[1] <= '0;
      done_malformed_q <= '0;
    end else begin
      done_valid_q[0] <= last_taken | (buffer_pop & head_malformed);
      done_id_q[0] <= last_taken ? init_id_q : head.id;
      done_malformed_q[0] <= ~last_taken;
      done_valid_q[1] <= done_valid_q[0];
      done_id_q[1] <= done_id_q[0];
      done_malformed_q[1] <= done_malformed_q[0];
    end
  end

  assign init_done_valid = done_valid_q[1];
  assign init_done_id = done_id_q[1];
  assign init_done_malformed = done_malformed_q[1];

endmodule
