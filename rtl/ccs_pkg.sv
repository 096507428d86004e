// Scheduler field layout

package ccs_pkg;

  // Step and chunk limits
  localparam int STEPS = 128;
  localparam int ID_W = 7;
  localparam int LAP_W = 11;
  localparam int SEQ_W = ID_W + LAP_W;
  localparam int LAST_ATTEMPT = 7;

  // Descriptor fields
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_SIZE_LSB = 48;
  localparam int DESC_COUNT_LSB = 56;
  localparam int DESC_DEPS_LSB = 60;
  localparam int DESC_PEER_LSB = 64;
  localparam int DESC_COOKIE_LSB = 80;
  localparam int DESC_RESERVED_LSB = 104;

  // Completion fields
  localparam int CMPL_KIND_BIT = 0;
  localparam int CMPL_ID_LSB = 1;
  localparam int CMPL_LAP_LSB = 8;
  localparam int CMPL_INDEX_LSB = 19;
  localparam int CMPL_NUMBER_LSB = 22;
  localparam int CMPL_RESERVED_LSB = 25;

  // Bits written by an ISSUE
  localparam int ISSUE_MASK_BITS = 20;

  // Entry states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_ISSUED = 2'd2;
  localparam logic [1:0] STATE_TIMED_OUT = 2'd3;

  // Report status codes
  localparam logic [1:0] REPORT_DONE = 2'd0;
  localparam logic [1:0] REPORT_MALFORMED = 2'd1;
  localparam logic [1:0] REPORT_GIVEN_UP = 2'd2;

  // Scoreboard entry
  //
  // The top bit marks a timed-out chunk that holds a reissue queue place. In the idle state it
  // marks a row that no INIT has written since reset, so that completions to it count as stale.
  typedef struct packed {
    logic        queued;
    logic [3:0]  deps;
    logic [7:0]  rail_mask;
    logic [7:0]  seen;
    logic [3:0]  remaining;
    logic [10:0] lap;
    logic [7:0]  size;
    logic [11:0] tick;
    logic [2:0]  attempt;
    logic [2:0]  rail;
    logic [1:0]  state;
  } entry_t;

  // Completion as carried to a bank
  typedef struct packed {
    logic        sent;
    logic        closed;
    logic [10:0] lap;
    logic [2:0]  number;
    logic [2:0]  rail;
  } cmpl_op_t;

  // Entry fields seen by the scan
  typedef struct packed {
    logic        queued;
    logic [10:0] lap;
    logic [11:0] tick;
    logic [2:0]  attempt;
    logic [2:0]  rail;
    logic [1:0]  state;
  } scan_view_t;

  // Step record fields used by the issue path
  typedef struct packed {
    logic [47:0] base;
    logic [7:0]  size;
    logic [15:0] peer;
    logic [10:0] lap;
  } issue_record_t;

  // Scoreboard row of a chunk
  function automatic logic [6:0] slot_row(int slots, logic [6:0] id);
    if (slots == 1024) begin
      return id;
    end
    return {1'b0, id[6:1]};
  endfunction

  // Scoreboard bank of a chunk
  function automatic logic [2:0] slot_bank(int slots, logic [3:0] id_low, logic [2:0] index);
    if (slots == 1024) begin
      return index + id_low[2:0];
    end
    return {id_low[0], index[1:0]} + id_low[3:1];
  endfunction

  // Step id of a bank row
  function automatic logic [6:0] row_id(int slots, logic [2:0] bank, logic [6:0] row);
    if (slots == 1024) begin
      return row;
    end
    return {row[5:0], 1'((bank - row[2:0]) >> 2)};
  endfunction

  // Chunk index of a bank row
  function automatic logic [2:0] row_index(int slots, logic [2:0] bank, logic [2:0] row_low);
    logic [2:0] low;
    low = bank - row_low;
    if (slots == 1024) begin
      return low;
    end
    return {1'b0, low[1:0]};
  endfunction

endpackage
