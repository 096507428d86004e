// Testbench field layouts
`timescale 1ns/1ps

`ifndef CCS_TB_CHUNK_SLOTS
`define CCS_TB_CHUNK_SLOTS 512
`endif

package ccs_tb_pkg;

  // Sizes, set to match the CHUNK_SLOTS of the design under test
  localparam int SLOTS      = `CCS_TB_CHUNK_SLOTS;
  localparam int STEPS      = 128;
  localparam int RAILS      = 8;
  localparam int BANKS      = 8;
  localparam int ROWS       = SLOTS / BANKS;
  localparam int MAX_CHUNKS = SLOTS / STEPS;
  localparam int INDEX_BITS = $clog2(MAX_CHUNKS);
  localparam int MAX_DEPS   = 8;
  localparam int MAX_LOAD   = 255;
  localparam int ATTEMPTS   = 8;

  // Reset minima
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  CORE_RESET_MIN_CYCLES = 4;
  localparam int  CORE_RESET_MIN_PCLKS = 4;
  localparam int  APB_RESET_MIN_PCLKS = 4;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_RAIL_EN     = 12'h008;
  localparam logic [11:0] ADDR_PRESCALE    = 12'h00C;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_ISSUED      = 12'h100;
  localparam logic [11:0] ADDR_COMPLETIONS = 12'h104;
  localparam logic [11:0] ADDR_STALE       = 12'h108;
  localparam logic [11:0] ADDR_MALFORMED   = 12'h10C;
  localparam logic [11:0] ADDR_TIMEOUTS    = 12'h110;
  localparam logic [11:0] ADDR_REPORTS     = 12'h114;
  localparam logic [11:0] ADDR_OLDEST_AGE  = 12'h118;
  localparam logic [11:0] ADDR_LOAD        = 12'h120;
  localparam logic [11:0] ADDR_ACTIVE      = 12'h140;

  localparam logic [31:0] ID_VALUE         = 32'h5643_4301;

  // Report status codes
  localparam int STATUS_DONE      = 0;
  localparam int STATUS_MALFORMED = 1;
  localparam int STATUS_GIVEN_UP  = 2;

  // Completion classes, as the counters see them
  typedef enum int {
    CLASS_ACCEPTED,
    CLASS_STALE,
    CLASS_MALFORMED,
    CLASS_UNCERTAIN
  } cmpl_class_t;

  typedef struct packed {
    logic [23:0] reserved;
    logic [23:0] cookie;
    logic [15:0] peer;
    logic [3:0]  deps;
    logic [3:0]  count;
    logic [7:0]  size;
    logic [47:0] base;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]  attempt;
    logic [2:0]  index;
    logic [10:0] lap;
    logic [6:0]  id;
    logic [15:0] peer;
    logic [7:0]  length;
    logic [47:0] address;
  } issue_t;

  typedef struct packed {
    logic [38:0] reserved;
    logic [2:0]  number;
    logic [2:0]  index;
    logic [10:0] lap;
    logic [6:0]  id;
    logic        sent;
  } completion_t;

  typedef struct packed {
    logic [23:0] cookie;
    logic [15:0] peer;
    logic [3:0]  count;
    logic [1:0]  status;
    logic [10:0] lap;
    logic [6:0]  id;
  } report_t;

  function automatic logic [63:0] receive_word(int id, int lap, int index, int number);
    completion_t word;
    word = '0;
    word.sent   = 1'b0;
    word.id     = 7'(id);
    word.lap    = 11'(lap);
    word.index  = 3'(index);
    word.number = 3'(number);
    return word;
  endfunction

  function automatic logic [63:0] sent_word(int id, int lap, int index, int attempt);
    completion_t word;
    word = '0;
    word.sent   = 1'b1;
    word.id     = 7'(id);
    word.lap    = 11'(lap);
    word.index  = 3'(index);
    word.number = 3'(attempt);
    return word;
  endfunction

  // Scoreboard bank of a chunk
  function automatic int bank_of(int id, int index);
    int slot;
    int row;
    slot = id * MAX_CHUNKS + index;
    row = slot / BANKS;
    return (slot % BANKS + row % BANKS) % BANKS;
  endfunction

  // Chunk index of a step that lives in the given bank, or -1 when the step has none there
  function automatic int index_in_bank(int id, int bank);
    for (int c = 0; c < MAX_CHUNKS; c++)
      if (bank_of(id, c) == bank)
        return c;
    return -1;
  endfunction

  // Chunk address, 48-bit wrapping sum in 256-byte units
  function automatic logic [47:0] chunk_address(logic [47:0] base, logic [7:0] size, int index);
    return base + 48'(size) * 48'(index);
  endfunction

  function automatic bit descriptor_malformed(descriptor_t desc);
    return desc.size == 0 || desc.count == 0 || desc.count > MAX_CHUNKS ||
           desc.deps > MAX_DEPS || desc.reserved != 0;
  endfunction

endpackage
