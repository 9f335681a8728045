diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 9aa0836..3423c3f 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -51,8 +51,10 @@ module reg_file (
   localparam logic [6:0] ADDR_BIST_STATUS = 7'h0F;
   localparam logic [6:0] ADDR_BIST_FAIL_LO = 7'h10;
   localparam logic [6:0] ADDR_BIST_FAIL_HI = 7'h11;
+  localparam logic [6:0] ADDR_REVISION = 7'h12;
 
   localparam logic [7:0] CHIP_ID = 8'hC5;
+  localparam logic [7:0] REVISION = 8'h01;
 
   logic       cs_high;
   logic       wr_sync;
@@ -62,10 +64,11 @@ module reg_file (
   logic       rd_seen;
   logic       rd_strobe;
   logic [1:0] ctrl;
-  logic [4:0] irq_enable;
-  logic [4:0] status;
-  logic [4:0] status_events;
-  logic [4:0] status_clear;
+  logic [5:0] irq_enable;
+  logic [5:0] status;
+  logic [5:0] status_events;
+  logic [5:0] status_clear;
+  logic       bist_done_seen;
   logic [7:0] read_value;
   logic [7:0] bist_mask_low;
   logic [1:0] bist_mask_high;
@@ -134,7 +137,7 @@ module reg_file (
         ADDR_LLR_SCALE: llr_scale <= wr_data[4:0];
         ADDR_SCRAMBLE_INIT_LO: scramble_init[7:0] <= wr_data;
         ADDR_SCRAMBLE_INIT_HI: scramble_init[11:8] <= wr_data[3:0];
-        ADDR_IRQ_ENABLE: irq_enable <= wr_data[4:0];
+        ADDR_IRQ_ENABLE: irq_enable <= wr_data[5:0];
         default: ;
       endcase
     end
@@ -165,10 +168,19 @@ module reg_file (
   assign bist_start = bist_ctrl_write && wr_data[7];
   assign bist_mask = {bist_ctrl_write ? wr_data[1:0] : bist_mask_high, bist_mask_low};
 
+  // find the end of a memory test
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_done_seen <= 1'b0;
+    end else begin
+      bist_done_seen <= bist_done;
+    end
+  end
+
   // collect status events
   // An event in the cycle of a write-one-to-clear keeps its bit set.
-  assign status_events = {evt_seq_error, evt_overflow, evt_lock_lost, evt_block_done, evt_slot_start};
-  assign status_clear = (wr_strobe && wr_addr == ADDR_STATUS) ? wr_data[4:0] : 5'b00000;
+  assign status_events = {bist_done && !bist_done_seen, evt_seq_error, evt_overflow, evt_lock_lost, evt_block_done, evt_slot_start};
+  assign status_clear = (wr_strobe && wr_addr == ADDR_STATUS) ? wr_data[5:0] : 6'b000000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -197,8 +209,8 @@ module reg_file (
       ADDR_LLR_SCALE: read_value = {3'b000, llr_scale};
       ADDR_SCRAMBLE_INIT_LO: read_value = scramble_init[7:0];
       ADDR_SCRAMBLE_INIT_HI: read_value = {4'b0000, scramble_init[11:8]};
-      ADDR_IRQ_ENABLE: read_value = {3'b000, irq_enable};
-      ADDR_STATUS: read_value = {3'b000, status};
+      ADDR_IRQ_ENABLE: read_value = {2'b00, irq_enable};
+      ADDR_STATUS: read_value = {2'b00, status};
       ADDR_LOCK: read_value = {7'b0000000, lock};
       ADDR_SLOT: read_value = {2'b00, slot};
       ADDR_SYMBOL: read_value = {2'b00, symbol};
@@ -208,6 +220,7 @@ module reg_file (
       ADDR_BIST_STATUS: read_value = {6'b000000, bist_busy, bist_done};
       ADDR_BIST_FAIL_LO: read_value = bist_fail[7:0];
       ADDR_BIST_FAIL_HI: read_value = {6'b000000, bist_fail[9:8]};
+      ADDR_REVISION: read_value = REVISION;
       default: read_value = 8'h00;
     endcase
   end
