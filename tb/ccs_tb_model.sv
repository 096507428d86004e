// Scheduler reference model
`timescale 1ns/1ps

package ccs_tb_model_pkg;
  import ccs_tb_pkg::*;

  // Cycles the core may take to apply a configuration bundle after the APB write
  localparam int CONFIG_WINDOW = 100;

  // Cycles a release at the pins may take to reach the rail's load, waiting behind other completions
  // for its bank
  localparam int RELEASE_SLACK = 40;

  // Cycles for the INITs of a step to land, and for a ready bit to be picked behind other
  // completions for its bank
  localparam int INIT_SLACK  = 40;
  localparam int ORDER_SLACK = 24;

  // Cycles for a finished step to reach the report selection. While the port is held, the report on it,
  // one chosen behind it and one read in flight are fixed, so two reports chosen earlier than the one on
  // the port can still leave ahead of an older step that became due after their choice.
  localparam int REPORT_SLACK = 32;
  localparam int REPORT_LOOKAHEAD = 2;

  typedef struct {
    bit          active;
    longint      seq;
    int          lap;
    descriptor_t desc;
    bit          malformed;
    longint      accept_time;
    longint      due_time;
  } step_t;

  typedef struct {
    int       remaining;
    bit [7:0] seen;
    longint   ready_time;
    int       attempt;
    int       rail;
    longint   present_time;
    longint   choice_lower;
    bit       charged;
    bit       released;
    longint   release_time;
    bit [7:0] uncertain;
    bit [7:0] presented;
    int       copies;
    bit       given_up;
  } chunk_t;

  class ccs_tb_model;
    step_t  steps[STEPS];
    chunk_t chunks[STEPS][MAX_CHUNKS];
    longint accepted_total;
    int     load[RAILS];
    longint rail_last_present[RAILS];
    longint rail_prev_present[RAILS];
    longint last_release;

    // Expected counters
    longint issued;
    longint completions;
    longint stale;
    longint malformed;
    longint timeouts;
    longint reports;

    // Configuration as the core sees it
    bit [7:0] rail_enable;
    bit [7:0] rail_enable_old;
    int       prescale;
    int       prescale_old;
    int       timeout_ticks[RAILS];
    int       timeout_old[RAILS];
    longint   config_time;

    // Test knobs
    bit exact_select;
    bit order_check;
    bit stalls;
    bit trace;

    // Results
    int     errors;
    string  first_error;
    longint first_cycle;
    int     select_checks;
    int     order_checks;
    int     reissues;
    int     given_up_chunks;
    int     reports_by_status[4];
    longint report_starts[$];

    function new();
      errors = 0;
      first_error = "";
      rail_enable = 8'hFF;
      rail_enable_old = 8'hFF;
      prescale = 63;
      prescale_old = 63;
      foreach (timeout_ticks[r]) begin
        timeout_ticks[r] = 1024;
        timeout_old[r] = 1024;
      end
      config_time = -1000;
      core_reset();
    endfunction

    function void error(longint now, string text);
      errors++;
      if (errors == 1) begin
        first_error = $sformatf("cycle %0d: %s", now, text);
        first_cycle = now;
      end
      if (errors <= 20)
        $display("[%0d] ERROR %s", now, text);
    endfunction

    function void core_reset();
      accepted_total = 0;
      foreach (steps[id]) begin
        steps[id].active = 0;
        steps[id].due_time = -1;
      end
      foreach (load[r])
        load[r] = 0;
      last_release = -1000;
      issued = 0;
      completions = 0;
      stale = 0;
      malformed = 0;
      timeouts = 0;
      reports = 0;
      report_starts.delete();
    endfunction

    // Configuration
    function void set_config(bit [7:0] rails, int ticks_per, int timeout[RAILS], longint now);
      rail_enable_old = rail_enable;
      prescale_old = prescale;
      timeout_old = timeout_ticks;
      rail_enable = rails;
      prescale = ticks_per;
      timeout_ticks = timeout;
      config_time = now;
    endfunction

    function bit config_settled(longint now);
      return now - config_time > CONFIG_WINDOW;
    endfunction

    function bit rail_allowed(int rail, longint chosen_after, longint now);
      if (rail_enable[rail])
        return 1;
      return rail_enable_old[rail] && chosen_after <= config_time + CONFIG_WINDOW;
    endfunction

    // Fewest cycles from a choice on the rail to the TIMEOUT that can take it back
    function longint timeout_cycles(int rail, longint now);
      longint ticks;
      longint per_tick;
      ticks = timeout_ticks[rail] == 0 ? 1 : timeout_ticks[rail];
      per_tick = prescale + 1;
      if (!config_settled(now)) begin
        if (timeout_old[rail] < ticks)
          ticks = timeout_old[rail] == 0 ? 1 : timeout_old[rail];
        if (prescale_old + 1 < per_tick)
          per_tick = prescale_old + 1;
      end
      return (ticks - 1) * per_tick + 1;
    endfunction

    function bit timeout_possible(int id, int index, longint now);
      chunk_t ch;
      ch = chunks[id][index];
      if (ch.attempt < 0 || ch.released)
        return 0;
      return now + 8 - ch.choice_lower >= timeout_cycles(ch.rail, now);
    endfunction

    // True while some chunk out on a rail could be taken back
    function bit any_timeout_possible(longint now);
      foreach (steps[id]) begin
        if (!steps[id].active || steps[id].malformed)
          continue;
        for (int c = 0; c < steps[id].desc.count; c++) begin
          if (chunks[id][c].uncertain != 0)
            return 1;
          if (chunks[id][c].charged && timeout_possible(id, c, now))
            return 1;
        end
      end
      return 0;
    endfunction

    function int active_steps();
      int count;
      count = 0;
      foreach (steps[id])
        count += steps[id].active;
      return count;
    endfunction

    function bit next_id_active();
      return steps[accepted_total % STEPS].active;
    endfunction

    function int next_id();
      return int'(accepted_total % STEPS);
    endfunction

    function int lap_of(longint seq);
      return int'((seq / STEPS) % 2048);
    endfunction

    // Descriptor accepted at the pins
    function int accept(logic [127:0] data, longint now);
      descriptor_t desc;
      int id;
      desc = data;
      id = int'(accepted_total % STEPS);
      if (steps[id].active)
        error(now, $sformatf("descriptor accepted while id %0d is still active", id));
      steps[id].active = 1;
      steps[id].seq = accepted_total;
      steps[id].lap = lap_of(accepted_total);
      steps[id].desc = desc;
      steps[id].malformed = descriptor_malformed(desc);
      steps[id].accept_time = now;
      steps[id].due_time = steps[id].malformed ? now : -1;
      for (int c = 0; c < MAX_CHUNKS; c++) begin
        chunks[id][c].remaining = desc.deps;
        chunks[id][c].seen = 0;
        chunks[id][c].ready_time = desc.deps == 0 ? now : -1;
        chunks[id][c].attempt = -1;
        chunks[id][c].rail = -1;
        chunks[id][c].present_time = -1;
        chunks[id][c].choice_lower = -1;
        chunks[id][c].charged = 0;
        chunks[id][c].released = 0;
        chunks[id][c].release_time = -1;
        chunks[id][c].uncertain = 0;
        chunks[id][c].presented = 0;
        chunks[id][c].copies = 0;
        chunks[id][c].given_up = 0;
      end
      accepted_total++;
      return id;
    endfunction

    function void release_load(int id, int index);
      if (chunks[id][index].charged) begin
        load[chunks[id][index].rail] -= steps[id].desc.size;
        chunks[id][index].charged = 0;
      end
    endfunction

    function void update_due(int id, longint now);
      if (!steps[id].active || steps[id].malformed || steps[id].due_time >= 0)
        return;
      for (int c = 0; c < steps[id].desc.count; c++)
        if (!chunks[id][c].released || chunks[id][c].copies != 0)
          return;
      steps[id].due_time = now;
    endfunction

    // Completion taken at the pins of a rail
    function cmpl_class_t take_completion(int rail, logic [63:0] data, longint now);
      completion_t word;
      int id;
      int index;
      int number;
      word = data;
      id = word.id;
      index = word.index;
      number = word.number;
      if (word.reserved != 0 || index >= MAX_CHUNKS) begin
        malformed++;
        return CLASS_MALFORMED;
      end
      if (!steps[id].active || steps[id].lap != int'(word.lap) || steps[id].malformed ||
          index >= steps[id].desc.count) begin
        stale++;
        return CLASS_STALE;
      end

      // Receive, where a released entry is idle and counts as stale before the dependency number is checked
      if (!word.sent) begin
        if (chunks[id][index].released) begin
          stale++;
          return CLASS_STALE;
        end
        if (number >= steps[id].desc.deps) begin
          malformed++;
          return CLASS_MALFORMED;
        end
        if (chunks[id][index].seen[number]) begin
          stale++;
          return CLASS_STALE;
        end
        completions++;
        chunks[id][index].seen[number] = 1;
        chunks[id][index].remaining--;
        if (chunks[id][index].remaining == 0)
          chunks[id][index].ready_time = now;
        return CLASS_ACCEPTED;
      end

      // Sent
      if (chunks[id][index].released || chunks[id][index].attempt != number ||
          chunks[id][index].rail != rail || chunks[id][index].uncertain[number]) begin
        stale++;
        return CLASS_STALE;
      end
      if (timeout_possible(id, index, now)) begin
        chunks[id][index].uncertain[number] = 1;
        return CLASS_UNCERTAIN;
      end
      completions++;
      chunks[id][index].released = 1;
      chunks[id][index].release_time = now;
      release_load(id, index);
      last_release = now;
      update_due(id, now);
      return CLASS_ACCEPTED;
    endfunction

    // Expected rail under the least-loaded rule, or -1 when none is eligible
    function int least_loaded(int size, int excluded, bit [7:0] full);
      int best;
      int enabled;
      best = -1;
      enabled = 0;
      for (int r = 0; r < RAILS; r++)
        enabled += rail_enable[r];
      for (int r = 0; r < RAILS; r++) begin
        if (!rail_enable[r] || full[r] || load[r] + size > MAX_LOAD)
          continue;
        if (r == excluded && enabled > 1)
          continue;
        if (best < 0 || load[r] < load[best])
          best = r;
      end
      return best;
    endfunction

    // Chunk presented on an issue port; quiet means no skid can hold a chunk
    function void present_issue(int rail, logic [95:0] data, longint now, longint choice_lower, bit quiet);
      issue_t word;
      int id;
      int index;
      int attempt;
      int expected;
      int size;
      bit exact;
      word = data;
      id = word.id;
      index = word.index;
      attempt = word.attempt;

      if (!steps[id].active || steps[id].lap != int'(word.lap)) begin
        error(now, $sformatf("rail %0d issues step %0d lap %0d, which is not active (active %0d, lap %0d)",
                             rail, id, word.lap, steps[id].active, steps[id].lap));
        return;
      end
      if (steps[id].malformed) begin
        error(now, $sformatf("rail %0d issues chunk of malformed step %0d", rail, id));
        return;
      end
      if (index >= steps[id].desc.count) begin
        error(now, $sformatf("rail %0d issues chunk %0d of step %0d, which has %0d", rail, index, id,
                             steps[id].desc.count));
        return;
      end
      size = steps[id].desc.size;

      // Fields
      if (word.address !== chunk_address(steps[id].desc.base, steps[id].desc.size, index))
        error(now, $sformatf("rail %0d step %0d chunk %0d address %h, expected %h", rail, id, index,
                             word.address, chunk_address(steps[id].desc.base, steps[id].desc.size, index)));
      if (word.length !== steps[id].desc.size)
        error(now, $sformatf("rail %0d step %0d chunk %0d length %0d, expected %0d", rail, id, index,
                             word.length, steps[id].desc.size));
      if (word.peer !== steps[id].desc.peer)
        error(now, $sformatf("rail %0d step %0d chunk %0d peer %h, expected %h", rail, id, index,
                             word.peer, steps[id].desc.peer));

      // Dependencies and attempts
      if (chunks[id][index].remaining != 0 || now <= chunks[id][index].ready_time)
        error(now, $sformatf("step %0d chunk %0d issued with %0d receives missing", id, index,
                             chunks[id][index].remaining));
      if (chunks[id][index].released)
        error(now, $sformatf("step %0d chunk %0d issued again after its release", id, index));
      if (chunks[id][index].presented[attempt])
        error(now, $sformatf("step %0d chunk %0d attempt %0d presented twice", id, index, attempt));
      else if (attempt <= chunks[id][index].attempt)
        error(now, $sformatf("step %0d chunk %0d attempt %0d after attempt %0d", id, index, attempt,
                             chunks[id][index].attempt));

      // Rail
      if (!rail_allowed(rail, choice_lower, now))
        error(now, $sformatf("step %0d chunk %0d issued on disabled rail %0d (RAIL_EN %h)", id, index, rail,
                             rail_enable));

      if (attempt > 0 && attempt > chunks[id][index].attempt) begin
        reissues++;
        if (!stalls && attempt != chunks[id][index].attempt + 1)
          error(now, $sformatf("step %0d chunk %0d attempt %0d follows attempt %0d", id, index, attempt,
                               chunks[id][index].attempt));
        if (chunks[id][index].attempt >= 0 && attempt == chunks[id][index].attempt + 1) begin
          if (rail == chunks[id][index].rail && $countones(rail_enable) > 1 && config_settled(now))
            error(now, $sformatf("step %0d chunk %0d reissued on its timed-out rail %0d", id, index, rail));
          if (now - chunks[id][index].choice_lower < timeout_cycles(chunks[id][index].rail, now))
            error(now, $sformatf("step %0d chunk %0d reissued %0d cycles after its choice, timeout is %0d",
                                 id, index, now - chunks[id][index].choice_lower,
                                 timeout_cycles(chunks[id][index].rail, now)));
        end
        timeouts += attempt - (chunks[id][index].attempt < 0 ? 0 : chunks[id][index].attempt);
        for (int a = 0; a < attempt; a++)
          if (chunks[id][index].uncertain[a]) begin
            stale++;
            chunks[id][index].uncertain[a] = 0;
          end
        release_load(id, index);
      end

      // Least-loaded rule, where no release or timeout can be in flight
      exact = exact_select && quiet && config_settled(now) && now - 1 - last_release > RELEASE_SLACK &&
              !any_timeout_possible(now);
      // A rail whose register and incoming choice fill both entries may count as having no room, because
      // the choice cannot know that the engine takes the register at the same edge.
      if (exact) begin
        int conservative;
        bit [7:0] full;
        full = 0;
        for (int r = 0; r < RAILS; r++)
          full[r] = rail_last_present[r] == now - 1 && rail_prev_present[r] == now - 2;
        expected = least_loaded(size, attempt > 0 ? chunks[id][index].rail : -1, 8'h00);
        conservative = least_loaded(size, attempt > 0 ? chunks[id][index].rail : -1, full);
        select_checks++;
        if (expected < 0 && conservative < 0)
          error(now, $sformatf("step %0d chunk %0d issued on rail %0d with no eligible rail (loads %p)", id,
                               index, rail, load));
        else if (expected != rail && conservative != rail)
          error(now, $sformatf("step %0d chunk %0d size %0d on rail %0d, least-loaded eligible rail is %0d (loads %p)",
                               id, index, size, rail, conservative, load));
      end
      rail_prev_present[rail] = rail_last_present[rail];
      rail_last_present[rail] = now;

      // Oldest first among new picks, while no rail can be near full
      if (order_check && attempt == 0 && quiet && !stalls && config_settled(now) && lightest_load() + size <= 128 &&
          !any_timeout_possible(now))
        check_order(id, index, now);

      if (trace)
        $display("[%0d] issue rail %0d step %0d chunk %0d attempt %0d size %0d exact %0d loads %p", now, rail, id,
                 index, attempt, size, exact, load);
      chunks[id][index].attempt = attempt;
      chunks[id][index].rail = rail;
      chunks[id][index].present_time = now;
      chunks[id][index].choice_lower = choice_lower;
      chunks[id][index].presented[attempt] = 1;
      chunks[id][index].copies++;
      chunks[id][index].charged = 1;
      load[rail] += size;
      if (exact && load[rail] > MAX_LOAD)
        error(now, $sformatf("rail %0d load %0d passes %0d", rail, load[rail], MAX_LOAD));
    endfunction

    function int lightest_load();
      int lightest;
      lightest = MAX_LOAD;
      for (int r = 0; r < RAILS; r++)
        if (rail_enable[r] && load[r] < lightest)
          lightest = load[r];
      return lightest;
    endfunction

    function void check_order(int id, int index, longint now);
      longint seq;
      longint ready;
      seq = steps[id].seq;
      order_checks++;
      foreach (steps[other]) begin
        if (!steps[other].active || steps[other].malformed || steps[other].seq > seq)
          continue;
        for (int c = 0; c < steps[other].desc.count; c++) begin
          if (steps[other].seq == seq && c >= index)
            break;
          if (chunks[other][c].attempt >= 0 || chunks[other][c].remaining != 0)
            continue;
          ready = chunks[other][c].ready_time;
          if (ready < steps[other].accept_time + INIT_SLACK)
            ready = steps[other].accept_time + INIT_SLACK;
          if (ready + ORDER_SLACK <= now)
            error(now, $sformatf("step %0d chunk %0d issued while older step %0d chunk %0d was ready since %0d",
                                 id, index, other, c, ready));
        end
      end
    endfunction

    function void take_issue(int rail, logic [95:0] data, longint now);
      issue_t word;
      word = data;
      issued++;
      if (!steps[word.id].active || steps[word.id].lap != int'(word.lap))
        return;
      chunks[word.id][word.index].copies--;
      update_due(word.id, now);
    endfunction

    // Report presented on the report port
    function void present_report(logic [63:0] data, longint now);
      report_t word;
      int id;
      int status;
      longint threshold;
      word = data;
      id = word.id;
      if (!steps[id].active || steps[id].lap != int'(word.lap)) begin
        error(now, $sformatf("report names step %0d lap %0d, which is not active", id, word.lap));
        return;
      end

      if (trace)
        $display("[%0d] report step %0d seq %0d status %0d due %0d", now, id, steps[id].seq, word.status,
                 steps[id].due_time);
      status = STATUS_DONE;
      if (steps[id].malformed)
        status = STATUS_MALFORMED;
      else
        for (int c = 0; c < steps[id].desc.count; c++) begin
          if (chunks[id][c].copies != 0)
            error(now, $sformatf("report of step %0d while a rail still holds its chunk %0d", id, c));
          if (chunks[id][c].released || chunks[id][c].uncertain[chunks[id][c].attempt < 0 ? 0 : chunks[id][c].attempt])
            continue;
          if ((chunks[id][c].attempt == 7 || (stalls && chunks[id][c].attempt >= 0)) &&
              now - chunks[id][c].choice_lower >= timeout_cycles(chunks[id][c].rail, now)) begin
            status = STATUS_GIVEN_UP;
            continue;
          end
          error(now, $sformatf("report of step %0d before chunk %0d was sent (attempt %0d)", id, c,
                               chunks[id][c].attempt));
        end

      if (word.status != 2'(status))
        error(now, $sformatf("report of step %0d status %0d, expected %0d", id, word.status, status));
      if (word.count !== steps[id].desc.count || word.peer !== steps[id].desc.peer ||
          word.cookie !== steps[id].desc.cookie)
        error(now, $sformatf("report of step %0d fields count %0d peer %h cookie %h, expected %0d %h %h", id,
                             word.count, word.peer, word.cookie, steps[id].desc.count, steps[id].desc.peer,
                             steps[id].desc.cookie));

      // Oldest pending report first, allowing for reports chosen ahead
      if (report_starts.size() >= REPORT_LOOKAHEAD)
        threshold = report_starts[report_starts.size() - REPORT_LOOKAHEAD];
      else if (report_starts.size() > 0)
        threshold = report_starts[0];
      else
        threshold = now;
      foreach (steps[other])
        if (steps[other].active && steps[other].seq < steps[id].seq && steps[other].due_time >= 0 &&
            steps[other].due_time + REPORT_SLACK <= threshold)
          error(now, $sformatf("report of step %0d while older step %0d was due since %0d", id, other,
                               steps[other].due_time));
      report_starts.push_back(now);
      if (report_starts.size() > 4)
        void'(report_starts.pop_front());
    endfunction

    function void take_report(logic [63:0] data, longint now);
      report_t word;
      int id;
      word = data;
      id = word.id;
      reports++;
      reports_by_status[word.status]++;
      if (!steps[id].active || steps[id].lap != int'(word.lap))
        return;
      if (!steps[id].malformed)
        for (int c = 0; c < steps[id].desc.count; c++) begin
          if (chunks[id][c].attempt >= 0 && chunks[id][c].uncertain[chunks[id][c].attempt]) begin
            completions++;
            chunks[id][c].uncertain[chunks[id][c].attempt] = 0;
            chunks[id][c].released = 1;
          end
          // Count every attempt of a given-up chunk, including those dropped from a skid unseen
          if (!chunks[id][c].released) begin
            timeouts += ATTEMPTS - (chunks[id][c].attempt < 0 ? 0 : chunks[id][c].attempt);
            given_up_chunks++;
            chunks[id][c].given_up = 1;
          end
          release_load(id, c);
        end
      steps[id].active = 0;
    endfunction

  endclass

endpackage
