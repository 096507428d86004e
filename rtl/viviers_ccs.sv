// Viviers-CCS collective chunk scheduler

module viviers_ccs #(
  parameter int CHUNK_SLOTS = 512
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // step descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // rail 0
  output logic         issue0_valid,
  input  logic         issue0_ready,
  output logic [95:0]  issue0_data,
  input  logic         cmpl0_valid,
  output logic         cmpl0_ready,
  input  logic [63:0]  cmpl0_data,

  // rail 1
  output logic         issue1_valid,
  input  logic         issue1_ready,
  output logic [95:0]  issue1_data,
  input  logic         cmpl1_valid,
  output logic         cmpl1_ready,
  input  logic [63:0]  cmpl1_data,

  // rail 2
  output logic         issue2_valid,
  input  logic         issue2_ready,
  output logic [95:0]  issue2_data,
  input  logic         cmpl2_valid,
  output logic         cmpl2_ready,
  input  logic [63:0]  cmpl2_data,

  // rail 3
  output logic         issue3_valid,
  input  logic         issue3_ready,
  output logic [95:0]  issue3_data,
  input  logic         cmpl3_valid,
  output logic         cmpl3_ready,
  input  logic [63:0]  cmpl3_data,

  // rail 4
  output logic         issue4_valid,
  input  logic         issue4_ready,
  output logic [95:0]  issue4_data,
  input  logic         cmpl4_valid,
  output logic         cmpl4_ready,
  input  logic [63:0]  cmpl4_data,

  // rail 5
  output logic         issue5_valid,
  input  logic         issue5_ready,
  output logic [95:0]  issue5_data,
  input  logic         cmpl5_valid,
  output logic         cmpl5_ready,
  input  logic [63:0]  cmpl5_data,

  // rail 6
  output logic         issue6_valid,
  input  logic         issue6_ready,
  output logic [95:0]  issue6_data,
  input  logic         cmpl6_valid,
  output logic         cmpl6_ready,
  input  logic [63:0]  cmpl6_data,

  // rail 7
  output logic         issue7_valid,
  input  logic         issue7_ready,
  output logic [95:0]  issue7_data,
  input  logic         cmpl7_valid,
  output logic         cmpl7_ready,
  input  logic [63:0]  cmpl7_data,

  // step reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import ccs_pkg::*;

  // Release resets in their own domains
  logic rst_n_core;
  logic rst_n_apb;

  ccs_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_core)
  );

  // Keep a copy of the core reset for the pin gates, away from the large register reset tree.
  logic rst_n_pins;

  ccs_reset_sync u_core_pin_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_pins)
  );

  ccs_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .test_mode(test_mode),
    .rst_n_out(rst_n_apb)
  );

  // Gather the rail pins
  logic [7:0]  cmpl_valid;
  logic [7:0]  cmpl_ready_int;
  logic [63:0] cmpl_data [8];
  logic [7:0]  issue_ready;
  logic [7:0]  issue_valid_int;
  logic [95:0] issue_data [8];

  assign cmpl_valid = {cmpl7_valid, cmpl6_valid, cmpl5_valid, cmpl4_valid,
                       cmpl3_valid, cmpl2_valid, cmpl1_valid, cmpl0_valid};
  assign cmpl_data[0] = cmpl0_data;
  assign cmpl_data[1] = cmpl1_data;
  assign cmpl_data[2] = cmpl2_data;
  assign cmpl_data[3] = cmpl3_data;
  assign cmpl_data[4] = cmpl4_data;
  assign cmpl_data[5] = cmpl5_data;
  assign cmpl_data[6] = cmpl6_data;
  assign cmpl_data[7] = cmpl7_data;
  assign issue_ready = {issue7_ready, issue6_ready, issue5_ready, issue4_ready,
                        issue3_ready, issue2_ready, issue1_ready, issue0_ready};

  // Configuration and counters
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_rail_enable;
  logic [15:0] cfg_prescale;
  logic [10:0] cfg_timeout [8];
  logic [3:0]  count_issued_q;
  logic [3:0]  count_completions_q;
  logic [3:0]  count_stale_q;
  logic [3:0]  count_malformed_q;
  logic [3:0]  count_timeouts_q;
  logic        count_reports;
  logic [11:0] oldest_age;
  logic        oldest_valid;
  logic [7:0]  rail_load [8];
  logic [7:0]  active_steps;
  logic        pready_int;

  ccs_apb u_apb (
    .pclk(pclk),
    .prst_n(rst_n_apb),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready_int(pready_int),
    .pslverr(pslverr),
    .clk(clk),
    .rst_n_core(rst_n_core),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_rail_enable(cfg_rail_enable),
    .cfg_prescale(cfg_prescale),
    .cfg_timeout(cfg_timeout),
    .count_issued(count_issued_q),
    .count_completions(count_completions_q),
    .count_stale(count_stale_q),
    .count_malformed(count_malformed_q),
    .count_timeouts(count_timeouts_q),
    .count_reports(count_reports),
    .oldest_age(oldest_age),
    .oldest_valid(oldest_valid),
    .rail_load(rail_load),
    .active_steps(active_steps)
  );

  // Step status
  logic [STEPS-1:0] step_active;
  logic [STEPS-1:0] step_waiting;
  logic [STEPS-1:0] step_open;
  logic [7:0]       bank_cleared;
  logic [STEPS-1:0] step_live;
  logic [STEPS-1:0] oldest_mask;
  logic [6:0]       next_id;
  logic [11:0]      now;

  // Descriptor intake
  logic           desc_ready_int;
  logic           accept_valid;
  logic [6:0]     accept_id;
  logic           write_request;
  logic [6:0]     write_id;
  logic [127:0]   write_record;
  logic           write_grant;
  logic [7:0]     init_valid;
  logic [6:0]     init_row;
  logic [10:0]    init_lap;
  logic [7:0]     init_size;
  logic [3:0]     init_deps;
  logic [7:0]     init_taken;
  logic           init_done_valid;
  logic [6:0]     init_done_id;
  logic           init_done_malformed;

  ccs_intake #(
    .CHUNK_SLOTS(CHUNK_SLOTS)
  ) u_intake (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .banks_cleared(&bank_cleared),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_int),
    .desc_data(desc_data),
    .step_active(step_active),
    .next_id(next_id),
    .accept_valid(accept_valid),
    .accept_id(accept_id),
    .write_request(write_request),
    .write_id(write_id),
    .write_record(write_record),
    .write_grant(write_grant),
    .init_valid(init_valid),
    .init_row(init_row),
    .init_lap(init_lap),
    .init_size(init_size),
    .init_deps(init_deps),
    .init_taken(init_taken),
    .init_done_valid(init_done_valid),
    .init_done_id(init_done_id),
    .init_done_malformed(init_done_malformed)
  );

  // Step table
  logic           issue_table_request;
  logic [6:0]     issue_table_id;
  logic           issue_table_grant;
  logic           report_table_request;
  logic [6:0]     report_table_id;
  logic           report_table_grant;
  logic [127:0]   table_data;

  ccs_step_table u_step_table (
    .clk(clk),
    .rst_n(rst_n_core),
    .issue_request(issue_table_request),
    .issue_id(issue_table_id),
    .issue_grant(issue_table_grant),
    .report_request(report_table_request),
    .report_id(report_table_id),
    .report_grant(report_table_grant),
    .write_request(write_request),
    .write_id(write_id),
    .write_record(write_record),
    .write_grant(write_grant),
    .read_data(table_data)
  );

  // Slice the record for the issue path
  issue_record_t table_record;
  logic          unused_table_bits;

  assign table_record.base = table_data[DESC_BASE_LSB +: 48];
  assign table_record.size = table_data[DESC_SIZE_LSB +: 8];
  assign table_record.peer = table_data[DESC_PEER_LSB +: 16];
  assign table_record.lap = table_data[114:104];
  assign unused_table_bits = ^{table_data[127:115], table_data[DESC_DEPS_LSB +: 4]};

  // Slice the record that the intake writes
  issue_record_t write_issue_record;

  assign write_issue_record.base = write_record[DESC_BASE_LSB +: 48];
  assign write_issue_record.size = write_record[DESC_SIZE_LSB +: 8];
  assign write_issue_record.peer = write_record[DESC_PEER_LSB +: 16];
  assign write_issue_record.lap = write_record[114:104];

  // Issue reservations
  logic [7:0]  reserve_now;
  logic        reserve_next_valid;
  logic [2:0]  reserve_next_bank;
  logic [6:0]  reserve_next_row;
  logic [7:0]  issue_write_valid;
  logic [6:0]  issue_write_row;
  logic [2:0]  issue_write_rail;
  logic [2:0]  issue_write_attempt;
  logic [11:0] issue_write_tick;

  // Completion ports
  logic [7:0]  port_request_valid;
  logic [2:0]  port_request_bank [8];
  logic [6:0]  port_request_row [8];
  cmpl_op_t    port_request_op [8];
  logic [7:0]  port_request_taken;
  logic [7:0]  port_malformed;

  for (genvar r = 0; r < 8; r++) begin : g_port
    ccs_cmpl_port #(
      .CHUNK_SLOTS(CHUNK_SLOTS),
      .RAIL(3'(r))
    ) u_port (
      .clk(clk),
      .rst_n(rst_n_core),
      .cmpl_valid(cmpl_valid[r]),
      .cmpl_ready(cmpl_ready_int[r]),
      .cmpl_data(cmpl_data[r]),
      .banks_cleared(&bank_cleared),
      .step_waiting(step_waiting),
      .step_open(step_open),
      .init_done_valid(init_done_valid),
      .init_done_id(init_done_id),
      .reserve_valid(reserve_next_valid),
      .reserve_bank(reserve_next_bank),
      .reserve_row(reserve_next_row),
      .request_valid(port_request_valid[r]),
      .request_bank(port_request_bank[r]),
      .request_row(port_request_row[r]),
      .request_op(port_request_op[r]),
      .request_taken(port_request_taken[r]),
      .malformed(port_malformed[r])
    );
  end

  // Crossbar
  logic [7:0]  bank_open;
  logic [7:0]  bank_cmpl_valid;
  logic [6:0]  bank_cmpl_row [8];
  cmpl_op_t    bank_cmpl_op [8];

  ccs_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n_core),
    .request_valid(port_request_valid),
    .request_bank(port_request_bank),
    .request_row(port_request_row),
    .request_op(port_request_op),
    .request_taken(port_request_taken),
    .bank_open(bank_open),
    .bank_valid(bank_cmpl_valid),
    .bank_row(bank_cmpl_row),
    .bank_op(bank_cmpl_op)
  );

  // Scoreboard banks
  logic [6:0]  scan_row [8];
  logic [7:0]  scan_force;
  logic [7:0]  scan_taken;
  logic [7:0]  read_completion;
  logic [7:0]  scan_result_valid;
  logic [6:0]  scan_result_row [8];
  scan_view_t  scan_result_entry [8];
  logic [7:0]  timeout_valid;
  logic [6:0]  timeout_row [8];
  logic [2:0]  timeout_attempt [8];
  logic [10:0] timeout_lap [8];
  logic [7:0]  timeout_requeue;
  logic [7:0]  timeout_taken;
  logic        reissue_room;
  logic [7:0]  event_valid;
  logic [6:0]  event_row [8];
  logic [7:0]  event_set_live;
  logic [7:0]  event_set_ready;
  logic [7:0]  event_clear_live;
  logic [7:0]  release_valid;
  logic [2:0]  release_rail [8];
  logic [7:0]  release_size [8];
  logic [7:0]  expired_valid;
  logic [6:0]  expired_id [8];
  logic [2:0]  expired_index [8];
  logic [2:0]  expired_attempt [8];
  logic [2:0]  expired_rail [8];
  logic [7:0]  expired_size [8];
  logic [7:0]  expired_give_up;
  logic [7:0]  expired_reissue;
  logic [7:0]  expired_first;
  logic [7:0]  bank_accepted;
  logic [7:0]  bank_stale;
  logic [7:0]  bank_malformed;
  logic [7:0]  bank_timeout;
  logic [7:0]  read_wasted;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ccs_sb_bank #(
      .CHUNK_SLOTS(CHUNK_SLOTS),
      .BANK(3'(b))
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n_core),
      .cmpl_valid(bank_cmpl_valid[b]),
      .cmpl_row(bank_cmpl_row[b]),
      .cmpl_op(bank_cmpl_op[b]),
      .bank_open(bank_open[b]),
      .init_valid(init_valid[b]),
      .init_row(init_row),
      .init_lap(init_lap),
      .init_size(init_size),
      .init_deps(init_deps),
      .init_taken(init_taken[b]),
      .reserve_now(reserve_now[b]),
      .reserve_next_valid(reserve_next_valid && reserve_next_bank == 3'(b)),
      .reserve_next_row(reserve_next_row),
      .issue_write_valid(issue_write_valid[b]),
      .issue_write_row(issue_write_row),
      .issue_write_rail(issue_write_rail),
      .issue_write_attempt(issue_write_attempt),
      .issue_write_tick(issue_write_tick),
      .timeout_valid(timeout_valid[b]),
      .timeout_row(timeout_row[b]),
      .timeout_attempt(timeout_attempt[b]),
      .timeout_lap(timeout_lap[b]),
      .timeout_requeue(timeout_requeue[b]),
      .timeout_taken(timeout_taken[b]),
      .reissue_room(reissue_room),
      .scan_row(scan_row[b]),
      .scan_force(scan_force[b]),
      .scan_taken(scan_taken[b]),
      .read_completion(read_completion[b]),
      .scan_result_valid(scan_result_valid[b]),
      .scan_result_row(scan_result_row[b]),
      .scan_result_entry(scan_result_entry[b]),
      .event_valid(event_valid[b]),
      .event_row(event_row[b]),
      .event_set_live(event_set_live[b]),
      .event_set_ready(event_set_ready[b]),
      .event_clear_live(event_clear_live[b]),
      .release_valid(release_valid[b]),
      .release_rail(release_rail[b]),
      .release_size(release_size[b]),
      .expired_valid(expired_valid[b]),
      .expired_id(expired_id[b]),
      .expired_index(expired_index[b]),
      .expired_attempt(expired_attempt[b]),
      .expired_rail(expired_rail[b]),
      .expired_size(expired_size[b]),
      .expired_give_up(expired_give_up[b]),
      .expired_reissue(expired_reissue[b]),
      .expired_first(expired_first[b]),
      .cleared(bank_cleared[b]),
      .read_wasted(read_wasted[b]),
      .count_accepted(bank_accepted[b]),
      .count_stale(bank_stale[b]),
      .count_malformed(bank_malformed[b]),
      .count_timeout(bank_timeout[b])
    );
  end

  // Stall monitor
  logic        dropped_valid;
  logic [6:0]  dropped_id;
  logic [2:0]  dropped_index;
  logic [2:0]  dropped_attempt;
  logic [2:0]  dropped_rail;
  logic        dropped_give_up;
  logic        give_up_pending;
  logic        reissue_valid;
  logic [6:0]  reissue_id;
  logic [2:0]  reissue_index;
  logic [2:0]  reissue_attempt;
  logic [2:0]  reissue_rail;
  logic [7:0]  reissue_size;
  logic        reissue_pop;

  ccs_stall_monitor #(
    .CHUNK_SLOTS(CHUNK_SLOTS)
  ) u_stall_monitor (
    .clk(clk),
    .rst_n(rst_n_core),
    .cfg_prescale(cfg_prescale),
    .cfg_timeout(cfg_timeout),
    .now(now),
    .scan_row(scan_row),
    .scan_force(scan_force),
    .scan_taken(scan_taken),
    .read_completion(read_completion),
    .read_wasted(read_wasted),
    .scan_result_valid(scan_result_valid),
    .scan_result_row(scan_result_row),
    .scan_result_entry(scan_result_entry),
    .timeout_valid(timeout_valid),
    .timeout_row(timeout_row),
    .timeout_attempt(timeout_attempt),
    .timeout_lap(timeout_lap),
    .timeout_requeue(timeout_requeue),
    .timeout_taken(timeout_taken),
    .reissue_room(reissue_room),
    .expired_valid(expired_valid),
    .expired_id(expired_id),
    .expired_index(expired_index),
    .expired_attempt(expired_attempt),
    .expired_rail(expired_rail),
    .expired_size(expired_size),
    .expired_give_up(expired_give_up),
    .expired_reissue(expired_reissue),
    .expired_first(expired_first),
    .dropped_valid(dropped_valid),
    .dropped_id(dropped_id),
    .dropped_index(dropped_index),
    .dropped_attempt(dropped_attempt),
    .dropped_rail(dropped_rail),
    .dropped_give_up(dropped_give_up),
    .give_up_pending(give_up_pending),
    .reissue_valid(reissue_valid),
    .reissue_id(reissue_id),
    .reissue_index(reissue_index),
    .reissue_attempt(reissue_attempt),
    .reissue_rail(reissue_rail),
    .reissue_size(reissue_size),
    .reissue_pop(reissue_pop)
  );

  // Ready tracker
  logic        pick_valid;
  logic [6:0]  pick_id;
  logic [2:0]  pick_index;
  logic        pick_enable;
  logic        return_valid;
  logic [6:0]  return_id;
  logic [2:0]  return_index;

  ccs_ready_tracker #(
    .CHUNK_SLOTS(CHUNK_SLOTS)
  ) u_ready_tracker (
    .clk(clk),
    .rst_n(rst_n_core),
    .event_valid(event_valid),
    .event_row(event_row),
    .event_set_live(event_set_live),
    .event_set_ready(event_set_ready),
    .event_clear_live(event_clear_live),
    .return_valid(return_valid),
    .return_id(return_id),
    .return_index(return_index),
    .oldest_mask(oldest_mask),
    .pick_enable(pick_enable),
    .pick_valid(pick_valid),
    .pick_id(pick_id),
    .pick_index(pick_index),
    .step_live(step_live)
  );

  // Rail selector
  logic        choose_valid;
  logic [7:0]  choose_size;
  logic        choose_reissue;
  logic [2:0]  choose_old_rail;
  logic [7:0]  chosen;
  logic        reissue_busy;
  logic        reissue_take;
  logic        any_room;
  logic [7:0]  issue_fire;
  logic [7:0]  skid_dropped;

  ccs_rail_select u_rail_select (
    .clk(clk),
    .rst_n(rst_n_core),
    .cfg_rail_enable(cfg_rail_enable),
    .choose_valid(choose_valid),
    .choose_size(choose_size),
    .choose_reissue(choose_reissue),
    .choose_old_rail(choose_old_rail),
    .chosen(chosen),
    .reissue_valid(reissue_valid),
    .reissue_size(reissue_size),
    .reissue_rail(reissue_rail),
    .reissue_busy(reissue_busy),
    .reissue_pop(reissue_pop),
    .reissue_take(reissue_take),
    .any_room(any_room),
    .release_valid(release_valid),
    .release_rail(release_rail),
    .release_size(release_size),
    .issue_fire(issue_fire),
    .skid_dropped(skid_dropped),
    .rail_load(rail_load)
  );

  // Issue pipeline
  logic [15:0] held_valid;
  logic [6:0]  held_id [16];

  ccs_issue #(
    .CHUNK_SLOTS(CHUNK_SLOTS)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(scan_en),
    .now(now),
    .pick_valid(pick_valid),
    .pick_id(pick_id),
    .pick_index(pick_index),
    .pick_enable(pick_enable),
    .reissue_id(reissue_id),
    .reissue_index(reissue_index),
    .reissue_attempt(reissue_attempt),
    .reissue_rail(reissue_rail),
    .reissue_take(reissue_take),
    .reissue_busy(reissue_busy),
    .reissue_pop(reissue_pop),
    .any_room(any_room),
    .table_request(issue_table_request),
    .table_id(issue_table_id),
    .table_grant(issue_table_grant),
    .table_record(table_record),
    .table_write(write_grant),
    .table_write_id(write_id),
    .table_write_record(write_issue_record),
    .choose_valid(choose_valid),
    .choose_size(choose_size),
    .choose_reissue(choose_reissue),
    .choose_old_rail(choose_old_rail),
    .chosen(chosen),
    .return_valid(return_valid),
    .return_id(return_id),
    .return_index(return_index),
    .reserve_now(reserve_now),
    .reserve_next_valid(reserve_next_valid),
    .reserve_next_bank(reserve_next_bank),
    .reserve_next_row(reserve_next_row),
    .issue_write_valid(issue_write_valid),
    .issue_write_row(issue_write_row),
    .issue_write_rail(issue_write_rail),
    .issue_write_attempt(issue_write_attempt),
    .issue_write_tick(issue_write_tick),
    .dropped_valid(dropped_valid),
    .dropped_rail(dropped_rail),
    .dropped_id(dropped_id),
    .dropped_index(dropped_index),
    .dropped_attempt(dropped_attempt),
    .skid_dropped(skid_dropped),
    .issue_valid(issue_valid_int),
    .issue_ready(issue_ready),
    .issue_data(issue_data),
    .issue_fire(issue_fire),
    .held_valid(held_valid),
    .held_id(held_id)
  );

  // Reports
  logic rpt_valid_int;

  ccs_report u_report (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(scan_en),
    .now(now),
    .next_id(next_id),
    .accept_valid(accept_valid),
    .accept_id(accept_id),
    .init_done_valid(init_done_valid),
    .init_done_id(init_done_id),
    .init_done_malformed(init_done_malformed),
    .give_up_valid(dropped_valid & dropped_give_up),
    .give_up_id(dropped_id),
    .give_up_pending(give_up_pending),
    .step_live(step_live),
    .held_valid(held_valid),
    .held_id(held_id),
    .table_request(report_table_request),
    .table_id(report_table_id),
    .table_grant(report_table_grant),
    .table_lap(table_data[114:104]),
    .table_count(table_data[DESC_COUNT_LSB +: 4]),
    .table_peer(table_data[DESC_PEER_LSB +: 16]),
    .table_cookie(table_data[DESC_COOKIE_LSB +: 24]),
    .rpt_valid(rpt_valid_int),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .step_active(step_active),
    .step_waiting(step_waiting),
    .step_open(step_open),
    .oldest_mask(oldest_mask),
    .oldest_age(oldest_age),
    .oldest_valid(oldest_valid),
    .active_steps(active_steps),
    .count_reports(count_reports)
  );

  // Sum the event counts
  logic [7:0] port_malformed_q;
  logic [4:0] malformed_carry_q;
  logic [4:0] malformed_total;
  logic [3:0] issued_total;
  logic [3:0] accepted_total;
  logic [3:0] stale_total;
  logic [3:0] timeout_total;

  always_comb begin
    malformed_total = malformed_carry_q;
    issued_total = '0;
    accepted_total = '0;
    stale_total = '0;
    timeout_total = '0;
    for (int i = 0; i < 8; i++) begin
      malformed_total = malformed_total + {4'd0, port_malformed_q[i]} + {4'd0, bank_malformed[i]};
      issued_total = issued_total + {3'd0, issue_fire[i]};
      accepted_total = accepted_total + {3'd0, bank_accepted[i]};
      stale_total = stale_total + {3'd0, bank_stale[i]};
      timeout_total = timeout_total + {3'd0, bank_timeout[i]};
    end
  end

  // Carry malformed counts above fifteen into the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      port_malformed_q <= '0;
      malformed_carry_q <= '0;
      count_issued_q <= '0;
      count_completions_q <= '0;
      count_stale_q <= '0;
      count_malformed_q <= '0;
      count_timeouts_q <= '0;
    end else begin
      port_malformed_q <= port_malformed;
      count_issued_q <= issued_total;
      count_completions_q <= accepted_total;
      count_stale_q <= stale_total;
      count_timeouts_q <= timeout_total;
      if (malformed_total > 5'd15) begin
        count_malformed_q <= 4'd15;
        malformed_carry_q <= malformed_total - 5'd15;
      end else begin
        count_malformed_q <= malformed_total[3:0];
        malformed_carry_q <= '0;
      end
    end
  end

  // Gate handshake outputs with the reset
  assign desc_ready = desc_ready_int & rst_n_pins;
  assign rpt_valid = rpt_valid_int & rst_n_pins;
  assign pready = pready_int & rst_n_apb;

  assign cmpl0_ready = cmpl_ready_int[0] & rst_n_pins;
  assign cmpl1_ready = cmpl_ready_int[1] & rst_n_pins;
  assign cmpl2_ready = cmpl_ready_int[2] & rst_n_pins;
  assign cmpl3_ready = cmpl_ready_int[3] & rst_n_pins;
  assign cmpl4_ready = cmpl_ready_int[4] & rst_n_pins;
  assign cmpl5_ready = cmpl_ready_int[5] & rst_n_pins;
  assign cmpl6_ready = cmpl_ready_int[6] & rst_n_pins;
  assign cmpl7_ready = cmpl_ready_int[7] & rst_n_pins;

  assign issue0_valid = issue_valid_int[0] & rst_n_pins;
  assign issue1_valid = issue_valid_int[1] & rst_n_pins;
  assign issue2_valid = issue_valid_int[2] & rst_n_pins;
  assign issue3_valid = issue_valid_int[3] & rst_n_pins;
  assign issue4_valid = issue_valid_int[4] & rst_n_pins;
  assign issue5_valid = issue_valid_int[5] & rst_n_pins;
  assign issue6_valid = issue_valid_int[6] & rst_n_pins;
  assign issue7_valid = issue_valid_int[7] & rst_n_pins;

  assign issue0_data = issue_data[0];
  assign issue1_data = issue_data[1];
  assign issue2_data = issue_data[2];
  assign issue3_data = issue_data[3];
  assign issue4_data = issue_data[4];
  assign issue5_data = issue_data[5];
  assign issue6_data = issue_data[6];
  assign issue7_data = issue_data[7];

  // Scan chains are stitched after placement
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
