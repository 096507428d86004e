// Viviers-CCS testbench
`timescale 1ns/1ps

module viviers_ccs_tb;
  import ccs_tb_pkg::*;
  import ccs_tb_model_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real  period_ns = 1.2987;
  real  pclk_offset_ns = 3.7183;

  // Ports
  logic                        desc_valid = 1'b0;
  logic                        desc_ready;
  logic [127:0]                desc_data = '0;
  logic [RAILS-1:0]            issue_valid;
  logic [RAILS-1:0]            issue_ready = '0;
  logic [RAILS-1:0][95:0]      issue_data;
  logic [RAILS-1:0]            cmpl_valid = '0;
  logic [RAILS-1:0]            cmpl_ready;
  logic [RAILS-1:0][63:0]      cmpl_data = '0;
  logic                        rpt_valid;
  logic                        rpt_ready = 1'b0;
  logic [63:0]                 rpt_data;
  logic                        psel;
  logic                        penable;
  logic                        pwrite;
  logic [11:0]                 paddr;
  logic [31:0]                 pwdata;
  logic [31:0]                 prdata;
  logic                        pready;
  logic                        pslverr;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [7:0]                  scan_in = '0;
  logic [7:0]                  scan_out;

  viviers_ccs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .issue0_valid (issue_valid[0]),
    .issue0_ready (issue_ready[0]),
    .issue0_data  (issue_data[0]),
    .cmpl0_valid  (cmpl_valid[0]),
    .cmpl0_ready  (cmpl_ready[0]),
    .cmpl0_data   (cmpl_data[0]),
    .issue1_valid (issue_valid[1]),
    .issue1_ready (issue_ready[1]),
    .issue1_data  (issue_data[1]),
    .cmpl1_valid  (cmpl_valid[1]),
    .cmpl1_ready  (cmpl_ready[1]),
    .cmpl1_data   (cmpl_data[1]),
    .issue2_valid (issue_valid[2]),
    .issue2_ready (issue_ready[2]),
    .issue2_data  (issue_data[2]),
    .cmpl2_valid  (cmpl_valid[2]),
    .cmpl2_ready  (cmpl_ready[2]),
    .cmpl2_data   (cmpl_data[2]),
    .issue3_valid (issue_valid[3]),
    .issue3_ready (issue_ready[3]),
    .issue3_data  (issue_data[3]),
    .cmpl3_valid  (cmpl_valid[3]),
    .cmpl3_ready  (cmpl_ready[3]),
    .cmpl3_data   (cmpl_data[3]),
    .issue4_valid (issue_valid[4]),
    .issue4_ready (issue_ready[4]),
    .issue4_data  (issue_data[4]),
    .cmpl4_valid  (cmpl_valid[4]),
    .cmpl4_ready  (cmpl_ready[4]),
    .cmpl4_data   (cmpl_data[4]),
    .issue5_valid (issue_valid[5]),
    .issue5_ready (issue_ready[5]),
    .issue5_data  (issue_data[5]),
    .cmpl5_valid  (cmpl_valid[5]),
    .cmpl5_ready  (cmpl_ready[5]),
    .cmpl5_data   (cmpl_data[5]),
    .issue6_valid (issue_valid[6]),
    .issue6_ready (issue_ready[6]),
    .issue6_data  (issue_data[6]),
    .cmpl6_valid  (cmpl_valid[6]),
    .cmpl6_ready  (cmpl_ready[6]),
    .cmpl6_data   (cmpl_data[6]),
    .issue7_valid (issue_valid[7]),
    .issue7_ready (issue_ready[7]),
    .issue7_data  (issue_data[7]),
    .cmpl7_valid  (cmpl_valid[7]),
    .cmpl7_ready  (cmpl_ready[7]),
    .cmpl7_data   (cmpl_data[7]),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ccs_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  ccs_tb_model model = new();

  // Run control
  string  test_name = "workload";
  bit     started = 0;
  int     seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  int     bench_errors = 0;
  string  bench_first_error = "";
  longint bench_first_cycle = 0;

  // Random numbers from the testbench's own generator, so that a seed repeats in every simulator
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors == 1) begin
      bench_first_error = $sformatf("cycle %0d: %s", cycle, text);
      bench_first_cycle = cycle;
    end
    if (bench_errors <= 20)
      $display("[%0d] ERROR %s", cycle, text);
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Engine queues
  typedef struct {
    logic [63:0] data;
    longint      not_before;
  } queued_t;

  queued_t      cmpl_queue[RAILS][$];
  queued_t      held_sent[$];
  logic [127:0] desc_queue[$];

  // Traffic knobs
  int  auto_steps = 0;
  int  count_min = MAX_CHUNKS;
  int  count_max = MAX_CHUNKS;
  int  deps_min = 0;
  int  deps_max = 0;
  int  size_min = 1;
  int  size_max = 4;
  int  desc_gap_pct = 0;
  bit  recv_auto = 1;
  int  recv_delay_min = 0;
  int  recv_delay_max = 16;
  int  recv_rail = -1;
  int  sent_delay_min = 2;
  int  sent_delay_max = 24;
  bit  sent_hold = 0;
  int  cmpl_gap_pct = 0;
  int  withhold_pct = 0;
  int  late_sent_delay = 0;
  int  give_up_steps = 0;
  bit  give_up_odd_ids = 0;
  int  dup_sent_pct = 0;
  int  wrong_rail_pct = 0;
  int  wrong_attempt_pct = 0;
  int  dup_recv_pct = 0;
  int  dup_recv_other_pct = 0;
  int  lap_stale_pct = 0;
  int  unknown_pct = 0;
  int  malformed_pct = 0;
  int  bad_number_pct = 0;
  int  ready_pct[RAILS];
  bit  ready_low[RAILS];
  int  ready_period[RAILS];
  int  rpt_ready_pct = 100;
  bit  rpt_low = 0;
  longint timeout_bound = 0;
  longint withhold_seq = -1;
  bit [7:0] rail_sets[5] = '{8'h0F, 8'hF0, 8'h81, 8'h3C, 8'hFF};

  bit [7:0] withhold_mask[STEPS][MAX_CHUNKS];
  int       withhold_delay[STEPS][MAX_CHUNKS];

  // Reissue bound and the bank work that widens it
  localparam int REISSUE_LATENCY = 13;
  localparam int QUEUE_ROOM = 8;
  localparam int DROP_LIMIT = 2048 / ROWS - 2;
  localparam int ISSUE_CYCLES = 2;
  localparam int TIMEOUT_CYCLES = 7;
  localparam int TIMEOUT_READS = 4;
  localparam int REISSUE_CYCLES = 4;
  localparam int REFUSAL_CYCLES = 3;
  localparam int REFUSALS_PER_SWEEP = (ROWS - 45) / 3 + 1;
  localparam int CACHE_ENTRIES = 4;
  localparam int TIMEOUT_REPEATS = 2;
  localparam int HELD_ENTRIES = 4;
  localparam int LONG_HOLD = 16;
  localparam int LOAD_MARGIN = 16;
  localparam int EVENT_MARGIN = 40;
  localparam int LATE_MARGIN = 24;
  localparam int EVENT_HISTORY = 16384;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint busy;
    longint drops;
    longint timeouts;
  } bank_events_t;

  bit           reissue_check = 0;
  longint       check_since = 0;
  int           reissue_seen = 0;
  int           reissue_judged = 0;
  int           reissue_under_load = 0;
  int           reissue_after_hold = 0;
  longint       reissue_least_spare = 1 << 30;
  longint       reissue_least_spare_loaded = 1 << 30;
  bit           deadline_loaded;
  bit           deadline_held;
  bank_events_t bank_events[BANKS] = '{default: '{0, 0, 0}};
  longint       give_up_total[BANKS] = '{default: 0};
  int           give_up_waiting[BANKS] = '{default: 0};
  longint       reissue_weight = 0;
  bank_events_t bank_log[EVENT_HISTORY][BANKS];
  longint       give_up_log[EVENT_HISTORY][BANKS];
  int           give_up_waiting_log[EVENT_HISTORY][BANKS];
  longint       reissue_log[EVENT_HISTORY];
  longint       table_events = 0;
  longint       table_log[EVENT_HISTORY];
  longint       loaded_last = -1;
  longint       held_last = -1;
  longint       timing_changed = -1000;
  longint       waiting_last[SLOTS] = '{default: -1};
  longint       held_first[RAILS][HELD_ENTRIES] = '{default: '{default: -1}};
  longint       held_until[RAILS][HELD_ENTRIES] = '{default: '{default: -1}};
  int           held_last_entry[RAILS] = '{default: 0};
  longint       hold_start[RAILS] = '{default: -1};
  longint       fire_edge[RAILS] = '{default: -1};
  longint       fire_hold_start[RAILS] = '{default: -1};
  longint       heavy_last[RAILS] = '{default: -1};
  longint       init_time[STEPS] = '{default: -1};
  int           active_before[STEPS] = '{default: 0};
  bit           give_up_seen[STEPS][MAX_CHUNKS] = '{default: '{default: 1'b0}};
  bit           late_reported[STEPS][MAX_CHUNKS] = '{default: '{default: 1'b0}};
  longint       taken_time[STEPS][MAX_CHUNKS] = '{default: '{default: -1}};
  bit [RAILS-1:0][BANKS-1:0] earliest_pairs = '0;

  // Chunks expected at the pulses of one rail
  localparam int PULSE_PERIOD = 8;

  int     pulse_rail = -1;
  longint pulse_first_seq = 0;
  int     pulse_total = 0;
  int     pulse_taken = 0;
  bit     pulse_failed = 0;

  // Statistics
  longint cmpl_taken_total = 0;
  longint cmpl_blocked = 0;
  int     taken_this_edge = 0;
  longint issue_total = 0;
  longint class_count[4];
  longint rail_presented[RAILS];

  function automatic logic [127:0] make_descriptor(int count, int deps, int size);
    descriptor_t desc;
    logic [31:0] word;
    desc = '0;
    word = random32();
    desc.base[47:32] = word[15:0];
    desc.base[31:0] = random32();
    desc.size = 8'(size);
    desc.count = 4'(count);
    desc.deps = 4'(deps);
    word = random32();
    desc.peer = word[15:0];
    word = random32();
    desc.cookie = word[23:0];
    return desc;
  endfunction

  function automatic void push_completion(int rail, logic [63:0] data, longint not_before);
    queued_t item;
    int position;
    item.data = data;
    item.not_before = not_before;
    position = cmpl_queue[rail].size();
    while (position > 0 && cmpl_queue[rail][position - 1].not_before > not_before)
      position--;
    cmpl_queue[rail].insert(position, item);
  endfunction

  // Malformed by a reserved bit, or by a chunk index past MAX_CHUNKS where the index field allows one
  function automatic logic [63:0] malformed_word();
    logic [63:0] word;
    if (MAX_CHUNKS < 8 && chance(50))
      return receive_word(random_range(0, STEPS - 1), random_range(0, 2047), random_range(MAX_CHUNKS, 7), 0);
    word = receive_word(random_range(0, STEPS - 1), random_range(0, 2047), random_range(0, 7), 0);
    word[random_range(25, 63)] = 1'b1;
    return word;
  endfunction

  // Completion naming an id that is not active, with a lap far from any it can take soon
  function automatic logic [63:0] unknown_word();
    int id;
    id = random_range(0, STEPS - 1);
    for (int tries = 0; tries < STEPS && model.steps[id].active; tries++)
      id = (id + 1) % STEPS;
    return receive_word(id, (model.lap_of(model.accepted_total) + 1024) % 2048, random_range(0, MAX_CHUNKS - 1), 0);
  endfunction

  // Engine side of a descriptor taken by the block
  function automatic void engine_accept(int id);
    descriptor_t desc;
    int lap;
    int rail;
    int start;
    logic [63:0] word;
    desc = model.steps[id].desc;
    lap = model.steps[id].lap;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      withhold_mask[id][c] = 0;
      withhold_delay[id][c] = 0;
      give_up_seen[id][c] = 0;
      late_reported[id][c] = 0;
    end
    if (model.steps[id].malformed)
      return;

    // Count the INITs against their banks
    init_time[id] = cycle;
    for (int c = 0; c < desc.count; c++)
      bank_events[bank_of(id, c)].busy++;
    if (model.steps[id].seq == withhold_seq)
      withhold_mask[id][0][0] = 1'b1;
    if (give_up_steps > 0) begin
      give_up_steps--;
      if (!give_up_odd_ids || $countones(id) % 2 == 1)
        withhold_mask[id][0] = 8'hFF;
    end
    for (int c = 0; c < desc.count; c++) begin
      if (chance(withhold_pct)) begin
        withhold_mask[id][c][0] = 1'b1;
        withhold_delay[id][c] = late_sent_delay;
      end
      if (!recv_auto || desc.deps == 0)
        continue;

      // Put every receive of the chunk on one rail behind a bad dependency number, so that the bad one
      // finds the entry pending; whether it counts as malformed or stale in another state is not fixed
      rail = recv_rail >= 0 ? recv_rail : random_range(0, RAILS - 1);
      start = random_range(recv_delay_min, recv_delay_max);
      if (desc.deps < MAX_DEPS && chance(bad_number_pct)) begin
        push_completion(rail, receive_word(id, lap, c, random_range(desc.deps, 7)), cycle + 1 + recv_delay_min);
        start = recv_delay_min;
      end else if (recv_rail < 0)
        rail = -1;

      for (int k = 0; k < desc.deps; k++) begin
        int target;
        longint when;
        target = rail >= 0 ? rail : random_range(0, RAILS - 1);
        when = cycle + 1 + (rail >= 0 ? start + k : random_range(recv_delay_min, recv_delay_max));
        word = receive_word(id, lap, c, k);
        push_completion(target, word, when);
        if (chance(dup_recv_pct))
          push_completion(target, word, when + random_range(1, 30));
        if (rail < 0 && chance(dup_recv_other_pct))
          push_completion((target + random_range(1, RAILS - 1)) % RAILS, word, when + random_range(0, 30));
        if (chance(lap_stale_pct))
          push_completion(random_range(0, RAILS - 1), receive_word(id, (lap + 1024) % 2048, c, k),
                          when + random_range(0, 30));
      end
    end
    if (chance(unknown_pct))
      push_completion(random_range(0, RAILS - 1), unknown_word(), cycle + 1 + random_range(0, 30));
    if (chance(malformed_pct))
      push_completion(random_range(0, RAILS - 1), malformed_word(), cycle + 1 + random_range(0, 30));
  endfunction

  // Engine side of a chunk taken from an issue port
  function automatic void engine_issue(int rail, logic [95:0] data);
    issue_t word;
    int id;
    int index;
    int attempt;
    logic [63:0] sent;
    word = data;
    id = word.id;
    index = word.index;
    attempt = word.attempt;
    sent = sent_word(id, word.lap, index, attempt);
    if (model.steps[id].active && model.steps[id].lap == int'(word.lap) && withhold_mask[id][index][attempt]) begin
      if (withhold_delay[id][index] > 0)
        push_completion(rail, sent, cycle + withhold_delay[id][index]);
      return;
    end
    if (sent_hold) begin
      queued_t item;
      item.data = sent;
      item.not_before = rail;
      held_sent.push_back(item);
    end else
      push_completion(rail, sent, cycle + 1 + random_range(sent_delay_min, sent_delay_max));
    if (chance(dup_sent_pct))
      push_completion(rail, sent, cycle + 1 + random_range(sent_delay_max + 4, sent_delay_max + 60));
    if (chance(wrong_rail_pct))
      push_completion((rail + random_range(1, RAILS - 1)) % RAILS, sent,
                      cycle + 1 + random_range(sent_delay_min, sent_delay_max));
    if (chance(wrong_attempt_pct))
      push_completion(rail, sent_word(id, word.lap, index, (attempt + random_range(1, 7)) % 8),
                      cycle + 1 + random_range(sent_delay_min, sent_delay_max));
  endfunction

  function automatic void release_held_sent(int spread);
    foreach (held_sent[i])
      push_completion(int'(held_sent[i].not_before), held_sent[i].data, cycle + 1 + random_range(0, spread));
    held_sent.delete();
  endfunction

  // Engine side of a core reset. Queued work is discarded, and a completion already on the pins stays
  // valid, so it is taken after the reset and counted as stale.
  function automatic void engine_core_reset();
    for (int r = 0; r < RAILS; r++)
      cmpl_queue[r].delete();
    held_sent.delete();
    desc_queue.delete();
  endfunction

  // Configuration held in the APB registers, as the testbench wrote it
  bit [31:0] shadow_ctrl = 0;
  bit [7:0]  shadow_rail = 8'hFF;
  int        shadow_prescale = 63;
  int        shadow_timeout[RAILS] = '{default: 1024};
  bit        enable_cleared = 1;
  longint    enable_low_since = -1;
  bit        restarted_pending = 0;

  function automatic void push_config();
    if (shadow_prescale != model.prescale || shadow_timeout != model.timeout_ticks)
      timing_changed = cycle;
    model.set_config(shadow_rail, shadow_prescale, shadow_timeout, cycle);
  endfunction

  function automatic void apb_side_reset();
    shadow_ctrl = 0;
    shadow_rail = 8'hFF;
    shadow_prescale = 63;
    foreach (shadow_timeout[r])
      shadow_timeout[r] = 1024;
    push_config();
    enable_low_since = cycle;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_STATUS) begin
      if (data[2])
        restarted_pending = 0;
    end else if (address == ADDR_CTRL) begin
      shadow_ctrl = {31'b0, data[0] && !restarted_pending};
      if (data[0] && !restarted_pending) begin
        enable_cleared = 0;
        enable_low_since = -1;
      end else if (enable_low_since < 0)
        enable_low_since = cycle;
    end else if (address == ADDR_RAIL_EN) begin
      shadow_rail = data[7:0];
      push_config();
    end else if (address == ADDR_PRESCALE) begin
      shadow_prescale = int'(data[15:0]);
      push_config();
    end else if (address >= ADDR_TIMEOUT && address < ADDR_TIMEOUT + 32) begin
      shadow_timeout[(address - ADDR_TIMEOUT) / 4] = int'(data[10:0]);
      push_config();
    end
  endfunction

  // Per-edge state of the monitors
  bit [2:0]         core_history = '0;
  bit               core_reset_done = 0;
  longint           core_high_edges = 0;
  bit               clear_reported = 0;
  bit [RAILS-1:0]   issue_seen = '0;
  bit [RAILS-1:0]   issue_took = '0;
  logic [95:0]      issue_last[RAILS];
  longint           issue_choice[RAILS];
  bit               rpt_seen = 0;
  bit               rpt_took = 0;
  logic [63:0]      rpt_last;
  longint           all_ready_since = 0;
  bit               desc_taken_now = 0;
  bit [RAILS-1:0]   cmpl_taken_now = '0;
  longint           last_accept = -1;
  int               next_receives = 0;
  longint           banks_open = -1;

  function automatic void check_core_outputs_low(string where);
    if (desc_ready !== 1'b0 || cmpl_ready !== '0 || issue_valid !== '0 || rpt_valid !== 1'b0)
      error($sformatf("handshake output not low in core reset (%s): desc_ready %b cmpl_ready %b issue_valid %b rpt_valid %b",
                      where, desc_ready, cmpl_ready, issue_valid, rpt_valid));
  endfunction

  // Bank cycles and reissues seen at the pins, as running totals
  function automatic void note_timeout(int bank);
    bank_events[bank].busy += TIMEOUT_CYCLES;
    bank_events[bank].timeouts++;
  endfunction

  function automatic void note_completion(logic [63:0] data, cmpl_class_t kind);
    completion_t word;
    int bank;
    word = data;
    if (word.reserved != 0 || word.index >= MAX_CHUNKS)
      return;
    bank = bank_of(word.id, word.index);
    if (kind == CLASS_STALE || kind == CLASS_MALFORMED) begin
      bank_events[bank].drops++;
      return;
    end
    bank_events[bank].busy++;

    // A TIMEOUT of the attempt may still reach the bank and find the chunk released
    if (kind == CLASS_UNCERTAIN)
      note_timeout(bank);
  endfunction

  function automatic void note_presentation(logic [95:0] data);
    issue_t word;
    int bank;
    word = data;
    if (word.index >= MAX_CHUNKS)
      return;
    bank = bank_of(word.id, word.index);
    bank_events[bank].busy += ISSUE_CYCLES;
    if (word.attempt > 0) begin
      note_timeout(bank);
      reissue_weight += REISSUE_CYCLES;
    end
  endfunction

  function automatic void log_events();
    int slot;
    slot = int'(cycle % EVENT_HISTORY);
    bank_log[slot] = bank_events;
    give_up_log[slot] = give_up_total;
    give_up_waiting_log[slot] = give_up_waiting;
    reissue_log[slot] = reissue_weight;
    table_log[slot] = table_events;
  endfunction

  // A cycle older than the log counts from zero, which only widens a bound
  function automatic bit logged(longint t);
    return t >= 1 && t > cycle - EVENT_HISTORY && t < cycle;
  endfunction

  // Other rows of a bank whose chunk waited or was given up from cycle first on
  function automatic int waiting_rows(int bank, int own_slot, longint first);
    int count;
    int slot;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      slot = row * BANKS + (bank - row % BANKS + BANKS) % BANKS;
      if (slot != own_slot && waiting_last[slot] >= first)
        count++;
    end
    return count;
  endfunction

  // Rails other than the chunk's own whose output register may have a reissue chosen before it behind it
  function automatic int rails_holding(int own_rail);
    int count;
    count = 0;
    for (int r = 0; r < RAILS; r++)
      count += r != own_rail && issue_valid[r] === 1'b1;
    return count;
  endfunction

  // Cycles by which the work of other chunks can hold back the reissue of a chunk, from cycle base on, where
  // the next attempt goes out on own_rail, or on any rail for -1
  function automatic longint reissue_delay(int id, int index, longint base, int own_rail);
    longint first;
    int bank;
    int slot;
    bank_events_t events;
    longint give_ups;
    longint reissues;
    longint table_uses;
    longint others;
    longint sweeps;
    longint rows;
    longint reads;
    longint delay;
    int holding;
    first = base - EVENT_MARGIN;
    bank = bank_of(id, index);
    events = bank_events[bank];
    give_ups = give_up_total[bank];
    reissues = reissue_weight;
    table_uses = table_events;
    if (logged(first - 1)) begin
      slot = int'((first - 1) % EVENT_HISTORY);
      events.busy -= bank_log[slot][bank].busy;
      events.drops -= bank_log[slot][bank].drops;
      events.timeouts -= bank_log[slot][bank].timeouts;
      give_ups += give_up_waiting_log[slot][bank] - give_up_log[slot][bank];
      reissues -= reissue_log[slot];
      table_uses -= table_log[slot];
    end

    // Leave out the chunk's own INIT and ISSUE
    if (init_time[id] >= first)
      events.busy--;
    if (model.chunks[id][index].present_time >= first) begin
      events.busy -= ISSUE_CYCLES;
      if (model.chunks[id][index].attempt > 0) begin
        events.busy -= TIMEOUT_CYCLES;
        events.timeouts--;
        reissues -= REISSUE_CYCLES;
      end
    end
    others = reissues / REISSUE_CYCLES;

    // Count the reports that may be read but not yet presented
    table_uses += REPORT_LOOKAHEAD + 1;

    // A reissue still behind a held output register took its queue turn and a TIMEOUT
    holding = rails_holding(own_rail);
    events.busy += TIMEOUT_CYCLES * holding;
    events.timeouts += holding;
    reissues += REISSUE_CYCLES * holding;

    // A given-up chunk's TIMEOUT takes its bank and one merge cycle
    events.busy += TIMEOUT_CYCLES * give_ups;
    events.timeouts += give_ups;
    reissues += give_ups;
    delay = reissues;

    // A record read can be turned away only where a reissue reads the step table. With no more than three
    // other steps active since its descriptor, the chunk's own record stays in the four-entry cache.
    deadline_loaded = loaded_last >= first;
    if (deadline_loaded || others + holding > 0 ||
        active_before[id] + model.accepted_total - 1 - model.steps[id].seq >= CACHE_ENTRIES)
      delay += REFUSAL_CYCLES * table_uses;

    // Under load, lost sweeps and up to two TIMEOUTs a sweep from every other waiting row
    if (deadline_loaded) begin
      sweeps = (others + holding) / QUEUE_ROOM + table_uses / REFUSALS_PER_SWEEP;
      rows = waiting_rows(bank, id * MAX_CHUNKS + index, first);
      events.busy += TIMEOUT_CYCLES * (TIMEOUT_REPEATS * (sweeps + 1) * rows - events.timeouts);
      events.timeouts = TIMEOUT_REPEATS * (sweeps + 1) * rows;
      delay += sweeps * (ROWS + TIMEOUT_CYCLES);
      reads = (sweeps + 1) * (ROWS + 1) + (TIMEOUT_READS + 1) * events.timeouts;
    end else
      reads = ROWS + 1 + TIMEOUT_READS * events.timeouts;

    // Dropped completions hold each scan read off for at most DROP_LIMIT cycles
    if (events.drops > DROP_LIMIT * reads)
      events.drops = DROP_LIMIT * reads;
    return delay + events.busy + events.drops;
  endfunction

  // Latest edge for the next attempt of a chunk on own_rail, or on any rail for -1
  function automatic longint reissue_deadline(int id, int index, int own_rail);
    longint start;
    longint timeout;
    longint base;
    int rail;
    int ticks;
    rail = model.chunks[id][index].rail;
    base = check_since;

    // Count the timeout from the choice, or from the time a new TIMEOUT or PRESCALE reached the core,
    // plus one tick for the phase of the tick counter. A first attempt removed from a skid unseen
    // leaves no choice to count from.
    if (model.chunks[id][index].attempt >= 0) begin
      start = model.chunks[id][index].present_time - 2;
      ticks = model.timeout_ticks[rail] == 0 ? 1 : model.timeout_ticks[rail];
      timeout = longint'(ticks) * (model.prescale + 1);
      if (timing_changed + CONFIG_WINDOW >= start) begin
        start = timing_changed + CONFIG_WINDOW;
        timeout += model.prescale + 1;
      end
      if (start + timeout > base)
        base = start + timeout;
    end

    // Count from the end of a wait for eligible rails
    deadline_held = held_last >= base;
    if (deadline_held)
      base = held_last + 1;
    return base + ROWS + REISSUE_LATENCY + reissue_delay(id, index, base, own_rail);
  endfunction

  // Judge a reissue against the bound of the attempt before it. A chunk that left the skid entry when a
  // transfer ended a hold of its rail counts from the start of that hold.
  function automatic void check_reissue(int rail, logic [95:0] data);
    issue_t word;
    longint deadline;
    longint judged;
    word = data;
    if (!reissue_check || word.attempt == 0)
      return;
    reissue_seen++;

    // Leave a chunk that the model reports as wrong unjudged
    if (word.index >= MAX_CHUNKS || !model.steps[word.id].active || model.steps[word.id].lap != int'(word.lap) ||
        model.chunks[word.id][word.index].attempt >= int'(word.attempt))
      return;
    deadline = reissue_deadline(word.id, word.index, rail);
    reissue_judged++;
    reissue_under_load += deadline_loaded;
    reissue_after_hold += deadline_held;
    judged = cycle;
    if (fire_edge[rail] == cycle - 1 && fire_hold_start[rail] >= 0)
      judged = fire_hold_start[rail];
    if (model.trace)
      $display("[%0d] step %0d chunk %0d attempt %0d issued again %0d cycles inside its bound%s", cycle, word.id,
               word.index, word.attempt, deadline - judged, deadline_loaded ? " under load" : "");
    if (deadline - judged < reissue_least_spare)
      reissue_least_spare = deadline - judged;
    if (deadline_loaded && deadline - judged < reissue_least_spare_loaded)
      reissue_least_spare_loaded = deadline - judged;
    if (judged > deadline)
      error($sformatf("step %0d chunk %0d attempt %0d issued again %0d cycles after attempt %0d, %0d past its bound",
                      word.id, word.index, word.attempt, cycle - model.chunks[word.id][word.index].present_time,
                      word.attempt - 1, judged - deadline));
  endfunction

  function automatic void report_reissues();
    progress($sformatf("%0d reissues, %0d judged against their bound, least %0d cycles to spare, %0d unjudged",
                       reissue_seen, reissue_judged, reissue_least_spare, reissue_seen - reissue_judged));
    if (reissue_under_load > 0)
      progress($sformatf("%0d judged under load, least %0d cycles to spare", reissue_under_load,
                         reissue_least_spare_loaded));
    progress($sformatf("%0d counted from the end of a wait for rails", reissue_after_hold));
  endfunction

  // Track holds, transfers and the cycles in which each rail counts a chunk. Cycle c lies between edges c
  // and c + 1. A chunk first sampled at edge n was chosen in cycle n - 3 and counts from cycle n - 2 until
  // the cycle before the edge that takes it. A chunk that follows a transfer may have waited in the skid
  // entry, so it counts from the cycle after the chunk ahead of it.
  function automatic void note_rails(bit [RAILS-1:0] presented);
    int last;
    for (int r = 0; r < RAILS; r++) begin
      last = held_last_entry[r];
      if (presented[r]) begin
        held_first[r][(last + 1) % HELD_ENTRIES] = fire_edge[r] == cycle - 1 ? held_first[r][last] + 1 : cycle - 2;
        held_until[r][(last + 1) % HELD_ENTRIES] = NEVER;
        last = (last + 1) % HELD_ENTRIES;
        held_last_entry[r] = last;
      end
      if (issue_valid[r] === 1'b1 && issue_ready[r] !== 1'b1) begin
        if (hold_start[r] < 0)
          hold_start[r] = cycle;
      end else begin
        if (issue_valid[r] === 1'b1) begin
          fire_edge[r] = cycle;
          fire_hold_start[r] = hold_start[r];
          held_until[r][last] = cycle - 1;
        end
        hold_start[r] = -1;
      end
    end
  endfunction

  // Whether a rail may hold two chunks in the given cycle, counting one in a skid entry behind an output
  // register held since
  function automatic bit rail_full(int r, longint past);
    int count;
    count = (hold_start[r] >= 0 && hold_start[r] <= past + 1) ||
            (fire_edge[r] == cycle && fire_hold_start[r] >= 0 && fire_hold_start[r] <= past + 1);
    for (int e = 0; e < HELD_ENTRIES; e++)
      count += held_first[r][e] <= past && held_until[r][e] >= past;
    return count >= 2;
  endfunction

  // Whether, two cycles ago, every waiting chunk had a rail other than its timed-out one with room and
  // load to spare, and no rail had been held for a whole timeout
  function automatic bit rails_eligible();
    longint past;
    longint hold_limit;
    int enabled;
    int free;
    past = cycle - 2;
    if (cycle - model.config_time <= CONFIG_WINDOW + 2)
      return 0;

    // A chunk in a skid entry held for a whole timeout can be removed unseen
    hold_limit = LONG_HOLD;
    for (int r = 0; r < RAILS; r++)
      if (model.timeout_cycles(r, cycle) < hold_limit)
        hold_limit = model.timeout_cycles(r, cycle);
    for (int r = 0; r < RAILS; r++)
      if (hold_start[r] >= 0 && cycle - hold_start[r] + 1 >= hold_limit)
        return 0;

    // Two free rails leave one for every chunk, and a single enabled rail takes its own reissues
    enabled = $countones(model.rail_enable);
    free = 0;
    for (int r = 0; r < RAILS; r++)
      if (model.rail_enable[r] && heavy_last[r] < past - RELEASE_SLACK && !rail_full(r, past))
        free++;
    return free >= (enabled == 1 ? 1 : 2);
  endfunction

  // Count the chunks that may wait for a reissue, report the overdue ones, and note the given-up chunks
  // whose TIMEOUT may still be on its way
  function automatic void update_waiting();
    int waiting;
    int bank;
    int size;
    longint deadline;
    bit hidden;
    waiting = 0;
    size = 0;
    foreach (give_up_waiting[b])
      give_up_waiting[b] = 0;
    foreach (model.steps[id]) begin
      if (!model.steps[id].active || model.steps[id].malformed)
        continue;
      for (int c = 0; c < model.steps[id].desc.count; c++) begin
        if (!model.timeout_possible(id, c, cycle))
          continue;
        bank = bank_of(id, c);
        waiting_last[id * MAX_CHUNKS + c] = cycle;
        if (model.chunks[id][c].attempt == ATTEMPTS - 1) begin
          give_up_waiting[bank]++;
          if (!give_up_seen[id][c]) begin
            give_up_seen[id][c] = 1;
            give_up_total[bank]++;
          end
          continue;
        end
        waiting++;
        if (model.steps[id].desc.size > size)
          size = model.steps[id].desc.size;
        if (model.chunks[id][c].uncertain != 0 || late_reported[id][c])
          continue;
        deadline = reissue_deadline(id, c, -1);
        if (cycle <= deadline + LATE_MARGIN)
          continue;

        // The next attempt may wait behind an output register held since before the bound
        hidden = 0;
        for (int r = 0; r < RAILS; r++)
          if (hold_start[r] >= 0 && hold_start[r] <= deadline)
            hidden = 1;
        if (hidden)
          continue;
        late_reported[id][c] = 1;
        error($sformatf("step %0d chunk %0d attempt %0d on rail %0d not issued again %0d cycles after its issue, bound %0d",
                        id, c, model.chunks[id][c].attempt, model.chunks[id][c].rail,
                        cycle - model.chunks[id][c].present_time, deadline - model.chunks[id][c].present_time));
      end
    end
    if (waiting > QUEUE_ROOM)
      loaded_last = cycle;
    for (int r = 0; r < RAILS; r++)
      if (model.rail_enable[r] && model.load[r] + size > MAX_LOAD - LOAD_MARGIN)
        heavy_last[r] = cycle;
    if (!rails_eligible())
      held_last = cycle - 1;
  endfunction

  // Chunk n of the sequence must be the one taken at pulse n of its rail
  function automatic void check_pulse();
    issue_t word;
    longint seq;
    int id;
    int index;
    if (pulse_failed || pulse_taken >= pulse_total || issue_ready[pulse_rail] !== 1'b1)
      return;
    seq = pulse_first_seq + pulse_taken / MAX_CHUNKS;
    id = int'(seq % STEPS);
    index = pulse_taken % MAX_CHUNKS;
    if (issue_valid[pulse_rail] !== 1'b1) begin
      error($sformatf("rail %0d holds no chunk at pulse %0d, expected step %0d chunk %0d", pulse_rail, pulse_taken,
                      id, index));
      pulse_failed = 1;
      return;
    end
    word = issue_data[pulse_rail];
    if (word.id != 7'(id) || word.index != 3'(index) || word.lap != 11'(model.lap_of(seq)) || word.attempt != 0) begin
      error($sformatf("rail %0d takes step %0d lap %0d chunk %0d attempt %0d at pulse %0d, expected step %0d lap %0d chunk %0d",
                      pulse_rail, word.id, word.lap, word.index, word.attempt, pulse_taken, id, model.lap_of(seq),
                      index));
      pulse_failed = 1;
      return;
    end
    pulse_taken++;
  endfunction

  function automatic void edge_running();
    bit next_busy;
    int presented;
    bit [RAILS-1:0] presented_rails;
    bit quiet;
    cmpl_class_t kind;

    next_busy = model.next_id_active();
    taken_this_edge = 0;
    desc_taken_now = 0;
    cmpl_taken_now = '0;

    if ($isunknown({desc_ready, cmpl_ready, issue_valid, rpt_valid}))
      error($sformatf("handshake output unknown: desc_ready %b cmpl_ready %b issue_valid %b rpt_valid %b",
                      desc_ready, cmpl_ready, issue_valid, rpt_valid));

    // Keep the ports closed while the scoreboard rows are cleared
    if (core_high_edges <= ROWS && (cmpl_ready !== '0 || desc_ready === 1'b1) && !clear_reported) begin
      clear_reported = 1'b1;
      error($sformatf("cmpl_ready %b desc_ready %b %0d cycles after rst_n release, before the %0d-row clear",
                      cmpl_ready, desc_ready, core_high_edges, ROWS));
    end

    // Note the first edge after a core reset at which the banks take completions. Every bank then reads
    // row r of its scan in the cycle after edge banks_open + r - 1, modulo the rows, until a completion or
    // a TIMEOUT takes one of its reads.
    if (banks_open < 0 && cmpl_ready === '1)
      banks_open = cycle;

    // Completions
    for (int r = 0; r < RAILS; r++)
      if (cmpl_valid[r] && cmpl_ready[r] !== 1'b1) begin
        cmpl_blocked++;
        if (model.trace)
          $display("[%0d] rail %0d completion %h waits", cycle, r, cmpl_data[r]);
      end
    for (int r = 0; r < RAILS; r++)
      if (cmpl_valid[r] && cmpl_ready[r] === 1'b1) begin
        kind = model.take_completion(r, cmpl_data[r], cycle);
        note_completion(cmpl_data[r], kind);
        if (cmpl_data[r][0] && cmpl_data[r][21:19] < MAX_CHUNKS &&
            taken_time[cmpl_data[r][7:1]][cmpl_data[r][21:19]] == cycle - 1)
          earliest_pairs[r][bank_of(cmpl_data[r][7:1], cmpl_data[r][21:19])] = 1'b1;
        if (!cmpl_data[r][0] && kind == CLASS_ACCEPTED && model.steps[cmpl_data[r][7:1]].accept_time == cycle - 1)
          next_receives++;
        if (model.trace)
          $display("[%0d] rail %0d completion %h taken as %s", cycle, r, cmpl_data[r], kind.name());
        class_count[kind]++;
        taken_this_edge++;
        cmpl_taken_total++;
        cmpl_taken_now[r] = 1'b1;
      end

    // Issues
    presented = 0;
    for (int r = 0; r < RAILS; r++)
      if (issue_valid[r] === 1'b1 && (!issue_seen[r] || issue_took[r]))
        presented++;
    quiet = presented == 1 && cycle - all_ready_since >= 4;
    presented_rails = '0;
    for (int r = 0; r < RAILS; r++) begin
      if (issue_valid[r] === 1'b1) begin
        if (!issue_seen[r] || issue_took[r]) begin
          issue_choice[r] = issue_seen[r] ? issue_choice[r] + 1 : cycle - 1;
          if ($isunknown(issue_data[r]))
            error($sformatf("rail %0d issue data unknown: %h", r, issue_data[r]));
          check_reissue(r, issue_data[r]);
          note_presentation(issue_data[r]);
          presented_rails[r] = 1'b1;
          model.present_issue(r, issue_data[r], cycle, issue_choice[r], quiet);
          rail_presented[r]++;
        end else if (issue_data[r] !== issue_last[r])
          error($sformatf("rail %0d issue data changed while valid and not ready: %h to %h", r, issue_last[r],
                          issue_data[r]));
        issue_last[r] = issue_data[r];
        issue_took[r] = issue_ready[r];
        if (issue_ready[r]) begin
          if (issue_data[r][92:90] < MAX_CHUNKS)
            taken_time[issue_data[r][78:72]][issue_data[r][92:90]] = cycle;
          model.take_issue(r, issue_data[r], cycle);
          engine_issue(r, issue_data[r]);
          issue_total++;
        end
        issue_seen[r] = 1'b1;
      end else begin
        if (issue_seen[r] && !issue_took[r])
          error($sformatf("rail %0d issue valid dropped before the transfer", r));
        issue_seen[r] = 1'b0;
        issue_took[r] = 1'b0;
      end
    end
    if (issue_ready != '1)
      all_ready_since = cycle;
    note_rails(presented_rails);
    if (pulse_rail >= 0)
      check_pulse();

    // Report
    if (rpt_valid === 1'b1) begin
      if (!rpt_seen || rpt_took) begin
        if ($isunknown(rpt_data))
          error($sformatf("report data unknown: %h", rpt_data));
        model.present_report(rpt_data, cycle);
        table_events++;
      end else if (rpt_data !== rpt_last)
        error($sformatf("report data changed while valid and not ready: %h to %h", rpt_last, rpt_data));
      rpt_last = rpt_data;
      rpt_took = rpt_ready;
      if (rpt_ready)
        model.take_report(rpt_data, cycle);
      rpt_seen = 1'b1;
    end else begin
      if (rpt_seen && !rpt_took)
        error("report valid dropped before the transfer");
      rpt_seen = 1'b0;
      rpt_took = 1'b0;
    end

    // Descriptor
    if (desc_ready === 1'b1) begin
      if (next_busy)
        error($sformatf("desc_ready high while the next id %0d is still active", model.next_id()));
      if (enable_cleared)
        error("desc_ready high after a core reset before CTRL.ENABLE was written 1");
      if (enable_low_since >= 0 && cycle > enable_low_since + CONFIG_WINDOW)
        error($sformatf("desc_ready high while CTRL.ENABLE has been 0 since cycle %0d", enable_low_since));
      if (desc_valid) begin
        int id;
        id = model.accept(desc_data, cycle);
        active_before[id] = model.active_steps() - 1;
        table_events++;
        engine_accept(id);
        desc_taken_now = 1'b1;
        last_accept = cycle;
      end
    end
  endfunction

  function automatic void drive_inputs();
    // Descriptors
    if (auto_steps > 0 && desc_queue.size() < 2) begin
      desc_queue.push_back(make_descriptor(random_range(count_min, count_max), random_range(deps_min, deps_max),
                                           random_range(size_min, size_max)));
      auto_steps--;
    end
    if (!desc_valid || desc_taken_now) begin
      if (desc_queue.size() > 0 && !chance(desc_gap_pct)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue.pop_front();
      end else
        desc_valid <= 1'b0;
    end

    // Completions
    for (int r = 0; r < RAILS; r++)
      if (!cmpl_valid[r] || cmpl_taken_now[r]) begin
        if (cmpl_queue[r].size() > 0 && cmpl_queue[r][0].not_before <= cycle + 1 && !chance(cmpl_gap_pct)) begin
          queued_t item;
          item = cmpl_queue[r].pop_front();
          cmpl_valid[r] <= 1'b1;
          cmpl_data[r] <= item.data;
        end else
          cmpl_valid[r] <= 1'b0;
      end

    // Ready patterns
    for (int r = 0; r < RAILS; r++)
      if (ready_period[r] > 0)
        issue_ready[r] <= (cycle + 1) % ready_period[r] == 0;
      else
        issue_ready[r] <= !ready_low[r] && chance(ready_pct[r]);
    rpt_ready <= !rpt_low && chance(rpt_ready_pct);
  endfunction

  // Timeout detection bound, checked while the test sets one
  function automatic void check_timeout_bound();
    foreach (model.steps[id]) begin
      if (!model.steps[id].active || model.steps[id].malformed)
        continue;
      for (int c = 0; c < model.steps[id].desc.count; c++)
        if (model.chunks[id][c].charged && !model.chunks[id][c].released &&
            model.chunks[id][c].uncertain == 0 && model.chunks[id][c].attempt < 7 &&
            cycle - model.chunks[id][c].present_time > model.timeout_cycles(model.chunks[id][c].rail, cycle) +
                                                       timeout_bound)
          error($sformatf("step %0d chunk %0d attempt %0d on rail %0d not taken back %0d cycles after its issue",
                          id, c, model.chunks[id][c].attempt, model.chunks[id][c].rail,
                          cycle - model.chunks[id][c].present_time));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    core_history = {core_history[1:0], rst_n === 1'b1};
    core_high_edges = rst_n === 1'b1 ? core_high_edges + 1 : 0;
    if (rst_n !== 1'b1)
      clear_reported = 1'b0;
    if (core_history != 3'b111) begin
      check_core_outputs_low("edge");
      if (rst_n !== 1'b1 && !core_reset_done) begin
        model.core_reset();
        engine_core_reset();
        foreach (held_until[r])
          held_until[r] = '{default: -1};
        core_reset_done = 1'b1;
        banks_open = -1;
        enable_cleared = 1'b1;
        restarted_pending = 1'b1;
        issue_seen = '0;
        issue_took = '0;
        rpt_seen = 1'b0;
        rpt_took = 1'b0;
      end
      desc_taken_now = 1'b0;
      cmpl_taken_now = '0;
    end else begin
      core_reset_done = 1'b0;
      edge_running();
      if (oldest_watch)
        log_oldest();
      if (reissue_check)
        update_waiting();
      else
        check_since = cycle + 1;
      if (timeout_bound > 0 && cycle % 64 == 0)
        check_timeout_bound();
    end
    log_events();
    drive_inputs();
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: %0d cycles", cycle));
      finish_bench();
    end
  end

  // Handshake outputs fall with the reset itself, not at the next edge
  always @(negedge rst_n) begin
    #0.001;
    if (rst_n === 1'b0)
      check_core_outputs_low("assertion");
  end

  bit [2:0] apb_history = '0;

  always @(posedge pclk) begin
    apb_history = {apb_history[1:0], presetn === 1'b1};
    if (apb_history != 3'b111) begin
      if (pready !== 1'b0)
        error($sformatf("pready %b in APB reset", pready));
    end else if (psel && penable && $isunknown(pready))
      error("pready unknown in an access phase");
  end

  always @(negedge presetn) begin
    #0.001;
    if (presetn === 1'b0 && pready !== 1'b0)
      error("pready not low at presetn assertion");
  end

  // APB helpers
  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] value, output bit slave_error, output int waits, output bit aborted,
                         input bit now = 0);
    while (apb.request)
      @(posedge pclk);
    apb.request_write = write;
    apb.request_address = address;
    apb.request_data = data;
    apb.request_now = now;
    apb.request = 1;
    wait (!apb.request);
    value = apb.response_data;
    slave_error = apb.response_error;
    waits = apb.response_waits;
    aborted = apb.response_aborted;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    int waits;
    bit aborted;
    apb_raw(1'b1, address, data, unused, slave_error, waits, aborted);
    if (aborted) begin
      error($sformatf("write of %h to %h cut by an APB reset", data, address));
      return;
    end
    if (slave_error)
      error($sformatf("write of %h to %h ends with pslverr", data, address));
    if (waits != 0 && !apb.near_reset)
      error($sformatf("write to %h took %0d wait cycles", address, waits));
    note_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    int waits;
    bit aborted;
    apb_raw(1'b0, address, 32'h0, value, slave_error, waits, aborted);
    if (aborted)
      error($sformatf("read of %h cut by an APB reset", address));
    else if (slave_error)
      error($sformatf("read of %h ends with pslverr", address));
    else if (address < ADDR_ISSUED && waits != 0 && !apb.near_reset)
      error($sformatf("read of APB register %h took %0d wait cycles", address, waits));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_slave_error(bit write, logic [11:0] address);
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    apb_raw(write, address, 32'hFFFF_FFFF, value, slave_error, waits, aborted);
    if (!slave_error)
      error($sformatf("%s of %h ends without pslverr", write ? "write" : "read", address));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_configured();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(ADDR_STATUS, value);
      if (value[1] && !value[0])
        return;
    end
    error($sformatf("STATUS stays %h: configuration never delivered", value));
  endtask

  task automatic configure(bit [7:0] rails, int prescale, int timeout);
    apb_write(ADDR_PRESCALE, prescale);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), timeout);
    apb_write(ADDR_RAIL_EN, rails);
  endtask

  // Assert both resets with a falling edge before the first clock edge, so that the asynchronous
  // reset acts before any output is judged
  task automatic start_up();
    logic [31:0] value;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(pclk_offset_ns + 5.0 + apb_reset_min_ns + random_range(0, 3000) / 100.0);
        presetn = 1'b1;
      end
      begin
        #(pclk_offset_ns + 5.0 + core_reset_min_ns + random_range(0, 5000) / 100.0);
        rst_n = 1'b1;
      end
    join
    apb_side_reset();
    progress("resets released");
    wait_configured();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    apb_write(ADDR_STATUS, 32'h4);
  endtask

  function automatic bit drained();
    if (desc_queue.size() != 0 || desc_valid || auto_steps != 0 || held_sent.size() != 0)
      return 0;
    if (model.active_steps() != 0 || issue_valid !== '0 || rpt_valid === 1'b1)
      return 0;
    for (int r = 0; r < RAILS; r++)
      if (cmpl_queue[r].size() != 0 || cmpl_valid[r])
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit, string where);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: not drained after %0d cycles (active %0d, descriptors %0d, held %0d)", where, limit,
                        model.active_steps(), desc_queue.size(), held_sent.size()));
        return;
      end
    end
    wait_cycles(64);
    progress($sformatf("%s drained, %0d steps so far", where, model.accepted_total));
  endtask

  function automatic bit compare_count(logic [31:0] value, longint expected, string name);
    if (value !== 32'(expected)) begin
      error($sformatf("%s reads %0d, expected %0d", name, value, expected));
      return 0;
    end
    return 1;
  endfunction

  task automatic check_counters(string where);
    logic [31:0] value;
    apb_read(ADDR_ISSUED, value);
    void'(compare_count(value, model.issued, "ISSUED"));
    apb_read(ADDR_COMPLETIONS, value);
    void'(compare_count(value, model.completions, "COMPLETIONS"));
    apb_read(ADDR_STALE, value);
    void'(compare_count(value, model.stale, "STALE"));
    apb_read(ADDR_MALFORMED, value);
    void'(compare_count(value, model.malformed, "MALFORMED"));
    apb_read(ADDR_TIMEOUTS, value);
    void'(compare_count(value, model.timeouts, "TIMEOUTS"));
    apb_read(ADDR_REPORTS, value);
    void'(compare_count(value, model.reports, "REPORTS"));
    apb_read(ADDR_ACTIVE, value);
    void'(compare_count(value, model.active_steps(), "ACTIVE"));
    if (model.active_steps() == 0) begin
      apb_read(ADDR_OLDEST_AGE, value);
      if (value[31])
        error($sformatf("OLDEST_AGE %h shows an active step while none is", value));
    end
    if (!model.any_timeout_possible(cycle))
      for (int r = 0; r < RAILS; r++) begin
        apb_read(ADDR_LOAD + 12'(4 * r), value);
        void'(compare_count(value, model.load[r], $sformatf("LOAD%0d", r)));
        if (model.active_steps() == 0 && model.load[r] != 0)
          error($sformatf("model load of rail %0d is %0d with no step active", r, model.load[r]));
      end
    progress($sformatf("%s counters: issued %0d completions %0d stale %0d malformed %0d timeouts %0d reports %0d",
                       where, model.issued, model.completions, model.stale, model.malformed, model.timeouts,
                       model.reports));
  endtask

  // Core reset of the given length, asserted and released at random phases
  task automatic pulse_core_reset(real length_ns);
    #(period_ns * random_range(1, 997) / 1000.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    #(random_range(1, 9973) / 1000.0);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  real core_reset_min_ns;
  real apb_reset_min_ns = APB_RESET_MIN_PCLKS * PCLK_PERIOD_NS + 0.011;

  // Software's restart after a core reset: CTRL.ENABLE must read 0 and CORE_RESTARTED 1
  task automatic restart_core(bit check_restarted);
    logic [31:0] value;
    wait_configured();
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    apb_read(ADDR_STATUS, value);
    if (check_restarted && !value[2])
      error($sformatf("STATUS %h lacks CORE_RESTARTED after a core reset", value));

    // Write ENABLE while CORE_RESTARTED is set, which must leave it 0
    apb_write(ADDR_CTRL, 1);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after ENABLE written with CORE_RESTARTED set");
    apb_write(ADDR_STATUS, 32'h4);
    apb_read(ADDR_STATUS, value);
    if (value[2])
      error($sformatf("STATUS %h keeps CORE_RESTARTED after the write of 1", value));
  endtask

  // Eight one-chunk steps with their sent completions held show which rails the core has enabled
  task automatic verify_rails(bit [7:0] expected, string where);
    longint start;
    longint earlier[RAILS];
    int presented;
    bit saved_hold;
    bit saved_exact;
    saved_hold = sent_hold;
    saved_exact = model.exact_select;
    sent_hold = 1;
    model.exact_select = 1;
    recv_auto = 1;
    earlier = rail_presented;
    for (int s = 0; s < RAILS; s++)
      desc_queue.push_back(make_descriptor(1, 0, 1));
    start = cycle;
    do begin
      @(posedge clk);
      presented = 0;
      for (int r = 0; r < RAILS; r++)
        presented += int'(rail_presented[r] - earlier[r]);
    end while (presented < RAILS && cycle - start < 600);
    if (presented < RAILS)
      error($sformatf("%s: %0d of 8 chunks issued", where, presented));
    for (int r = 0; r < RAILS; r++)
      if ((rail_presented[r] != earlier[r]) != expected[r])
        error($sformatf("%s: rail %0d used %0d times with RAIL_EN %h", where, r, rail_presented[r] - earlier[r],
                        expected));
    wait_cycles(8);
    release_held_sent(4);
    sent_hold = saved_hold;
    wait_drained(2000, where);
    model.exact_select = saved_exact;
  endtask

  // Traffic profiles
  task automatic set_traffic(int counts_low, int counts_high, int deps_low, int deps_high, int sizes_low,
                             int sizes_high);
    count_min = counts_low;
    count_max = counts_high;
    deps_min = deps_low;
    deps_max = deps_high;
    size_min = sizes_low;
    size_max = sizes_high;
  endtask

  task automatic all_ready();
    for (int r = 0; r < RAILS; r++) begin
      ready_pct[r] = 100;
      ready_low[r] = 0;
      ready_period[r] = 0;
    end
    rpt_ready_pct = 100;
    rpt_low = 0;
  endtask

  task automatic wait_accepted(longint count, int limit);
    longint start;
    start = cycle;
    while (model.accepted_total < count && cycle - start < limit)
      @(posedge clk);
    if (model.accepted_total < count)
      error($sformatf("only %0d of %0d descriptors accepted", model.accepted_total, count));
  endtask

  // Sustained workload
  task automatic test_workload();
    longint start_issue;
    longint start_cycle;
    longint rate;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    model.exact_select = 1;
    model.order_check = 1;
    set_traffic(MAX_CHUNKS, MAX_CHUNKS, 0, 2, 1, 8);
    recv_delay_min = 0;
    recv_delay_max = 24;
    sent_delay_min = 4;
    sent_delay_max = 40;
    auto_steps = 1000000;
    while (issue_total < 400)
      @(posedge clk);
    progress("steady window starts");
    start_issue = issue_total;
    start_cycle = cycle;
    wait_cycles(4000);
    rate = (issue_total - start_issue) * 1000 / (cycle - start_cycle);
    $display("FIGURE issue_per_kcycle %0d", rate);
    if (rate < 1000)
      error($sformatf("%0d chunks issued per 1,000 cycles in the sustained workload, below 1000", rate));
    auto_steps = 0;
    wait_drained(4000, "workload");
    check_counters("workload");
  endtask

  task automatic wait_quiet(int limit, string where);
    longint start;
    start = cycle;
    while (!drained() && cycle - start < limit)
      @(posedge clk);
    if (!drained())
      error($sformatf("%s: not drained after %0d cycles (active %0d)", where, limit, model.active_steps()));
  endtask

  // Sent completions taken at the first edge after their issue transfer, on each rail alone, for chunks in
  // every bank. Each one must release its chunk and load at once.
  localparam int EARLIEST_ROUNDS = 4;

  task automatic earliest_sent();
    int reissues_before;
    int extra_rounds;
    progress("sent completions at the earliest turnaround");
    reissues_before = model.reissues;
    recv_auto = 1;
    sent_delay_min = 0;
    sent_delay_max = 0;
    earliest_pairs = '0;
    extra_rounds = 0;
    for (int r = 0; r < RAILS; r++) begin
      apb_write(ADDR_RAIL_EN, 8'(1 << r));
      wait_cycles(CONFIG_WINDOW + 10);

      // Keep the receives off the enabled rail's port. A receive queued there, or one that fills the
      // port's skid while its bank is busy, delays the sent completion behind it past the first edge.
      recv_rail = (r + 1) % RAILS;

      // Repeat the round while a bank lacks a sent completion at the first edge. A sent completion that
      // meets an INIT or ISSUE write in its bank holds the port for a cycle, and the one behind it can
      // then miss the first edge.
      for (int round = 0; round < EARLIEST_ROUNDS && earliest_pairs[r] != '1; round++) begin
        if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
          desc_queue.push_back(make_descriptor(0, 0, 1));
        for (int s = 0; s < 2 * BANKS / MAX_CHUNKS; s++)
          desc_queue.push_back(make_descriptor(MAX_CHUNKS, random_range(0, 1), random_range(1, 16)));
        wait_quiet(1000, $sformatf("earliest sent on rail %0d", r));
        extra_rounds += round > 0;
      end
    end
    recv_rail = -1;
    check_counters("earliest sent");
    progress($sformatf("%0d rounds repeated for a missing bank", extra_rounds));
    for (int r = 0; r < RAILS; r++)
      if (earliest_pairs[r] != '1)
        error($sformatf("rail %0d took sent completions at the first edge after the issue only for banks %b", r,
                        earliest_pairs[r]));
    if (model.reissues != reissues_before)
      error($sformatf("%0d chunks reissued although every sent completion came at once",
                      model.reissues - reissues_before));
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_cycles(CONFIG_WINDOW + 10);
  endtask

  // One chunk in the given bank times out at one tick and the seven others of its row, in the other banks,
  // are sent at once. Each sample starts one cycle later against the previous reissue than the sample before
  // it, and its chunk sits one row further on, so the samples meet the scan at every row of the bank. The
  // reissue must keep the bound, and the TIMEOUTs that find a chunk already sent must have no effect.
  localparam int WALK_SAMPLES = ROWS + 2;
  localparam int WALK_GAP = 56;

  task automatic timeout_walk(int bank);
    longint anchor;
    longint fastest;
    longint slowest;
    int late;
    int rail_checks;
    int reissues_before;
    fastest = 1 << 30;
    slowest = 0;
    late = 0;
    rail_checks = 0;
    reissues_before = model.reissues;
    if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
      desc_queue.push_back(make_descriptor(0, 0, 1));
    wait_quiet(300, "walk start");
    anchor = cycle;
    for (int k = 0; k < WALK_SAMPLES; k++) begin
      int first_id;
      int id;
      int index;
      longint start;
      longint first;
      longint last;
      int old_rail;
      int position;

      // Find the row's chunk in the bank, and start earlier by its place in the order of issue
      first_id = int'(model.accepted_total % STEPS);
      id = -1;
      index = -1;
      position = 0;
      for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
        if (index_in_bank((first_id + s) % STEPS, bank) >= 0) begin
          id = (first_id + s) % STEPS;
          index = index_in_bank(id, bank);
          position = s * MAX_CHUNKS + index;
        end
      if (cycle > anchor + WALK_GAP + k - position)
        late++;
      while (cycle < anchor + WALK_GAP + k - position)
        @(posedge clk);

      // Withhold the chunk's first attempt
      for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
        desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, random_range(1, 16)));
      wait_accepted(model.accepted_total + BANKS / MAX_CHUNKS, 200);
      withhold_mask[id][index] = 8'h01;

      start = cycle;
      while (model.chunks[id][index].attempt < 0 && cycle - start < 100)
        @(posedge clk);
      first = model.chunks[id][index].present_time;
      old_rail = model.chunks[id][index].rail;
      while (model.chunks[id][index].attempt < 1 && cycle - start < 300)
        @(posedge clk);
      if (model.chunks[id][index].attempt < 1) begin
        error($sformatf("bank %0d: step %0d chunk %0d not issued again at a timeout of one tick", bank, id, index));
        anchor = cycle;
      end else begin
        anchor = model.chunks[id][index].present_time;
        if (anchor - first < fastest)
          fastest = anchor - first;
        if (anchor - first > slowest)
          slowest = anchor - first;

        // With every other load released, the reissue takes the lowest rail other than the timed-out one
        last = 0;
        for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
          for (int c = 0; c < MAX_CHUNKS; c++)
            if ((first_id + s) % STEPS != id || c != index)
              last = model.chunks[(first_id + s) % STEPS][c].present_time > last ?
                     model.chunks[(first_id + s) % STEPS][c].present_time : last;
        if (anchor - last > RELEASE_SLACK) begin
          rail_checks++;
          if (model.chunks[id][index].rail != (old_rail == 0 ? 1 : 0))
            error($sformatf("bank %0d: step %0d chunk %0d timed out on rail %0d and went to rail %0d with all loads 0",
                            bank, id, index, old_rail, model.chunks[id][index].rail));
        end
      end
      wait_quiet(300, "walk sample");
      for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
        for (int c = 0; c < MAX_CHUNKS; c++)
          if (model.chunks[(first_id + s) % STEPS][c].attempt != ((first_id + s) % STEPS == id && c == index))
            error($sformatf("bank %0d: step %0d chunk %0d ends at attempt %0d", bank, (first_id + s) % STEPS, c,
                            model.chunks[(first_id + s) % STEPS][c].attempt));
    end
    progress($sformatf("bank %0d: %0d reissues %0d to %0d cycles after the first issue, %0d rails checked, %0d samples started late",
                       bank, model.reissues - reissues_before, fastest, slowest, rail_checks, late));
    if (slowest - fastest < ROWS - 4 || late > 0)
      error($sformatf("bank %0d: the samples did not meet the scan at every row", bank));
    if (rail_checks < WALK_SAMPLES / 2)
      error($sformatf("bank %0d: only %0d reissue rails checked", bank, rail_checks));
  endtask

  task automatic timeout_walks();
    int saved_min;
    int saved_max;
    progress("timeouts of one tick at every row of the scan");
    saved_min = sent_delay_min;
    saved_max = sent_delay_max;
    sent_delay_min = 0;
    sent_delay_max = 0;
    recv_auto = 1;
    apb_write(ADDR_PRESCALE, 0);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 0);
    wait_cycles(CONFIG_WINDOW + 10);
    reissue_check = 1;
    for (int bank = 0; bank < BANKS; bank++)
      timeout_walk(bank);
    reissue_check = 0;
    check_counters("timeout walks");
    report_reissues();
    configure(8'hFF, 63, 1024);
    wait_cycles(CONFIG_WINDOW + 10);
    sent_delay_min = saved_min;
    sent_delay_max = saved_max;
  endtask

  // Completion-to-issue latency and the least-loaded rule
  task automatic test_latency();
    int worst;
    worst = 0;
    // The timeout walks visit every row of every bank, so the run grows with the rows
    watchdog_cycles = 200000 * ROWS / 64;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    model.exact_select = 1;
    recv_auto = 0;
    sent_delay_min = 2;
    sent_delay_max = 8;
    for (int sample = 0; sample < 48; sample++) begin
      int id;
      int lap;
      int count;
      int deps;
      int target;
      int latency;
      longint start;
      count = random_range(1, MAX_CHUNKS);
      deps = random_range(1, 3);
      desc_queue.push_back(make_descriptor(count, deps, random_range(1, 16)));
      wait_accepted(model.accepted_total + 1, 200);
      id = int'((model.accepted_total - 1) % STEPS);
      lap = model.steps[id].lap;
      target = random_range(0, count - 1);
      for (int c = 0; c < count; c++)
        for (int k = 0; k < deps; k++)
          if (c != target || k != deps - 1)
            push_completion(random_range(0, RAILS - 1), receive_word(id, lap, c, k), cycle + 1 + random_range(0, 4));

      // Let everything else settle so that the selector and banks are idle
      start = cycle;
      forever begin
        bit settled;
        @(posedge clk);
        settled = issue_valid == '0;
        for (int c = 0; c < count; c++)
          if (c != target && !model.chunks[id][c].released)
            settled = 0;
        for (int r = 0; r < RAILS; r++)
          if (cmpl_queue[r].size() != 0 || cmpl_valid[r])
            settled = 0;
        if (settled || cycle - start > 600)
          break;
      end
      wait_cycles(random_range(12, 20));

      push_completion(random_range(0, RAILS - 1), receive_word(id, lap, target, deps - 1), cycle + 1);
      start = cycle;
      while (model.chunks[id][target].attempt < 0 && cycle - start < 100)
        @(posedge clk);
      if (model.chunks[id][target].attempt < 0) begin
        error($sformatf("step %0d chunk %0d not issued after its last receive", id, target));
        latency = 100;
      end else
        latency = int'(model.chunks[id][target].present_time - model.chunks[id][target].ready_time);
      if (latency > worst)
        worst = latency;
      wait_drained(600, "latency sample");
    end
    progress($sformatf("48 latency samples, worst %0d", worst));
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 9)
      error($sformatf("completion-to-issue latency %0d cycles, above 9", worst));

    // A duplicate and a stale receive for a chunk's row, stepped across the cycle in which their bank read
    // would meet the chunk's ISSUE write. The chunk's sent completion must still be accepted.
    progress("duplicate and stale receives against the ISSUE write");
    for (int offset = 4; offset <= 11; offset++) begin
      int id;
      int lap;
      int rail;
      int other;
      int third;
      longint start;
      desc_queue.push_back(make_descriptor(1, 1, random_range(1, 16)));
      wait_accepted(model.accepted_total + 1, 200);
      id = int'((model.accepted_total - 1) % STEPS);
      lap = model.steps[id].lap;
      wait_cycles(40);
      rail = random_range(0, RAILS - 1);
      other = (rail + random_range(1, RAILS - 1)) % RAILS;
      push_completion(rail, receive_word(id, lap, 0, 0), cycle + 1);
      third = (other + 1) % RAILS == rail ? (other + 2) % RAILS : (other + 1) % RAILS;
      push_completion(other, receive_word(id, lap, 0, 0), cycle + 1 + offset);
      push_completion(third, receive_word(id, (lap + 1024) % 2048, 0, 0), cycle + 1 + offset);
      start = cycle;
      while (model.steps[id].active && cycle - start < 300)
        @(posedge clk);
      if (model.steps[id].active || !model.chunks[id][0].released)
        error($sformatf("step %0d not released after a receive %0d cycles behind its last receive", id, offset));
      wait_drained(600, "receive against the ISSUE write");
    end
    check_counters("receives against the ISSUE write");

    // Least-loaded rule with held sent completions, large chunks and rail subsets
    recv_auto = 1;
    sent_hold = 1;
    for (int round = 0; round < 6; round++) begin
      bit [7:0] rails;
      logic [31:0] value;
      rails = 8'(random_range(1, 255));
      if (round == 0)
        rails = 8'hFF;
      apb_write(ADDR_RAIL_EN, rails);
      wait_cycles(CONFIG_WINDOW + 10);
      for (int s = 0; s < 6; s++)
        desc_queue.push_back(make_descriptor(random_range(1, MAX_CHUNKS), 0, random_range(8, 120)));
      for (int pass = 0; pass < 20 && !drained(); pass++) begin
        longint quiet_since;
        longint issued_before;
        quiet_since = cycle;
        issued_before = issue_total;
        while (cycle - quiet_since < 80) begin
          @(posedge clk);
          if (issue_total != issued_before || desc_valid) begin
            quiet_since = cycle;
            issued_before = issue_total;
          end
        end
        for (int r = 0; r < RAILS; r++) begin
          apb_read(ADDR_LOAD + 12'(4 * r), value);
          void'(compare_count(value, model.load[r], $sformatf("LOAD%0d with held chunks", r)));
        end
        release_held_sent(6);
      end
      sent_hold = 0;
      wait_drained(3000, $sformatf("selection round %0d", round));
      sent_hold = 1;
    end
    sent_hold = 0;
    apb_write(ADDR_RAIL_EN, 8'hFF);
    progress($sformatf("%0d exact rail choices checked", model.select_checks));
    if (model.select_checks < 100)
      error($sformatf("only %0d rail choices could be checked exactly", model.select_checks));
    check_counters("latency");

    earliest_sent();
    timeout_walks();
  endtask

  // Completion bursts into eight banks, with the issue path idle and then busy
  // Each completion goes to the rail numbered as its chunk's bank. The eight slots of a row sit in eight
  // different banks, so steps that fill whole rows keep every rail on its own bank in every cycle.
  task automatic push_burst(longint first_seq, int steps, int number_low, int number_high);
    if (first_seq % (BANKS / MAX_CHUNKS) != 0 || steps % (BANKS / MAX_CHUNKS) != 0)
      error($sformatf("burst of %0d steps from %0d does not fill whole rows", steps, first_seq));
    for (int k = number_low; k <= number_high; k++)
      for (int s = 0; s < steps; s++) begin
        int id;
        id = int'((first_seq + s) % STEPS);
        for (int c = 0; c < MAX_CHUNKS; c++)
          push_completion(bank_of(id, c), receive_word(id, model.steps[id].lap, c, k), cycle + 2);
      end
  endtask

  task automatic test_burst();
    longint first;
    longint start_count;
    longint start_cycle;
    longint start_issue;
    longint rate;
    longint issue_rate;
    int idle_steps;
    int waiting_steps;
    int issuing_steps;
    int window;
    idle_steps = 512 / MAX_CHUNKS;
    waiting_steps = 40;
    issuing_steps = 80;
    window = 20 * MAX_CHUNKS + 40;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    recv_auto = 0;
    sent_delay_min = 2;
    sent_delay_max = 10;

    // Idle issue path: 512 chunks that wait for eight receives each
    first = model.accepted_total;
    for (int s = 0; s < idle_steps; s++)
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 8, 1));
    wait_accepted(first + idle_steps, 1000);
    wait_cycles(100);
    push_burst(first, idle_steps, 0, 6);
    while (cmpl_taken_total < 8 * 16)
      @(posedge clk);
    start_count = cmpl_taken_total;
    start_cycle = cycle;
    start_issue = cmpl_blocked;
    wait_cycles(7 * 64 - 48);
    rate = (cmpl_taken_total - start_count) * 1000 / (cycle - start_cycle);
    progress($sformatf("idle burst: %0d completions in %0d cycles, %0d rail-cycles held off",
                       cmpl_taken_total - start_count, cycle - start_cycle, cmpl_blocked - start_issue));
    $display("FIGURE completions_per_kcycle %0d", rate);
    if (rate < 8000)
      error($sformatf("%0d completions per 1,000 cycles into eight banks with the issue path idle, below 8000",
                      rate));
    wait_cycles(100);
    if (model.issued != 0)
      error("chunks issued before their last receive");
    push_burst(first, idle_steps, 7, 7);
    wait_drained(3000, "idle burst");
    check_counters("idle burst");

    // Busy issue path: waiting steps, then steps that issue at full rate
    first = model.accepted_total;
    sent_hold = 1;
    for (int s = 0; s < waiting_steps; s++)
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 8, 1));
    for (int s = 0; s < issuing_steps; s++)
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, 1));
    wait_accepted(first + waiting_steps, 1000);
    start_issue = issue_total;
    while (issue_total < start_issue + 40)
      @(posedge clk);
    push_burst(first, waiting_steps, 0, 6);
    wait_cycles(16);
    start_count = cmpl_taken_total;
    start_issue = issue_total;
    start_cycle = cycle;
    wait_cycles(window);
    rate = (cmpl_taken_total - start_count) * 1000 / (cycle - start_cycle);
    issue_rate = (issue_total - start_issue) * 1000 / (cycle - start_cycle);
    progress($sformatf("busy burst: %0d completions and %0d issues in %0d cycles", cmpl_taken_total - start_count,
                       issue_total - start_issue, cycle - start_cycle));
    $display("FIGURE completions_busy_per_kcycle %0d", rate);
    $display("FIGURE issue_busy_per_kcycle %0d", issue_rate);
    for (int r = 0; r < RAILS; r++)
      while (cmpl_queue[r].size() != 0)
        @(posedge clk);
    wait_accepted(first + waiting_steps + issuing_steps, 3000);
    start_cycle = cycle;
    while (model.issued < MAX_CHUNKS * (idle_steps + issuing_steps) && cycle - start_cycle < 3000)
      @(posedge clk);
    release_held_sent(20);
    sent_hold = 0;
    push_burst(first, waiting_steps, 7, 7);
    wait_drained(4000, "busy burst");
    check_counters("busy burst");
  endtask

  // Push one stale receive into the bank of each rail's number while its queue runs low
  function automatic void flood_banks();
    for (int r = 0; r < RAILS; r++)
      if (cmpl_queue[r].size() < 2) begin
        int other;
        other = random_range(0, STEPS - 1);
        for (int tries = 0; tries < STEPS && (model.steps[other].active || index_in_bank(other, r) < 0); tries++)
          other = (other + 1) % STEPS;
        push_completion(r, receive_word(other, (model.lap_of(model.accepted_total) + 1024) % 2048,
                                        index_in_bank(other, r), 0), cycle + 1);
      end
  endfunction

  // Sent completions at the first edge after the issue, in every bank, against a timeout of one tick.
  // Each must be decided ahead of the TIMEOUT, which then has no effect.
  task automatic sent_before_timeout();
    int reissues_before;
    int saved_min;
    int saved_max;
    progress("sent completions ahead of a timeout of one tick");
    saved_min = sent_delay_min;
    saved_max = sent_delay_max;
    sent_delay_min = 0;
    sent_delay_max = 0;
    reissues_before = model.reissues;
    apb_write(ADDR_PRESCALE, 0);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 0);
    wait_cycles(CONFIG_WINDOW + 10);
    if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
      desc_queue.push_back(make_descriptor(0, 0, 1));
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
        desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, random_range(1, 8)));
      wait_quiet(400, "sent ahead of the timeout");
    end
    if (model.reissues != reissues_before)
      error($sformatf("%0d chunks issued again after their sent completion came at the first edge",
                      model.reissues - reissues_before));
    check_counters("sent ahead of the timeout");
    sent_delay_min = saved_min;
    sent_delay_max = saved_max;
  endtask

  // One chunk parked in every bank while a flood of stale completions holds all banks. Chunks of 255
  // units fill rails 1 to 7, so that the reissues of chunks timed out on rail 0 find no rail and take the
  // queue's eight places, and the chunks that time out next are parked. The flood starts before those
  // loads are released, so the scan finds each parked chunk in a forced read and its requeue waits for
  // the next forced cycle.
  task automatic parked_under_flood();
    int blockers[$];
    int parked[$];
    longint start;
    longint released;
    int reissues_before;
    bit all_back;
    progress("parked chunks under a stale flood");
    reissues_before = model.reissues;
    timeout_bound = 0;
    apb_write(ADDR_PRESCALE, 3);
    apb_write(ADDR_TIMEOUT, 8);
    for (int r = 1; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 2047);
    apb_write(ADDR_RAIL_EN, 8'hFE);
    wait_cycles(CONFIG_WINDOW + 10);

    // Fill rails 1 to 7 and hold their sent completions
    for (int s = 0; s < RAILS - 1; s++) begin
      desc_queue.push_back(make_descriptor(1, 0, 255));
      wait_accepted(model.accepted_total + 1, 200);
      blockers.push_back(int'((model.accepted_total - 1) % STEPS));
      withhold_mask[blockers[s]][0] = 8'hFF;
    end
    wait_cycles(40);
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_cycles(CONFIG_WINDOW + 10);

    // Time out nine chunks on rail 0 to take the queue's places, then one in each bank
    for (int s = 0; s < QUEUE_ROOM + 1; s++) begin
      desc_queue.push_back(make_descriptor(1, 0, 1));
      wait_accepted(model.accepted_total + 1, 200);
      withhold_mask[(model.accepted_total - 1) % STEPS][0] = 8'h01;
    end
    wait_cycles(300);
    if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
      desc_queue.push_back(make_descriptor(0, 0, 1));
    for (int s = 0; s < BANKS; s++) begin
      desc_queue.push_back(make_descriptor(1, 0, 1));
      wait_accepted(model.accepted_total + 1, 200);
      parked.push_back(int'((model.accepted_total - 1) % STEPS));
      withhold_mask[parked[s]][0] = 8'h01;
    end
    wait_cycles(300);
    if (model.reissues != reissues_before)
      error($sformatf("%0d chunks reissued while rails 1 to 7 were full", model.reissues - reissues_before));

    // Flood every bank, then release rails 1 to 7
    start = cycle;
    while (cycle - start < 100) begin
      flood_banks();
      @(posedge clk);
    end
    foreach (blockers[s])
      push_completion(model.chunks[blockers[s]][0].rail, sent_word(blockers[s], model.steps[blockers[s]].lap, 0, 0),
                      cycle + 1);
    released = cycle;
    do begin
      flood_banks();
      @(posedge clk);
      all_back = 1;
      foreach (parked[s])
        if (model.chunks[parked[s]][0].attempt < 1)
          all_back = 0;
    end while (!all_back && cycle - released < 3 * 2048);
    progress($sformatf("parked chunks issued again %0d cycles into the flood", cycle - released));
    foreach (parked[s])
      if (model.chunks[parked[s]][0].attempt < 1)
        error($sformatf("parked step %0d chunk 0 in bank %0d not issued again under the flood", parked[s],
                        bank_of(parked[s], 0)));
    wait_drained(4000, "parked under a flood");
    check_counters("parked under a flood");
    timeout_bound = 600;
  endtask

  // The eight chunks of one row, one in each bank, time out together, so the scans find them within a
  // few cycles and the reissue queue fills faster than it drains. No more than eight wait, so the bound
  // holds without the additions for load.
  task automatic eight_in_one_row();
    int id;
    progress("eight timeouts in one row");
    for (int round = 0; round < 4; round++) begin
      if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
        desc_queue.push_back(make_descriptor(0, 0, 1));
      for (int s = 0; s < BANKS / MAX_CHUNKS; s++) begin
        desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, 1));
        wait_accepted(model.accepted_total + 1, 200);
        id = int'((model.accepted_total - 1) % STEPS);
        for (int c = 0; c < MAX_CHUNKS; c++)
          withhold_mask[id][c] = 8'h01;
      end
      wait_drained(2000, "eight in one row");
    end
    check_counters("eight in one row");
  endtask

  // Chunks that time out together in rows a few apart, so that the reissue queue fills faster than it
  // drains. A core reset starts the scans of all banks at row 0 in one cycle, and with no completion or
  // TIMEOUT in between they stay in step. The chunks of one row are then found together, and those of a
  // row d further on d cycles later. A fill round times out six chunks of row 0 and two of row 6, which
  // find four chunks queued, with eight waiting in all. A parking round times out all of row 0 and four
  // chunks of row 2, and then two of row 14, which find the queue full and wait for the next sweep.
  // Timeout in cycles at PRESCALE 0, cycles from the push of the descriptors to the first group's last
  // choice, and the margin of every timeout to the scan of its row
  localparam int ROUND_TIMEOUT = 400;
  localparam int ROUND_LAG = 15;
  localparam int ROUND_MARGIN = 4;

  int round_rows[$];
  int round_slots[$];

  // Chunks of step id in the round, counted from chunk 0
  function automatic int round_count(int id);
    int first;
    first = id * MAX_CHUNKS;
    foreach (round_rows[g])
      if (first / BANKS == round_rows[g] && first % BANKS < round_slots[g])
        return round_slots[g] - first % BANKS < MAX_CHUNKS ? round_slots[g] - first % BANKS : MAX_CHUNKS;
    return 0;
  endfunction

  task automatic queue_round(bit parking, int number);
    string name;
    int last_id;
    int late_ids;
    int early;
    int aim;
    longint visit;
    longint push;
    longint start;
    bit done;
    string times;
    if (parking)
      name = $sformatf("parking round %0d", number);
    else
      name = $sformatf("fill round %0d", number);

    // Lay out the groups
    round_rows.delete();
    round_slots.delete();
    if (parking) begin
      round_rows = '{0, 2, 14};
      round_slots = '{8, 4, 2};
    end else begin
      round_rows = '{0, 6};
      round_slots = '{6, 2};
    end
    last_id = 0;
    for (int id = 0; id < STEPS; id++)
      if (round_count(id) > 0)
        last_id = id;

    // The first group takes rails 0 to 5, so a fill round's last group goes to rails 6 and 7. Their shorter
    // timeout makes up for the two cycles of each descriptor between the groups, and puts the last row's
    // scan 14 cycles before the end of its sweep.
    aim = parking ? ROWS - 16 : 16;
    late_ids = last_id - (BANKS / MAX_CHUNKS - 1);
    early = parking ? 0 : 2 * late_ids + ROWS - 14 - aim - round_rows[round_rows.size() - 1];
    apb_write(ADDR_PRESCALE, 0);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), r >= 6 ? ROUND_TIMEOUT - early : ROUND_TIMEOUT);

    // Reset the core to line the scans up
    pulse_core_reset(core_reset_min_ns);
    restart_core(1'b1);
    apb_write(ADDR_CTRL, 1);
    while (banks_open < 0)
      @(posedge clk);

    // Push the descriptors so that row 0 is scanned aim cycles after its chunks time out. Each round
    // starts one sweep later than the one before it, which meets the sweep count at every phase.
    visit = banks_open - 1;
    while (visit - aim - ROUND_TIMEOUT - ROUND_LAG <= cycle + CONFIG_WINDOW)
      visit += ROWS;
    visit += ROWS * number;
    push = visit - aim - ROUND_TIMEOUT - ROUND_LAG;
    while (cycle < push)
      @(posedge clk);
    withhold_pct = 100;
    rpt_low = 1;
    for (int id = 0; id <= last_id; id++)
      desc_queue.push_back(make_descriptor(round_count(id), 0, 1));
    wait_accepted(last_id + 1, 400);
    withhold_pct = 0;

    // Check that every group times out after the scan's previous visit of its row and before the aimed one
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      for (int id = 0; id <= last_id; id++)
        for (int c = 0; c < round_count(id); c++)
          done &= model.chunks[id][c].attempt >= 0;
    end while (!done && cycle - start < 200);
    for (int id = 0; id <= last_id; id++)
      for (int c = 0; c < round_count(id); c++) begin
        longint expiry;
        longint scan;
        expiry = model.chunks[id][c].present_time - 2 + model.timeout_cycles(model.chunks[id][c].rail, cycle);
        scan = visit + (id * MAX_CHUNKS + c) / BANKS;
        if (model.chunks[id][c].attempt < 0 || expiry > scan - ROUND_MARGIN || expiry <= scan - ROWS + ROUND_MARGIN)
          error($sformatf("%s: step %0d chunk %0d times out at %0d, outside the sweep before the scan of its row at %0d",
                          name, id, c, expiry, scan));
      end

    // Wait for every chunk to be issued again
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      for (int id = 0; id <= last_id; id++)
        for (int c = 0; c < round_count(id); c++)
          done &= model.chunks[id][c].attempt >= 1;
    end while (!done && cycle - start < ROUND_TIMEOUT + 6 * ROWS);
    if (!done)
      error($sformatf("%s: not every chunk issued again", name));

    // A parking round's last group must have found the queue full
    times = "";
    for (int id = 0; id <= last_id; id++)
      for (int c = 0; c < round_count(id); c++)
        times = {times, $sformatf(" %0d", model.chunks[id][c].present_time - visit)};
    progress($sformatf("%s: row 0 scanned at %0d, chunks issued again%s cycles later", name, visit, times));
    for (int c = 0; c < round_count(last_id); c++)
      if (done && parking && model.chunks[last_id][c].present_time < visit + ROWS)
        error($sformatf("%s: step %0d chunk %0d issued again %0d cycles after the scan of row 0, without waiting a sweep",
                        name, last_id, c, model.chunks[last_id][c].present_time - visit));
    rpt_low = 0;
    wait_drained(4000, name);
  endtask

  task automatic queue_rounds();
    progress("reissue queue filled by timeouts found together");
    for (int i = 0; i < 4; i++)
      queue_round(1'b0, i);
    for (int i = 0; i < 8; i++)
      queue_round(1'b1, i);
    configure(8'hFF, 1, 100);
    wait_cycles(CONFIG_WINDOW + 10);
    check_counters("queue rounds");
  endtask

  // Dropped completions between scan reads. A bank that has dropped DROP_LIMIT completions (30, 14 at 1024 slots)
  // without a scan read takes no completion in the next cycle, and that cycle goes to the scan. Under a steady flood
  // of completions that one bank drops, with every port presenting a new one whenever it can, the pins therefore take
  // exactly DROP_LIMIT completions in every DROP_LIMIT + 1 cycles. One more dropped completion between two scan reads
  // would give DROP_LIMIT + 1 in every DROP_LIMIT + 2 cycles. A window of (DROP_LIMIT + 1) x (DROP_LIMIT + 2) cycles
  // holds a whole number of periods of either pattern, so it counts exactly DROP_LIMIT x (DROP_LIMIT + 2) completions,
  // one fewer than with one more drop allowed. The window is repeated to about 1,000 cycles. PRESCALE 65,535 and
  // TIMEOUT 2,047 keep every TIMEOUT away, and no step is active, so every completion is stale.
  localparam int FLOOD_PERIODS = (960 + (DROP_LIMIT + 1) * (DROP_LIMIT + 2) - 1) / ((DROP_LIMIT + 1) * (DROP_LIMIT + 2));
  localparam int FLOOD_WINDOW = FLOOD_PERIODS * (DROP_LIMIT + 1) * (DROP_LIMIT + 2);
  // Cycles of flood before the window, for the port skids and the bank's drop count to settle
  localparam int FLOOD_SETTLE = 4 * (DROP_LIMIT + 2);

  // A completion that the given bank drops as stale: a receive or sent completion of an inactive step, with a
  // chunk index whose chunk maps to the bank, at any lap, dependency number or attempt
  function automatic logic [63:0] stale_word_in_bank(int bank);
    int id;
    int index;
    id = random_range(0, STEPS - 1);
    for (int tries = 0; tries < STEPS && (model.steps[id].active || index_in_bank(id, bank) < 0); tries++)
      id = (id + 1) % STEPS;
    index = index_in_bank(id, bank);
    if (model.steps[id].active || index < 0) begin
      error($sformatf("no inactive step has a chunk in bank %0d for the stale flood", bank));
      return unknown_word();
    end
    if (chance(50))
      return receive_word(id, random_range(0, 2047), index, random_range(0, 7));
    return sent_word(id, random_range(0, 2047), index, random_range(0, 7));
  endfunction

  // Keep a new stale completion for the bank waiting behind every port, taken no earlier than edge not_before
  function automatic void flood_one_bank(int bank, longint not_before);
    for (int r = 0; r < RAILS; r++)
      while (cmpl_queue[r].size() < 2)
        push_completion(r, stale_word_in_bank(bank), not_before);
  endfunction

  task automatic drop_flood_rate();
    int bank;
    longint start;
    longint taken_before;
    longint taken;
    longint stale_before;
    longint expected;
    bank = random_range(0, BANKS - 1);
    progress($sformatf("stale flood into bank %0d from all eight ports, PRESCALE 65535, TIMEOUT 2047", bank));
    apb_write(ADDR_PRESCALE, 65535);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 2047);
    wait_cycles(CONFIG_WINDOW + 10);
    wait_quiet(2000, "stale flood rate start");
    stale_before = model.stale;
    start = cycle;
    while (cycle - start < FLOOD_SETTLE) begin
      flood_one_bank(bank, cycle + 1);
      @(posedge clk);
    end
    taken_before = cmpl_taken_total;
    start = cycle;
    while (cycle - start < FLOOD_WINDOW) begin
      flood_one_bank(bank, cycle + 1);
      @(posedge clk);
    end
    taken = cmpl_taken_total - taken_before;
    expected = longint'(FLOOD_PERIODS) * DROP_LIMIT * (DROP_LIMIT + 2);
    progress($sformatf("stale flood into bank %0d: %0d completions taken in %0d cycles, %0d cycles without one, expected %0d taken",
                       bank, taken, cycle - start, cycle - start - taken, expected));
    if (cycle - start > taken)
      $display("FIGURE stale_flood_drops_per_scan_read %0d", taken / (cycle - start - taken));
    if (taken != expected)
      error($sformatf("stale flood into bank %0d: %0d completions taken in %0d cycles, expected %0d, %0d dropped completions between scan reads",
                      bank, taken, cycle - start, expected, DROP_LIMIT));
    wait_drained(2000, "stale flood rate");
    if (model.stale == stale_before)
      error("the stale flood was not counted as stale");
    check_counters("stale flood rate");
  endtask

  // Reissue bound under a stale flood. The bound of the interface specification, T + R + 13 edges from the rail
  // choice, grows by one cycle for each completion dropped in the chunk's bank, up to DROP_LIMIT for each scan read
  // still to come: the R rows and the TIMEOUT. With no other event in the bank or in the reissue queue, a chunk whose
  // sent completion never comes must be sampled again within T + R + 13 + DROP_LIMIT x (R + 1) edges after its rail
  // choice. The case aims at the longest wait, where the scan reads the chunk's row after its ISSUE write and before
  // its timeout, and the flood then takes the bank's read port from the next cycle on: every later read of the row
  // comes after a whole sweep under the flood. A core reset lines up the scans of all banks, a first step measures the
  // cycles from the push of its descriptor to the issue of its chunk, and the second step is pushed so that its chunk
  // is issued just before the idle scan reaches its row. The case checks its own aim: the chunk must be issued at the
  // aimed edge, and must wait at least one sweep under the flood, R x (DROP_LIMIT + 1) cycles.
  localparam int FLOOD_TIMEOUT = 18;

  task automatic flood_reissue_bound();
    int pilot;
    int id;
    int bank;
    int row;
    int saved_min;
    int saved_max;
    longint push;
    longint latency;
    longint target;
    longint start;
    longint choice;
    longint bound;
    longint reissued;
    longint first;
    progress($sformatf("reissue bound under a stale flood, PRESCALE 0, TIMEOUT %0d", FLOOD_TIMEOUT));
    saved_min = sent_delay_min;
    saved_max = sent_delay_max;
    timeout_bound = 0;
    apb_write(ADDR_PRESCALE, 0);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), FLOOD_TIMEOUT);

    // Reset the core to line the scans up
    pulse_core_reset(core_reset_min_ns);
    restart_core(1'b1);
    apb_write(ADDR_CTRL, 1);
    while (banks_open < 0)
      @(posedge clk);
    wait_cycles(CONFIG_WINDOW + 10);

    // A first one-chunk step, sent back at the first edge after its issue so that its TIMEOUT has no effect, gives
    // the cycles from the push of a descriptor to the issue of its chunk
    sent_delay_min = 0;
    sent_delay_max = 0;
    pilot = model.next_id();
    push = cycle;
    desc_queue.push_back(make_descriptor(1, 0, 1));
    wait_accepted(model.accepted_total + 1, 200);
    start = cycle;
    while (model.chunks[pilot][0].attempt < 0 && cycle - start < 200)
      @(posedge clk);
    latency = model.chunks[pilot][0].present_time - push;
    wait_quiet(400, "flood reissue pilot");
    sent_delay_min = saved_min;
    sent_delay_max = saved_max;

    // The second step's chunk lies in another bank, whose scan no completion or TIMEOUT has moved since the reset.
    // Its idle scan reads row r in the cycle after edge banks_open + r - 1, modulo the rows. Issue the chunk two edges
    // before that, so that the ISSUE write, taken at the edge after the issue valid is sampled, comes just before the
    // read of its row.
    id = model.next_id();
    bank = bank_of(id, 0);
    row = (id * MAX_CHUNKS) / BANKS;
    if (bank == bank_of(pilot, 0))
      error($sformatf("flood reissue case: steps %0d and %0d share bank %0d", pilot, id, bank));
    target = banks_open + row - 2;
    while (target - latency < cycle + 4)
      target += ROWS;
    while (cycle < target - latency)
      @(posedge clk);
    desc_queue.push_back(make_descriptor(1, 0, 1));
    wait_accepted(model.accepted_total + 1, 200);
    withhold_mask[id][0] = 8'h01;

    // Flood the bank from the second edge after the issue, so that the first dropped completion takes the bank's read
    // port in the cycle after that read of the row
    flood_one_bank(bank, target + 2);
    start = cycle;
    while (model.chunks[id][0].attempt < 0 && cycle - start < 200) begin
      @(posedge clk);
      flood_one_bank(bank, target + 2);
    end
    first = model.chunks[id][0].present_time;
    while (model.chunks[id][0].attempt == 0 && cycle - start < 4 * 2048) begin
      @(posedge clk);
      flood_one_bank(bank, cycle + 1);
    end
    for (int r = 0; r < RAILS; r++)
      cmpl_queue[r].delete();
    choice = first - 2;
    bound = longint'(FLOOD_TIMEOUT) + ROWS + REISSUE_LATENCY + longint'(DROP_LIMIT) * (ROWS + 1);
    if (model.chunks[id][0].attempt < 0)
      error($sformatf("flood reissue case: step %0d chunk 0 not issued", id));
    else if (model.chunks[id][0].attempt < 1)
      error($sformatf("flood reissue case: step %0d chunk 0 in bank %0d not issued again %0d edges after its rail choice under the flood, bound %0d",
                      id, bank, cycle - choice, bound));
    else begin
      reissued = model.chunks[id][0].present_time;
      progress($sformatf("flood reissue case: step %0d chunk 0 in bank %0d row %0d, issue aimed at edge %0d and sampled at edge %0d, issued again %0d edges after its rail choice, bound %0d",
                         id, bank, row, target, first, reissued - choice, bound));
      $display("FIGURE stale_flood_reissue_edges %0d", reissued - choice);
      if (first != target)
        error($sformatf("flood reissue case: step %0d chunk 0 issued at edge %0d, not at edge %0d where the scan reads its row after the ISSUE write",
                        id, first, target));
      // Under the flood the scan reads one row in every DROP_LIMIT + 1 cycles, so a chunk whose row was read before its
      // timeout passed waits at least that long for each of the R reads that bring the scan back to its row
      if (reissued - choice < longint'(ROWS) * (DROP_LIMIT + 1))
        error($sformatf("flood reissue case: step %0d chunk 0 issued again %0d edges after its rail choice, less than a sweep under the flood, so the scan did not read its row just before the flood",
                        id, reissued - choice));
      if (reissued - choice > bound)
        error($sformatf("flood reissue case: step %0d chunk 0 in bank %0d issued again %0d edges after its rail choice under a stale flood, bound T + R + 13 + %0d x (R + 1) = %0d",
                        id, bank, reissued - choice, DROP_LIMIT, bound));
    end
    wait_drained(4000, "flood reissue");
    check_counters("flood reissue");
  endtask

  // Timeouts, reissues, the retry limit and races of sent completions with timeouts
  task automatic test_timeout();
    longint first;
    logic [31:0] value;
    start_up();
    configure(8'hFF, 1, 100);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 80 + 10 * r);
    apb_write(ADDR_CTRL, 1);
    timeout_bound = 600;
    reissue_check = 1;
    sent_delay_min = 2;
    sent_delay_max = 20;
    parked_under_flood();
    sent_before_timeout();
    configure(8'hFF, 1, 100);
    wait_cycles(CONFIG_WINDOW + 10);
    eight_in_one_row();
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 80 + 10 * r);
    wait_cycles(CONFIG_WINDOW + 10);
    set_traffic(1, 4, 0, 1, 1, 8);

    progress("reissues of withheld chunks");
    withhold_pct = 30;
    auto_steps = 24;
    wait_drained(6000, "reissues");
    check_counters("reissues");
    if (model.reissues == 0)
      error("no chunk was reissued");

    progress("sent completions after the reissue");
    late_sent_delay = 900;
    auto_steps = 16;
    wait_drained(6000, "late sent");
    check_counters("late sent");
    withhold_pct = 0;
    late_sent_delay = 0;

    progress("retry limit");
    give_up_steps = 2;
    set_traffic(2, 2, 0, 0, 4, 4);
    auto_steps = 2;
    wait_drained(12000, "retry limit");
    if (model.given_up_chunks != 2)
      error($sformatf("%0d chunks given up, expected 2", model.given_up_chunks));
    check_counters("retry limit");

    // Give up the chunks of the ids with an odd number of ones, while every id is active. Any two ids
    // that differ in one bit then differ in their report status.
    progress("retry limit on every other id");
    // Allow a scan under a flood, because the reissues of 64 chunks queue behind one another
    timeout_bound = ROWS * 65 + 600;
    give_up_steps = STEPS;
    give_up_odd_ids = 1;
    set_traffic(1, 1, 0, 0, 1, 2);
    auto_steps = STEPS;
    wait_drained(40000, "retry limit on every other id");
    give_up_odd_ids = 0;
    if (model.given_up_chunks != 2 + STEPS / 2)
      error($sformatf("%0d chunks given up, expected %0d", model.given_up_chunks, 2 + STEPS / 2));
    if (model.reports_by_status[STATUS_GIVEN_UP] != 2 + STEPS / 2)
      error($sformatf("%0d reports with status 2, expected %0d", model.reports_by_status[STATUS_GIVEN_UP],
                      2 + STEPS / 2));
    timeout_bound = 600;
    check_counters("retry limit on every other id");

    // Hold every issue port while many chunks time out. The reissue queue then passes its spare places,
    // and the later timeouts stay parked in the scoreboard until the scan queues them again.
    progress("timeouts past the reissue queue's spare places");
    model.stalls = 1;
    timeout_bound = 0;
    set_traffic(1, 1, 0, 0, 1, 1);
    withhold_pct = 100;
    begin
      longint issued_before;
      longint start;
      issued_before = issue_total;
      auto_steps = 64;
      start = cycle;
      while (issue_total < issued_before + 64 && cycle - start < 2000)
        @(posedge clk);
      if (issue_total < issued_before + 64)
        error($sformatf("only %0d of 64 chunks issued before the ports were held", issue_total - issued_before));
    end
    withhold_pct = 0;
    for (int r = 0; r < RAILS; r++)
      ready_low[r] = 1;
    wait_cycles(700);
    all_ready();
    wait_drained(8000, "parked timeouts");
    model.stalls = 0;
    timeout_bound = 600;
    check_counters("parked timeouts");

    progress("reissue with one enabled rail");
    apb_write(ADDR_RAIL_EN, 8'h10);
    wait_cycles(CONFIG_WINDOW + 10);
    withhold_pct = 100;
    set_traffic(1, 1, 0, 0, 2, 2);
    auto_steps = 3;
    wait_drained(4000, "one rail");
    withhold_pct = 0;
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_cycles(CONFIG_WINDOW + 10);
    check_counters("one rail");

    // Sent completions swept across the moment of the timeout, in both orders
    progress("sent completion against TIMEOUT");
    for (int i = 0; i < 20; i++) begin
      int id;
      longint start;
      desc_queue.push_back(make_descriptor(1, 0, 3));
      wait_accepted(model.accepted_total + 1, 200);
      id = int'((model.accepted_total - 1) % STEPS);
      withhold_mask[id][0] = 8'h01;
      start = cycle;
      while (model.chunks[id][0].attempt < 0 && cycle - start < 200)
        @(posedge clk);
      if (model.chunks[id][0].attempt >= 0)
        push_completion(model.chunks[id][0].rail, sent_word(id, model.steps[id].lap, 0, 0),
                        model.chunks[id][0].present_time + model.timeout_cycles(model.chunks[id][0].rail, cycle) -
                        12 + 9 * i);
    end
    wait_drained(6000, "sent against TIMEOUT");
    check_counters("sent against TIMEOUT");

    // Step the sent completion one cycle at a time across the scan's visit, so that it reaches the bank
    // in the cycle before and in the cycle after the TIMEOUT
    progress("sent completion against TIMEOUT, cycle by cycle");
    begin
      int reissues_before;
      int reissued;
      reissues_before = model.reissues;
      for (int i = 0; i < 80; i++) begin
        int id;
        longint start;
        desc_queue.push_back(make_descriptor(1, 0, 3));
        wait_accepted(model.accepted_total + 1, 200);
        id = int'((model.accepted_total - 1) % STEPS);
        withhold_mask[id][0] = 8'h01;
        start = cycle;
        while (model.chunks[id][0].attempt < 0 && cycle - start < 200)
          @(posedge clk);
        if (model.chunks[id][0].attempt >= 0)
          push_completion(model.chunks[id][0].rail, sent_word(id, model.steps[id].lap, 0, 0),
                          model.chunks[id][0].present_time + model.timeout_cycles(model.chunks[id][0].rail, cycle) -
                          4 + i);
      end
      wait_drained(6000, "sent against TIMEOUT by cycle");
      reissued = model.reissues - reissues_before;
      progress($sformatf("%0d of 80 chunks reissued, %0d released by their sent completion", reissued,
                         80 - reissued));
      if (reissued == 0 || reissued == 80)
        error("the sent completions did not meet the TIMEOUT in both orders");
    end
    check_counters("sent against TIMEOUT by cycle");

    progress("duplicate sent completions");
    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
    dup_sent_pct = 50;
    auto_steps = 16;
    wait_drained(4000, "duplicate sent");
    dup_sent_pct = 0;
    check_counters("duplicate sent");

    // A reissue that reads a step record just before its id is reused
    progress("reissue before the id's reuse");
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 400);
    set_traffic(1, 1, 0, 0, 1, 2);
    first = model.accepted_total;
    withhold_seq = first + 10;
    auto_steps = 200;
    wait_drained(8000, "id reuse");
    withhold_seq = -1;
    if (model.steps[(first + 10) % STEPS].seq <= first + 10)
      error("the id of the withheld step was not reused");
    check_counters("id reuse");

    // A timeout found while a flood of stale completions holds the chunk's bank
    progress("timeout under a stale flood");
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 100);
    wait_cycles(CONFIG_WINDOW + 10);
    begin
      int id;
      int bank;
      longint start;
      timeout_bound = ROWS * 65 + 64 + 600;
      desc_queue.push_back(make_descriptor(1, 0, 1));
      wait_accepted(model.accepted_total + 1, 200);
      id = int'((model.accepted_total - 1) % STEPS);
      withhold_mask[id][0] = 8'h01;
      bank = bank_of(id, 0);
      start = cycle;
      while (model.chunks[id][0].attempt < 1 && cycle - start < ROWS * 65 + 1200) begin
        @(posedge clk);
        for (int r = 0; r < RAILS; r++)
          if (cmpl_queue[r].size() < 2) begin
            int other;
            other = random_range(0, STEPS - 1);
            for (int tries = 0; tries < STEPS && (model.steps[other].active || index_in_bank(other, bank) < 0);
                 tries++)
              other = (other + 1) % STEPS;
            push_completion(r, receive_word(other, (model.lap_of(model.accepted_total) + 1024) % 2048,
                                            index_in_bank(other, bank), 0), cycle + 1);
          end
      end
      progress($sformatf("reissue after %0d cycles of flood", cycle - start));
      if (model.chunks[id][0].attempt < 1)
        error("no timeout found under the stale flood");
    end
    wait_drained(4000, "stale flood");
    timeout_bound = 0;
    check_counters("stale flood");
    queue_rounds();
    reissue_check = 0;
    report_reissues();
  endtask

  // Exact OLDEST_AGE. The check measures how many core cycles a core-register read takes, and sets the tick from
  // that length. The first step's age shows where the ticks fall, reads started at stepped offsets in later ticks
  // narrow that window, and only reads whose age no placement of the tick edges in the window can change are judged.
  // Shortest tick, the one the check keeps while the reads fit it
  localparam int AGE_TICK_MIN = 256;
  // Cycles from the latest possible tick edge to the taking of each step
  localparam int AGE_STEP_OFFSET = 24;
  // Cycles allowed from the taking of a step to the start of its read: push, acceptance and the report of it
  localparam int AGE_ACCEPT_SLACK = 16;
  // Cycles by which read_step_age widens the edge window on each side
  localparam int AGE_EDGE_SLACK = 2;
  // Reads timed to find the read length, and the most narrowing reads
  localparam int AGE_TIMED_READS = 8;
  localparam int AGE_NARROW_MAX = 8;
  // Narrowing stops once the window is this many cycles wider than one read, since a read cannot place an edge closer
  localparam int AGE_NARROW_LEFT = 8;

  int     age_tick;
  int     age_read;
  int     age_bracket_bound;
  longint age_edge_low;
  longint age_edge_high;
  int     age_exact_checks;

  function automatic longint edges_between(longint after, longint upto, longint boundary);
    longint upper;
    longint lower;
    upper = upto - boundary;
    lower = after - boundary;
    upper = upper >= 0 ? upper / age_tick : -((-upper + age_tick - 1) / age_tick);
    lower = lower >= 0 ? lower / age_tick : -((-lower + age_tick - 1) / age_tick);
    return upper - lower;
  endfunction

  task automatic read_step_age(longint accepted, string where);
    logic [31:0] value;
    longint earlier;
    longint fewest;
    longint most;
    earlier = cycle;
    apb_read(ADDR_OLDEST_AGE, value);
    fewest = 1 << 30;
    most = -1;
    for (longint boundary = age_edge_low - 2; boundary <= age_edge_high + 2; boundary++) begin
      longint low;
      longint high;
      low = edges_between(accepted + 1, earlier, boundary);
      high = edges_between(accepted - 2, cycle, boundary);
      if (low < fewest)
        fewest = low;
      if (high > most)
        most = high;
    end
    if (!value[31])
      error($sformatf("OLDEST_AGE %h shows no active step (%s)", value, where));
    else if (fewest == most) begin
      age_exact_checks++;
      if (value[11:0] != 12'(fewest))
        error($sformatf("OLDEST_AGE reads %0d ticks, expected %0d (%s)", value[11:0], fewest, where));
    end
  endtask

  task automatic step_age_exact();
    longint first_tick;
    longint last_tick;
    logic [31:0] value;
    logic [31:0] previous;
    longint previous_start;
    longint accepted;
    longint start;
    int id;
    int narrowings;
    longint aligned;
    progress("exact step age");

    // Time core-register reads, and take a tick that holds the edge window, the step's offset and acceptance, and
    // one judged read: the window narrows to about one read, so that needs two reads and the fixed slack
    age_read = 0;
    for (int r = 0; r < AGE_TIMED_READS; r++) begin
      start = cycle;
      apb_read(ADDR_OLDEST_AGE, value);
      if (cycle - start > age_read)
        age_read = int'(cycle - start);
    end
    age_tick = 2 * age_read + AGE_NARROW_LEFT + AGE_STEP_OFFSET + AGE_ACCEPT_SLACK + 2 * AGE_EDGE_SLACK;
    age_tick = age_tick < AGE_TICK_MIN ? AGE_TICK_MIN : (age_tick + 31) / 32 * 32;
    if (age_tick > 65536)
      error($sformatf("a read of %0d cycles needs a tick of %0d cycles, beyond PRESCALE", age_read, age_tick));
    // A judged read must end before the earliest edge of the next tick: what is left of the tick after the step's
    // offset, its acceptance, the window's slack and the read itself bounds the window
    age_bracket_bound = age_tick - age_read - AGE_STEP_OFFSET - AGE_ACCEPT_SLACK - 2 * AGE_EDGE_SLACK;
    progress($sformatf("age read of %0d cycles, tick of %0d cycles, edge window of at most %0d cycles", age_read,
                       age_tick, age_bracket_bound));
    apb_write(ADDR_PRESCALE, 32'(age_tick - 1));
    wait_cycles(CONFIG_WINDOW + age_tick + 50);
    age_exact_checks = 0;

    // Find the tick edges from the age of a step that waits for its receive
    desc_queue.push_back(make_descriptor(1, 1, 1));
    wait_accepted(model.accepted_total + 1, 200);
    accepted = last_accept;
    id = int'((model.accepted_total - 1) % STEPS);
    previous_start = cycle;
    apb_read(ADDR_OLDEST_AGE, previous);
    start = cycle;
    forever begin
      longint read_start;
      read_start = cycle;
      apb_read(ADDR_OLDEST_AGE, value);
      if (value != previous) begin
        age_edge_low = previous_start;
        age_edge_high = cycle;
        break;
      end
      previous = value;
      previous_start = read_start;
      if (cycle - start > 3 * age_tick) begin
        error($sformatf("OLDEST_AGE stays %h for %0d cycles at a tick of %0d", value, cycle - start, age_tick));
        age_edge_low = 0;
        age_edge_high = age_tick;
        break;
      end
    end
    progress($sformatf("tick edge between cycles %0d and %0d", age_edge_low, age_edge_high));

    // Narrow the window by reads started inside it, ticks later: a read that shows the age before the edge started
    // before the edge, and one that shows the age after it ended after the edge
    narrowings = 0;
    while (age_edge_high - age_edge_low > age_read + AGE_NARROW_LEFT && narrowings < AGE_NARROW_MAX) begin
      longint offset;
      longint ticks;
      longint read_start;
      offset = age_edge_low + (age_edge_high - age_edge_low - age_read) / 2;
      ticks = (cycle + 1 - offset + age_tick - 1) / age_tick;
      wait_cycles(int'(offset + ticks * age_tick - cycle));
      read_start = cycle;
      apb_read(ADDR_OLDEST_AGE, value);
      narrowings++;
      if (value[11:0] == 12'(previous[11:0] + ticks))
        age_edge_low = read_start - ticks * age_tick;
      else if (value[11:0] == 12'(previous[11:0] + ticks + 1) && cycle - ticks * age_tick < age_edge_high)
        age_edge_high = cycle - ticks * age_tick;
      else if (value[11:0] != 12'(previous[11:0] + ticks + 1)) begin
        error($sformatf("OLDEST_AGE reads %0d ticks %0d ticks after the edge, expected %0d or %0d", value[11:0],
                        ticks, 12'(previous[11:0] + ticks), 12'(previous[11:0] + ticks + 1)));
        break;
      end
    end
    progress($sformatf("tick edge between cycles %0d and %0d after %0d narrowing reads", age_edge_low, age_edge_high,
                       narrowings));
    // Read the first step's age at the offset the steps are taken at, where a read can be judged exactly
    aligned = age_edge_high + AGE_STEP_OFFSET;
    while (aligned < cycle + 8)
      aligned += age_tick;
    wait_cycles(int'(aligned - cycle));
    read_step_age(accepted, "first step");
    if (age_edge_high - age_edge_low > age_bracket_bound)
      error($sformatf("tick edge found only within %0d cycles", age_edge_high - age_edge_low));
    push_completion(0, receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    wait_drained(1000, "first aged step");

    // Take every id twice, each step just after a tick edge and one tick after the step before it. The
    // second pass starts one tick late, so that every id is taken in an odd and in an even tick.
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < STEPS; s++) begin
        longint target;
        longint tick;
        target = age_edge_high + AGE_STEP_OFFSET;
        while (target < cycle + 8)
          target += age_tick;
        tick = (target - age_edge_high) / age_tick;
        if (s == 0 && pass == 0)
          first_tick = tick;
        if (s == 0 && pass == 1 && (tick - first_tick) % 2 == 0) begin
          target += age_tick;
          tick++;
        end
        if (s > 0 && tick != last_tick + 1)
          error($sformatf("step %0d of pass %0d taken %0d ticks after the step before it", s, pass, tick - last_tick));
        last_tick = tick;
        wait_cycles(int'(target - cycle));
        desc_queue.push_back(make_descriptor(1, 1, 1));
        wait_accepted(model.accepted_total + 1, 200);
        accepted = last_accept;
        id = int'((model.accepted_total - 1) % STEPS);
        read_step_age(accepted, $sformatf("step %0d of pass %0d", s, pass));
        if (s == STEPS - 1) begin
          wait_cycles(int'(target + 2 * age_tick - cycle));
          read_step_age(accepted, $sformatf("step %0d of pass %0d two ticks after it was taken", s, pass));
        end
        push_completion(random_range(0, RAILS - 1), receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
        start = cycle;
        while (model.steps[id].active && cycle - start < 200)
          @(posedge clk);
        if (model.steps[id].active)
          error($sformatf("step %0d not reported after its receive", id));
      end
    wait_drained(1000, "aged steps");
    progress($sformatf("%0d exact step ages", age_exact_checks));
    if (age_exact_checks < 2 * STEPS)
      error($sformatf("only %0d step ages could be judged exactly", age_exact_checks));
    apb_write(ADDR_PRESCALE, 15);
    wait_cycles(CONFIG_WINDOW + 10);
  endtask

  // OLDEST_AGE against the oldest active step. The model's oldest active step, the one taken first among the steps
  // whose reports have not been taken, is logged at every edge while a check runs. A core register includes an event
  // at most eight core cycles after it, and a read samples the register at some core cycle between the start of its
  // APB access and its end, so a read may return the oldest active step's age as of any cycle from eight cycles
  // before the access starts to its end. Each age is counted in ticks of PRESCALE + 1 cycles from the edge that took
  // the step, one tick either way for the phase of the tick counter.
  localparam int OLDEST_LOG = 512;
  localparam int OLDEST_LEAD = 8;

  bit     oldest_watch = 0;
  longint oldest_since = -1;
  longint oldest_accept_log[OLDEST_LOG];
  int     oldest_id_log[OLDEST_LOG];
  int     oldest_reads = 0;

  function automatic void log_oldest();
    int oldest;
    oldest = -1;
    foreach (model.steps[id])
      if (model.steps[id].active && (oldest < 0 || model.steps[id].seq < model.steps[oldest].seq))
        oldest = id;
    oldest_accept_log[cycle % OLDEST_LOG] = oldest < 0 ? -1 : model.steps[oldest].accept_time;
    oldest_id_log[cycle % OLDEST_LOG] = oldest;
  endfunction

  task automatic start_oldest_watch();
    oldest_watch = 1;
    oldest_since = cycle + 1;
    wait_cycles(OLDEST_LEAD + 2);
  endtask

  task automatic read_oldest_age(string where);
    logic [31:0] value;
    longint start;
    longint first;
    longint ticks;
    longint age;
    int per_tick;
    int low;
    int high;
    int fewest;
    int most;
    int oldest;
    bit fits;
    bit none;
    start = cycle;
    apb_read(ADDR_OLDEST_AGE, value);
    first = start - OLDEST_LEAD;
    if (!oldest_watch || first < oldest_since || cycle - first >= OLDEST_LOG) begin
      error($sformatf("OLDEST_AGE read from cycle %0d to %0d cannot be judged against the log (%s)", start, cycle,
                      where));
      return;
    end
    per_tick = model.prescale + 1;
    fits = 0;
    none = 0;
    fewest = 1 << 30;
    most = -1;
    oldest = -1;
    for (longint c = first; c <= cycle; c++) begin
      if (oldest_accept_log[c % OLDEST_LOG] < 0) begin
        none = 1;
        continue;
      end
      if (oldest < 0)
        oldest = oldest_id_log[c % OLDEST_LOG];
      age = c - oldest_accept_log[c % OLDEST_LOG];
      low = int'(age / per_tick) - 1;
      high = int'((age + per_tick - 1) / per_tick) + 1;
      if (low < 0)
        low = 0;
      if (low < fewest)
        fewest = low;
      if (high > most)
        most = high;
      if (value[31] && 12'(value[11:0] - 12'(low)) <= 12'(high - low))
        fits = 1;
    end
    if (!value[31] && none)
      fits = 1;
    oldest_reads++;
    if (value[30:12] != 0)
      error($sformatf("OLDEST_AGE %h has bits outside its fields (%s)", value, where));
    if (!fits) begin
      if (most < 0)
        error($sformatf("OLDEST_AGE reads %h with no step active from cycle %0d to %0d (%s)", value, first, cycle,
                        where));
      else if (!value[31])
        error($sformatf("OLDEST_AGE %h shows no active step while step %0d was active from cycle %0d to %0d (%s)",
                        value, oldest, first, cycle, where));
      else
        error($sformatf("OLDEST_AGE reads %0d ticks, while the oldest active step was %0d to %0d ticks old from cycle %0d to %0d (%s)",
                        value[11:0], fewest, most, first, cycle, where));
    end else if (model.trace)
      $display("[%0d] OLDEST_AGE reads %0d ticks, oldest active step %0d to %0d ticks old (%s)", cycle, value[11:0],
               fewest, most, where);
  endtask

  // OLDEST_AGE while reports leave in a burst. Of 128 one-chunk steps, the first k have no dependency and the others
  // one whose receive is withheld, with the report port held. After 400 cycles k more steps are presented and the
  // report port is released, so the k reports leave about one every 1.5 cycles and the new steps take the freed ids.
  // Every step active meanwhile is one of the 128 or younger, and the oldest is one of the 128.
  task automatic age_report_burst(int round);
    int k;
    int prescale;
    int lead;
    int reads;
    longint first;
    longint start;
    string where;
    k = random_range(20, 100);
    prescale = random_range(0, 3);
    lead = random_range(0, 16);
    progress($sformatf("OLDEST_AGE in a report burst, round %0d: %0d steps reported, PRESCALE %0d", round, k,
                       prescale));
    apb_write(ADDR_PRESCALE, prescale);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 2047);
    wait_cycles(CONFIG_WINDOW + 10);
    recv_auto = 0;
    rpt_low = 1;
    first = model.accepted_total;
    for (int s = 0; s < STEPS; s++)
      desc_queue.push_back(make_descriptor(1, s < k ? 0 : 1, 1));
    wait_accepted(first + STEPS, 1000);
    wait_cycles(400);

    // Release the reports a few cycles into the first read, with the new steps behind them
    fork
      begin
        wait_cycles(lead);
        for (int s = 0; s < k; s++)
          desc_queue.push_back(make_descriptor(1, 0, 1));
        rpt_low = 0;
      end
    join_none
    start = cycle;
    reads = 0;
    do begin
      read_oldest_age($sformatf("report burst round %0d, read %0d", round, reads));
      reads++;
    end while ((model.accepted_total < first + STEPS + k || model.reports < first + k) && cycle - start < 2000);
    progress($sformatf("report burst round %0d: %0d reads in %0d cycles, %0d of %0d new steps taken", round, reads,
                       cycle - start, model.accepted_total - first - STEPS, k));
    if (model.accepted_total < first + STEPS + k)
      error($sformatf("report burst round %0d: only %0d of %0d new steps taken", round,
                      model.accepted_total - first - STEPS, k));

    // Send the withheld receives
    for (int s = k; s < STEPS; s++) begin
      int id;
      id = int'((first + s) % STEPS);
      if (model.steps[id].active && model.steps[id].seq == first + s)
        push_completion(random_range(0, RAILS - 1), receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    end
    wait_drained(3000, $sformatf("report burst round %0d", round));
  endtask

  // OLDEST_AGE during a steady intake. One step waits for a receive, and descriptors of one-chunk steps are presented
  // in every cycle behind it, each taken as soon as the intake allows. The waiting step stays the oldest. Reads start
  // at varied phases against the handshakes.
  task automatic age_steady_intake(int round);
    int id;
    int reads;
    longint start;
    progress($sformatf("OLDEST_AGE during a steady intake, round %0d", round));
    recv_auto = 0;
    desc_queue.push_back(make_descriptor(1, 1, 1));
    wait_accepted(model.accepted_total + 1, 200);
    id = int'((model.accepted_total - 1) % STEPS);
    wait_cycles(40 + round);
    set_traffic(1, 1, 0, 0, 1, 1);
    auto_steps = STEPS - 8;
    start = cycle;
    reads = 0;
    while ((auto_steps > 0 || desc_queue.size() > 0 || desc_valid) && cycle - start < 2000) begin
      read_oldest_age($sformatf("steady intake round %0d, read %0d", round, reads));
      wait_cycles((reads + round) % 3);
      reads++;
    end
    progress($sformatf("steady intake round %0d: %0d reads in %0d cycles, %0d steps active", round, reads,
                       cycle - start, model.active_steps()));
    push_completion(random_range(0, RAILS - 1), receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    wait_drained(2000, $sformatf("steady intake round %0d", round));
  endtask

  task automatic oldest_age_window();
    int reads_before;
    int errors_before;
    progress("OLDEST_AGE against the oldest active step, within eight cycles before each read");
    reads_before = oldest_reads;
    start_oldest_watch();
    for (int round = 0; round < 2; round++)
      age_report_burst(round);
    apb_write(ADDR_PRESCALE, 0);
    wait_cycles(CONFIG_WINDOW + 10);
    for (int round = 0; round < 3; round++)
      age_steady_intake(round);
    oldest_watch = 0;
    progress($sformatf("%0d OLDEST_AGE reads judged against the oldest active step", oldest_reads - reads_before));
    apb_write(ADDR_PRESCALE, 15);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 1024);
    wait_cycles(CONFIG_WINDOW + 10);
    recv_auto = 1;
    check_counters("OLDEST_AGE window");
  endtask

  // Stale, duplicate, early, malformed and unknown completions, malformed descriptors, step age
  task automatic test_errors();
    logic [127:0] desc;
    logic [31:0] value;
    longint earlier;
    longint after;
    longint accepted;
    int id;
    watchdog_cycles = 150000;
    start_up();
    configure(8'hFF, 15, 1024);
    apb_write(ADDR_CTRL, 1);

    progress("malformed descriptors");
    desc_queue.push_back(make_descriptor(1, 0, 4));
    desc_queue.push_back(make_descriptor(0, 0, 4));
    desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, 4));
    desc_queue.push_back(make_descriptor(MAX_CHUNKS + 1, 0, 4));
    desc_queue.push_back(make_descriptor(15, 0, 4));
    desc_queue.push_back(make_descriptor(2, 0, 0));
    desc_queue.push_back(make_descriptor(2, MAX_DEPS + 1, 4));
    desc_queue.push_back(make_descriptor(2, MAX_DEPS, 4));
    desc = make_descriptor(2, 0, 4);
    desc[random_range(104, 127)] = 1'b1;
    desc_queue.push_back(desc);
    wait_drained(2000, "malformed descriptors");
    check_counters("malformed descriptors");
    if (model.reports_by_status[STATUS_MALFORMED] != 6)
      error($sformatf("%0d malformed reports, expected 6", model.reports_by_status[STATUS_MALFORMED]));

    progress("stale, duplicate, early, malformed and unknown completions");
    set_traffic(1, MAX_CHUNKS, 1, 4, 1, 8);
    recv_delay_min = 0;
    recv_delay_max = 3;
    dup_recv_pct = 20;
    dup_recv_other_pct = 20;
    lap_stale_pct = 10;
    unknown_pct = 40;
    malformed_pct = 40;
    bad_number_pct = 20;
    dup_sent_pct = 20;
    wrong_rail_pct = 20;
    wrong_attempt_pct = 20;
    auto_steps = 40;
    wait_drained(6000, "completion errors");
    check_counters("completion errors");
    if (class_count[CLASS_STALE] < 20 || class_count[CLASS_MALFORMED] < 10)
      error($sformatf("too few stale (%0d) or malformed (%0d) completions made", class_count[CLASS_STALE],
                      class_count[CLASS_MALFORMED]));
    dup_recv_pct = 0;
    dup_recv_other_pct = 0;
    lap_stale_pct = 0;
    unknown_pct = 0;
    malformed_pct = 0;
    bad_number_pct = 0;
    dup_sent_pct = 0;
    wrong_rail_pct = 0;
    wrong_attempt_pct = 0;

    // One dependency number on one rail twice and on two rails
    progress("repeated dependency numbers");
    recv_auto = 0;
    desc_queue.push_back(make_descriptor(2, 2, 1));
    wait_accepted(model.accepted_total + 1, 200);
    id = int'((model.accepted_total - 1) % STEPS);
    push_completion(3, receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    push_completion(3, receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    push_completion(5, receive_word(id, model.steps[id].lap, 1, 1), cycle + 1);
    push_completion(6, receive_word(id, model.steps[id].lap, 1, 1), cycle + 1);
    wait_cycles(60);
    if (model.chunks[id][0].attempt >= 0 || model.chunks[id][1].attempt >= 0)
      error("a chunk issued with one of its two dependencies seen twice");
    push_completion(0, receive_word(id, model.steps[id].lap, 0, 1), cycle + 1);
    push_completion(1, receive_word(id, model.steps[id].lap, 1, 0), cycle + 1);
    wait_drained(1000, "repeated dependencies");
    check_counters("repeated dependencies");

    // A receive in the cycle after its step's handshake, on every rail, while the INITs are on their way
    progress("receives in the cycle after acceptance");
    recv_auto = 1;
    recv_delay_min = 0;
    recv_delay_max = 0;
    next_receives = 0;
    sent_hold = 1;
    for (int r = 0; r < RAILS; r++) begin
      recv_rail = r;
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 1, 1));
      wait_accepted(model.accepted_total + 1, 200);
      wait_cycles(2);
    end
    wait_cycles(40);
    release_held_sent(8);
    sent_hold = 0;
    recv_rail = -1;
    recv_delay_max = 3;
    wait_drained(1000, "receives after acceptance");
    if (next_receives < RAILS)
      error($sformatf("only %0d receives taken in the cycle after their step's handshake", next_receives));
    check_counters("receives after acceptance");
    recv_auto = 0;

    step_age_exact();

    // Step age while a receive is withheld
    progress("step age during a withheld receive");
    desc_queue.push_back(make_descriptor(1, 1, 1));
    wait_accepted(model.accepted_total + 1, 200);
    accepted = last_accept;
    id = int'((model.accepted_total - 1) % STEPS);
    for (int sample = 0; sample < 4; sample++) begin
      longint low;
      longint high;
      wait_cycles(200);
      earlier = cycle;
      apb_read(ADDR_OLDEST_AGE, value);
      after = cycle;
      low = (earlier - accepted) / 16 - 2;
      high = (after - accepted) / 16 + 2;
      if (!value[31] || value[11:0] < low || value[11:0] > high)
        error($sformatf("OLDEST_AGE %h, expected an active step aged %0d to %0d ticks", value, low, high));
      if (value[30:12] != 0)
        error($sformatf("OLDEST_AGE %h has bits outside its fields", value));
      expect_register(ADDR_ACTIVE, 1, "ACTIVE during the withheld receive");
    end
    push_completion(2, receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    wait_drained(1000, "withheld receive");
    check_counters("withheld receive");
    recv_auto = 1;
    oldest_age_window();
  endtask

  // Chunks returned by the rail choice, at every slot. With one rail enabled and its engine taking a chunk at
  // every eighth edge, each transfer makes room for one pick, and the picks behind it find the rail full and
  // are back in the ready set before the next transfer. All but the two chunks that first fill the rail are
  // returned, and the chunks must leave in order of age, one at each pulse. The last step takes the first id
  // again, so that the slots of those two chunks are returned too.
  task automatic returned_chunks();
    int rail;
    longint start;
    longint limit;
    rail = random_range(0, RAILS - 1);
    pulse_first_seq = model.accepted_total;
    pulse_total = (STEPS + 1) * MAX_CHUNKS;
    pulse_taken = 0;
    pulse_failed = 0;
    progress($sformatf("returned chunks on rail %0d, first id %0d", rail, pulse_first_seq % STEPS));

    // Fill the rail and take a step at every id
    apb_write(ADDR_RAIL_EN, 8'(1 << rail));
    wait_cycles(CONFIG_WINDOW + 10);
    ready_low[rail] = 1;
    for (int s = 0; s <= STEPS; s++)
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, random_range(1, 8)));
    wait_accepted(pulse_first_seq + STEPS, 1000);
    wait_cycles(INIT_SLACK);

    // Take one chunk at every pulse
    pulse_rail = rail;
    ready_period[rail] = PULSE_PERIOD;
    ready_low[rail] = 0;
    start = cycle;
    limit = longint'(PULSE_PERIOD) * (pulse_total + 16);
    while (pulse_taken < pulse_total && !pulse_failed && cycle - start < limit)
      @(posedge clk);
    if (pulse_taken < pulse_total && !pulse_failed)
      error($sformatf("rail %0d took %0d of %0d chunks in %0d cycles", rail, pulse_taken, pulse_total, limit));
    progress($sformatf("%0d of %0d chunks taken in order of age, one at each pulse", pulse_taken, pulse_total));
    pulse_rail = -1;
    ready_period[rail] = 0;
    wait_drained(2000, "returned chunks");
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_cycles(CONFIG_WINDOW + 10);
    check_counters("returned chunks");
  endtask

  // Issue and report ports held not-ready, rails disabled in traffic
  task automatic test_stall();
    longint start;
    longint first;
    int picked;
    int id;
    int given_up_before;
    start_up();
    configure(8'hFF, 0, 2000);
    apb_write(ADDR_CTRL, 1);
    model.stalls = 1;
    timeout_bound = 3000;

    progress("random ready patterns");
    for (int r = 0; r < RAILS; r++)
      ready_pct[r] = random_range(30, 90);
    rpt_ready_pct = 50;
    set_traffic(1, MAX_CHUNKS, 0, 2, 1, 8);
    auto_steps = 40;
    wait_drained(8000, "ready patterns");
    all_ready();
    check_counters("ready patterns");

    // Rail 0 held past the timeout and past the point where its step's id comes round again
    progress("issue port held past the timeout");
    apb_write(ADDR_TIMEOUT, 150);
    ready_low[0] = 1;
    set_traffic(1, 2, 0, 0, 1, 4);
    auto_steps = 100000;
    first = model.accepted_total;
    wait_cycles(2500);
    progress($sformatf("%0d steps accepted while rail 0 was held", model.accepted_total - first));
    if (model.accepted_total - first < STEPS - 16)
      error("ids did not come round while rail 0 was held");
    auto_steps = 0;
    ready_low[0] = 0;
    wait_drained(6000, "held issue port");
    apb_write(ADDR_TIMEOUT, 2000);
    check_counters("held issue port");

    progress("report port held");
    rpt_low = 1;
    set_traffic(1, 4, 0, 1, 1, 4);
    auto_steps = 100000;
    start = cycle;
    while (model.active_steps() < STEPS && cycle - start < 3000)
      @(posedge clk);
    if (model.active_steps() < STEPS)
      error($sformatf("only %0d steps active with the report port held", model.active_steps()));
    wait_cycles(100);
    auto_steps = 0;
    rpt_low = 0;
    wait_drained(6000, "held report port");
    check_counters("held report port");

    // An older step finishes while younger reports wait behind the held port. Only the reports chosen
    // before it finished may leave ahead of it.
    progress("older step finished behind held reports");
    rpt_low = 1;
    recv_auto = 0;
    first = model.accepted_total;
    desc_queue.push_back(make_descriptor(1, 1, 1));
    for (int s = 0; s < 6; s++)
      desc_queue.push_back(make_descriptor(1, 0, 1));
    wait_accepted(first + 7, 300);
    wait_cycles(200);
    id = int'(first % STEPS);
    push_completion(random_range(0, RAILS - 1), receive_word(id, model.steps[id].lap, 0, 0), cycle + 1);
    start = cycle;
    while (model.steps[id].due_time < 0 && cycle - start < 300)
      @(posedge clk);
    if (model.steps[id].due_time < 0)
      error("the older step did not finish behind the held report port");
    wait_cycles(100);
    begin
      longint reports_before;
      reports_before = model.reports;
      rpt_low = 0;
      start = cycle;
      while (model.steps[id].active && cycle - start < 300)
        @(posedge clk);
      progress($sformatf("older step reported as number %0d after the port was released",
                         model.reports - reports_before));
    end
    recv_auto = 1;
    wait_drained(2000, "older step behind held reports");
    check_counters("older step behind held reports");

    progress("rails disabled in traffic");
    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
    auto_steps = 100000;
    foreach (rail_sets[i]) begin
      longint earlier[RAILS];
      wait_cycles(150);
      apb_write(ADDR_RAIL_EN, rail_sets[i]);
      wait_cycles(CONFIG_WINDOW + 20);
      earlier = rail_presented;
      wait_cycles(200);
      for (int r = 0; r < RAILS; r++)
        if (rail_sets[i][r] && rail_presented[r] == earlier[r])
          error($sformatf("enabled rail %0d unused with RAIL_EN %h", r, rail_sets[i]));
    end
    auto_steps = 0;
    wait_drained(4000, "rail enables");
    check_counters("rail enables");

    // Two chunks given up while a pair of stopped rails holds their first copies in the output registers
    // and later attempts in the skids. Every skid copy has timed out by then, so only the two output
    // registers may reach the pins when the rails start again.
    timeout_bound = 0;
    given_up_before = model.reports_by_status[STATUS_GIVEN_UP];
    for (int first_rail = 0; first_rail < RAILS; first_rail += 2) begin
      bit [7:0] pair;
      logic [31:0] value;
      longint timeouts_before;
      longint earlier[RAILS];
      longint start;
      pair = 8'(3 << first_rail);
      progress($sformatf("give-up with both copies held on rails %0d and %0d", first_rail, first_rail + 1));
      apb_write(ADDR_RAIL_EN, pair);
      apb_write(ADDR_TIMEOUT + 12'(4 * first_rail), 40);
      apb_write(ADDR_TIMEOUT + 12'(4 * (first_rail + 1)), 40);
      wait_cycles(CONFIG_WINDOW + 10);
      apb_read(ADDR_TIMEOUTS, value);
      timeouts_before = value;
      ready_low[first_rail] = 1;
      ready_low[first_rail + 1] = 1;
      give_up_steps = 2;
      desc_queue.push_back(make_descriptor(1, 0, 1));
      desc_queue.push_back(make_descriptor(1, 0, 1));
      start = cycle;
      do begin
        wait_cycles(100);
        apb_read(ADDR_TIMEOUTS, value);
      end while (value < timeouts_before + 2 * ATTEMPTS && cycle - start < 8000);
      if (value != timeouts_before + 2 * ATTEMPTS)
        error($sformatf("TIMEOUTS rose by %0d on the held rails, expected %0d", value - timeouts_before,
                        2 * ATTEMPTS));
      wait_cycles(100);
      earlier = rail_presented;
      ready_low[first_rail] = 0;
      ready_low[first_rail + 1] = 0;
      wait_drained(1000, "give-up on held rails");
      for (int r = first_rail; r <= first_rail + 1; r++)
        if (rail_presented[r] != earlier[r])
          error($sformatf("rail %0d presented %0d timed-out copies from its skid", r, rail_presented[r] - earlier[r]));
      apb_write(ADDR_TIMEOUT + 12'(4 * first_rail), 2000);
      apb_write(ADDR_TIMEOUT + 12'(4 * (first_rail + 1)), 2000);
    end
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_cycles(CONFIG_WINDOW + 10);
    timeout_bound = 3000;
    if (model.reports_by_status[STATUS_GIVEN_UP] != given_up_before + RAILS)
      error($sformatf("%0d reports with status 2 on the held rails, expected %0d",
                      model.reports_by_status[STATUS_GIVEN_UP] - given_up_before, RAILS));
    check_counters("give-up on held rails");

    // New picks go ahead while a reissue has no eligible rail
    progress("reissue with no eligible rail");
    apb_write(ADDR_RAIL_EN, 8'h03);
    apb_write(ADDR_TIMEOUT, 60);
    apb_write(ADDR_TIMEOUT + 4, 2000);
    wait_cycles(CONFIG_WINDOW + 10);
    ready_low[1] = 1;
    set_traffic(MAX_CHUNKS, MAX_CHUNKS, 0, 0, 1, 1);
    first = model.accepted_total;
    withhold_seq = first;
    auto_steps = 100000;
    wait_accepted(first + 1, 300);
    start = cycle;
    while (model.chunks[first % STEPS][0].attempt < 0 && cycle - start < 300)
      @(posedge clk);
    if (model.chunks[first % STEPS][0].rail != 0)
      error($sformatf("first chunk went to rail %0d, expected 0", model.chunks[first % STEPS][0].rail));
    wait_cycles(350);
    begin
      longint earlier;
      earlier = rail_presented[0];
      wait_cycles(300);
      picked = int'(rail_presented[0] - earlier);
    end
    progress($sformatf("%0d new picks on rail 0 while the reissue waited", picked));
    if (picked < 100)
      error($sformatf("only %0d chunks issued on rail 0 while the reissue had no eligible rail", picked));
    if (model.chunks[first % STEPS][0].attempt != 0)
      error("the timed-out chunk was reissued while rail 1 was full");
    auto_steps = 0;
    ready_low[1] = 0;
    withhold_seq = -1;
    wait_drained(6000, "no eligible rail");
    apb_write(ADDR_RAIL_EN, 8'hFF);
    apb_write(ADDR_TIMEOUT, 2000);
    apb_write(ADDR_TIMEOUT + 4, 2000);
    check_counters("no eligible rail");
    timeout_bound = 0;

    returned_chunks();
    drop_flood_rate();
    flood_reissue_bound();
  endtask


  // Sent completions of issued chunks, held over a core reset and presented after it before ENABLE. The
  // chunks have lap 0 and low ids, so an entry left over from before the reset would match them.
  task automatic stale_sent_across_reset();
    queued_t saved[$];
    longint start;
    int chunks;
    progress("sent completions from before a core reset");
    chunks = 16 * MAX_CHUNKS;
    sent_hold = 1;
    for (int s = 0; s < 16; s++)
      desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, random_range(1, 8)));
    start = cycle;
    while (held_sent.size() < chunks && cycle - start < 2000)
      @(posedge clk);
    if (held_sent.size() < chunks)
      error($sformatf("only %0d of %0d chunks issued before the core reset", held_sent.size(), chunks));
    wait_cycles(50);
    check_counters("held chunks before the core reset");
    saved = held_sent;
    sent_hold = 0;
    pulse_core_reset(core_reset_min_ns + period_ns * random_range(0, 30));

    // Present them at once, so that they wait for the scoreboard clear
    foreach (saved[i])
      push_completion(int'(saved[i].not_before), saved[i].data, cycle + 1);
    start = cycle;
    while (!drained() && cycle - start < 1000)
      @(posedge clk);
    if (!drained())
      error("sent completions from before the core reset not taken");

    // Shorten the timeout, so that an entry still issued would be timed out and reissued
    apb_write(ADDR_PRESCALE, 3);
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 8);
    wait_cycles(2 * ROWS + 200);
    if (model.stale != chunks)
      error($sformatf("%0d of %0d sent completions from before the core reset taken as stale", model.stale,
                      chunks));
    check_counters("stale sent completions before ENABLE");
    configure(8'hFF, 63, 1024);
    restart_core(1'b1);
    apb_write(ADDR_CTRL, 1);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    stale_sent_across_reset();
    model.stalls = 1;
    set_traffic(1, MAX_CHUNKS, 0, 2, 1, 8);
    recv_delay_max = 20;
    sent_delay_max = 30;
    for (int r = 0; r < RAILS; r++)
      ready_pct[r] = random_range(70, 100);
    rpt_ready_pct = 80;
    auto_steps = 1000000;
    for (int i = 0; i < 6; i++) begin
      real length;
      bit long_reset;
      bit [7:0] rails;
      wait_cycles(random_range(150, 500));
      long_reset = i == 1 || i == 4;
      length = core_reset_min_ns;
      if (i % 2 == 1)
        length += period_ns * random_range(0, 20) + random_range(1, 999) / 1000.0;
      if (long_reset)
        length = 120.0 + random_range(1, 999) / 100.0;
      progress($sformatf("core reset %0d, %0.3f ns, %0d steps active", i, length, model.active_steps()));
      #(period_ns * random_range(1, 997) / 1000.0);
      rst_n = 1'b0;
      if (long_reset) begin
        // Core registers fail at once, configuration writes are kept
        #(40.0);
        apb_read(ADDR_STATUS, value);
        if (!value[0])
          error($sformatf("STATUS %h does not show the core in reset", value));
        apb_raw(1'b0, ADDR_ISSUED, 32'h0, value, slave_error, waits, aborted);
        if (!slave_error || waits != 0)
          error($sformatf("core register read in core reset: pslverr %0d after %0d wait cycles", slave_error,
                          waits));
        rails = 8'(random_range(1, 254));
        apb_write(ADDR_RAIL_EN, rails);
        #(length - 40.0 - (i == 1 ? 30.0 : 0.0));
      end else
        #(length);
      rst_n = 1'b1;

      // Access in the first cycle after the reset
      apb_raw(1'b0, ADDR_ISSUED, 32'h0, value, slave_error, waits, aborted, 1'b1);
      if (!slave_error && value !== 32'h0)
        error($sformatf("ISSUED reads %0d right after a core reset", value));
      restart_core(1'b1);
      wait_cycles(40);
      check_counters($sformatf("after core reset %0d", i));
      apb_write(ADDR_CTRL, 1);
      if (long_reset) begin
        wait_cycles(200);
        apb_write(ADDR_RAIL_EN, 8'hFF);
      end
    end
    auto_steps = 0;
    wait_drained(8000, "core resets");
    check_counters("core resets");

    // With test_mode high the synchronizers pass rst_n straight through, so the idle completion ports must
    // still drop their ready with the reset itself. scan_en stays low, which keeps the logic functional.
    progress("core reset with test_mode high");
    test_mode = 1'b1;
    wait_cycles(8);
    if (cmpl_ready !== '1)
      error($sformatf("cmpl_ready %b on idle ports before the core reset in test mode", cmpl_ready));
    pulse_core_reset(core_reset_min_ns);
    wait_cycles(4);
    test_mode = 1'b0;
    restart_core(1'b1);
    apb_write(ADDR_CTRL, 1);
    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
    auto_steps = 20;
    wait_drained(4000, "after the reset in test mode");
    check_counters("after the reset in test mode");
  endtask

  // APB reset alone in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    model.stalls = 1;
    set_traffic(1, MAX_CHUNKS, 0, 2, 1, 8);
    for (int r = 0; r < RAILS; r++)
      ready_pct[r] = random_range(70, 100);
    auto_steps = 1000000;
    for (int i = 0; i < 6; i++) begin
      real length;
      wait_cycles(random_range(100, 400));
      length = i % 2 == 0 ? apb_reset_min_ns : 10.0 * random_range(4, 10) + random_range(1, 999) / 100.0;
      progress($sformatf("APB reset %0d, %0.3f ns", i, length));

      // Cut a core register read at a random point
      fork
        apb_raw(1'b0, ADDR_COMPLETIONS, 32'h0, value, slave_error, waits, aborted);
        begin
          #(random_range(1, 6000) / 100.0);
          presetn = 1'b0;
        end
      join
      if (presetn)
        @(negedge presetn);
      #(length);
      presetn = 1'b1;
      apb_side_reset();

      // Access in the first cycle after the reset
      apb_raw(1'b0, ADDR_ID, 32'h0, value, slave_error, waits, aborted, 1'b1);
      if (aborted || slave_error || value !== ID_VALUE)
        error($sformatf("first access after an APB reset: ID %h, pslverr %0d", value, slave_error));
      expect_register(ADDR_CTRL, 32'h0, "CTRL after an APB reset");
      expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN after an APB reset");
      expect_register(ADDR_PRESCALE, 32'd63, "PRESCALE after an APB reset");
      expect_register(ADDR_TIMEOUT + 12'(4 * random_range(0, 7)), 32'd1024, "TIMEOUT after an APB reset");
      wait_cycles(CONFIG_WINDOW + 40);
      apb_write(ADDR_CTRL, 1);
    end
    auto_steps = 0;
    wait_drained(8000, "APB resets");
    check_counters("APB resets");
  endtask

  // Resets in each cycle of a transfer between the clocks
  task automatic test_reset_cross();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    bit [7:0] rails;
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);

    progress("core reset across a configuration write");
    for (int k = 0; k < 24; k++) begin
      rails = 8'(random_range(1, 254));
      fork
        apb_write(ADDR_RAIL_EN, rails);
        begin
          wait_cycles(k);
          pulse_core_reset(core_reset_min_ns);
        end
      join
      restart_core(1'b1);
      apb_write(ADDR_CTRL, 1);
      verify_rails(rails, $sformatf("core reset %0d cycles into a write", k));
    end

    progress("APB reset across a configuration write");
    for (int k = 0; k < 24; k++) begin
      rails = 8'(random_range(1, 254));
      fork
        apb_raw(1'b1, ADDR_RAIL_EN, 32'(rails), value, slave_error, waits, aborted);
        begin
          wait_cycles(k);
          pulse_apb_reset(apb_reset_min_ns);
        end
      join
      apb_side_reset();
      expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN after an APB reset");
      wait_cycles(CONFIG_WINDOW + 20);
      if (desc_ready === 1'b1)
        error("desc_ready high after an APB reset");
      apb_write(ADDR_CTRL, 1);
      verify_rails(8'hFF, $sformatf("APB reset %0d cycles into a write", k));
    end

    progress("core reset across a counter read");
    for (int k = 0; k < 16; k++) begin
      longint earlier;
      earlier = model.issued;
      fork
        apb_raw(1'b0, ADDR_ISSUED, 32'h0, value, slave_error, waits, aborted);
        begin
          wait_cycles(k);
          pulse_core_reset(core_reset_min_ns);
        end
      join
      if (!slave_error && value !== 32'(earlier) && value !== 32'h0)
        error($sformatf("ISSUED read across a core reset gives %0d, expected %0d, 0 or pslverr", value, earlier));
      restart_core(1'b1);
      apb_write(ADDR_CTRL, 1);
      desc_queue.push_back(make_descriptor(2, 0, 1));
      wait_drained(1000, "counter read across a core reset");
      expect_register(ADDR_ISSUED, 32'd2, "ISSUED after the reset and one step");
    end

    progress("APB reset across a counter read");
    for (int k = 0; k < 12; k++) begin
      fork
        apb_raw(1'b0, ADDR_ISSUED, 32'h0, value, slave_error, waits, aborted);
        begin
          wait_cycles(k);
          #(random_range(1, 9973) / 1000.0);
          presetn = 1'b0;
          #(apb_reset_min_ns);
          presetn = 1'b1;
        end
      join
      apb_side_reset();
      apb_raw(1'b0, ADDR_ISSUED, 32'h0, value, slave_error, waits, aborted, 1'b1);
      if (aborted || slave_error || value !== 32'(model.issued))
        error($sformatf("ISSUED read at once after an APB reset gives %0d (pslverr %0d), expected %0d", value,
                        slave_error, model.issued));
      wait_cycles(CONFIG_WINDOW + 20);
      apb_write(ADDR_CTRL, 1);
    end

    progress("both resets at their minimum length from a random state");
    for (int i = 0; i < 3; i++) begin
      model.stalls = 1;
      set_traffic(1, MAX_CHUNKS, 0, 2, 1, 16);
      for (int r = 0; r < RAILS; r++)
        ready_pct[r] = random_range(60, 100);
      auto_steps = 1000000;
      wait_cycles(random_range(200, 700));
      fork
        pulse_core_reset(core_reset_min_ns);
        pulse_apb_reset(apb_reset_min_ns);
      join
      auto_steps = 0;
      all_ready();
      apb_side_reset();
      wait_configured();
      expect_register(ADDR_CTRL, 32'h0, "CTRL after both resets");
      expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN after both resets");
      expect_register(ADDR_PRESCALE, 32'd63, "PRESCALE after both resets");
      wait_cycles(20);
      check_counters("after both resets");
      configure(8'hFF, 63, 1024);
      apb_write(ADDR_STATUS, 32'h4);
      apb_write(ADDR_CTRL, 1);
      set_traffic(1, MAX_CHUNKS, 0, 2, 1, 8);
      auto_steps = 30;
      wait_drained(6000, "after both resets");
      check_counters("traffic after both resets");
    end
  endtask

  // Register map and configuration across resets
  task automatic test_config();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    bit [7:0] rails;
    start_up();

    progress("reset values and fields");
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN");
    expect_register(ADDR_PRESCALE, 32'd63, "PRESCALE");
    for (int r = 0; r < RAILS; r++)
      expect_register(ADDR_TIMEOUT + 12'(4 * r), 32'd1024, $sformatf("TIMEOUT%0d", r));
    apb_read(ADDR_STATUS, value);
    if (value !== 32'h2)
      error($sformatf("STATUS reads %h after start-up, expected 2", value));
    apb_write(ADDR_RAIL_EN, 32'hFFFF_FFFF);
    expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN written with ones");
    apb_write(ADDR_PRESCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_PRESCALE, 32'hFFFF, "PRESCALE written with ones");
    for (int r = 0; r < RAILS; r++) begin
      apb_write(ADDR_TIMEOUT + 12'(4 * r), 32'hFFFF_FFFF);
      expect_register(ADDR_TIMEOUT + 12'(4 * r), 32'h7FF, $sformatf("TIMEOUT%0d written with ones", r));
    end
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "CTRL written with ENABLE 0");
    configure(8'hFF, 63, 1024);
    for (int r = 0; r < RAILS; r++)
      expect_register(ADDR_TIMEOUT + 12'(4 * r), 32'd1024, $sformatf("TIMEOUT%0d restored", r));

    progress("unmapped addresses and read-only registers");
    expect_slave_error(1'b0, 12'h044);
    expect_slave_error(1'b0, 12'h0FC);
    expect_slave_error(1'b0, 12'h144);
    expect_slave_error(1'b0, 12'h200);
    expect_slave_error(1'b1, 12'h200);
    expect_slave_error(1'b0, 12'hFFC);
    expect_slave_error(1'b1, ADDR_ID);
    expect_slave_error(1'b1, ADDR_ISSUED);
    expect_slave_error(1'b1, ADDR_ACTIVE);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_ISSUED, 32'h0, "ISSUED after a write");

    progress("core reset after odd and even numbers of writes");
    for (int writes = 1; writes <= 4; writes++) begin
      for (int w = 0; w < writes; w++) begin
        rails = 8'(random_range(1, 254));
        apb_write(ADDR_RAIL_EN, rails);
      end
      wait_cycles(CONFIG_WINDOW);
      pulse_core_reset(core_reset_min_ns + (writes % 2 == 0 ? 0.0 : period_ns * random_range(1, 12) + 0.126));
      restart_core(1'b1);
      expect_register(ADDR_RAIL_EN, 32'(rails), "RAIL_EN after a core reset");
      apb_write(ADDR_CTRL, 1);
      verify_rails(rails, $sformatf("core reset after %0d writes", writes));
    end

    progress("APB reset after odd and even numbers of writes");
    for (int writes = 1; writes <= 2; writes++) begin
      for (int w = 0; w < writes; w++)
        apb_write(ADDR_RAIL_EN, random_range(1, 254));
      wait_cycles(CONFIG_WINDOW);
      pulse_apb_reset(apb_reset_min_ns);
      apb_side_reset();
      expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN after an APB reset");
      wait_cycles(CONFIG_WINDOW);
      apb_write(ADDR_CTRL, 1);
      verify_rails(8'hFF, $sformatf("APB reset after %0d writes", writes));
    end

    progress("writes during a core reset");
    rails = 8'h5A;
    #(period_ns * 0.371);
    rst_n = 1'b0;
    #(50.0);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      error($sformatf("STATUS %h does not show the core in reset", value));
    apb_raw(1'b0, ADDR_COMPLETIONS, 32'h0, value, slave_error, waits, aborted);
    if (!slave_error || waits != 0)
      error($sformatf("core register read in core reset: pslverr %0d after %0d wait cycles", slave_error, waits));
    apb_write(ADDR_RAIL_EN, rails);
    apb_write(ADDR_PRESCALE, 7);
    #(17.3);
    rst_n = 1'b1;
    restart_core(1'b1);
    expect_register(ADDR_RAIL_EN, 32'(rails), "RAIL_EN written in a core reset");
    apb_write(ADDR_CTRL, 1);
    verify_rails(rails, "write during a core reset");
    apb_write(ADDR_PRESCALE, 63);
    apb_write(ADDR_RAIL_EN, 8'hFF);

    progress("ENABLE cleared in traffic");
    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
    auto_steps = 1000000;
    wait_cycles(300);
    apb_write(ADDR_CTRL, 0);
    wait_cycles(400);
    apb_write(ADDR_CTRL, 1);
    wait_cycles(200);
    auto_steps = 0;
    wait_drained(4000, "ENABLE cleared");
    check_counters("config");
  endtask

  // Issue rates from full steps down to one-chunk steps, and one bank shared by issues and completions
  task automatic test_rates();
    int chunk_counts[$];
    int minimum[$];
    for (int count = MAX_CHUNKS; count >= 1; count /= 2) begin
      chunk_counts.push_back(count);
      minimum.push_back(count >= 3 ? 1000 : count == 2 ? 666 : 333);
    end
    start_up();
    configure(8'hFF, 63, 1024);
    apb_write(ADDR_CTRL, 1);
    model.order_check = 1;
    model.exact_select = 1;
    sent_delay_min = 2;
    sent_delay_max = 6;
    foreach (chunk_counts[i]) begin
      longint start_issue;
      longint start_cycle;
      longint rate;
      set_traffic(chunk_counts[i], chunk_counts[i], 0, 0, 1, 4);
      start_issue = issue_total;
      auto_steps = 1000000;
      while (issue_total < start_issue + 60)
        @(posedge clk);
      start_issue = issue_total;
      start_cycle = cycle;
      wait_cycles(600);
      rate = (issue_total - start_issue) * 1000 / (cycle - start_cycle);
      auto_steps = 0;
      $display("FIGURE issue_%0dchunk_per_kcycle %0d", chunk_counts[i], rate);
      if (rate < minimum[i])
        error($sformatf("%0d chunks issued per 1,000 cycles with %0d-chunk steps, below %0d", rate, chunk_counts[i],
                        minimum[i]));
      wait_drained(3000, $sformatf("%0d-chunk steps", chunk_counts[i]));
    end
    check_counters("rates");

    progress("issues and completions in one bank");
    set_traffic(1, 1, 1, 1, 1, 1);
    recv_delay_min = 0;
    recv_delay_max = 3;
    for (int s = 0; s < 96; s++) begin
      if (bank_of(int'((model.accepted_total + desc_queue.size()) % STEPS), 0) == 0)
        desc_queue.push_back(make_descriptor(1, random_range(1, 3), 1));
      else
        desc_queue.push_back(make_descriptor(0, 0, 1));
    end
    wait_drained(3000, "one bank");
    check_counters("one bank");
  endtask

  // Everything at random
  task automatic test_random();
    bit [7:0] rails;
    start_up();
    rails = 8'(random_range(1, 255));
    if ($countones(rails) < 2)
      rails = rails | 8'h81;
    configure(rails, random_range(0, 3), random_range(100, 300));
    for (int r = 0; r < RAILS; r++)
      apb_write(ADDR_TIMEOUT + 12'(4 * r), random_range(100, 300));
    apb_write(ADDR_CTRL, 1);
    model.stalls = 1;
    timeout_bound = 3000;
    reissue_check = 1;
    for (int r = 0; r < RAILS; r++)
      ready_pct[r] = random_range(60, 100);
    rpt_ready_pct = random_range(60, 100);
    set_traffic(1, MAX_CHUNKS, 0, 3, 1, 32);
    recv_delay_max = 30;
    sent_delay_max = 60;
    desc_gap_pct = 20;
    cmpl_gap_pct = 10;
    withhold_pct = 5;
    late_sent_delay = 1500;
    dup_sent_pct = 5;
    wrong_rail_pct = 5;
    dup_recv_pct = 5;
    dup_recv_other_pct = 5;
    unknown_pct = 5;
    malformed_pct = 5;
    bad_number_pct = 5;
    lap_stale_pct = 5;
    auto_steps = 250;
    wait_cycles(1500);
    apb_write(ADDR_RAIL_EN, 8'hFF);
    wait_drained(20000, "random");
    reissue_check = 0;
    check_counters("random");
    report_reissues();
  endtask

  function automatic void finish_bench();
    int total;
    string first;
    total = bench_errors + model.errors + apb.errors;
    first = bench_first_error;
    if (first == "" || (model.first_error != "" && model.first_cycle < bench_first_cycle))
      first = model.first_error;
    if (first == "")
      first = apb.first_error;
    progress($sformatf("%0d steps, %0d chunks issued, %0d completions taken, %0d reissues, %0d exact rail choices, %0d order checks",
                       model.accepted_total, issue_total, cmpl_taken_total, model.reissues, model.select_checks,
                       model.order_checks));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first at %s", total, first);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model.trace = $test$plusargs("trace");
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    pclk_offset_ns = 1.0 + random_range(0, 899999) / 100000.0 + 0.0314159;
    core_reset_min_ns = CORE_RESET_MIN_CYCLES * period_ns;
    if (core_reset_min_ns < CORE_RESET_MIN_PCLKS * PCLK_PERIOD_NS)
      core_reset_min_ns = CORE_RESET_MIN_PCLKS * PCLK_PERIOD_NS;
    core_reset_min_ns += 0.011;
    for (int r = 0; r < RAILS; r++) begin
      ready_pct[r] = 100;
      ready_low[r] = 0;
      ready_period[r] = 0;
    end
    $display("viviers_ccs_tb: test %s seed %0d clk %0.4f ns pclk offset %0.5f ns", test_name, seed, period_ns,
             pclk_offset_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever #5.0 pclk = ~pclk;
      end
    join_none

    if (!(test_name inside {"workload", "latency", "burst", "timeout", "errors", "stall", "reset_core", "reset_apb",
                            "reset_cross", "config", "rates", "random"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    started = 1;
  end

  // Run the chosen test; one process each keeps the compiled test code in separate pieces
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      test_burst();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "timeout") begin
      test_timeout();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cross") begin
      test_reset_cross();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rates") begin
      test_rates();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end


endmodule
