// Reset synchronizer

module ccs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pass the raw reset in test mode
  // The bypass is one kit cell, so that with test_mode at 0 the raw reset has no path into the logic. Synthesis had merged a plain mux into a cell that kept such a path.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_async),
    .B(stage2_q),
    .Y(rst_n_out)
  );

endmodule
