// Scoreboard bank

module ccs_sb_bank
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024,
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           cmpl_valid,
  input  logic [6:0]     cmpl_row,
  input  cmpl_op_t       cmpl_op,
  output logic           bank_open,

  input  logic           init_valid,
  input  logic [6:0]     init_row,
  input  logic [10:0]    init_lap,
  input  logic [7:0]     init_size,
  input  logic [3:0]     init_deps,
  output logic           init_taken,

  input  logic           reserve_now,
  input  logic           reserve_next_valid,
  input  logic [6:0]     reserve_next_row,

  input  logic           issue_write_valid,
  input  logic [6:0]     issue_write_row,
  input  logic [2:0]     issue_write_rail,
  input  logic [2:0]     issue_write_attempt,
  input  logic [11:0]    issue_write_tick,

  input  logic           timeout_valid,
  input  logic [6:0]     timeout_row,
  input  logic [2:0]     timeout_attempt,
  input  logic [10:0]    timeout_lap,
  input  logic           timeout_requeue,
  output logic           timeout_taken,
  input  logic           reissue_room,

  input  logic [6:0]     scan_row,
  input  logic           scan_force,
  output logic           scan_taken,
  output logic           read_completion,

  output logic           scan_result_valid,
  output logic [6:0]     scan_result_row,
  output scan_view_t     scan_result_entry,

  output logic           event_valid,
  output logic [6:0]     event_row,
  output logic           event_set_live,
  output logic           event_set_ready,
  output logic           event_clear_live,

  output logic           release_valid,
  output logic [2:0]     release_rail,
  output logic [7:0]     release_size,

  output logic           expired_valid,
  output logic [6:0]     expired_id,
  output logic [2:0]     expired_index,
  output logic [2:0]     expired_attempt,
  output logic [2:0]     expired_rail,
  output logic [7:0]     expired_size,
  output logic           expired_give_up,
  output logic           expired_reissue,
  output logic           expired_first,

  output logic           cleared,
  output logic           read_wasted,

  output logic           count_accepted,
  output logic           count_stale,
  output logic           count_malformed,
  output logic           count_timeout
);

  localparam int ROWS = CHUNK_SLOTS / 8;
  localparam int ROW_W = $clog2(ROWS);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_INIT,
    OP_RECEIVE,
    OP_SENT,
    OP_TIMEOUT,
    OP_REQUEUE
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic        scan;
    logic [6:0]  read_row;
    logic [6:0]  row;
    logic [2:0]  rail;
    logic        closed;
    logic [2:0]  number;
    logic [10:0] lap;
    logic [7:0]  size;
    logic [3:0]  deps;
  } op_t;

  op_t         next_op;
  op_t         op_q;
  op_t         modify_q;
  logic        bypass_valid_q;
  entry_t      bypass_q;
  logic        main_reads;
  logic        scan_blocked;
  logic        timeout_blocked;
  logic [63:0] read_data;
  entry_t      current;
  entry_t      updated;
  logic        write_back;

  // Clear every row after reset, so that no row written before it can look issued.
  logic             clearing_q;
  logic [ROW_W-1:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clearing_q) begin
      clear_row_q <= clear_row_q + 1'b1;
      if (32'(clear_row_q) == ROWS - 1) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign cleared = ~clearing_q;

  // Choose this cycle's operation
  logic timeout_ready;

  assign bank_open = ~reserve_now & ~init_valid & ~scan_force & ~clearing_q;
  assign timeout_blocked = reserve_next_valid && reserve_next_row == timeout_row;
  assign scan_blocked = reserve_next_valid && reserve_next_row == scan_row;
  assign timeout_ready = timeout_valid & ~timeout_blocked;

  always_comb begin
    next_op = '0;
    init_taken = 1'b0;
    timeout_taken = 1'b0;
    if (reserve_now || clearing_q) begin
      next_op.kind = OP_NONE;
    end else if (init_valid) begin
      next_op.kind = OP_INIT;
      next_op.row = init_row;
      next_op.lap = init_lap;
      next_op.size = init_size;
      next_op.deps = init_deps;
      init_taken = 1'b1;
    end else if (cmpl_valid) begin
      next_op.kind = cmpl_op.sent ? OP_SENT : OP_RECEIVE;
      next_op.row = cmpl_row;
      next_op.rail = cmpl_op.rail;
      next_op.closed = cmpl_op.closed;
      next_op.number = cmpl_op.number;
      next_op.lap = cmpl_op.lap;
    end else if (timeout_ready) begin
      next_op.kind = timeout_requeue ? OP_REQUEUE : OP_TIMEOUT;
      next_op.row = timeout_row;
      next_op.number = timeout_attempt;
      next_op.lap = timeout_lap;
      timeout_taken = 1'b1;
    end
    main_reads = next_op.kind == OP_RECEIVE || next_op.kind == OP_SENT || next_op.kind == OP_TIMEOUT
              || next_op.kind == OP_REQUEUE;
    scan_taken = ~main_reads & ~scan_blocked & ~clearing_q;
    next_op.scan = scan_taken;
    next_op.read_row = scan_taken ? scan_row : next_op.row;
  end

  // Register the operation and its modify stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= '0;
      modify_q <= '0;
    end else begin
      op_q <= next_op;
      modify_q <= op_q;
    end
  end

  // Scoreboard memory
  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  entry_t      issue_entry;

  always_comb begin
    issue_entry = '0;
    issue_entry.state = STATE_ISSUED;
    issue_entry.rail = issue_write_rail;
    issue_entry.attempt = issue_write_attempt;
    issue_entry.tick = issue_write_tick;
    if (clearing_q) begin
      write_enable = 1'b1;
      write_row = 7'(clear_row_q);
      write_data = '0;
      write_data[63] = 1'b1;
      write_mask = '1;
    end else if (issue_write_valid) begin
      write_enable = 1'b1;
      write_row = issue_write_row;
      write_data = issue_entry;
      write_mask = {{(64 - ISSUE_MASK_BITS){1'b0}}, {ISSUE_MASK_BITS{1'b1}}};
    end else begin
      write_enable = write_back;
      write_row = modify_q.row;
      write_data = updated;
      write_mask = '1;
    end
  end

  ccs_sram_2p #(
    .DEPTH(ROWS),
    .WIDTH(64)
  ) u_sram (
    .clk(clk),
    .read_enable(op_q.kind == OP_RECEIVE || op_q.kind == OP_SENT || op_q.kind == OP_TIMEOUT
                 || op_q.kind == OP_REQUEUE || op_q.scan),
    .read_address(op_q.read_row[ROW_W-1:0]),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_row[ROW_W-1:0]),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  assign read_completion = op_q.kind == OP_RECEIVE || op_q.kind == OP_SENT;

  // Forward a write of the same row at the read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid_q <= 1'b0;
      bypass_q <= '0;
    end else begin
      bypass_valid_q <= write_back;
      bypass_q <= updated;
    end
  end

  logic       bypass_row_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_row_match_q <= 1'b0;
    end else begin
      bypass_row_match_q <= op_q.read_row == modify_q.row;
    end
  end

  assign current = (bypass_valid_q && bypass_row_match_q) ? bypass_q : entry_t'(read_data);

  // Apply the operation to the entry
  logic accept_receive;
  logic accept_sent;
  logic accept_timeout;
  logic accept_requeue;
  logic stale;
  logic malformed;
  logic lap_match;
  logic unwritten;
  logic becomes_ready;

  always_comb begin
    updated = current;
    write_back = 1'b0;
    accept_receive = 1'b0;
    accept_sent = 1'b0;
    accept_timeout = 1'b0;
    accept_requeue = 1'b0;
    stale = 1'b0;
    malformed = 1'b0;
    becomes_ready = 1'b0;
    lap_match = current.lap == modify_q.lap;
    unwritten = current.state == STATE_IDLE && current.queued;
    case (modify_q.kind)
      OP_INIT: begin
        updated = '0;
        updated.state = STATE_PENDING;
        updated.size = modify_q.size;
        updated.lap = modify_q.lap;
        updated.remaining = modify_q.deps;
        updated.deps = modify_q.deps;
        write_back = 1'b1;
        becomes_ready = modify_q.deps == '0;
      end
      OP_RECEIVE: begin
        if (modify_q.closed || !lap_match || unwritten) begin
          stale = 1'b1;
        end else if ({1'b0, modify_q.number} >= current.deps) begin
          malformed = 1'b1;
        end else if (current.seen[modify_q.number] || current.state != STATE_PENDING) begin
          stale = 1'b1;
        end else begin
          accept_receive = 1'b1;
          updated.seen[modify_q.number] = 1'b1;
          updated.rail_mask[modify_q.rail] = 1'b1;
          updated.remaining = current.remaining - 4'd1;
          becomes_ready = current.remaining == 4'd1;
          write_back = 1'b1;
        end
      end
      OP_SENT: begin
        if (!modify_q.closed && current.state == STATE_ISSUED && lap_match && current.attempt == modify_q.number
            && current.rail == modify_q.rail) begin
          accept_sent = 1'b1;
          updated.state = STATE_IDLE;
          updated.queued = 1'b0;
          write_back = 1'b1;
        end else begin
          stale = 1'b1;
        end
      end
      OP_TIMEOUT: begin
        if (current.state == STATE_ISSUED && lap_match && current.attempt == modify_q.number) begin
          accept_timeout = 1'b1;
          updated.state = (current.attempt == 3'(LAST_ATTEMPT)) ? STATE_IDLE : STATE_TIMED_OUT;
          updated.queued = reissue_room & (current.attempt != 3'(LAST_ATTEMPT));
          write_back = 1'b1;
        end
      end
      OP_REQUEUE: begin
        if (current.state == STATE_TIMED_OUT && !current.queued && lap_match && current.attempt == modify_q.number
            && reissue_room) begin
          accept_requeue = 1'b1;
          updated.queued = 1'b1;
          write_back = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Report the effect to the tracker
  assign event_valid = write_back;
  assign event_row = modify_q.row;
  assign event_set_live = modify_q.kind == OP_INIT;
  assign event_set_ready = becomes_ready;
  assign event_clear_live = accept_sent | (accept_timeout & (current.attempt == 3'(LAST_ATTEMPT)));

  // Release the rail load
  assign release_valid = accept_sent | accept_timeout;
  assign release_rail = current.rail;
  assign release_size = current.size;

  // Hand a timed-out chunk to the stall monitor
  assign expired_valid = accept_timeout | accept_requeue;
  assign expired_first = accept_timeout;
  assign expired_reissue = updated.queued;
  assign expired_id = row_id(CHUNK_SLOTS, BANK, modify_q.row);
  assign expired_index = row_index(CHUNK_SLOTS, BANK, modify_q.row[2:0]);
  assign expired_attempt = current.attempt;
  assign expired_rail = current.rail;
  assign expired_size = current.size;
  assign expired_give_up = current.attempt == 3'(LAST_ATTEMPT);

  // Return the scan read
  assign scan_result_valid = modify_q.scan;
  assign scan_result_row = modify_q.read_row;
  assign scan_result_entry.queued = current.queued;
  assign scan_result_entry.state = current.state;
  assign scan_result_entry.rail = current.rail;
  assign scan_result_entry.attempt = current.attempt;
  assign scan_result_entry.tick = current.tick;
  assign scan_result_entry.lap = current.lap;

  // Check the write port sharing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_write_valid && write_back))
        else $error("issue write met a write-back in bank %0d", BANK);
    end
  end

  // Register the event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accepted <= 1'b0;
      count_stale <= 1'b0;
      count_malformed <= 1'b0;
      count_timeout <= 1'b0;
      read_wasted <= 1'b0;
    end else begin
      read_wasted <= stale | malformed;
      count_accepted <= accept_receive | accept_sent;
      count_stale <= stale;
      count_malformed <= malformed;
      count_timeout <= accept_timeout;
    end
  end

endmodule
