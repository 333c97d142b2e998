diff -ru a/rtl/srg.sv b/rtl/srg.sv
--- a/rtl/srg.sv	2026-12-23 06:10:39.844958378 +0000
+++ b/rtl/srg.sv	2026-12-23 06:36:54.774377726 +0000
@@ -67,6 +67,8 @@
   logic                          table_load_toggle;
   srg_pkg::stream_config_t [3:0] stream_cfg;
   logic [3:0][2:0]               clear_toggle;
+  logic [3:0]                    restart_clear;
+  logic [3:0]                    restart;
   logic [191:0]                  active_table;
   logic                          mtp_locked;
   srg_pkg::stream_status_t [3:0] stream_status;
@@ -124,9 +126,11 @@
     .table_load_toggle (table_load_toggle),
     .cfg               (stream_cfg),
     .clear_toggle      (clear_toggle),
+    .restart_clear     (restart_clear),
     .active_table      (active_table),
     .mtp_locked        (mtp_locked),
-    .status            (stream_status)
+    .status            (stream_status),
+    .restart           (restart)
   );
 
   // Slot demultiplexer
@@ -200,6 +204,7 @@
       .scan_en          (scan_en),
       .cfg              (stream_cfg[s]),
       .clear_toggle     (clear_toggle[s]),
+      .cfg_rst          (cfg_rst_logic),
       .beat_valid       (st_valid[s]),
       .beat_data        (st_data[s]),
       .beat_k           (st_k[s]),
@@ -298,6 +303,9 @@
       .pace             (pace),
       .mvid             (mvid),
       .running          (running),
+      .restart_clear    (restart_clear[s]),
+      .cfg_rst          (cfg_rst_logic),
+      .restart          (restart[s]),
       .line_tick        (line_tick),
       .stalled          (stalled),
       .pace_enable      (pace_enable),
diff -ru a/rtl/srg_regs.sv b/rtl/srg_regs.sv
--- a/rtl/srg_regs.sv	2026-12-23 06:10:39.845794284 +0000
+++ b/rtl/srg_regs.sv	2026-12-23 06:10:40.104874565 +0000
@@ -41,10 +41,12 @@
   output logic                           table_load_toggle,
   output srg_pkg::stream_config_t [3:0]  cfg,
   output logic [3:0][2:0]                clear_toggle,
+  output logic [3:0]                     restart_clear,
 
   input  logic [191:0]                   active_table,
   input  logic                           mtp_locked,
-  input  srg_pkg::stream_status_t [3:0]  status
+  input  srg_pkg::stream_status_t [3:0]  status,
+  input  logic [3:0]                     restart
 );
 
   import srg_pkg::*;
@@ -58,7 +60,7 @@
   localparam logic [6:0] PAGE_ACTIVE  = 7'h0A;
   localparam logic [3:0] PAGE_STREAMS = 4'h2;
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_4701;
+  localparam logic [31:0] ID_VALUE = 32'h5352_4702;
 
   // Stream register numbers within a stream's 0x40 window
   localparam int REG_CTRL      = 0;
@@ -253,6 +255,12 @@
     end
   end
 
+  // RESTART's clear is the write's decode itself, high for the cfg_clk cycle of the
+  // write; the core side takes its falling edge (srg_sst_reframer)
+  for (genvar n = 0; n < 4; n++) begin : g_restart_clear
+    assign restart_clear[n] = status_write & (write_stream == 2'(n)) & write_data[4];
+  end
+
   // Read sources
   logic [3:0][31:0]       misc_word;
   logic [7:0][31:0]       active_word;
@@ -272,7 +280,7 @@
       assign stream_word[n][r] = setting[n][r];
     end
 
-    assign stream_word[n][REG_STATUS]    = {6'd0, status[n].fill, 12'd0, status[n].msa_seen,
+    assign stream_word[n][REG_STATUS]    = {6'd0, status[n].fill, 11'd0, restart[n], status[n].msa_seen,
                                             status[n].vmismatch, status[n].overflow, status[n].locked};
     assign stream_word[n][REG_MVID]      = {8'd0, status[n].mvid};
     assign stream_word[n][REG_INCREMENT] = status[n].increment;
diff -ru a/rtl/srg_sst_reframer.sv b/rtl/srg_sst_reframer.sv
--- a/rtl/srg_sst_reframer.sv	2026-12-23 06:10:39.846082905 +0000
+++ b/rtl/srg_sst_reframer.sv	2026-12-23 06:36:54.773658874 +0000
@@ -40,6 +40,9 @@
   input  logic [23:0]    mvid,
 
   output logic           running,
+  input  logic           restart_clear,
+  input  logic           cfg_rst,
+  output logic           restart,
   output logic           line_tick,
   output logic           stalled,
   output logic           pace_enable,
@@ -134,6 +137,32 @@
     end
   end
 
+  // RESTART: a running stream stopped by a bad first word or a missing word,
+  // not by stop_request (ENABLE cleared or a flush). enable_q lags the ENABLE
+  // setting by a cycle, so the setting itself is also required, and a stop in
+  // the cycle in which ENABLE is written to 0 does not count.
+  // The clear from the cfg side is high for one cfg_clk cycle; its copy, one
+  // core cycle later, marks the core cycle that begins at the register edge,
+  // when the decode has fallen. The copy follows the decode through a core
+  // reset too. A cfg reset drops a write in flight, and its clear with it. A
+  // stop in the cycle of a clear wins.
+  logic restart_event;
+  logic restart_clear_q;
+
+  assign restart_event = running & halt & ~stop_request & cfg.enable;
+
+  always_ff @(posedge clk) begin
+    restart_clear_q <= restart_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      restart <= 1'b0;
+    end else begin
+      restart <= restart_event | (restart & ~(restart_clear_q & ~restart_clear & ~cfg_rst));
+    end
+  end
+
   // Pace events
   assign pace_taken = pace & running;
   assign active_line = active_lines_left != '0;
diff -ru a/rtl/srg_stream_unpacker.sv b/rtl/srg_stream_unpacker.sv
--- a/rtl/srg_stream_unpacker.sv	2026-12-23 06:10:39.846219690 +0000
+++ b/rtl/srg_stream_unpacker.sv	2026-12-23 06:10:40.105696599 +0000
@@ -19,6 +19,7 @@
   input  stream_config_t cfg,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [2:0]     clear_toggle,
+  input  logic           cfg_rst,
 
   input  logic           beat_valid,
   input  logic [127:0]   beat_data,
@@ -58,7 +59,9 @@
 
   // Status clear from the cfg domain
   // The copy follows the toggle through a core reset too, so a reset never
-  // reads as a clear.
+  // reads as a clear. A cfg reset returns the toggles to 0 at its first cfg_clk
+  // edge and lasts at least four cfg_clk cycles, so a change seen while the cfg
+  // domain's rst_logic is high is the reset's, and is not a clear.
   logic [2:0] clear_seen;
   logic [2:0] clear;
 
@@ -66,7 +69,7 @@
     clear_seen <= clear_toggle;
   end
 
-  assign clear = clear_toggle ^ clear_seen;
+  assign clear = (clear_toggle ^ clear_seen) & {3{~cfg_rst}};
 
   // Flush
   logic overrun;
