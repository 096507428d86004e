module port_case (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    desc_valid,
    desc_data,
    desc_ready,
    cmpl3_valid,
    issue0_valid,
    rpt_valid,
    rpt_ready,
    psel,
    prdata);
 input clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input desc_valid;
 input [1:0] desc_data;
 output desc_ready;
 input cmpl3_valid;
 output issue0_valid;
 output rpt_valid;
 input rpt_ready;
 input psel;
 output [0:0] prdata;

 wire n_d0;
 wire n_data;
 wire n_accept;
 wire n_both;
 wire n_issue;
 wire n_deep_d;
 wire n_deep;
 wire n_latch;
 wire n_latched;
 wire n_rf;
 wire n_macro;
 wire n_se;
 wire n_scan;
 wire n_gclk;
 wire n_gated;

 BUFx2_ASAP7_75t_R _001_ (.A(desc_data[0]),
    .Y(n_d0));
 SDFHx1_ASAP7_75t_R \u_intake.data_q[0]$_SDFF_PP0_  (.CLK(clk),
    .D(n_d0),
    .QN(n_data),
    .SE(scan_en),
    .SI(scan_in[0]));
 NAND2x1_ASAP7_75t_R _002_ (.A(desc_valid),
    .B(cmpl3_valid),
    .Y(n_accept));
 DFFHQNx1_ASAP7_75t_R accept_q (.CLK(clk),
    .D(n_accept),
    .QN(n_both));
 INVx1_ASAP7_75t_R _003_ (.A(n_both),
    .Y(n_issue));
 NAND2x1_ASAP7_75t_R _004_ (.A(n_data),
    .B(rst_n),
    .Y(n_deep_d));
 DFFHQNx1_ASAP7_75t_R deep_q (.CLK(clk),
    .D(n_deep_d),
    .QN(n_deep));
 DHLx1_ASAP7_75t_R _005_ (.CLK(clk),
    .D(desc_data[1]),
    .Q(n_latch));
 DFFHQNx1_ASAP7_75t_R latched_q (.CLK(clk),
    .D(n_latch),
    .QN(n_latched));
 fakeregfile_8x8 u_rf (.clk(clk),
    .we_in(psel),
    .rd_out({n_rf}));
 DFFHQNx1_ASAP7_75t_R macro_q (.CLK(clk),
    .D(n_rf),
    .QN(n_macro));
 DFFHQNx1_ASAP7_75t_R apb_q (.CLK(clk),
    .D(psel),
    .QN(prdata[0]));
 BUFx2_ASAP7_75t_R _006_ (.A(rpt_ready),
    .Y(n_se));
 SDFHx1_ASAP7_75t_R scan_q (.CLK(clk),
    .D(n_latched),
    .QN(n_scan),
    .SE(n_se),
    .SI(n_se));
 ICGx1_ASAP7_75t_R _007_ (.CLK(clk),
    .ENA(rpt_ready),
    .SE(scan_en),
    .GCLK(n_gclk));
 DFFHQNx1_ASAP7_75t_R gated_q (.CLK(clk),
    .D(n_gclk),
    .QN(n_gated));
 DFFHQNx1_ASAP7_75t_R report_q (.CLK(clk),
    .D(n_deep),
    .QN(rpt_valid));
 INVx1_ASAP7_75t_R _008_ (.A(rpt_valid),
    .Y(desc_ready));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 assign issue0_valid = n_issue;
 assign scan_out[0] = n_deep;
endmodule
