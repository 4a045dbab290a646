--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -40,7 +40,7 @@
   input  logic [2:0]  status_slots_busy,
   input  logic        status_idle,
   input  logic        packet_busy,
-  input  logic [12:0] cnt_pulse,
+  input  logic [13:0] cnt_pulse,
   input  logic        log_dropped,
 
   // error log pointers
@@ -94,7 +94,7 @@
   localparam logic [9:0] RA_MEM_RDATA_LO = 10'h024;
   localparam logic [9:0] RA_MEM_RDATA_HI = 10'h025;
 
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 15;
 
   // ======================================================================
   // CROSSING
@@ -175,7 +175,7 @@
   logic        cfg_clk;
   logic        cfg_write;
   logic        irq_test;
-  logic [6:0]  irq_enable;
+  logic [7:0]  irq_enable;
   logic [9:0]  mem_addr;
   logic [31:0] mem_wdata_lo;
   logic [31:0] mem_wdata_hi;
@@ -203,7 +203,7 @@
     if (!rst_n) begin
       cfg_patrol_en        <= 1'b0;
       irq_test             <= 1'b0;
-      irq_enable           <= 7'd0;
+      irq_enable           <= 8'd0;
       cfg_settle           <= 16'd8;
       cfg_read_timeout     <= 16'd1024;
       cfg_drift_threshold  <= 4'd4;
@@ -225,7 +225,7 @@
           end
         end
         RA_IRQ_ENABLE: begin
-          irq_enable <= 7'(merge({25'd0, irq_enable}, req_wdata, byte_mask));
+          irq_enable <= 8'(merge({24'd0, irq_enable}, req_wdata, byte_mask));
         end
         RA_SETTLE: begin
           cfg_settle <= (settle_merged < 16'd8) ? 16'd8 : settle_merged;
@@ -278,23 +278,23 @@
   // ======================================================================
   // ENGINE-UPDATED REGISTERS
   // ======================================================================
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_set;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_set;
   logic [15:0] count_low  [COUNTERS];
   logic [15:0] count_high [COUNTERS];
   logic [COUNTERS-1:0] low_ones;   // the low half is all ones
   logic [COUNTERS-1:0] count_up;
 
-  assign irq_set  = {log_dropped, cnt_pulse[10], cnt_pulse[9], cnt_pulse[8], cnt_pulse[6],
+  assign irq_set  = {cnt_pulse[13], log_dropped, cnt_pulse[10], cnt_pulse[9], cnt_pulse[8], cnt_pulse[6],
                      cnt_pulse[5], cnt_pulse[4]};
-  assign count_up = {log_dropped, cnt_pulse};
+  assign count_up = {cnt_pulse[13], log_dropped, cnt_pulse[12:0]};
 
   // An APB write wins over an engine update in the same cycle, except that a set IRQ_STATUS bit stays set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_init       <= 1'b0;
       cfg_spare_next <= 27'd0;
-      irq_status     <= 7'd0;
+      irq_status     <= 8'd0;
       irq            <= 1'b0;
       for (int c = 0; c < COUNTERS; c++) begin
         count_low[c]  <= 16'd0;
@@ -312,7 +312,7 @@
       end
 
       if (wr & (word == RA_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~7'(req_wdata & byte_mask)) | irq_set;
+        irq_status <= (irq_status & ~8'(req_wdata & byte_mask)) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -406,8 +406,8 @@
       RA_CTRL:         read_data = {29'd0, irq_test, init_busy, cfg_patrol_en};
       RA_STATUS:       read_data = {25'd0, status_idle & !packet_busy, status_slots_busy, log_full,
                                     status_draining, init_busy};
-      RA_IRQ_STATUS:   read_data = {25'd0, irq_status};
-      RA_IRQ_ENABLE:   read_data = {25'd0, irq_enable};
+      RA_IRQ_STATUS:   read_data = {24'd0, irq_status};
+      RA_IRQ_ENABLE:   read_data = {24'd0, irq_enable};
       RA_SETTLE:       read_data = {16'd0, cfg_settle};
       RA_READ_TIMEOUT: read_data = {16'd0, cfg_read_timeout};
       RA_THRESHOLDS:   read_data = {20'd0, cfg_retire_threshold, 4'd0, cfg_drift_threshold};
--- a/rtl/pawnee_ras.sv
+++ b/rtl/pawnee_ras.sv
@@ -814,7 +814,7 @@
   logic [31:0]  sc_ev_stripe;
   logic [7:0]   sc_ev_pass;
   logic [2:0]   sc_ev_slot;
-  logic [12:0]  cnt_pulse;
+  logic [13:0]  cnt_pulse;
   logic         status_draining;
   logic [2:0]   status_slots_busy;
   logic         status_idle;
--- a/rtl/scrub_controller.sv
+++ b/rtl/scrub_controller.sv
@@ -111,7 +111,7 @@
   output logic [2:0]   ev_slot,
 
   // counters and status
-  output logic [12:0]  cnt_pulse,
+  output logic [13:0]  cnt_pulse,
   output logic         status_draining,
   output logic [2:0]   status_slots_busy,
   output logic         status_idle
@@ -140,6 +140,7 @@
   localparam int CN_TIMEOUT   = 10;
   localparam int CN_ABORT     = 11;
   localparam int CN_OVERWRITE = 12;
+  localparam int CN_REGION_PASS = 13;
 
   // FRONT END STATES
   localparam logic [1:0] FE_IDLE   = 2'd0;
@@ -458,6 +459,10 @@
     end
   end
 
+  // INIT's write wins at the cursor memory, so a write-back in the same cycle would be lost after its wrap was
+  // counted. INIT starts only while the walk is out of FE_SCAN, and the walk starts only while INIT is idle.
+  assert property (@(posedge clk) disable iff (!rst_n) !(walk_write & init_run));
+
   sram_cursor u_cursor (
     .clk   (clk),
     .ce    (cur_ce),
@@ -1435,7 +1440,10 @@
       status_slots_busy <= 3'd0;
       status_idle       <= 1'b0;
     end else begin
-      cnt_pulse <= oc_cnt;
+      cnt_pulse <= {1'b0, oc_cnt};
+      if (walk_write & wb_wrap) begin
+        cnt_pulse[CN_REGION_PASS] <= 1'b1;
+      end
       if (drain_start & fault_timeout_q) begin
         cnt_pulse[CN_TIMEOUT] <= 1'b1;
       end
