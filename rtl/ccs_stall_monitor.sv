// Stall monitor

module ccs_stall_monitor
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [15:0]    cfg_prescale,
  input  logic [10:0]    cfg_timeout [8],
  output logic [11:0]    now,

  output logic [6:0]     scan_row [8],
  output logic [7:0]     scan_force,
  input  logic [7:0]     scan_taken,
  input  logic [7:0]     read_completion,
  input  logic [7:0]     read_wasted,
  input  logic [7:0]     scan_result_valid,
  input  logic [6:0]     scan_result_row [8],
  input  scan_view_t     scan_result_entry [8],

  output logic [7:0]     timeout_valid,
  output logic [6:0]     timeout_row [8],
  output logic [2:0]     timeout_attempt [8],
  output logic [10:0]    timeout_lap [8],
  output logic [7:0]     timeout_requeue,
  input  logic [7:0]     timeout_taken,
  output logic           reissue_room,

  input  logic [7:0]     expired_valid,
  input  logic [6:0]     expired_id [8],
  input  logic [2:0]     expired_index [8],
  input  logic [2:0]     expired_attempt [8],
  input  logic [2:0]     expired_rail [8],
  input  logic [7:0]     expired_size [8],
  input  logic [7:0]     expired_give_up,
  input  logic [7:0]     expired_reissue,
  input  logic [7:0]     expired_first,

  output logic           dropped_valid,
  output logic [6:0]     dropped_id,
  output logic [2:0]     dropped_index,
  output logic [2:0]     dropped_attempt,
  output logic [2:0]     dropped_rail,
  output logic           dropped_give_up,
  output logic           give_up_pending,

  output logic           reissue_valid,
  output logic [6:0]     reissue_id,
  output logic [2:0]     reissue_index,
  output logic [2:0]     reissue_attempt,
  output logic [2:0]     reissue_rail,
  output logic [7:0]     reissue_size,
  input  logic           reissue_pop
);

  localparam int ROWS = CHUNK_SLOTS / 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_SPARE = 8;
  // Force a scan read after this many dropped completions. A full sweep then takes under 2048
  // cycles, so an issued entry is always seen before its 12-bit tick wraps.
  localparam int STARVE_LIMIT = 2048 / ROWS - 2;

  // Count ticks
  logic [15:0] prescale_q;
  logic [11:0] now_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      now_q <= '0;
    end else if (prescale_q >= cfg_prescale) begin
      prescale_q <= '0;
      now_q <= now_q + 12'd1;
    end else begin
      prescale_q <= prescale_q + 16'd1;
    end
  end

  assign now = now_q;

  // Timed-out chunks waiting for the merge
  logic [7:0]  holding_valid_q;
  logic [6:0]  holding_id_q [8];
  logic [2:0]  holding_index_q [8];
  logic [2:0]  holding_attempt_q [8];
  logic [2:0]  holding_rail_q [8];
  logic [7:0]  holding_size_q [8];
  logic [7:0]  holding_give_up_q;
  logic [7:0]  holding_reissue_q;
  logic [7:0]  holding_first_q;
  logic [7:0]  merge_grant;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [6:0]  pointer_q;
    logic [6:0]  starve_q;
    logic [6:0]  starve_count;
    logic        judging_q;
    logic        judged_q;
    logic        judged_kept;
    logic        result_valid_q;
    logic [6:0]  result_row_q;
    scan_view_t  result_q;
    logic [11:0] age;
    logic [10:0] limit;
    logic        expired;
    logic [1:0]  queue_count_q;
    logic [6:0]  queue_row_q [2];
    logic [2:0]  queue_attempt_q [2];
    logic [10:0] queue_lap_q [2];
    logic [1:0]  queue_requeue_q;
    logic        parked;
    logic        queue_push;
    logic        queue_full;
    logic        rewind;
    logic [1:0]  flight_q;

    // Register the scan read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid_q <= 1'b0;
        result_row_q <= '0;
        result_q <= '0;
      end else begin
        result_valid_q <= scan_result_valid[b];
        result_row_q <= scan_result_row[b];
        result_q <= scan_result_entry[b];
      end
    end

    // Compare the age with the rail's timeout
    assign age = now_q - result_q.tick;
    assign limit = (cfg_timeout[result_q.rail] == '0) ? 11'd1 : cfg_timeout[result_q.rail];
    assign expired = result_valid_q && result_q.state == STATE_ISSUED && age >= {1'b0, limit};

    // Find timed-out chunks that found the reissue queue full
    assign parked = result_valid_q && result_q.state == STATE_TIMED_OUT && !result_q.queued && reissue_room;
    assign queue_full = queue_count_q == 2'd2;
    assign queue_push = (expired | parked) & ~queue_full;
    assign rewind = (expired | parked) & queue_full;

    // Move the scan pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (rewind) begin
        pointer_q <= result_row_q;
      end else if (scan_taken[b]) begin
        pointer_q <= (32'(pointer_q) == ROWS - 1) ? '0 : pointer_q + 7'd1;
      end
    end

    // Count completions taken since the last scan read
    // A completion counts from its read until the bank keeps it, because a drop is known only two
    // edges after the read. Completions read before a scan read belong to the previous count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        starve_q <= '0;
        judging_q <= 1'b0;
        judged_q <= 1'b0;
      end else begin
        judging_q <= read_completion[b] & ~scan_taken[b];
        judged_q <= judging_q & ~scan_taken[b];
        if (scan_taken[b]) begin
          starve_q <= '0;
        end else begin
          starve_q <= starve_count;
        end
      end
    end

    assign judged_kept = judged_q & ~read_wasted[b];
    assign starve_count = starve_q + 7'(read_completion[b]) - 7'(judged_kept);

    assign scan_row[b] = pointer_q;
    assign scan_force[b] = 32'(starve_count) >= STARVE_LIMIT;

    // Check that the count stays within the limit
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (32'(starve_q) <= STARVE_LIMIT)
          else $error("scan starvation count past its limit in bank %0d", b);
      end
    end

    // Queue TIMEOUT operations
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count_q <= '0;
        queue_row_q[0] <= '0;
        queue_row_q[1] <= '0;
        queue_attempt_q[0] <= '0;
        queue_attempt_q[1] <= '0;
        queue_lap_q[0] <= '0;
        queue_lap_q[1] <= '0;
        queue_requeue_q <= '0;
      end else begin
        if (timeout_taken[b]) begin
          queue_row_q[0] <= queue_row_q[1];
          queue_attempt_q[0] <= queue_attempt_q[1];
          queue_lap_q[0] <= queue_lap_q[1];
          queue_requeue_q[0] <= queue_requeue_q[1];
        end
        if (queue_push) begin
          if (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && timeout_taken[b])) begin
            queue_row_q[0] <= result_row_q;
            queue_attempt_q[0] <= result_q.attempt;
            queue_lap_q[0] <= result_q.lap;
            queue_requeue_q[0] <= ~expired;
          end else begin
            queue_row_q[1] <= result_row_q;
            queue_attempt_q[1] <= result_q.attempt;
            queue_lap_q[1] <= result_q.lap;
            queue_requeue_q[1] <= ~expired;
          end
        end
        queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, timeout_taken[b]};
      end
    end

    // Offer an operation only when its result has a place
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_q <= '0;
      end else begin
        flight_q <= {flight_q[0], timeout_taken[b]};
      end
    end

    assign timeout_valid[b] = (queue_count_q != 2'd0) & ~holding_valid_q[b] & (flight_q == 2'd0);
    assign timeout_row[b] = queue_row_q[0];
    assign timeout_attempt[b] = queue_attempt_q[0];
    assign timeout_lap[b] = queue_lap_q[0];
    assign timeout_requeue[b] = queue_requeue_q[0];

    // Hold the bank's timed-out chunk
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding_valid_q[b] <= 1'b0;
        holding_id_q[b] <= '0;
        holding_index_q[b] <= '0;
        holding_attempt_q[b] <= '0;
        holding_rail_q[b] <= '0;
        holding_size_q[b] <= '0;
        holding_give_up_q[b] <= 1'b0;
        holding_reissue_q[b] <= 1'b0;
        holding_first_q[b] <= 1'b0;
      end else if (expired_valid[b]) begin
        holding_valid_q[b] <= 1'b1;
        holding_id_q[b] <= expired_id[b];
        holding_index_q[b] <= expired_index[b];
        holding_attempt_q[b] <= expired_attempt[b];
        holding_rail_q[b] <= expired_rail[b];
        holding_size_q[b] <= expired_size[b];
        holding_give_up_q[b] <= expired_give_up[b];
        holding_reissue_q[b] <= expired_reissue[b];
        holding_first_q[b] <= expired_first[b];
      end else if (merge_grant[b]) begin
        holding_valid_q[b] <= 1'b0;
      end
    end
  end

  // Merge the banks' timed-out chunks
  logic [4:0]  reissue_count_q;
  logic [7:0]  merge_want;
  logic [7:0]  merge_priority_q;
  logic [15:0] merge_doubled;
  logic [15:0] merge_first;
  logic        merge_any;

  // Admit a reissue only while a place stays free for every bank's result. A TIMEOUT then never
  // waits on the queue, which would keep rail loads charged and stop the issue path.
  assign reissue_room = reissue_count_q < 5'(QUEUE_DEPTH - QUEUE_SPARE);
  assign merge_want = holding_valid_q;
  assign merge_doubled = {merge_want, merge_want & merge_priority_q};

  ccs_first_one #(.WIDTH(16)) u_merge_first (
    .bits(merge_doubled),
    .first(merge_first),
    .any(merge_any)
  );

  assign merge_grant = merge_first[15:8] | merge_first[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_priority_q <= 8'hFF;
    end else if (merge_any) begin
      merge_priority_q <= ~((merge_grant << 1) - 8'd1);
    end
  end

  // Select the merged chunk
  logic merged_reissue;
  logic merged_first;

  always_comb begin
    merged_reissue = 1'b0;
    merged_first = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (merge_grant[b]) begin
        merged_reissue = merged_reissue | holding_reissue_q[b];
        merged_first = merged_first | holding_first_q[b];
      end
    end
  end

  logic [6:0] merged_id;
  logic [2:0] merged_index;
  logic [2:0] merged_attempt;
  logic [2:0] merged_rail;
  logic       merged_give_up;

  always_comb begin
    merged_id = '0;
    merged_index = '0;
    merged_attempt = '0;
    merged_rail = '0;
    merged_give_up = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (merge_grant[b]) begin
        merged_id = merged_id | holding_id_q[b];
        merged_index = merged_index | holding_index_q[b];
        merged_attempt = merged_attempt | holding_attempt_q[b];
        merged_rail = merged_rail | holding_rail_q[b];
        merged_give_up = merged_give_up | holding_give_up_q[b];
      end
    end
  end

  // Register the merged chunk for the skid and report checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_valid <= 1'b0;
      dropped_id <= '0;
      dropped_index <= '0;
      dropped_attempt <= '0;
      dropped_rail <= '0;
      dropped_give_up <= 1'b0;
    end else begin
      dropped_valid <= merge_any & merged_first;
      dropped_id <= merged_id;
      dropped_index <= merged_index;
      dropped_attempt <= merged_attempt;
      dropped_rail <= merged_rail;
      dropped_give_up <= merged_give_up;
    end
  end

  // Hold reports back while a given-up chunk has not yet reached its step's flags.
  assign give_up_pending = ((holding_valid_q & holding_give_up_q) != '0) | (dropped_valid & dropped_give_up);

  logic [7:0] merged_size;

  always_comb begin
    merged_size = '0;
    for (int b = 0; b < 8; b++) begin
      if (merge_grant[b]) begin
        merged_size = merged_size | holding_size_q[b];
      end
    end
  end

  // Queue chunks for another attempt
  logic [3:0]  read_pointer_q;
  logic [3:0]  write_pointer_q;
  logic        queue_write;
  logic [6:0]  entry_id_q [QUEUE_DEPTH];
  logic [2:0]  entry_index_q [QUEUE_DEPTH];
  logic [2:0]  entry_attempt_q [QUEUE_DEPTH];
  logic [2:0]  entry_rail_q [QUEUE_DEPTH];
  logic [7:0]  entry_size_q [QUEUE_DEPTH];

  assign queue_write = merge_any & merged_reissue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      reissue_count_q <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_id_q[i] <= '0;
        entry_index_q[i] <= '0;
        entry_attempt_q[i] <= '0;
        entry_rail_q[i] <= '0;
        entry_size_q[i] <= '0;
      end
    end else begin
      if (queue_write) begin
        entry_id_q[write_pointer_q] <= merged_id;
        entry_index_q[write_pointer_q] <= merged_index;
        entry_attempt_q[write_pointer_q] <= merged_attempt + 3'd1;
        entry_rail_q[write_pointer_q] <= merged_rail;
        entry_size_q[write_pointer_q] <= merged_size;
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (reissue_pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      reissue_count_q <= reissue_count_q + {4'd0, queue_write} - {4'd0, reissue_pop};
    end
  end

  assign reissue_valid = reissue_count_q != '0;
  // Check that the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_write && reissue_count_q == 5'(QUEUE_DEPTH) && !reissue_pop))
        else $error("reissue queue overflow");
    end
  end

  assign reissue_id = entry_id_q[read_pointer_q];
  assign reissue_index = entry_index_q[read_pointer_q];
  assign reissue_attempt = entry_attempt_q[read_pointer_q];
  assign reissue_rail = entry_rail_q[read_pointer_q];
  assign reissue_size = entry_size_q[read_pointer_q];

endmodule
