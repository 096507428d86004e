// Four-state reset testbench

`timescale 1ns/1ps

module viviers_ccs_xprop_tb;

  localparam real CLK_PERIOD = 1.2987;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int SETTLE_CLK_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;

  logic         desc_valid;
  logic [127:0] desc_data;
  logic [7:0]   issue_ready;
  logic [7:0]   cmpl_valid;
  logic [63:0]  cmpl_data [8];
  logic         rpt_ready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;

  wire          desc_ready;
  wire  [7:0]   issue_valid;
  wire  [95:0]  issue_data [8];
  wire  [7:0]   cmpl_ready;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [7:0]   scan_out;

  viviers_ccs dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .issue0_valid(issue_valid[0]), .issue0_ready(issue_ready[0]), .issue0_data(issue_data[0]),
    .cmpl0_valid(cmpl_valid[0]), .cmpl0_ready(cmpl_ready[0]), .cmpl0_data(cmpl_data[0]),
    .issue1_valid(issue_valid[1]), .issue1_ready(issue_ready[1]), .issue1_data(issue_data[1]),
    .cmpl1_valid(cmpl_valid[1]), .cmpl1_ready(cmpl_ready[1]), .cmpl1_data(cmpl_data[1]),
    .issue2_valid(issue_valid[2]), .issue2_ready(issue_ready[2]), .issue2_data(issue_data[2]),
    .cmpl2_valid(cmpl_valid[2]), .cmpl2_ready(cmpl_ready[2]), .cmpl2_data(cmpl_data[2]),
    .issue3_valid(issue_valid[3]), .issue3_ready(issue_ready[3]), .issue3_data(issue_data[3]),
    .cmpl3_valid(cmpl_valid[3]), .cmpl3_ready(cmpl_ready[3]), .cmpl3_data(cmpl_data[3]),
    .issue4_valid(issue_valid[4]), .issue4_ready(issue_ready[4]), .issue4_data(issue_data[4]),
    .cmpl4_valid(cmpl_valid[4]), .cmpl4_ready(cmpl_ready[4]), .cmpl4_data(cmpl_data[4]),
    .issue5_valid(issue_valid[5]), .issue5_ready(issue_ready[5]), .issue5_data(issue_data[5]),
    .cmpl5_valid(cmpl_valid[5]), .cmpl5_ready(cmpl_ready[5]), .cmpl5_data(cmpl_data[5]),
    .issue6_valid(issue_valid[6]), .issue6_ready(issue_ready[6]), .issue6_data(issue_data[6]),
    .cmpl6_valid(cmpl_valid[6]), .cmpl6_ready(cmpl_ready[6]), .cmpl6_data(cmpl_data[6]),
    .issue7_valid(issue_valid[7]), .issue7_ready(issue_ready[7]), .issue7_data(issue_data[7]),
    .cmpl7_valid(cmpl_valid[7]), .cmpl7_ready(cmpl_ready[7]), .cmpl7_data(cmpl_data[7]),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Control outputs, one bit each
  wire [27:0] control = {desc_ready, cmpl_ready, issue_valid, rpt_valid, pready, pslverr, scan_out};

  function automatic string control_names(input logic [27:0] bits);
    string names = "";
    string labels [28];
    labels[27] = "desc_ready";
    for (int r = 0; r < 8; r++) begin
      labels[19 + r] = $sformatf("cmpl%0d_ready", r);
      labels[11 + r] = $sformatf("issue%0d_valid", r);
      labels[r] = $sformatf("scan_out[%0d]", r);
    end
    labels[10] = "rpt_valid";
    labels[9] = "pready";
    labels[8] = "pslverr";
    for (int bit_index = 27; bit_index >= 0; bit_index--) begin
      if (bits[bit_index] !== 1'b0 && bits[bit_index] !== 1'b1) begin
        names = {names, " ", labels[bit_index]};
      end
    end
    return names;
  endfunction

  // Watch the control outputs once reset is released
  logic checking = 1'b0;
  int   unknown_samples = 0;
  int   samples = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("xprop: %0.1f ns unknown control output:%s", $realtime, control_names(control));
        end
      end
    end
  end

  // APB transfer with its wait states
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    for (int waited = 0; pready === 1'b0 && waited < 1000; waited++) begin
      @(posedge pclk);
    end
    if (!write && $isunknown(prdata)) begin
      $display("xprop: read of 0x%03h returned %h", address, prdata);
      unknown_samples++;
    end
    $display("xprop: APB %s 0x%03h %h%s", write ? "write" : "read", address, write ? data : prdata,
             pslverr === 1'b1 ? " with pslverr" : "");
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    // Hold every control input, data at zero, resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    issue_ready = '1;
    cmpl_valid = '0;
    for (int r = 0; r < 8; r++) begin
      cmpl_data[r] = '0;
    end
    rpt_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xprop: both resets asserted from an unknown start for %0d pclk cycles", RESET_PCLK_CYCLES);

    // Release both resets away from the clock edges
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4);
    presetn = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.1f ns, watching the control outputs", $realtime);

    // Enable the block and read back over APB
    repeat (20) @(posedge pclk);
    apb_access(1'b1, 12'h040, 32'h4);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h100, '0);

    // Let the scoreboard sweep and the configuration handshake finish
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    $display("xprop: %0d samples, desc_ready %b, pready %b", samples, desc_ready, pready);

    if (unknown_samples == 0 && samples > 0) begin
      $display("xprop: PASS");
    end else begin
      $display("xprop: FAIL, %0d samples with an unknown control output", unknown_samples);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
