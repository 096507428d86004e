diff --git a/rtl/ccs_apb.sv b/rtl/ccs_apb.sv
index 19a82a1..7e47a8d 100644
--- a/rtl/ccs_apb.sv
+++ b/rtl/ccs_apb.sv
@@ -24,6 +24,7 @@ module ccs_apb (
   input  logic [3:0]  count_stale,
   input  logic [3:0]  count_malformed,
   input  logic [3:0]  count_timeouts,
+  input  logic [2:0]  count_timeout_rail,
   input  logic        count_reports,
   input  logic [11:0] oldest_age,
   input  logic        oldest_valid,
@@ -31,7 +32,7 @@ module ccs_apb (
   input  logic [7:0]  active_steps
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5643_4301;
+  localparam logic [31:0] IDENTITY = 32'h5643_4302;
   localparam logic [7:0]  RAIL_ENABLE_RESET = 8'hFF;
   localparam logic [15:0] PRESCALE_RESET = 16'd63;
   localparam logic [10:0] TIMEOUT_RESET = 11'd1024;
@@ -108,7 +109,7 @@ module ccs_apb (
     hit_prescale = paddr == 12'h00C;
     hit_timeout = aligned && paddr[11:6] == 6'd0 && paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd11;
     hit_status = paddr == 12'h040;
-    hit_core = aligned && paddr[11:7] == 5'b00010 && (core_index <= 5'd6 || (core_index >= 5'd8 && core_index <= 5'd16));
+    hit_core = aligned && paddr[11:7] == 5'b00010 && core_index <= 5'd16;
     hit_register = hit_id || hit_ctrl || hit_rail_enable || hit_prescale || hit_timeout || hit_status;
     decode_error = !(hit_register || hit_core) || (pwrite && (hit_id || hit_core));
     core_read = !pwrite && hit_core;
@@ -367,6 +368,7 @@ module ccs_apb (
     .count_stale        (count_stale),
     .count_malformed    (count_malformed),
     .count_timeouts     (count_timeouts),
+    .count_timeout_rail (count_timeout_rail),
     .count_reports      (count_reports),
     .oldest_age         (oldest_age),
     .oldest_valid       (oldest_valid),
diff --git a/rtl/ccs_apb_core.sv b/rtl/ccs_apb_core.sv
index 39263db..f4c9232 100644
--- a/rtl/ccs_apb_core.sv
+++ b/rtl/ccs_apb_core.sv
@@ -29,6 +29,7 @@ module ccs_apb_core (
   input  logic [3:0]  count_stale,
   input  logic [3:0]  count_malformed,
   input  logic [3:0]  count_timeouts,
+  input  logic [2:0]  count_timeout_rail,
   input  logic        count_reports,
   input  logic [11:0] oldest_age,
   input  logic        oldest_valid,
@@ -61,6 +62,7 @@ module ccs_apb_core (
   logic [3:0]  stale_step_q;
   logic [3:0]  malformed_step_q;
   logic [3:0]  timeouts_step_q;
+  logic [2:0]  timeout_rail_step_q;
   logic        reports_step_q;
   logic [31:0] issued_q;
   logic [31:0] completions_q;
@@ -68,6 +70,8 @@ module ccs_apb_core (
   logic [31:0] malformed_q;
   logic [31:0] timeouts_q;
   logic [31:0] reports_q;
+  logic        last_timeout_seen_q;
+  logic [2:0]  last_timeout_rail_q;
 
   // Flag the core out of reset
   // The APB side reads this flag to learn of a core reset, and its rise is
@@ -139,6 +143,7 @@ module ccs_apb_core (
       stale_step_q <= '0;
       malformed_step_q <= '0;
       timeouts_step_q <= '0;
+      timeout_rail_step_q <= '0;
       reports_step_q <= 1'b0;
     end else begin
       issued_step_q <= count_issued;
@@ -146,6 +151,7 @@ module ccs_apb_core (
       stale_step_q <= count_stale;
       malformed_step_q <= count_malformed;
       timeouts_step_q <= count_timeouts;
+      timeout_rail_step_q <= count_timeout_rail;
       reports_step_q <= count_reports;
     end
   end
@@ -169,6 +175,17 @@ module ccs_apb_core (
     end
   end
 
+  // Keep the rail of the latest timeout
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_timeout_seen_q <= 1'b0;
+      last_timeout_rail_q <= '0;
+    end else if (timeouts_step_q != 4'd0) begin
+      last_timeout_seen_q <= 1'b1;
+      last_timeout_rail_q <= timeout_rail_step_q;
+    end
+  end
+
   // Take the read address from the APB side
   assign read_start = read_request_sync && !read_ack_q && !read_load_q;
 
@@ -195,6 +212,7 @@ module ccs_apb_core (
       5'd4: read_select = timeouts_q;
       5'd5: read_select = reports_q;
       5'd6: read_select = {oldest_valid, 19'd0, oldest_age};
+      5'd7: read_select = {last_timeout_seen_q, 28'd0, last_timeout_rail_q};
       5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15: read_select = {24'd0, rail_load[read_index_q[2:0]]};
       5'd16: read_select = {24'd0, active_steps};
       default: read_select = '0;
diff --git a/rtl/ccs_sb_bank.sv b/rtl/ccs_sb_bank.sv
index 5150b86..bfe7f83 100644
--- a/rtl/ccs_sb_bank.sv
+++ b/rtl/ccs_sb_bank.sv
@@ -74,7 +74,8 @@ module ccs_sb_bank
   output logic           count_accepted,
   output logic           count_stale,
   output logic           count_malformed,
-  output logic           count_timeout
+  output logic           count_timeout,
+  output logic [2:0]     count_timeout_rail
 );
 
   localparam int ROWS = CHUNK_SLOTS / 8;
@@ -388,6 +389,7 @@ module ccs_sb_bank
       count_stale <= 1'b0;
       count_malformed <= 1'b0;
       count_timeout <= 1'b0;
+      count_timeout_rail <= '0;
       read_wasted <= 1'b0;
     end else begin
       read_wasted <= stale | malformed;
@@ -395,6 +397,7 @@ module ccs_sb_bank
       count_stale <= stale;
       count_malformed <= malformed;
       count_timeout <= accept_timeout;
+      count_timeout_rail <= current.rail;
     end
   end
 
diff --git a/rtl/viviers_ccs.sv b/rtl/viviers_ccs.sv
index 3b656ad..c9c673d 100644
--- a/rtl/viviers_ccs.sv
+++ b/rtl/viviers_ccs.sv
@@ -162,6 +162,7 @@ module viviers_ccs #(
   logic [3:0]  count_stale_q;
   logic [3:0]  count_malformed_q;
   logic [3:0]  count_timeouts_q;
+  logic [2:0]  count_timeout_rail_q;
   logic        count_reports;
   logic [11:0] oldest_age;
   logic        oldest_valid;
@@ -192,6 +193,7 @@ module viviers_ccs #(
     .count_stale(count_stale_q),
     .count_malformed(count_malformed_q),
     .count_timeouts(count_timeouts_q),
+    .count_timeout_rail(count_timeout_rail_q),
     .count_reports(count_reports),
     .oldest_age(oldest_age),
     .oldest_valid(oldest_valid),
@@ -403,6 +405,7 @@ module viviers_ccs #(
   logic [7:0]  bank_stale;
   logic [7:0]  bank_malformed;
   logic [7:0]  bank_timeout;
+  logic [2:0]  bank_timeout_rail [8];
   logic [7:0]  read_wasted;
 
   for (genvar b = 0; b < 8; b++) begin : g_bank
@@ -466,7 +469,8 @@ module viviers_ccs #(
       .count_accepted(bank_accepted[b]),
       .count_stale(bank_stale[b]),
       .count_malformed(bank_malformed[b]),
-      .count_timeout(bank_timeout[b])
+      .count_timeout(bank_timeout[b]),
+      .count_timeout_rail(bank_timeout_rail[b])
     );
   end
 
@@ -709,6 +713,7 @@ module viviers_ccs #(
   logic [3:0] accepted_total;
   logic [3:0] stale_total;
   logic [3:0] timeout_total;
+  logic [2:0] timeout_rail;
 
   always_comb begin
     malformed_total = malformed_carry_q;
@@ -716,6 +721,7 @@ module viviers_ccs #(
     accepted_total = '0;
     stale_total = '0;
     timeout_total = '0;
+    timeout_rail = '0;
     for (int i = 0; i < 8; i++) begin
       malformed_total = malformed_total + {4'd0, port_malformed_q[i]} + {4'd0, bank_malformed[i]};
       issued_total = issued_total + {3'd0, issue_fire[i]};
@@ -723,6 +729,11 @@ module viviers_ccs #(
       stale_total = stale_total + {3'd0, bank_stale[i]};
       timeout_total = timeout_total + {3'd0, bank_timeout[i]};
     end
+    for (int i = 7; i >= 0; i--) begin
+      if (bank_timeout[i]) begin
+        timeout_rail = bank_timeout_rail[i];
+      end
+    end
   end
 
   // Carry malformed counts above fifteen into the next cycle
@@ -735,12 +746,14 @@ module viviers_ccs #(
       count_stale_q <= '0;
       count_malformed_q <= '0;
       count_timeouts_q <= '0;
+      count_timeout_rail_q <= '0;
     end else begin
       port_malformed_q <= port_malformed;
       count_issued_q <= issued_total;
       count_completions_q <= accepted_total;
       count_stale_q <= stale_total;
       count_timeouts_q <= timeout_total;
+      count_timeout_rail_q <= timeout_rail;
       if (malformed_total > 5'd15) begin
         count_malformed_q <= 4'd15;
         malformed_carry_q <= malformed_total - 5'd15;
