// Completion port register

module ccs_cmpl_port
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024,
  parameter logic [2:0] RAIL = 3'd0
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           cmpl_valid,
  output logic           cmpl_ready,
  input  logic [63:0]    cmpl_data,

  input  logic           banks_cleared,
  input  logic [127:0]   step_waiting,
  input  logic [127:0]   step_open,
  input  logic           init_done_valid,
  input  logic [6:0]     init_done_id,

  input  logic           reserve_valid,
  input  logic [2:0]     reserve_bank,
  input  logic [6:0]     reserve_row,

  output logic           request_valid,
  output logic [2:0]     request_bank,
  output logic [6:0]     request_row,
  output cmpl_op_t       request_op,
  input  logic           request_taken,

  output logic           malformed
);

  localparam int MAX_CHUNKS = CHUNK_SLOTS / 128;

  typedef struct packed {
    logic       waiting;
    logic [6:0] id;
    logic [2:0] bank;
    logic [6:0] row;
    cmpl_op_t   op;
  } port_entry_t;

  port_entry_t incoming;
  port_entry_t head_q;
  port_entry_t skid_q;
  logic        head_valid_q;
  logic        skid_valid_q;
  logic        ready_q;
  logic        input_fire;
  logic        input_good;
  logic        head_release;
  logic        head_blocked;

  // Decode pin fields
  always_comb begin
    incoming.op.sent = cmpl_data[CMPL_KIND_BIT];
    incoming.id = cmpl_data[CMPL_ID_LSB +: 7];
    incoming.op.lap = cmpl_data[CMPL_LAP_LSB +: 11];
    incoming.op.number = cmpl_data[CMPL_NUMBER_LSB +: 3];
    incoming.op.rail = RAIL;
    incoming.op.closed = ~step_open[incoming.id];
    incoming.bank = slot_bank(CHUNK_SLOTS, incoming.id[3:0], cmpl_data[CMPL_INDEX_LSB +: 3]);
    incoming.row = slot_row(CHUNK_SLOTS, incoming.id);
    incoming.waiting = step_waiting[incoming.id];
    if (init_done_valid && init_done_id == incoming.id) begin
      incoming.waiting = 1'b0;
    end
  end

  // Check reserved bits and index
  assign input_fire = cmpl_valid & ready_q & banks_cleared;
  assign input_good = (cmpl_data[63:CMPL_RESERVED_LSB] == '0) && (32'(cmpl_data[CMPL_INDEX_LSB +: 3]) < MAX_CHUNKS);
  assign malformed = input_fire & ~input_good;

  // Hold back the read of a row at the edge of its masked ISSUE write, which no bypass can
  // forward.
  assign head_blocked = head_q.waiting
                      | (reserve_valid && reserve_bank == head_q.bank && reserve_row == head_q.row);
  assign request_valid = head_valid_q & ~head_blocked;
  assign request_bank = head_q.bank;
  assign request_row = head_q.row;
  assign request_op = head_q.op;
  assign head_release = request_valid & request_taken;

  // Clear the wait of entries whose step finished its INITs
  port_entry_t head_now;
  port_entry_t skid_now;
  logic        store;

  always_comb begin
    head_now = head_q;
    skid_now = skid_q;
    if (init_done_valid && init_done_id == head_q.id) begin
      head_now.waiting = 1'b0;
    end
    if (init_done_valid && init_done_id == skid_q.id) begin
      skid_now.waiting = 1'b0;
    end
  end

  assign store = input_fire & input_good;

  // Advance the two entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      head_q <= '0;
      skid_q <= '0;
      ready_q <= 1'b0;
    end else if (!head_valid_q || head_release) begin
      if (skid_valid_q) begin
        head_q <= skid_now;
        head_valid_q <= 1'b1;
        skid_q <= incoming;
        skid_valid_q <= store;
        ready_q <= ~store;
      end else begin
        head_q <= incoming;
        head_valid_q <= store;
        ready_q <= 1'b1;
      end
    end else begin
      head_q <= head_now;
      if (store) begin
        skid_q <= incoming;
        skid_valid_q <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        skid_q <= skid_now;
      end
    end
  end

  // Take nothing while the banks clear their rows after reset
  assign cmpl_ready = ready_q & banks_cleared;

endmodule
