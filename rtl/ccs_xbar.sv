// Completion crossbar

module ccs_xbar
  import ccs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [7:0]     request_valid,
  input  logic [2:0]     request_bank [8],
  input  logic [6:0]     request_row [8],
  input  cmpl_op_t       request_op [8],
  output logic [7:0]     request_taken,

  input  logic [7:0]     bank_open,
  output logic [7:0]     bank_valid,
  output logic [6:0]     bank_row [8],
  output cmpl_op_t       bank_op [8]
);

  logic [7:0] wants [8];
  logic [7:0] grant [8];
  logic [7:0] priority_q [8];

  // Sort requests by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 8; p++) begin
        wants[b][p] = request_valid[p] && request_bank[p] == 3'(b) && bank_open[b];
      end
    end
  end

  // Pick one rail per bank round robin
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [15:0] doubled;
    logic [15:0] first;

    assign doubled = {wants[b], wants[b] & priority_q[b]};

    ccs_first_one #(.WIDTH(16)) u_first (
      .bits(doubled),
      .first(first),
      .any(bank_valid[b])
    );

    assign grant[b] = first[15:8] | first[7:0];

    // Move the pointer past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q[b] <= 8'hFF;
      end else if (grant[b] != '0) begin
        priority_q[b] <= ~((grant[b] << 1) - 8'd1);
      end
    end

    // Select the winning payload
    always_comb begin
      bank_row[b] = '0;
      bank_op[b] = '0;
      for (int p = 0; p < 8; p++) begin
        if (grant[b][p]) begin
          bank_row[b] = bank_row[b] | request_row[p];
          bank_op[b] = bank_op[b] | request_op[p];
        end
      end
    end
  end

  // Tell each port whether it was taken
  always_comb begin
    request_taken = '0;
    for (int b = 0; b < 8; b++) begin
      request_taken = request_taken | grant[b];
    end
  end

endmodule
