// APB3 master for the testbench
`timescale 1ns/1ps

module ccs_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 400;

  int errors = 0;
  string first_error = "";
  int accesses = 0;
  realtime release_time = -1000.0;
  bit near_reset = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  // One transfer; with now set, the setup phase starts at once instead of after the next edge.
  // aborted reports a transfer cut by presetn, which ends it from the master's side too.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit slave_error, output int waits,
                        output bit aborted, input bit now = 0);
    read_data = '0;
    slave_error = 0;
    waits = 0;
    aborted = 0;
    if (!now)
      @(posedge pclk);
    near_reset = $realtime - release_time < 45.0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    accesses++;

    // Setup phase
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      psel <= 1'b0;
      aborted = 1;
      return;
    end
    penable <= 1'b1;

    // Access phase
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        error($sformatf("pready is %b in the access phase at %h", pready, address));
      waits++;
      if (waits > WAIT_LIMIT) begin
        error($sformatf("APB access to %h did not end after %0d wait cycles", address, waits));
        break;
      end
    end
    read_data = prdata;
    slave_error = pslverr;
    if (!aborted && !write && $isunknown(prdata) && !pslverr)
      error($sformatf("read of %h returns unknown bits %h", address, prdata));
    if (!aborted && $isunknown(pslverr))
      error($sformatf("pslverr unknown at %h", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  always @(posedge presetn)
    release_time = $realtime;

  // Requests from the test program, served one at a time so that the transfer code exists once
  bit          request = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request_now;
  logic [31:0] response_data;
  bit          response_error;
  int          response_waits;
  bit          response_aborted;

  initial
    forever begin
      wait (request);
      access(request_write, request_address, request_data, response_data, response_error, response_waits,
             response_aborted, request_now);
      request = 0;
    end

  // Drop a transfer in progress when presetn falls
  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

endmodule
