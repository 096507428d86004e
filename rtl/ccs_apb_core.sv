// APB registers, core clock side

module ccs_apb_core (
  input  logic        clk,
  input  logic        rst_n,

  output logic        running,

  input  logic        config_request,
  output logic        config_ack,
  input  logic        bundle_enable,
  input  logic [7:0]  bundle_rail_enable,
  input  logic [15:0] bundle_prescale,
  input  logic [10:0] bundle_timeout [8],

  input  logic        read_request,
  input  logic [4:0]  read_address,
  output logic        read_ack,
  output logic [31:0] read_data,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_rail_enable,
  output logic [15:0] cfg_prescale,
  output logic [10:0] cfg_timeout [8],

  input  logic [3:0]  count_issued,
  input  logic [3:0]  count_completions,
  input  logic [3:0]  count_stale,
  input  logic [3:0]  count_malformed,
  input  logic [3:0]  count_timeouts,
  input  logic        count_reports,
  input  logic [11:0] oldest_age,
  input  logic        oldest_valid,
  input  logic [7:0]  rail_load [8],
  input  logic [7:0]  active_steps
);

  localparam logic [7:0]  RAIL_ENABLE_RESET = 8'hFF;
  localparam logic [15:0] PRESCALE_RESET = 16'd63;
  localparam logic [10:0] TIMEOUT_RESET = 11'd1024;

  logic        running_q;
  logic        config_request_sync;
  logic        config_capture;
  logic        config_ack_q;
  logic        cfg_valid_q;
  logic        cfg_enable_q;
  logic [7:0]  cfg_rail_enable_q;
  logic [15:0] cfg_prescale_q;
  logic [10:0] cfg_timeout_q [8];
  logic        read_request_sync;
  logic        read_start;
  logic        read_load_q;
  logic [4:0]  read_index_q;
  logic        read_ack_q;
  logic [31:0] read_data_q;
  logic [31:0] read_select;
  logic [3:0]  issued_step_q;
  logic [3:0]  completions_step_q;
  logic [3:0]  stale_step_q;
  logic [3:0]  malformed_step_q;
  logic [3:0]  timeouts_step_q;
  logic        reports_step_q;
  logic [31:0] issued_q;
  logic [31:0] completions_q;
  logic [31:0] stale_q;
  logic [31:0] malformed_q;
  logic [31:0] timeouts_q;
  logic [31:0] reports_q;

  // Flag the core out of reset
  // The APB side reads this flag to learn of a core reset, and its rise is
  // the core's request for a new configuration bundle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign running = running_q;

  // Synchronize the requests
  ccs_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  ccs_sync u_read_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (read_request_sync)
  );

  // Capture the configuration bundle
  assign config_capture = config_request_sync && !config_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_rail_enable_q <= RAIL_ENABLE_RESET;
      cfg_prescale_q <= PRESCALE_RESET;
      for (int rail = 0; rail < 8; rail++) begin
        cfg_timeout_q[rail] <= TIMEOUT_RESET;
      end
    end else if (config_capture) begin
      config_ack_q <= 1'b1;
      cfg_valid_q <= 1'b1;
      cfg_enable_q <= bundle_enable;
      cfg_rail_enable_q <= bundle_rail_enable;
      cfg_prescale_q <= bundle_prescale;
      for (int rail = 0; rail < 8; rail++) begin
        cfg_timeout_q[rail] <= bundle_timeout[rail];
      end
    end else if (!config_request_sync) begin
      config_ack_q <= 1'b0;
    end
  end

  assign config_ack = config_ack_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_enable = cfg_enable_q;
  assign cfg_rail_enable = cfg_rail_enable_q;
  assign cfg_prescale = cfg_prescale_q;
  assign cfg_timeout = cfg_timeout_q;

  // Register the event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_step_q <= '0;
      completions_step_q <= '0;
      stale_step_q <= '0;
      malformed_step_q <= '0;
      timeouts_step_q <= '0;
      reports_step_q <= 1'b0;
    end else begin
      issued_step_q <= count_issued;
      completions_step_q <= count_completions;
      stale_step_q <= count_stale;
      malformed_step_q <= count_malformed;
      timeouts_step_q <= count_timeouts;
      reports_step_q <= count_reports;
    end
  end

  // Count, wrapping at 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      completions_q <= '0;
      stale_q <= '0;
      malformed_q <= '0;
      timeouts_q <= '0;
      reports_q <= '0;
    end else begin
      issued_q <= issued_q + 32'(issued_step_q);
      completions_q <= completions_q + 32'(completions_step_q);
      stale_q <= stale_q + 32'(stale_step_q);
      malformed_q <= malformed_q + 32'(malformed_step_q);
      timeouts_q <= timeouts_q + 32'(timeouts_step_q);
      reports_q <= reports_q + 32'(reports_step_q);
    end
  end

  // Take the read address from the APB side
  assign read_start = read_request_sync && !read_ack_q && !read_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
      read_load_q <= 1'b0;
    end else begin
      if (read_start) begin
        read_index_q <= read_address;
      end
      read_load_q <= read_start;
    end
  end

  // Select the register
  always_comb begin
    read_select = '0;
    case (read_index_q)
      5'd0: read_select = issued_q;
      5'd1: read_select = completions_q;
      5'd2: read_select = stale_q;
      5'd3: read_select = malformed_q;
      5'd4: read_select = timeouts_q;
      5'd5: read_select = reports_q;
      5'd6: read_select = {oldest_valid, 19'd0, oldest_age};
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15: read_select = {24'd0, rail_load[read_index_q[2:0]]};
      5'd16: read_select = {24'd0, active_steps};
      default: read_select = '0;
    endcase
  end

  // Hold the answer and acknowledge it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= '0;
      read_ack_q <= 1'b0;
    end else if (read_load_q) begin
      read_data_q <= read_select;
      read_ack_q <= 1'b1;
    end else if (!read_request_sync) begin
      read_ack_q <= 1'b0;
    end
  end

  assign read_ack = read_ack_q;
  assign read_data = read_data_q;

endmodule
