// Step record table

module ccs_step_table (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           issue_request,
  input  logic [6:0]     issue_id,
  output logic           issue_grant,

  input  logic           report_request,
  input  logic [6:0]     report_id,
  output logic           report_grant,

  input  logic           write_request,
  input  logic [6:0]     write_id,
  input  logic [127:0]   write_record,
  output logic           write_grant,

  output logic [127:0]   read_data
);

  localparam int WAIT_LIMIT = 4;

  logic [2:0] report_wait_q;
  logic [2:0] write_wait_q;
  logic       report_first;
  logic       write_first;

  // Let a client that waited too long go first
  assign write_first = write_request && 32'(write_wait_q) >= WAIT_LIMIT;
  assign report_first = report_request && 32'(report_wait_q) >= WAIT_LIMIT;

  always_comb begin
    issue_grant = 1'b0;
    report_grant = 1'b0;
    write_grant = 1'b0;
    if (write_first) begin
      write_grant = 1'b1;
    end else if (report_first) begin
      report_grant = 1'b1;
    end else if (issue_request) begin
      issue_grant = 1'b1;
    end else if (report_request) begin
      report_grant = 1'b1;
    end else if (write_request) begin
      write_grant = 1'b1;
    end
  end

  // Count the waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_wait_q <= '0;
      write_wait_q <= '0;
    end else begin
      if (!report_request || report_grant) begin
        report_wait_q <= '0;
      end else if (32'(report_wait_q) < WAIT_LIMIT) begin
        report_wait_q <= report_wait_q + 3'd1;
      end
      if (!write_request || write_grant) begin
        write_wait_q <= '0;
      end else if (32'(write_wait_q) < WAIT_LIMIT) begin
        write_wait_q <= write_wait_q + 3'd1;
      end
    end
  end

  // Drive both memories from one port
  logic       enable;
  logic [6:0] address;

  assign enable = issue_grant | report_grant | write_grant;

  always_comb begin
    if (write_grant) begin
      address = write_id;
    end else if (report_grant) begin
      address = report_id;
    end else begin
      address = issue_id;
    end
  end

  ccs_sram_sp #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_low (
    .clk(clk),
    .enable(enable),
    .write(write_grant),
    .address(address),
    .write_data(write_record[63:0]),
    .read_data(read_data[63:0])
  );

  ccs_sram_sp #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_high (
    .clk(clk),
    .enable(enable),
    .write(write_grant),
    .address(address),
    .write_data(write_record[127:64]),
    .read_data(read_data[127:64])
  );

endmodule
