diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 01:50:51.006775399 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 01:51:02.133695463 +0000
@@ -24,7 +24,8 @@
   input  logic        rate_track,
   input  logic        report_send,
   input  logic [31:0] report_word,
-  input  logic        fifo_drop_event
+  input  logic        fifo_drop_event,
+  input  logic        timeout_restart
 );
 
   localparam logic [11:0] ADDR_CTRL     = 12'h004;
@@ -38,6 +39,7 @@
   localparam logic [11:0] ADDR_ENDRPT   = 12'h024;
   localparam logic [11:0] ADDR_OVF      = 12'h028;
   localparam logic [11:0] ADDR_PACKETS  = 12'h02C;
+  localparam logic [11:0] ADDR_FALSEDET = 12'h030;
 
   localparam logic [15:0] RESET_THRESH  = 16'h0008;
   localparam logic [4:0]  RESET_TIMING  = 5'd8;
@@ -51,6 +53,7 @@
   logic        write_symlimit;
   logic        write_loop;
   logic        write_ovf;
+  logic        write_falsedet;
   logic        sync_landed;
   logic        end_landed;
 
@@ -58,6 +61,8 @@
   logic [31:0] end_report;
   logic [15:0] drop_count;
   logic [15:0] packet_count;
+  logic [15:0] falsedet_count;
+  logic [15:0] falsedet_load;
 
   // ===========================================================================
   // Write decode
@@ -70,6 +75,7 @@
   assign write_symlimit = access_write & (access_addr == ADDR_SYMLIMIT);
   assign write_loop     = access_write & (access_addr == ADDR_LOOP);
   assign write_ovf      = access_write & (access_addr == ADDR_OVF);
+  assign write_falsedet = access_write & (access_addr == ADDR_FALSEDET);
 
   // ===========================================================================
   // Configuration
@@ -148,6 +154,24 @@
   end
 
   // ===========================================================================
+  // False detections
+  // ===========================================================================
+
+  // A write in the cycle of a timeout restart still counts that restart
+  assign falsedet_load = (timeout_restart && access_wdata[15:0] != 16'hFFFF) ? access_wdata[15:0] + 16'd1
+                                                                              : access_wdata[15:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      falsedet_count <= 16'd0;
+    end else if (write_falsedet) begin
+      falsedet_count <= falsedet_load;
+    end else if (timeout_restart && falsedet_count != 16'hFFFF) begin
+      falsedet_count <= falsedet_count + 16'd1;
+    end
+  end
+
+  // ===========================================================================
   // Read
   // ===========================================================================
 
@@ -167,8 +191,28 @@
       ADDR_ENDRPT:   access_rdata = end_report;
       ADDR_OVF:      access_rdata = {16'd0, drop_count};
       ADDR_PACKETS:  access_rdata = {16'd0, packet_count};
+      ADDR_FALSEDET: access_rdata = {16'd0, falsedet_count};
       default:       access_error = access_read | access_write;
     endcase
   end
 
+  // ===========================================================================
+  // Assertions
+  // ===========================================================================
+
+  // The properties hold once the reset has acted; the flag feeds them alone
+  logic reset_seen;
+  initial reset_seen = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) reset_seen <= 1'b1;
+  end
+
+  // A write and a count in one cycle load the written value plus one
+  falsedet_write_counts : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    write_falsedet && timeout_restart |=>
+      falsedet_count == (($past(access_wdata[15:0]) == 16'hFFFF) ? 16'hFFFF : $past(access_wdata[15:0]) + 16'd1));
+
+  falsedet_saturates : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    falsedet_count == 16'hFFFF && !write_falsedet |=> falsedet_count == 16'hFFFF);
+
 endmodule
diff -ruN a/rtl/icefall_sync.sv b/rtl/icefall_sync.sv
--- a/rtl/icefall_sync.sv	2026-12-24 01:50:51.007645888 +0000
+++ b/rtl/icefall_sync.sv	2026-12-24 01:50:54.247289458 +0000
@@ -185,6 +185,7 @@
   logic        report_send;
   logic [31:0] report_word;
   logic        fifo_drop_event;
+  logic        timeout_restart;
 
   reg_cdc u_reg_cdc (
     .pclk          (pclk),
@@ -229,7 +230,8 @@
     .rate_track      (rate_track),
     .report_send     (report_send),
     .report_word     (report_word),
-    .fifo_drop_event (fifo_drop_event)
+    .fifo_drop_event (fifo_drop_event),
+    .timeout_restart (timeout_restart)
   );
 
   // ===========================================================================
@@ -642,7 +644,8 @@
     .flush            (flush),
     .report_send      (report_send),
     .report_word      (report_word),
-    .ctrl_state       (ctrl_state)
+    .ctrl_state       (ctrl_state),
+    .timeout_restart  (timeout_restart)
   );
 
   sym_out u_sym_out (
diff -ruN a/rtl/reg_cdc.sv b/rtl/reg_cdc.sv
--- a/rtl/reg_cdc.sv	2026-12-24 01:50:51.008391554 +0000
+++ b/rtl/reg_cdc.sv	2026-12-24 01:50:51.186804455 +0000
@@ -27,7 +27,7 @@
 );
 
   localparam logic [11:0] ADDR_ID    = 12'h000;
-  localparam logic [31:0] ID_VALUE   = 32'h1CEF_0001;
+  localparam logic [31:0] ID_VALUE   = 32'h1CEF_0002;
   localparam logic [2:0]  RESET_WAIT = 3'd6;
 
   localparam logic [1:0]  APB_IDLE   = 2'd0;
diff -ruN a/rtl/sync_ctrl.sv b/rtl/sync_ctrl.sv
--- a/rtl/sync_ctrl.sv	2026-12-24 01:50:51.008674003 +0000
+++ b/rtl/sync_ctrl.sv	2026-12-24 01:51:02.133174899 +0000
@@ -41,7 +41,8 @@
   output logic              flush,
   output logic              report_send,
   output logic [31:0]       report_word,
-  output logic [2:0]        ctrl_state
+  output logic [2:0]        ctrl_state,
+  output logic              timeout_restart
 );
 
   localparam logic [2:0]  IDLE          = 3'd0;
@@ -115,6 +116,9 @@
   assign boundary_take = armed & boundary_valid;
   assign sync_found    = (state == SYNC) & timing_valid & ~packet_end;
 
+  // The timeout branch of ACQUIRE below, for the false-detection count
+  assign timeout_restart = (state == ACQUIRE) & cfg_enable & ~fifo_reset & ~boundary_take & armed & detect_timeout;
+
   always_comb begin
     state_next    = state;
     acquire_entry = 1'b0;
@@ -293,4 +297,27 @@
 
   assign report_word = done_state ? {1'b1, causes_held, 10'd0, symbols_next} : sync_report;
 
+  // ===========================================================================
+  // Assertions
+  // ===========================================================================
+
+  // The properties hold once the reset has acted; the flag feeds them alone
+  logic reset_seen;
+  initial reset_seen = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) reset_seen <= 1'b1;
+  end
+
+  // The counted event is exactly the restart of the timeout branch. A FIFO
+  // reset or ENABLE low in the same cycle restarts or stops acquisition for
+  // its own reason, and is not counted.
+  restart_counted : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    timeout_restart == ((state == ACQUIRE) && acquire_entry && cfg_enable && !fifo_reset));
+
+  fifo_reset_not_counted : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    fifo_reset |-> !timeout_restart);
+
+  enable_low_not_counted : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    !cfg_enable |-> !timeout_restart);
+
 endmodule
