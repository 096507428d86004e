// Step status and reports

module ccs_report
  import ccs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic [11:0]         now,
  input  logic [6:0]          next_id,

  input  logic                accept_valid,
  input  logic [6:0]          accept_id,
  input  logic                init_done_valid,
  input  logic [6:0]          init_done_id,
  input  logic                init_done_malformed,
  input  logic                give_up_valid,
  input  logic [6:0]          give_up_id,
  input  logic                give_up_pending,

  input  logic [STEPS-1:0]    step_live,
  input  logic [15:0]         held_valid,
  input  logic [6:0]          held_id [16],

  output logic                table_request,
  output logic [6:0]          table_id,
  input  logic                table_grant,
  input  logic [10:0]         table_lap,
  input  logic [3:0]          table_count,
  input  logic [15:0]         table_peer,
  input  logic [23:0]         table_cookie,

  output logic                rpt_valid,
  input  logic                rpt_ready,
  output logic [63:0]         rpt_data,

  output logic [STEPS-1:0]    step_active,
  output logic [STEPS-1:0]    step_waiting,
  output logic [STEPS-1:0]    step_open,
  output logic [STEPS-1:0]    oldest_mask,
  output logic [11:0]         oldest_age,
  output logic                oldest_valid,
  output logic [7:0]          active_steps,
  output logic                count_reports
);

  logic [STEPS-1:0] active_q;
  logic [STEPS-1:0] initialized_q;
  logic [STEPS-1:0] malformed_q;
  logic [STEPS-1:0] given_up_q;
  logic [STEPS-1:0] reporting_q;
  logic [STEPS-1:0] held_q;
  logic [STEPS-1:0] accept_hit;
  logic [STEPS-1:0] init_hit;
  logic [STEPS-1:0] give_up_hit;
  logic [STEPS-1:0] taken_hit;
  logic [STEPS-1:0] pick_hit;
  logic [STEPS-1:0] pending;
  logic             taken;
  logic [6:0]       out_id_q;

  // Decode step events
  always_comb begin
    for (int i = 0; i < STEPS; i++) begin
      accept_hit[i] = accept_valid && accept_id == 7'(i);
      init_hit[i] = init_done_valid && init_done_id == 7'(i);
      give_up_hit[i] = give_up_valid && give_up_id == 7'(i);
      taken_hit[i] = taken && out_id_q == 7'(i);
    end
  end

  // Collect steps held in issue registers
  logic [7:0]       held_high [16];
  logic [15:0]      held_low [16];
  logic [STEPS-1:0] held_now;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      held_high[e] = held_valid[e] ? (8'd1 << held_id[e][6:4]) : 8'd0;
      held_low[e] = 16'd1 << held_id[e][3:0];
    end
    for (int i = 0; i < STEPS; i++) begin
      held_now[i] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        held_now[i] = held_now[i] | (held_high[e][i / 16] & held_low[e][i % 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_now;
    end
  end

  // Update the step flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      initialized_q <= '0;
      malformed_q <= '0;
      given_up_q <= '0;
      reporting_q <= '0;
    end else begin
      active_q <= (active_q & ~taken_hit) | accept_hit;
      initialized_q <= (initialized_q & ~accept_hit) | init_hit;
      malformed_q <= (malformed_q & ~accept_hit) | (init_hit & {STEPS{init_done_malformed}});
      given_up_q <= (given_up_q & ~accept_hit) | give_up_hit;
      reporting_q <= (reporting_q & ~accept_hit) | pick_hit;
    end
  end

  assign step_active = active_q;
  assign step_waiting = active_q & ~initialized_q;
  assign step_open = active_q & ~malformed_q;
  // Register the pending steps, and mask those picked since
  logic [STEPS-1:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= active_q & initialized_q & (malformed_q | (~step_live & ~held_q));
    end
  end

  assign pending = pending_q & active_q & ~reporting_q;

  // Find the oldest active step
  logic [STEPS-1:0]   after_next;
  logic [STEPS-1:0]   oldest_onehot;
  logic [STEPS-1:0]   oldest_onehot_q;
  logic               any_active;
  logic               any_active_q;
  logic [STEPS-1:0]   oldest_at_or_above;
  logic [STEPS-1:0]   oldest_mask_q;

  // Register the mask of ids after the newest step
  // A step taken at this edge is the newest, so the search must start past it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_next <= '1;
    end else begin
      after_next <= ~((STEPS'(1) << next_id) - STEPS'(1)) & ~accept_hit;
    end
  end

  ccs_circular_first #(.WIDTH(STEPS)) u_oldest_first (
    .bits(active_q),
    .start_mask(after_next),
    .first(oldest_onehot),
    .any(any_active)
  );

  // Register the oldest step
  // The pick masks lag the flags by two cycles. No pick can notice, because the only step that the
  // lag can put first is a new one, and a new step has no ready chunk and no pending report for
  // several cycles after its acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_onehot_q <= '0;
      any_active_q <= 1'b0;
    end else begin
      oldest_onehot_q <= oldest_onehot;
      any_active_q <= any_active;
    end
  end

  always_comb begin
    oldest_at_or_above = oldest_onehot_q;
    for (int level = 0; level < 7; level++) begin
      oldest_at_or_above = oldest_at_or_above | (oldest_at_or_above << (1 << level));
    end
  end

  // Keep the mask of ids at or after the oldest step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_mask_q <= '1;
    end else begin
      oldest_mask_q <= any_active_q ? oldest_at_or_above : after_next;
    end
  end

  assign oldest_mask = oldest_mask_q;

  // Keep each step's accept tick
  logic [11:0] accept_tick_q [STEPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STEPS; i++) begin
        accept_tick_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STEPS; i++) begin
        if (accept_hit[i]) begin
          accept_tick_q[i] <= now;
        end
      end
    end
  end

  // Age the oldest step at the cycle of its search
  // The found step may leave or its id be taken again after the search, so its tick is read
  // before any new step can overwrite it and compared with the tick count of the search cycle.
  logic [11:0] search_now_q;
  logic [11:0] oldest_tick;
  logic [11:0] oldest_age_q;
  logic        oldest_valid_q;

  always_comb begin
    oldest_tick = '0;
    for (int i = 0; i < STEPS; i++) begin
      oldest_tick = oldest_tick | (accept_tick_q[i] & {12{oldest_onehot_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_now_q <= '0;
      oldest_age_q <= '0;
      oldest_valid_q <= 1'b0;
    end else begin
      search_now_q <= now;
      oldest_age_q <= any_active_q ? search_now_q - oldest_tick : '0;
      oldest_valid_q <= |active_q;
    end
  end

  assign oldest_age = oldest_age_q;
  assign oldest_valid = oldest_valid_q;

  // Count active steps
  logic [7:0] active_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count_q <= '0;
    end else begin
      active_count_q <= active_count_q + {7'd0, accept_valid} - {7'd0, taken};
    end
  end

  assign active_steps = active_count_q;

  // Pick the next report
  logic [STEPS-1:0]   after_oldest;
  logic [STEPS-1:0]   pending_onehot;
  logic               any_pending;
  logic [6:0]         pick_next;
  logic               pick_valid_q;
  logic [6:0]         pick_id_q;
  logic               reading_q;
  logic [6:0]         reading_id_q;
  logic               pick_load;

  assign after_oldest = oldest_mask_q;

  ccs_circular_first #(.WIDTH(STEPS)) u_pending_first (
    .bits(pending),
    .start_mask(after_oldest),
    .first(pending_onehot),
    .any(any_pending)
  );

  always_comb begin
    pick_next = '0;
    for (int i = 0; i < STEPS; i++) begin
      if (pending_onehot[i]) begin
        pick_next = pick_next | 7'(i);
      end
    end
  end

  assign pick_load = ~pick_valid_q | table_grant;
  assign pick_hit = pending_onehot & {STEPS{pick_load & ~give_up_pending}};

  // Read the record when the output queue has room for it
  logic       out_valid_q;
  logic       hold_valid_q;
  logic [6:0] hold_id_q;

  assign taken = out_valid_q & rpt_ready;
  assign table_request = pick_valid_q & ~(hold_valid_q | (out_valid_q & reading_q));
  assign table_id = pick_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_id_q <= '0;
      reading_q <= 1'b0;
      reading_id_q <= '0;
    end else begin
      if (pick_load) begin
        pick_valid_q <= any_pending & ~give_up_pending;
        pick_id_q <= pick_next;
      end
      reading_q <= table_request & table_grant;
      reading_id_q <= pick_id_q;
    end
  end

  // Build the report word from the record
  logic [63:0] report_word;
  logic [1:0]  status;

  always_comb begin
    if (malformed_q[reading_id_q]) begin
      status = REPORT_MALFORMED;
    end else if (given_up_q[reading_id_q]) begin
      status = REPORT_GIVEN_UP;
    end else begin
      status = REPORT_DONE;
    end
    report_word[6:0] = reading_id_q;
    report_word[17:7] = table_lap;
    report_word[19:18] = status;
    report_word[23:20] = table_count;
    report_word[39:24] = table_peer;
    report_word[63:40] = table_cookie;
  end

  // Queue reports in the output register and one behind it
  logic        out_load;
  logic        hold_load;
  logic        out_from_hold;
  logic        out_clk;
  logic        hold_clk;
  logic [63:0] out_data_q;
  logic [63:0] hold_data_q;

  assign out_from_hold = hold_valid_q & (~out_valid_q | taken);
  assign out_load = (~out_valid_q | taken) & (hold_valid_q | reading_q);
  assign hold_load = reading_q & ((out_valid_q & ~taken) | hold_valid_q);

  ccs_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  ccs_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= out_from_hold ? hold_data_q : report_word;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_data_q <= '0;
    end else begin
      hold_data_q <= report_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_id_q <= '0;
      hold_valid_q <= 1'b0;
      hold_id_q <= '0;
    end else begin
      if (out_load) begin
        out_id_q <= out_from_hold ? hold_id_q : reading_id_q;
      end
      if (hold_load) begin
        hold_id_q <= reading_id_q;
      end
      out_valid_q <= out_load | (out_valid_q & ~taken);
      hold_valid_q <= hold_load | (hold_valid_q & ~out_from_hold);
    end
  end

  assign rpt_valid = out_valid_q;
  assign rpt_data = out_data_q;
  assign count_reports = taken;

  // Check that the output queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reading_q && hold_valid_q && out_valid_q && !taken))
        else $error("report queue overflow");
    end
  end

endmodule
