diff -ru a/rtl/pimb.sv b/rtl/pimb.sv
--- a/rtl/pimb.sv
+++ b/rtl/pimb.sv
@@ -87,6 +87,7 @@
   logic        arm_request;
   logic        cancel_request;
   logic        arm_done;
+  logic        swap_held;
   logic        access_request;
   logic [1:0]  access_kind;
   logic        access_write;
@@ -179,6 +180,7 @@
     .arm_request       (arm_request),
     .cancel_request    (cancel_request),
     .arm_done          (arm_done),
+    .swap_held         (swap_held),
     .access_request    (access_request),
     .access_kind       (access_kind),
     .access_write      (access_write),
@@ -197,6 +199,7 @@
     .arm_request      (arm_request),
     .cancel_request   (cancel_request),
     .arm_done         (arm_done),
+    .swap_held        (swap_held),
     .shadow_fcw       (shadow_fcw),
     .shadow_slot      (shadow_slot),
     .shadow_term_sel  (shadow_term_sel),
diff -ru a/rtl/pimb_apb.sv b/rtl/pimb_apb.sv
--- a/rtl/pimb_apb.sv
+++ b/rtl/pimb_apb.sv
@@ -26,6 +26,7 @@
   output logic                 arm_request,
   output logic                 cancel_request,
   input  logic                 arm_done,            // core_clk
+  input  logic                 swap_held,           // core_clk
   output logic                 access_request,
   output logic [1:0]           access_kind,
   output logic                 access_write,
@@ -48,9 +49,11 @@
   logic        flag_clear;
   logic        ack_synced;
   logic        done_synced;
+  logic        held_synced;
   logic        reset_seen;
   logic        shadow_clear;
   logic        armed;
+  logic        armed_read;
   logic [31:0] prdata_q;
   logic        pready_q;
   logic        pslverr_q;
@@ -111,9 +114,15 @@
     .q   (done_synced)
   );
 
+  pimb_sync u_held_sync (
+    .clk (clk),
+    .d   (swap_held),
+    .q   (held_synced)
+  );
+
   // The flag is cleared only when both handshakes are idle on both sides, and
   // its asynchronous set holds it while the core reset lasts.
-  assign flag_clear = flag_synced && !access_request && !arm_request && !ack_synced && !done_synced;
+  assign flag_clear = flag_synced && !access_request && !arm_request && !ack_synced && !done_synced && !held_synced;
 
   // SHADOW CLEAR
   // The shadow is cleared one edge after ARM drops, so the core never copies a
@@ -142,6 +151,11 @@
   assign is_core   = is_status || is_sample_count || is_swap_sample || is_table;
   assign is_shadow = is_swap_at || is_delay || is_term_sel || is_term_conj || is_fcw || is_slot;
 
+  // ARMED AS READ
+  // A swap that the core holds keeps ARMED at 1 after an APB reset has cleared the arm.
+  // Every decision on ARMED takes this value, so none differs from what software reads.
+  assign armed_read = (armed || held_synced) && !flag_synced;
+
   // ERRORS
   assign command_arm    = pwdata[0];
   assign command_cancel = pwdata[1];
@@ -155,14 +169,14 @@
       if (is_id || is_sample_count || is_swap_sample) begin
         error = 1'b1;
       end
-      if (is_shadow && armed) begin
+      if (is_shadow && armed_read) begin
         error = 1'b1;
       end
       if (is_delay && pwdata[9:0] > 10'(DELAY_MAX)) begin
         error = 1'b1;
       end
       if (is_command) begin
-        if (command_arm && (command_cancel || armed)) begin
+        if (command_arm && (command_cancel || armed_read)) begin
           error = 1'b1;
         end
         if ((command_arm || command_cancel) && flag_synced) begin
@@ -179,7 +193,7 @@
       read_value = ID_VALUE;
     end
     if (is_command) begin
-      read_value[0] = armed && !flag_synced;
+      read_value[0] = armed_read;
       read_value[1] = !flag_synced;
     end
     if (is_swap_at) begin
@@ -378,8 +392,10 @@
       if (arm_command) begin
         armed <= 1'b1;
       end
-      if (cancel_command && armed) begin
+      if (cancel_command && armed_read) begin
         cancel_request <= 1'b1;
+      end else if (!armed && !held_synced) begin
+        cancel_request <= 1'b0;
       end
     end
   end
diff -ru a/rtl/pimb_swap_control.sv b/rtl/pimb_swap_control.sv
--- a/rtl/pimb_swap_control.sv
+++ b/rtl/pimb_swap_control.sv
@@ -10,6 +10,7 @@
   input  logic                 arm_request,     // apb_clk
   input  logic                 cancel_request,  // apb_clk
   output logic                 arm_done,
+  output logic                 swap_held,       // to apb_clk
   input  logic [31:0]          shadow_fcw [NUM_CARRIERS],
   input  logic [SLOT_BITS-1:0] shadow_slot [NUM_SLOTS],
   input  logic [31:0]          shadow_term_sel,
@@ -113,7 +114,7 @@
   end
 
   assign accept        = arm_synced && !arm_seen && !core_armed;
-  assign cancel_now    = cancel_synced && arm_seen && core_armed && !swap_taken;
+  assign cancel_now    = cancel_synced && core_armed && !swap_taken;
   assign swap_eligible = core_armed && armed_ready && !swap_taken && swap_due && !cancel_now;
   assign tag           = take && swap_eligible;
 
@@ -158,6 +159,10 @@
     end
   end
 
+  // The APB side reads ARMED as 1 while this is set, also after an APB reset has
+  // dropped the arm that it belongs to, so that CANCEL can still reach the swap.
+  assign swap_held = core_armed;
+
   // SWAP RECORD
   pimb_gated_register #(
     .WIDTH (33)
