diff --git a/rtl/itc_regs.sv b/rtl/itc_regs.sv
index ad32444..03b5c55 100644
--- a/rtl/itc_regs.sv
+++ b/rtl/itc_regs.sv
@@ -146,6 +146,7 @@ module itc_regs (
 
   // REGISTERS
   logic                 ctrl_enable;
+  logic                 ctrl_flush;           // FLUSH_ON_FAIL
   logic                 invalidate_pending;
   logic [3:0]           depth;
   logic [31:6]          tree_base_low;
@@ -317,6 +318,8 @@ module itc_regs (
   logic        config_pending;
   logic [31:0] register_value;
   logic [31:0] field_mask;
+  logic        flush_next;
+  logic [31:0] flush_word;
   logic        forward_write;
   logic        load_read;
   logic        load_counter;
@@ -359,6 +362,11 @@ module itc_regs (
     endcase
   end
 
+  // FLUSH_ON_FAIL reads back as it stands after a CTRL write in its data phase, so the
+  // bit needs no forwarding mask.
+  assign flush_next = commit_ctrl ? ahb_hwdata[2] : ctrl_flush;
+  assign flush_word = {29'd0, address_kind == KIND_CTRL && flush_next, 2'd0};
+
   // A read right behind a write to the same register returns the written value.
   assign forward_write = write_pending && data_kind == address_kind && data_slot == address_slot;
   assign load_read = address_phase && !access_error && !ahb_hwrite && address_kind != KIND_EVENT;
@@ -386,9 +394,9 @@ module itc_regs (
     end else if (load_counter) begin
       ahb_hrdata <= snapshot_word;
     end else if (forward_write) begin
-      ahb_hrdata <= ahb_hwdata & field_mask;
+      ahb_hrdata <= (ahb_hwdata & field_mask) | flush_word;
     end else begin
-      ahb_hrdata <= register_value;
+      ahb_hrdata <= register_value | flush_word;
     end
   end
 
@@ -398,12 +406,14 @@ module itc_regs (
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_flush <= 1'b0;
       invalidate_pending <= 1'b0;
       depth <= DEPTH_RESET;
       pin_enable <= '0;
     end else begin
       if (commit_ctrl) begin
         ctrl_enable <= ahb_hwdata[0];
+        ctrl_flush <= ahb_hwdata[2];
       end
       invalidate_pending <= (invalidate_pending & !config_load) | (commit_ctrl & ahb_hwdata[1]);
       if (commit_depth) begin
@@ -495,6 +505,7 @@ module itc_regs (
   // CONFIGURATION TRANSFER, FAB SIDE
   logic                      transfer_clk;
   logic                      transfer_enable;
+  logic                      transfer_flush;
   logic                      transfer_invalidate;
   logic [3:0]                transfer_depth;
   logic [45:6]               transfer_tree_base;
@@ -553,6 +564,7 @@ module itc_regs (
 
   always_ff @(posedge transfer_clk) begin
     transfer_enable <= ctrl_enable;
+    transfer_flush <= ctrl_flush;
     transfer_invalidate <= invalidate_pending;
     transfer_depth <= depth;
     transfer_tree_base <= {tree_base_high, tree_base_low};
@@ -615,6 +627,7 @@ module itc_regs (
   logic        sweep_seen;
   logic        enable_next;
   logic        incoming_enable;
+  logic        incoming_flush;       // applies from the capture on
   logic        incoming_invalidate;
   logic [3:0]  incoming_depth;
   logic [45:6] incoming_tree_base;
@@ -692,7 +705,7 @@ module itc_regs (
       config_ack <= take_state_next == TAKE_ACK;
       config_armed <= config_armed | !config_request_mc;
       cfg_enable <= enable_next;
-      sweep_request <= take_state_next == TAKE_SWEEP;
+      sweep_request <= take_state_next == TAKE_SWEEP || (event_pulse[4] && incoming_flush);
       sweep_seen <= sweep_seen | sweep_busy;
       status_idle <= core_idle;
       if (take_state_next == TAKE_ACK) begin
@@ -723,6 +736,7 @@ module itc_regs (
 
   always_ff @(posedge incoming_clk) begin
     incoming_enable <= transfer_enable;
+    incoming_flush <= transfer_flush;
     incoming_invalidate <= transfer_invalidate;
     incoming_depth <= transfer_depth;
     incoming_tree_base <= transfer_tree_base;
