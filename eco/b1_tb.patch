diff --git a/tb/ccs_tb_model.sv b/tb/ccs_tb_model.sv
index df576f0..191a127 100644
--- a/tb/ccs_tb_model.sv
+++ b/tb/ccs_tb_model.sv
@@ -22,6 +22,9 @@ package ccs_tb_model_pkg;
   localparam int REPORT_SLACK = 32;
   localparam int REPORT_LOOKAHEAD = 2;
 
+  // Cycles by which a chunk's first sample can follow its choice, taken off every timeout's earliest cycle
+  localparam int CHOICE_SLACK = 8;
+
   typedef struct {
     bit          active;
     longint      seq;
@@ -47,8 +50,16 @@ package ccs_tb_model_pkg;
     bit [7:0] presented;
     int       copies;
     bit       given_up;
+    longint   timeout_floor;
   } chunk_t;
 
+  // A timeout that took effect between two cycles, on a rail or on an unknown one (-1)
+  typedef struct {
+    int     rail;
+    longint earliest;
+    longint latest;
+  } timeout_span_t;
+
   class ccs_tb_model;
     step_t  steps[STEPS];
     chunk_t chunks[STEPS][MAX_CHUNKS];
@@ -92,6 +103,10 @@ package ccs_tb_model_pkg;
     int     reports_by_status[4];
     longint report_starts[$];
 
+    // Timeouts that may still be the latest to take effect
+    timeout_span_t late_timeouts[$];
+    longint        late_floor;
+
     function new();
       errors = 0;
       first_error = "";
@@ -133,6 +148,8 @@ package ccs_tb_model_pkg;
       timeouts = 0;
       reports = 0;
       report_starts.delete();
+      late_timeouts.delete();
+      late_floor = -1;
     endfunction
 
     // Configuration
@@ -144,6 +161,17 @@ package ccs_tb_model_pkg;
       prescale = ticks_per;
       timeout_ticks = timeout;
       config_time = now;
+
+      // A shorter timeout applies from the next scan, so it can bring a pending timeout forward
+      foreach (steps[id]) begin
+        if (!steps[id].active || steps[id].malformed)
+          continue;
+        for (int c = 0; c < steps[id].desc.count; c++)
+          if (chunks[id][c].charged && chunks[id][c].choice_lower + timeout_cycles(chunks[id][c].rail, now) -
+                                       CHOICE_SLACK < chunks[id][c].timeout_floor)
+            chunks[id][c].timeout_floor = chunks[id][c].choice_lower + timeout_cycles(chunks[id][c].rail, now) -
+                                          CHOICE_SLACK;
+      end
     endfunction
 
     function bit config_settled(longint now);
@@ -244,6 +272,7 @@ package ccs_tb_model_pkg;
         chunks[id][c].presented = 0;
         chunks[id][c].copies = 0;
         chunks[id][c].given_up = 0;
+        chunks[id][c].timeout_floor = now;
       end
       accepted_total++;
       return id;
@@ -417,6 +446,8 @@ package ccs_tb_model_pkg;
                                  timeout_cycles(chunks[id][index].rail, now)));
         end
         timeouts += attempt - (chunks[id][index].attempt < 0 ? 0 : chunks[id][index].attempt);
+        note_late_timeout(attempt == chunks[id][index].attempt + 1 ? chunks[id][index].rail : -1,
+                          chunks[id][index].timeout_floor, now);
         for (int a = 0; a < attempt; a++)
           if (chunks[id][index].uncertain[a]) begin
             stale++;
@@ -461,6 +492,7 @@ package ccs_tb_model_pkg;
       chunks[id][index].rail = rail;
       chunks[id][index].present_time = now;
       chunks[id][index].choice_lower = choice_lower;
+      chunks[id][index].timeout_floor = choice_lower + timeout_cycles(rail, now) - CHOICE_SLACK;
       chunks[id][index].presented[attempt] = 1;
       chunks[id][index].copies++;
       chunks[id][index].charged = 1;
@@ -570,6 +602,33 @@ package ccs_tb_model_pkg;
         void'(report_starts.pop_front());
     endfunction
 
+    // Only the last timeout of a chunk's run of attempts can be the latest, so one span stands for the run.
+    // A span that ends before another begins is dropped.
+    function void note_late_timeout(int rail, longint earliest, longint latest);
+      timeout_span_t span;
+      if (earliest > late_floor)
+        late_floor = earliest;
+      span.rail = rail;
+      span.earliest = earliest;
+      span.latest = latest;
+      late_timeouts.push_back(span);
+      for (int i = late_timeouts.size() - 1; i >= 0; i--)
+        if (late_timeouts[i].latest < late_floor)
+          late_timeouts.delete(i);
+    endfunction
+
+    // Rails that LAST_TIMEOUT may show
+    function bit [7:0] last_timeout_rails();
+      bit [7:0] rails;
+      rails = 0;
+      foreach (late_timeouts[i])
+        if (late_timeouts[i].rail < 0)
+          rails = 8'hFF;
+        else
+          rails[late_timeouts[i].rail] = 1'b1;
+      return rails;
+    endfunction
+
     function void take_report(logic [63:0] data, longint now);
       report_t word;
       int id;
@@ -589,6 +648,8 @@ package ccs_tb_model_pkg;
           // Count every attempt of a given-up chunk, including those dropped from a skid unseen
           if (!chunks[id][c].released) begin
             timeouts += ATTEMPTS - (chunks[id][c].attempt < 0 ? 0 : chunks[id][c].attempt);
+            note_late_timeout(chunks[id][c].attempt == ATTEMPTS - 1 ? chunks[id][c].rail : -1,
+                              chunks[id][c].timeout_floor, now);
             given_up_chunks++;
             chunks[id][c].given_up = 1;
           end
diff --git a/tb/ccs_tb_pkg.sv b/tb/ccs_tb_pkg.sv
index 4faae47..0a6b0db 100644
--- a/tb/ccs_tb_pkg.sv
+++ b/tb/ccs_tb_pkg.sv
@@ -39,10 +39,11 @@ package ccs_tb_pkg;
   localparam logic [11:0] ADDR_TIMEOUTS    = 12'h110;
   localparam logic [11:0] ADDR_REPORTS     = 12'h114;
   localparam logic [11:0] ADDR_OLDEST_AGE  = 12'h118;
+  localparam logic [11:0] ADDR_LAST_TIMEOUT = 12'h11C;
   localparam logic [11:0] ADDR_LOAD        = 12'h120;
   localparam logic [11:0] ADDR_ACTIVE      = 12'h140;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5643_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h5643_4302;
 
   // Report status codes
   localparam int STATUS_DONE      = 0;
diff --git a/tb/viviers_ccs_tb.sv b/tb/viviers_ccs_tb.sv
index 714a863..eceaf5c 100644
--- a/tb/viviers_ccs_tb.sv
+++ b/tb/viviers_ccs_tb.sv
@@ -1334,8 +1334,24 @@ module viviers_ccs_tb;
     return 1;
   endfunction
 
+  // LAST_TIMEOUT against the model, which sees a timeout only at the reissue or report after it. The rail is
+  // exact where that timeout is far from every other, and elsewhere one of those that can still be the latest.
+  function automatic void compare_last_timeout(logic [31:0] value, string where);
+    bit [7:0] rails;
+    rails = model.last_timeout_rails();
+    if (model.timeouts == 0) begin
+      if (value !== 32'h0)
+        error($sformatf("LAST_TIMEOUT reads %h with no timeout since the core reset (%s)", value, where));
+    end else if (value[31] !== 1'b1 || value[30:3] !== '0)
+      error($sformatf("LAST_TIMEOUT reads %h after %0d timeouts (%s)", value, model.timeouts, where));
+    else if (!rails[value[2:0]])
+      error($sformatf("LAST_TIMEOUT shows rail %0d, the latest timeout was on one of rails %b (%s)", value[2:0],
+                      rails, where));
+  endfunction
+
   task automatic check_counters(string where);
     logic [31:0] value;
+    logic [31:0] last;
     apb_read(ADDR_ISSUED, value);
     void'(compare_count(value, model.issued, "ISSUED"));
     apb_read(ADDR_COMPLETIONS, value);
@@ -1346,6 +1362,8 @@ module viviers_ccs_tb;
     void'(compare_count(value, model.malformed, "MALFORMED"));
     apb_read(ADDR_TIMEOUTS, value);
     void'(compare_count(value, model.timeouts, "TIMEOUTS"));
+    apb_read(ADDR_LAST_TIMEOUT, last);
+    compare_last_timeout(last, where);
     apb_read(ADDR_REPORTS, value);
     void'(compare_count(value, model.reports, "REPORTS"));
     apb_read(ADDR_ACTIVE, value);
@@ -1362,9 +1380,9 @@ module viviers_ccs_tb;
         if (model.active_steps() == 0 && model.load[r] != 0)
           error($sformatf("model load of rail %0d is %0d with no step active", r, model.load[r]));
       end
-    progress($sformatf("%s counters: issued %0d completions %0d stale %0d malformed %0d timeouts %0d reports %0d",
+    progress($sformatf("%s counters: issued %0d completions %0d stale %0d malformed %0d timeouts %0d reports %0d last timeout %h of rails %b",
                        where, model.issued, model.completions, model.stale, model.malformed, model.timeouts,
-                       model.reports));
+                       model.reports, last, model.last_timeout_rails()));
   endtask
 
   // Core reset of the given length, asserted and released at random phases
@@ -3364,6 +3382,10 @@ module viviers_ccs_tb;
       if (value != timeouts_before + 2 * ATTEMPTS)
         error($sformatf("TIMEOUTS rose by %0d on the held rails, expected %0d", value - timeouts_before,
                         2 * ATTEMPTS));
+      apb_read(ADDR_LAST_TIMEOUT, value);
+      if (value[31] !== 1'b1 || value[30:3] !== '0 || !pair[value[2:0]])
+        error($sformatf("LAST_TIMEOUT reads %h after the give-up on rails %0d and %0d", value, first_rail,
+                        first_rail + 1));
       wait_cycles(100);
       earlier = rail_presented;
       ready_low[first_rail] = 0;
@@ -3742,6 +3764,7 @@ module viviers_ccs_tb;
     apb_read(ADDR_STATUS, value);
     if (value !== 32'h2)
       error($sformatf("STATUS reads %h after start-up, expected 2", value));
+    expect_register(ADDR_LAST_TIMEOUT, 32'h0, "LAST_TIMEOUT");
     apb_write(ADDR_RAIL_EN, 32'hFFFF_FFFF);
     expect_register(ADDR_RAIL_EN, 32'hFF, "RAIL_EN written with ones");
     apb_write(ADDR_PRESCALE, 32'hFFFF_FFFF);
@@ -3766,8 +3789,10 @@ module viviers_ccs_tb;
     expect_slave_error(1'b1, ADDR_ID);
     expect_slave_error(1'b1, ADDR_ISSUED);
     expect_slave_error(1'b1, ADDR_ACTIVE);
+    expect_slave_error(1'b1, ADDR_LAST_TIMEOUT);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_ISSUED, 32'h0, "ISSUED after a write");
+    expect_register(ADDR_LAST_TIMEOUT, 32'h0, "LAST_TIMEOUT after a write");
 
     progress("core reset after odd and even numbers of writes");
     for (int writes = 1; writes <= 4; writes++) begin
@@ -3923,6 +3948,573 @@ module viviers_ccs_tb;
     report_reissues();
   endtask
 
+  // LAST_TIMEOUT
+  // Timeout in cycles at PRESCALE 0 for single timeouts. It leaves time for a RAIL_EN write to reach the core
+  // between a chunk's issue and its timeout.
+  localparam int SINGLE_TIMEOUT = 300;
+
+  // Core reset asserted and released between two clk edges, extra cycles longer than the minimum.
+  // pulse_core_reset can land exactly on an edge, where the simulator decides whether the edge sees the reset.
+  task automatic core_reset_between_edges(int extra);
+    @(posedge clk);
+    #(period_ns * random_range(200, 800) / 1000.0);
+    rst_n = 1'b0;
+    #(period_ns * ($ceil(core_reset_min_ns / period_ns) + extra));
+    rst_n = 1'b1;
+  endtask
+
+  // APB reset asserted and released between two pclk edges, for the same reason
+  task automatic apb_reset_between_edges(int extra);
+    @(posedge pclk);
+    #(random_range(200, 800) / 100.0);
+    presetn = 1'b0;
+    #(PCLK_PERIOD_NS * ($ceil(apb_reset_min_ns / PCLK_PERIOD_NS) + extra));
+    presetn = 1'b1;
+  endtask
+
+  task automatic withheld_step(int count, int size, bit [7:0] attempts, output int id);
+    desc_queue.push_back(make_descriptor(count, 0, size));
+    wait_accepted(model.accepted_total + 1, 300);
+    id = int'((model.accepted_total - 1) % STEPS);
+    for (int c = 0; c < count; c++)
+      withhold_mask[id][c] = attempts;
+  endtask
+
+  task automatic wait_attempt(int id, int index, int attempt, int limit, string where);
+    longint start;
+    start = cycle;
+    while (model.chunks[id][index].attempt < attempt && cycle - start < limit)
+      @(posedge clk);
+    if (model.chunks[id][index].attempt < attempt)
+      error($sformatf("%s: step %0d chunk %0d not at attempt %0d after %0d cycles", where, id, index, attempt, limit));
+  endtask
+
+  function automatic logic [31:0] last_timeout_word(int rail);
+    return {1'b1, 28'h0, 3'(rail)};
+  endfunction
+
+  task automatic expect_last_timeout(int rail, longint timeouts, string where);
+    logic [31:0] value;
+    logic [31:0] count;
+    apb_read(ADDR_LAST_TIMEOUT, value);
+    if (value !== last_timeout_word(rail))
+      error($sformatf("%s: LAST_TIMEOUT reads %h, expected %h", where, value, last_timeout_word(rail)));
+    apb_read(ADDR_TIMEOUTS, count);
+    void'(compare_count(count, timeouts, $sformatf("TIMEOUTS (%s)", where)));
+    if (model.timeouts != timeouts)
+      error($sformatf("%s: %0d timeouts seen at the pins, expected %0d", where, model.timeouts, timeouts));
+    progress($sformatf("%s: LAST_TIMEOUT %h, TIMEOUTS %0d", where, value, count));
+  endtask
+
+  // One chunk on the given rail alone, withheld at its first attempt. The other rails are enabled before it
+  // times out, so that its reissue goes elsewhere.
+  task automatic single_timeout(int rail, string where);
+    int id;
+    apb_write(ADDR_RAIL_EN, 8'(1 << rail));
+    wait_cycles(CONFIG_WINDOW + 10);
+    withheld_step(1, random_range(1, 8), 8'h01, id);
+    wait_attempt(id, 0, 0, 200, where);
+    if (model.chunks[id][0].rail != rail)
+      error($sformatf("%s: chunk issued on rail %0d with only rail %0d enabled", where, model.chunks[id][0].rail,
+                      rail));
+    apb_write(ADDR_RAIL_EN, 8'hFF);
+    wait_attempt(id, 0, 1, SINGLE_TIMEOUT + 6 * ROWS, where);
+    wait_drained(2000, where);
+  endtask
+
+  task automatic timeout_on_each_rail();
+    longint expected;
+    progress("a timeout on each rail in turn");
+    expected = model.timeouts;
+    for (int r = 0; r < RAILS; r++) begin
+      single_timeout(r, $sformatf("timeout on rail %0d", r));
+      expected++;
+      expect_last_timeout(r, expected, $sformatf("timeout on rail %0d", r));
+    end
+  endtask
+
+  // Eight timeouts of one chunk on two rails. The reissues alternate between them, so the rail of the last
+  // attempt, whose timeout gives the chunk up, differs from the rail of the attempt before it.
+  task automatic give_up_on_two_rails(output int last_rail);
+    int low;
+    int high;
+    int id;
+    longint expected;
+    low = random_range(0, 3);
+    high = random_range(4, 7);
+    progress($sformatf("give-up on rails %0d and %0d", low, high));
+    expected = model.timeouts + ATTEMPTS;
+    apb_write(ADDR_RAIL_EN, 8'((1 << low) | (1 << high)));
+    apb_write(ADDR_TIMEOUT + 12'(4 * low), 60);
+    apb_write(ADDR_TIMEOUT + 12'(4 * high), 60);
+    wait_cycles(CONFIG_WINDOW + 10);
+    withheld_step(1, 2, 8'hFF, id);
+    wait_drained(ATTEMPTS * (60 + 6 * ROWS) + 2000, "give-up on two rails");
+    if (!model.chunks[id][0].given_up || model.chunks[id][0].attempt != ATTEMPTS - 1)
+      error($sformatf("step %0d ends at attempt %0d, given up %0d, expected a give-up at attempt %0d", id,
+                      model.chunks[id][0].attempt, model.chunks[id][0].given_up, ATTEMPTS - 1));
+    last_rail = model.chunks[id][0].rail;
+    expect_last_timeout(last_rail, expected, "give-up at attempt 7");
+    apb_write(ADDR_RAIL_EN, 8'hFF);
+    apb_write(ADDR_TIMEOUT + 12'(4 * low), SINGLE_TIMEOUT);
+    apb_write(ADDR_TIMEOUT + 12'(4 * high), SINGLE_TIMEOUT);
+    wait_cycles(CONFIG_WINDOW + 10);
+  endtask
+
+  // Sent completions at the first edge after the issue, against a timeout of one tick, on every rail but the
+  // one that LAST_TIMEOUT shows. The TIMEOUTs that follow have no effect and must leave it as it was.
+  task automatic timeouts_without_effect(int kept_rail, longint expected);
+    int reissues_before;
+    int saved_min;
+    int saved_max;
+    progress($sformatf("timeouts without effect on every rail but %0d", kept_rail));
+    saved_min = sent_delay_min;
+    saved_max = sent_delay_max;
+    sent_delay_min = 0;
+    sent_delay_max = 0;
+    reissues_before = model.reissues;
+    apb_write(ADDR_RAIL_EN, 8'hFF & ~8'(1 << kept_rail));
+    for (int r = 0; r < RAILS; r++)
+      apb_write(ADDR_TIMEOUT + 12'(4 * r), 0);
+    wait_cycles(CONFIG_WINDOW + 10);
+    if (model.accepted_total % (BANKS / MAX_CHUNKS) != 0)
+      desc_queue.push_back(make_descriptor(0, 0, 1));
+    for (int round = 0; round < 8; round++) begin
+      for (int s = 0; s < BANKS / MAX_CHUNKS; s++)
+        desc_queue.push_back(make_descriptor(MAX_CHUNKS, 0, random_range(1, 8)));
+      wait_quiet(400, "timeouts without effect");
+    end
+    wait_drained(1000, "timeouts without effect");
+    if (model.reissues != reissues_before)
+      error($sformatf("%0d chunks issued again after their sent completion came at the first edge",
+                      model.reissues - reissues_before));
+    expect_last_timeout(kept_rail, expected, "after timeouts without effect");
+    sent_delay_min = saved_min;
+    sent_delay_max = saved_max;
+    apb_write(ADDR_RAIL_EN, 8'hFF);
+    for (int r = 0; r < RAILS; r++)
+      apb_write(ADDR_TIMEOUT + 12'(4 * r), SINGLE_TIMEOUT);
+    wait_cycles(CONFIG_WINDOW + 10);
+  endtask
+
+  // Writes end with pslverr and prdata 0 in their first access cycle, and change nothing
+  task automatic write_last_timeout();
+    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0005};
+    logic [31:0] kept;
+    logic [31:0] count;
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    progress("writes to LAST_TIMEOUT");
+    apb_read(ADDR_LAST_TIMEOUT, kept);
+    apb_read(ADDR_TIMEOUTS, count);
+    foreach (patterns[i]) begin
+      apb_raw(1'b1, ADDR_LAST_TIMEOUT, patterns[i], value, slave_error, waits, aborted);
+      if (aborted || !slave_error || value !== 32'h0 || waits != 0)
+        error($sformatf("write of %h to LAST_TIMEOUT: pslverr %0d, prdata %h, %0d wait cycles", patterns[i],
+                        slave_error, value, waits));
+      progress($sformatf("write of %h to LAST_TIMEOUT: pslverr %0d, prdata %h, %0d wait cycles", patterns[i],
+                         slave_error, value, waits));
+      expect_register(ADDR_LAST_TIMEOUT, kept, "LAST_TIMEOUT after a write");
+    end
+    expect_register(ADDR_TIMEOUTS, count, "TIMEOUTS after writes to LAST_TIMEOUT");
+    expect_register(ADDR_CTRL, shadow_ctrl, "CTRL after writes to LAST_TIMEOUT");
+    expect_register(ADDR_RAIL_EN, 32'(shadow_rail), "RAIL_EN after writes to LAST_TIMEOUT");
+
+    // Reads off the word
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_raw(1'b0, ADDR_LAST_TIMEOUT + 12'(offset), 32'h0, value, slave_error, waits, aborted);
+      if (aborted || !slave_error || value !== 32'h0)
+        error($sformatf("read of %h: pslverr %0d, prdata %h", ADDR_LAST_TIMEOUT + 12'(offset), slave_error, value));
+    end
+    progress($sformatf("LAST_TIMEOUT stays %h, TIMEOUTS %0d", kept, count));
+  endtask
+
+  // LAST_TIMEOUT holds through an APB reset, in the first access after it and after one that cut a read
+  task automatic apb_reset_keeps_last_timeout();
+    logic [31:0] kept;
+    logic [31:0] count;
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    int rail;
+    rail = random_range(0, RAILS - 1);
+    progress($sformatf("APB resets after a timeout on rail %0d", rail));
+    single_timeout(rail, "timeout before the APB reset");
+    apb_read(ADDR_LAST_TIMEOUT, kept);
+    apb_read(ADDR_TIMEOUTS, count);
+    if (kept !== last_timeout_word(rail))
+      error($sformatf("LAST_TIMEOUT reads %h before the APB reset, expected %h", kept, last_timeout_word(rail)));
+
+    apb_reset_between_edges(0);
+    apb_side_reset();
+    apb_raw(1'b0, ADDR_LAST_TIMEOUT, 32'h0, value, slave_error, waits, aborted, 1'b1);
+    if (aborted || slave_error || value !== kept)
+      error($sformatf("first access after an APB reset: LAST_TIMEOUT %h, pslverr %0d, expected %h", value,
+                      slave_error, kept));
+    progress($sformatf("first access after the APB reset: LAST_TIMEOUT %h, pslverr %0d", value, slave_error));
+
+    // A longer APB reset that cuts a read of LAST_TIMEOUT
+    fork
+      apb_raw(1'b0, ADDR_LAST_TIMEOUT, 32'h0, value, slave_error, waits, aborted);
+      begin
+        repeat (random_range(0, 5))
+          @(posedge pclk);
+        #(random_range(200, 800) / 100.0);
+        presetn = 1'b0;
+      end
+    join
+    #(PCLK_PERIOD_NS * random_range(5, 10));
+    presetn = 1'b1;
+    apb_side_reset();
+    expect_register(ADDR_LAST_TIMEOUT, kept, "LAST_TIMEOUT after an APB reset that cut its read");
+    expect_register(ADDR_TIMEOUTS, count, "TIMEOUTS after the APB resets");
+    configure(8'hFF, 0, SINGLE_TIMEOUT);
+    wait_cycles(CONFIG_WINDOW + 10);
+    apb_write(ADDR_CTRL, 1);
+  endtask
+
+  // A read of LAST_TIMEOUT that overlaps the start of a core reset ends with pslverr or with the value from
+  // before the reset
+  task automatic read_across_core_reset();
+    logic [31:0] kept;
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    int refused;
+    progress("core reset across a read of LAST_TIMEOUT");
+    refused = 0;
+    for (int k = 0; k < 12; k++) begin
+      single_timeout(random_range(0, RAILS - 1), "timeout before a read across a core reset");
+      apb_read(ADDR_LAST_TIMEOUT, kept);
+      fork
+        apb_raw(1'b0, ADDR_LAST_TIMEOUT, 32'h0, value, slave_error, waits, aborted);
+        begin
+          wait_cycles(8 * k);
+          core_reset_between_edges(0);
+        end
+      join
+      if (aborted || (slave_error && value !== 32'h0) || (!slave_error && value !== kept))
+        error($sformatf("LAST_TIMEOUT read %0d cycles before a core reset gives %h, pslverr %0d, expected %h or pslverr",
+                        8 * k, value, slave_error, kept));
+      refused += slave_error;
+      restart_core(1'b1);
+      expect_register(ADDR_LAST_TIMEOUT, 32'h0, "LAST_TIMEOUT after a core reset");
+      apb_write(ADDR_CTRL, 1);
+    end
+    progress($sformatf("12 reads across a core reset, %0d ended with pslverr", refused));
+  endtask
+
+  // Timeouts in several banks at once. A core reset starts the scans of all banks at row 0 in one cycle, and
+  // the chunks of row 0 lie in different banks, so a group chosen together under one timeout is found in the
+  // same visit of row 0. Which bank decides the register is then free, so only membership is checked. A lone
+  // chunk of the row, on a rail outside the group, times out a few sweeps earlier in a bank of its own.
+  // The timeout is a whole number of sweeps, so that the ISSUE writes of row 0 fall half a sweep from the
+  // scan's visits. An ISSUE write in the cycle of a visit would hold that bank's scan back by one row.
+  localparam int GROUP_TIMEOUT = 10 * ROWS;
+  localparam int GROUP_LEAD = 4 * ROWS;
+  localparam int GROUP_AIM = ROWS / 2;
+  localparam int GROUP_LAG = 20;
+
+  task automatic timeout_group(bit [7:0] group, int lone, string name);
+    int total;
+    int lone_slot;
+    int steps;
+    int lone_rail;
+    bit [7:0] group_seen;
+    longint visit;
+    longint push;
+    longint start;
+    longint first_expiry;
+    longint last_expiry;
+    bit done;
+    logic [31:0] value;
+    logic [31:0] count;
+
+    // The lone chunk takes the first slot of the row when its rail is below the group's, else the last
+    total = $countones(group) + (lone >= 0);
+    lone_slot = -1;
+    if (lone >= 0)
+      lone_slot = (group & 8'((1 << lone) - 1)) == 0 ? 0 : total - 1;
+    apb_write(ADDR_PRESCALE, 0);
+    for (int r = 0; r < RAILS; r++)
+      apb_write(ADDR_TIMEOUT + 12'(4 * r), r == lone ? GROUP_TIMEOUT - GROUP_LEAD : GROUP_TIMEOUT);
+    apb_write(ADDR_RAIL_EN, group | (lone >= 0 ? 8'(1 << lone) : 8'h00));
+
+    // Line up the scans
+    core_reset_between_edges(0);
+    restart_core(1'b1);
+    apb_write(ADDR_CTRL, 1);
+    while (banks_open < 0)
+      @(posedge clk);
+    expect_register(ADDR_LAST_TIMEOUT, 32'h0, $sformatf("LAST_TIMEOUT after the core reset of %s", name));
+
+    // Push the steps so that the group times out about half a sweep before a visit of row 0
+    visit = banks_open - 1;
+    while (visit - GROUP_AIM - GROUP_TIMEOUT - GROUP_LAG <= cycle + CONFIG_WINDOW)
+      visit += ROWS;
+    push = visit - GROUP_AIM - GROUP_TIMEOUT - GROUP_LAG;
+    while (cycle < push)
+      @(posedge clk);
+    withhold_pct = 100;
+    steps = 0;
+    for (int left = total; left > 0; left -= MAX_CHUNKS) begin
+      desc_queue.push_back(make_descriptor(left < MAX_CHUNKS ? left : MAX_CHUNKS, 0, 4));
+      steps++;
+    end
+    wait_accepted(steps, 400);
+    withhold_pct = 0;
+
+    // Find the rails, and check that the group times out in the sweep before the visit
+    start = cycle;
+    do begin
+      @(posedge clk);
+      done = 1;
+      for (int slot = 0; slot < total; slot++)
+        done &= model.chunks[slot / MAX_CHUNKS][slot % MAX_CHUNKS].attempt >= 0;
+    end while (!done && cycle - start < 200);
+    group_seen = 0;
+    lone_rail = -1;
+    first_expiry = NEVER;
+    last_expiry = 0;
+    for (int slot = 0; slot < total; slot++) begin
+      int id;
+      int index;
+      longint expiry;
+      id = slot / MAX_CHUNKS;
+      index = slot % MAX_CHUNKS;
+      if (model.chunks[id][index].attempt < 0) begin
+        error($sformatf("%s: step %0d chunk %0d not issued", name, id, index));
+        continue;
+      end
+      if (slot == lone_slot) begin
+        lone_rail = model.chunks[id][index].rail;
+        continue;
+      end
+      group_seen[model.chunks[id][index].rail] = 1'b1;
+      expiry = model.chunks[id][index].present_time - 2 + model.timeout_cycles(model.chunks[id][index].rail, cycle);
+      if (expiry < first_expiry)
+        first_expiry = expiry;
+      if (expiry > last_expiry)
+        last_expiry = expiry;
+    end
+    if (first_expiry <= visit - ROWS + ROUND_MARGIN || last_expiry > visit - ROUND_MARGIN)
+      error($sformatf("%s: the group times out from %0d to %0d, outside the sweep before the visit of row 0 at %0d",
+                      name, first_expiry, last_expiry, visit));
+    if (lone_rail >= 0 && group_seen[lone_rail])
+      progress($sformatf("%s: the lone chunk shares rail %0d with the group", name, lone_rail));
+
+    // The lone timeout, read before the group's can take effect
+    if (lone_slot >= 0) begin
+      wait_attempt(lone_slot / MAX_CHUNKS, lone_slot % MAX_CHUNKS, 1, GROUP_TIMEOUT, name);
+      apb_read(ADDR_LAST_TIMEOUT, value);
+      if (cycle >= first_expiry - CHOICE_SLACK)
+        error($sformatf("%s: the read of the lone timeout ended at %0d, after the group could time out at %0d", name,
+                        cycle, first_expiry - CHOICE_SLACK));
+      else if (value !== last_timeout_word(lone_rail))
+        error($sformatf("%s: LAST_TIMEOUT reads %h after the lone timeout, expected %h", name, value,
+                        last_timeout_word(lone_rail)));
+      progress($sformatf("%s: lone timeout on rail %0d, LAST_TIMEOUT %h", name, lone_rail, value));
+    end
+
+    // The group's timeouts
+    start = cycle;
+    do begin
+      @(posedge clk);
+      done = 1;
+      for (int slot = 0; slot < total; slot++)
+        done &= model.chunks[slot / MAX_CHUNKS][slot % MAX_CHUNKS].attempt >= 1;
+    end while (!done && cycle - start < GROUP_TIMEOUT + 6 * ROWS);
+    if (!done)
+      error($sformatf("%s: not every chunk issued again", name));
+    wait_drained(3000, name);
+    apb_read(ADDR_LAST_TIMEOUT, value);
+    apb_read(ADDR_TIMEOUTS, count);
+    if (value[31] !== 1'b1 || value[30:3] !== '0 || !group_seen[value[2:0]])
+      error($sformatf("%s: LAST_TIMEOUT reads %h after timeouts on rails %b found together", name, value,
+                      group_seen));
+    void'(compare_count(count, total, $sformatf("TIMEOUTS (%s)", name)));
+    progress($sformatf("%s: %0d timeouts on rails %b due from cycle %0d to %0d, row 0 visited at %0d; LAST_TIMEOUT %h, TIMEOUTS %0d",
+                       name, total - (lone_slot >= 0), group_seen, first_expiry, last_expiry, visit, value, count));
+    check_counters(name);
+  endtask
+
+  task automatic timeout_groups();
+    bit [7:0] groups[6] = '{8'h06, 8'h38, 8'hF0, 8'h2D, 8'hFE, 8'hFF};
+    int lones[6] = '{0, 7, 1, 6, 0, -1};
+    progress("timeouts in several banks at once");
+    foreach (groups[g])
+      timeout_group(groups[g], lones[g], $sformatf("group %0d", g));
+    configure(8'hFF, 0, SINGLE_TIMEOUT);
+    wait_cycles(CONFIG_WINDOW + 10);
+  endtask
+
+  // Core resets in traffic with timeouts. The first access after each is a core register read, LAST_TIMEOUT
+  // and ISSUED in turn, which ends with pslverr in its first access cycle or completes with 0.
+  task automatic core_reset_in_traffic();
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    progress("core resets in traffic with timeouts");
+    configure(8'hFF, 0, 150);
+    wait_cycles(CONFIG_WINDOW + 10);
+    apb_write(ADDR_CTRL, 1);
+    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
+    withhold_pct = 20;
+    auto_steps = 1000000;
+    for (int i = 0; i < 4; i++) begin
+      longint start;
+      logic [11:0] address;
+      start = cycle;
+      while (model.timeouts < 3 && cycle - start < 4000)
+        @(posedge clk);
+      if (model.timeouts < 3)
+        error($sformatf("only %0d timeouts in traffic before core reset %0d", model.timeouts, i));
+      apb_read(ADDR_LAST_TIMEOUT, value);
+      if (value[31] !== 1'b1 || value[30:3] !== '0)
+        error($sformatf("LAST_TIMEOUT reads %h in traffic after %0d timeouts", value, model.timeouts));
+      progress($sformatf("core reset %0d after %0d timeouts, LAST_TIMEOUT %h", i, model.timeouts, value));
+      core_reset_between_edges(i % 2 == 1 ? random_range(0, 20) : 0);
+
+      // The first access after the reset
+      address = i % 2 == 0 ? ADDR_LAST_TIMEOUT : ADDR_ISSUED;
+      apb_raw(1'b0, address, 32'h0, value, slave_error, waits, aborted, 1'b1);
+      if (aborted || value !== 32'h0 || (slave_error && waits != 0))
+        error($sformatf("read of %h right after a core reset: prdata %h, pslverr %0d after %0d wait cycles", address,
+                        value, slave_error, waits));
+      progress($sformatf("read of %h right after core reset %0d: prdata %h, pslverr %0d after %0d wait cycles", address,
+                         i, value, slave_error, waits));
+      restart_core(1'b1);
+      wait_cycles(40);
+      check_counters($sformatf("after core reset %0d", i));
+      apb_write(ADDR_CTRL, 1);
+    end
+    auto_steps = 0;
+    wait_drained(8000, "core resets in traffic");
+    withhold_pct = 0;
+    check_counters("core resets in traffic");
+  endtask
+
+  // An APB reset in traffic. The withheld chunks are all sent before it, so that no timeout falls in the reset
+  // and LAST_TIMEOUT must keep its value exactly. The bench then writes its own configuration again and
+  // withholds chunks once more.
+  task automatic apb_reset_in_traffic();
+    logic [31:0] kept;
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    longint first_clean;
+    longint start;
+    bit waiting;
+    progress("APB reset in traffic");
+    set_traffic(1, MAX_CHUNKS, 0, 1, 1, 8);
+    withhold_pct = 20;
+    auto_steps = 1000000;
+    wait_cycles(600);
+
+    // Wait for every step that may hold a withheld chunk
+    withhold_pct = 0;
+    first_clean = model.accepted_total;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      waiting = 0;
+      foreach (model.steps[id])
+        waiting |= model.steps[id].active && model.steps[id].seq < first_clean;
+    end while ((waiting || model.any_timeout_possible(cycle)) && cycle - start < 4000);
+    if (waiting)
+      error("steps with withheld chunks still active 4000 cycles after the last one was taken");
+    apb_read(ADDR_LAST_TIMEOUT, kept);
+    if (kept[31] !== 1'b1)
+      error($sformatf("LAST_TIMEOUT reads %h after %0d timeouts", kept, model.timeouts));
+    progress($sformatf("APB reset with %0d steps active and LAST_TIMEOUT %h", model.active_steps(), kept));
+
+    apb_reset_between_edges(0);
+    apb_side_reset();
+    apb_raw(1'b0, ADDR_LAST_TIMEOUT, 32'h0, value, slave_error, waits, aborted, 1'b1);
+    if (aborted || slave_error || value !== kept)
+      error($sformatf("first access after an APB reset in traffic: LAST_TIMEOUT %h, pslverr %0d, expected %h", value,
+                      slave_error, kept));
+    progress($sformatf("first access after the APB reset in traffic: LAST_TIMEOUT %h, pslverr %0d", value,
+                       slave_error));
+    apb_read(ADDR_TIMEOUTS, value);
+    void'(compare_count(value, model.timeouts, "TIMEOUTS after the APB reset in traffic"));
+
+    // Traffic with timeouts under the bench's configuration again
+    configure(8'hFF, 0, 150);
+    wait_cycles(CONFIG_WINDOW + 10);
+    apb_write(ADDR_CTRL, 1);
+    withhold_pct = 20;
+    wait_cycles(600);
+    auto_steps = 0;
+    wait_drained(8000, "APB reset in traffic");
+    withhold_pct = 0;
+    check_counters("APB reset in traffic");
+  endtask
+
+  // Random traffic with held issue ports, where the bench sees the rail of some timeouts only as one of a set
+  task automatic random_timeouts();
+    progress("random traffic with timeouts");
+    apb_write(ADDR_PRESCALE, random_range(0, 1));
+    for (int r = 0; r < RAILS; r++)
+      apb_write(ADDR_TIMEOUT + 12'(4 * r), random_range(60, 300));
+    wait_cycles(CONFIG_WINDOW + 10);
+    model.stalls = 1;
+    for (int r = 0; r < RAILS; r++)
+      ready_pct[r] = random_range(60, 100);
+    set_traffic(1, MAX_CHUNKS, 0, 2, 1, 16);
+    withhold_pct = 10;
+    auto_steps = 150;
+    wait_drained(20000, "random timeouts");
+    all_ready();
+    withhold_pct = 0;
+    check_counters("random timeouts");
+    model.stalls = 0;
+  endtask
+
+  task automatic test_last_timeout();
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    int rail;
+    watchdog_cycles = 200000;
+    start_up();
+
+    progress("identity and the LAST_TIMEOUT address");
+    apb_read(ADDR_ID, value);
+    if (value !== 32'h5643_4302)
+      error($sformatf("ID reads %h, expected 56434302", value));
+    progress($sformatf("ID reads %h", value));
+    apb_raw(1'b0, ADDR_LAST_TIMEOUT, 32'h0, value, slave_error, waits, aborted);
+    if (aborted || slave_error || value !== 32'h0 || waits == 0)
+      error($sformatf("read of %h at start-up: prdata %h, pslverr %0d after %0d wait cycles", ADDR_LAST_TIMEOUT, value,
+                      slave_error, waits));
+    progress($sformatf("read of %h at start-up: prdata %h, pslverr %0d after %0d wait cycles", ADDR_LAST_TIMEOUT,
+                       value, slave_error, waits));
+
+    configure(8'hFF, 0, SINGLE_TIMEOUT);
+    apb_write(ADDR_CTRL, 1);
+    sent_delay_min = 2;
+    sent_delay_max = 10;
+    timeout_on_each_rail();
+    give_up_on_two_rails(rail);
+    timeouts_without_effect(rail, model.timeouts);
+    write_last_timeout();
+    apb_reset_keeps_last_timeout();
+    check_counters("APB resets");
+    read_across_core_reset();
+    timeout_groups();
+    core_reset_in_traffic();
+    apb_reset_in_traffic();
+    random_timeouts();
+  endtask
+
   function automatic void finish_bench();
     int total;
     string first;
@@ -3970,7 +4562,7 @@ module viviers_ccs_tb;
     join_none
 
     if (!(test_name inside {"workload", "latency", "burst", "timeout", "errors", "stall", "reset_core", "reset_apb",
-                            "reset_cross", "config", "rates", "random"})) begin
+                            "reset_cross", "config", "rates", "random", "last_timeout"})) begin
       error($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -4006,6 +4598,7 @@ module viviers_ccs_tb;
     wait (started);
     if (test_name == "timeout") begin
       test_timeout();
+      test_last_timeout();
       finish_bench();
     end
   end
@@ -4074,5 +4667,13 @@ module viviers_ccs_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "last_timeout") begin
+      test_last_timeout();
+      finish_bench();
+    end
+  end
+
 
 endmodule
