// Rail issue register and skid

module ccs_issue_rail
  import ccs_pkg::*;
#(
  parameter logic [2:0] RAIL = 3'd0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           load_valid,
  input  logic [95:0]    load_data,

  input  logic           dropped_valid,
  input  logic [2:0]     dropped_rail,
  input  logic [6:0]     dropped_id,
  input  logic [2:0]     dropped_index,
  input  logic [2:0]     dropped_attempt,
  output logic           skid_dropped,

  output logic           issue_valid,
  input  logic           issue_ready,
  output logic [95:0]    issue_data,
  output logic           issue_fire,

  output logic           out_held,
  output logic [6:0]     out_id,
  output logic           skid_held,
  output logic [6:0]     skid_id
);

  logic        out_valid_q;
  logic [95:0] out_q;
  logic        skid_valid_q;
  logic [95:0] skid_q;
  logic        out_free;
  logic        skid_live;

  // Remove a timed-out chunk from the skid
  assign skid_dropped = skid_valid_q && dropped_valid && dropped_rail == RAIL
                     && skid_q[78:72] == dropped_id && skid_q[92:90] == dropped_index
                     && skid_q[95:93] == dropped_attempt;
  assign skid_live = skid_valid_q & ~skid_dropped;

  assign issue_fire = out_valid_q & issue_ready;
  assign out_free = ~out_valid_q | issue_ready;

  // Gate the data registers on their loads
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign out_load = out_free & (skid_live | load_valid);
  assign skid_load = load_valid & (~out_free | skid_live);

  ccs_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  ccs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else begin
      out_q <= skid_live ? skid_q : load_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= load_data;
    end
  end

  // Move chunks toward the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_live | load_valid;
      skid_valid_q <= skid_live & load_valid;
    end else begin
      skid_valid_q <= load_valid | skid_live;
    end
  end

  assign issue_valid = out_valid_q;
  assign issue_data = out_q;
  assign out_held = out_valid_q;
  assign out_id = out_q[78:72];
  assign skid_held = skid_valid_q;
  assign skid_id = skid_q[78:72];

  // Check that the selector never overfills the rail
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_valid && !out_free && skid_live))
        else $error("rail %0d issue register overflow", RAIL);
    end
  end

endmodule
