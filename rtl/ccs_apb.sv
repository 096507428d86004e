// APB register block

module ccs_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready_int,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n_core,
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

  localparam logic [31:0] IDENTITY = 32'h5643_4301;
  localparam logic [7:0]  RAIL_ENABLE_RESET = 8'hFF;
  localparam logic [15:0] PRESCALE_RESET = 16'd63;
  localparam logic [10:0] TIMEOUT_RESET = 11'd1024;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_CHECK
  } read_state_t;

  logic        ctrl_enable_q;
  logic [7:0]  rail_enable_q;
  logic [15:0] prescale_q;
  logic [10:0] timeout_q [8];
  logic        core_restarted_q;

  logic        core_running;
  logic        core_running_sync;
  logic        core_running_seen_q;
  logic [1:0]  settle_q;
  logic        core_reset_seen;

  logic        config_pending_q;
  logic        config_request_q;
  logic        config_delivered_q;
  logic        config_ack;
  logic        config_ack_sync;
  logic        config_start;
  logic        config_current;
  logic        bundle_enable_q;
  logic [7:0]  bundle_rail_enable_q;
  logic [15:0] bundle_prescale_q;
  logic [10:0] bundle_timeout_q [8];

  read_state_t read_state_q;
  logic        read_request_q;
  logic [4:0]  read_address_q;
  logic [1:0]  read_count_q;
  logic [31:0] read_data_q;
  logic        read_ack;
  logic        read_ack_sync;
  logic [31:0] read_data_core;
  logic        read_start;
  logic        read_error;
  logic        read_done;

  logic        access;
  logic        aligned;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_rail_enable;
  logic        hit_prescale;
  logic        hit_timeout;
  logic        hit_status;
  logic        hit_core;
  logic        hit_register;
  logic [2:0]  timeout_index;
  logic [4:0]  core_index;
  logic        decode_error;
  logic        core_read;
  logic        write_enable;
  logic        config_write;
  logic [31:0] register_data;
  logic [15:0] unused_pwdata;

  // Decode the address
  always_comb begin
    aligned = paddr[1:0] == 2'b00;
    timeout_index = paddr[4:2] + 3'd4;
    core_index = paddr[6:2];
    hit_id = paddr == 12'h000;
    hit_ctrl = paddr == 12'h004;
    hit_rail_enable = paddr == 12'h008;
    hit_prescale = paddr == 12'h00C;
    hit_timeout = aligned && paddr[11:6] == 6'd0 && paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd11;
    hit_status = paddr == 12'h040;
    hit_core = aligned && paddr[11:7] == 5'b00010 && (core_index <= 5'd6 || (core_index >= 5'd8 && core_index <= 5'd16));
    hit_register = hit_id || hit_ctrl || hit_rail_enable || hit_prescale || hit_timeout || hit_status;
    decode_error = !(hit_register || hit_core) || (pwrite && (hit_id || hit_core));
    core_read = !pwrite && hit_core;
  end

  // Hold off accesses after an APB reset
  // For two cycles after prst_n rises the running flag's synchronizer still
  // shows its reset value, which would read as a core in reset.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign access = psel && penable && settle_q[1];
  assign write_enable = access && pwrite && !decode_error;
  assign config_write = write_enable && (hit_ctrl || hit_rail_enable || hit_prescale || hit_timeout);

  // Follow the core reset
  ccs_sync u_running_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_running),
    .q     (core_running_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_running_seen_q <= 1'b0;
    end else begin
      core_running_seen_q <= core_running_sync;
    end
  end

  assign core_reset_seen = core_running_seen_q && !core_running_sync;

  // Write the registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_enable_q <= 1'b0;
      rail_enable_q <= RAIL_ENABLE_RESET;
      prescale_q <= PRESCALE_RESET;
      for (int rail = 0; rail < 8; rail++) begin
        timeout_q[rail] <= TIMEOUT_RESET;
      end
    end else begin
      // Refuse ENABLE until software has cleared the restart flag
      // A core reset makes outstanding issues and completions stale, so traffic may resume only after software has seen the flag and flushed the engine.
      if (core_reset_seen) begin
        ctrl_enable_q <= 1'b0;
      end else if (write_enable && hit_ctrl) begin
        ctrl_enable_q <= pwdata[0] && !core_restarted_q;
      end
      if (write_enable && hit_rail_enable) begin
        rail_enable_q <= pwdata[7:0];
      end
      if (write_enable && hit_prescale) begin
        prescale_q <= pwdata[15:0];
      end
      if (write_enable && hit_timeout) begin
        timeout_q[timeout_index] <= pwdata[10:0];
      end
    end
  end

  // Keep the restart flag until software clears it
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_restarted_q <= 1'b0;
    end else if (core_reset_seen) begin
      core_restarted_q <= 1'b1;
    end else if (write_enable && hit_status && pwdata[2]) begin
      core_restarted_q <= 1'b0;
    end
  end

  // Send the configuration bundle
  assign config_start = config_pending_q && !config_request_q && !config_ack_sync && core_running_sync;
  assign config_current = config_delivered_q && !config_pending_q && !config_request_q && core_running_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      config_pending_q <= 1'b1;
      config_request_q <= 1'b0;
      config_delivered_q <= 1'b0;
    end else begin
      if (config_write || core_reset_seen) begin
        config_pending_q <= 1'b1;
      end else if (config_start) begin
        config_pending_q <= 1'b0;
      end
      if (config_start) begin
        config_request_q <= 1'b1;
      end else if (config_ack_sync || !core_running_sync) begin
        config_request_q <= 1'b0;
      end
      if (core_reset_seen) begin
        config_delivered_q <= 1'b0;
      end else if (config_request_q && config_ack_sync) begin
        config_delivered_q <= 1'b1;
      end
    end
  end

  // Hold the bundle while a request is open
  // The core can still capture the bundle in the few core cycles after the
  // request falls, so an APB reset leaves it alone until the request has been
  // low for one pclk cycle.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      if (!config_request_q) begin
        bundle_enable_q <= 1'b0;
        bundle_rail_enable_q <= RAIL_ENABLE_RESET;
        bundle_prescale_q <= PRESCALE_RESET;
        for (int rail = 0; rail < 8; rail++) begin
          bundle_timeout_q[rail] <= TIMEOUT_RESET;
        end
      end
    end else if (config_start) begin
      bundle_enable_q <= ctrl_enable_q;
      bundle_rail_enable_q <= rail_enable_q;
      bundle_prescale_q <= prescale_q;
      for (int rail = 0; rail < 8; rail++) begin
        bundle_timeout_q[rail] <= timeout_q[rail];
      end
    end
  end

  ccs_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  // Read a core register
  // The answer is held for three cycles after its capture before it is
  // returned, because a core reset that cleared it just before the capture
  // shows on the synchronized running flag only that late.
  assign read_start = read_state_q == READ_IDLE && access && core_read && core_running_sync && !read_ack_sync;

  assign read_error = !core_running_sync;
  assign read_done = read_state_q == READ_CHECK && core_running_sync && read_count_q == 2'd2;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      read_state_q <= READ_IDLE;
      read_request_q <= 1'b0;
      read_count_q <= '0;
      read_data_q <= '0;
    end else begin
      if (read_state_q == READ_IDLE) begin
        if (read_start) begin
          read_request_q <= 1'b1;
          read_state_q <= READ_WAIT;
        end
      end else if (read_state_q == READ_WAIT) begin
        if (!core_running_sync) begin
          read_request_q <= 1'b0;
          read_state_q <= READ_IDLE;
        end else if (read_ack_sync) begin
          read_request_q <= 1'b0;
          read_data_q <= read_data_core;
          read_count_q <= '0;
          read_state_q <= READ_CHECK;
        end
      end else begin
        if (read_error || read_done) begin
          read_state_q <= READ_IDLE;
        end else begin
          read_count_q <= read_count_q + 2'd1;
        end
      end
    end
  end

  // Hold the read address while a request is open
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      if (!read_request_q) begin
        read_address_q <= '0;
      end
    end else if (read_start) begin
      read_address_q <= core_index;
    end
  end

  ccs_sync u_read_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  // Select the read data
  always_comb begin
    register_data = '0;
    if (hit_id) begin
      register_data = IDENTITY;
    end
    if (hit_ctrl) begin
      register_data[0] = ctrl_enable_q;
    end
    if (hit_rail_enable) begin
      register_data[7:0] = rail_enable_q;
    end
    if (hit_prescale) begin
      register_data[15:0] = prescale_q;
    end
    if (hit_timeout) begin
      register_data[10:0] = timeout_q[timeout_index];
    end
    if (hit_status) begin
      register_data[2:0] = {core_restarted_q, config_current, !core_running_sync};
    end
  end

  // Answer the access
  assign unused_pwdata = pwdata[31:16];
  assign pready_int = access && (!core_read || read_error || read_done);
  assign pslverr = access && (decode_error || (core_read && read_error));

  always_comb begin
    prdata = '0;
    if (access && !pwrite && hit_register) begin
      prdata = register_data;
    end
    if (access && core_read && read_done) begin
      prdata = read_data_q;
    end
  end

  ccs_apb_core u_core (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .running            (core_running),
    .config_request     (config_request_q),
    .config_ack         (config_ack),
    .bundle_enable      (bundle_enable_q),
    .bundle_rail_enable (bundle_rail_enable_q),
    .bundle_prescale    (bundle_prescale_q),
    .bundle_timeout     (bundle_timeout_q),
    .read_request       (read_request_q),
    .read_address       (read_address_q),
    .read_ack           (read_ack),
    .read_data          (read_data_core),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_rail_enable    (cfg_rail_enable),
    .cfg_prescale       (cfg_prescale),
    .cfg_timeout        (cfg_timeout),
    .count_issued       (count_issued),
    .count_completions  (count_completions),
    .count_stale        (count_stale),
    .count_malformed    (count_malformed),
    .count_timeouts     (count_timeouts),
    .count_reports      (count_reports),
    .oldest_age         (oldest_age),
    .oldest_valid       (oldest_valid),
    .rail_load          (rail_load),
    .active_steps       (active_steps)
  );

endmodule
