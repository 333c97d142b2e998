diff -ru a/tb/srg_bench_pkg.sv b/tb/srg_bench_pkg.sv
--- a/tb/srg_bench_pkg.sv	2026-12-23 06:16:23.125290849 +0000
+++ b/tb/srg_bench_pkg.sv	2026-12-23 06:26:46.789174189 +0000
@@ -23,12 +23,19 @@
   localparam logic [11:0] SN_MVID = 12'h20;
   localparam logic [11:0] SN_INCREMENT = 12'h24;
   localparam logic [11:0] SN_MSA0 = 12'h28;
-  localparam logic [31:0] ID_VALUE = 32'h53524701;
+
+  // Revision of the block under test, 2 unless +revision=1 is given
+  int block_revision = 2;
+
+  function automatic logic [31:0] id_value();
+    return block_id(block_revision);
+  endfunction
 
   localparam int STATUS_LOCKED = 0;
   localparam int STATUS_OVERFLOW = 1;
   localparam int STATUS_VMISMATCH = 2;
   localparam int STATUS_MSA_SEEN = 3;
+  localparam int STATUS_RESTART = 4;
 
   localparam int IDLE_BS_PERIOD = 8192;
   localparam int TRANSFER_UNIT = 64;
diff -ru a/tb/srg_tb.sv b/tb/srg_tb.sv
--- a/tb/srg_tb.sv	2026-12-23 06:16:23.125547858 +0000
+++ b/tb/srg_tb.sv	2026-12-23 10:19:13.113629702 +0000
@@ -112,6 +112,7 @@
   stream_source    source [STREAMS];
   stream_reference reference [STREAMS];
   fifo_meter       meter [STREAMS];
+  status_reference status_model [STREAMS];
   port_sink        sink [STREAMS];
   video_t          video [STREAMS];
   setting_t        setting [STREAMS];
@@ -125,6 +126,7 @@
   // Upstream driver
   bit          driver_on = 1'b0;
   bit          gaps_on = 1'b0;
+  int          gap_request = 0;
   int unsigned gap_state = 32'h1234_5678;
   int          mtp_beat = 0;
   bit          beat_pending = 1'b0;
@@ -179,6 +181,19 @@
   longint      port_waits [STREAMS] = '{default: 0};
   longint      port_cycles [STREAMS] = '{default: 0};
 
+  // Stops seen at the port: the idle VB-ID after a BE, and the edge that took its BS
+  bit          port_video [STREAMS] = '{default: 1'b0};
+  bit          port_after_bs [STREAMS] = '{default: 1'b0};
+  longint      port_bs_edge [STREAMS] = '{default: 0};
+  longint      stop_bs_edge [STREAMS] = '{default: 0};
+
+  // BE at the port after the sink took it: its edge, the edge of the BE before, its line and frame
+  longint      shown_be_edge [STREAMS] = '{default: 0};
+  longint      shown_be_before [STREAMS] = '{default: 0};
+  int          shown_be_line [STREAMS] = '{default: -1};
+  int          shown_be_frame [STREAMS] = '{default: -1};
+  longint      shown_be_count [STREAMS] = '{default: 0};
+
   // AXI monitor: handshakes counted since the last cfg reset
   longint      axi_addresses = 0;
   longint      axi_data = 0;
@@ -434,6 +449,10 @@
   endfunction
 
   function automatic bit gap_now();
+    if (gap_request > 0 && beat_pending) begin
+      gap_request--;
+      return 1'b1;
+    end
     if (!gaps_on)
       return 1'b0;
     gap_state = gap_state * 32'd1664525 + 32'd1013904223;
@@ -478,9 +497,14 @@
     if (core_low_edges >= 4)
       core_acted = 1'b1;
     if (core_low_edges == 4)
-      for (int n = 0; n < STREAMS; n++)
+      for (int n = 0; n < STREAMS; n++) begin
         if (sink[n] != null)
           sink[n].port_reset();
+        if (status_model[n] != null)
+          status_model[n].core_reset();
+        port_video[n] = 1'b0;
+        port_after_bs[n] = 1'b0;
+      end
     closed = core_low_edges >= 4 || (core_rst_n === 1'b1 && core_high_edges <= 3);
     open = core_rst_n === 1'b1 && core_high_edges >= 4;
     if (closed && up_ready !== 1'b0)
@@ -552,6 +576,26 @@
           $display("trace %0d: port %0d %s", core_edge, n, group_text(g));
         if (sink[n] != null)
           sink[n].take(g, core_edge);
+
+        // a stop of a running stream
+        if (is_control(g, K_BE)) begin
+          port_video[n] = 1'b1;
+          shown_be_before[n] = shown_be_edge[n];
+          shown_be_edge[n] = core_edge;
+          shown_be_count[n]++;
+          shown_be_line[n] = sink[n] != null && sink[n].in_sync ? sink[n].line_number : -1;
+          shown_be_frame[n] = sink[n] != null && sink[n].in_sync ? sink[n].frame_sequence : -1;
+        end
+        if (port_after_bs[n] && g.k == 4'h0 && g.data[VBID_NO_VIDEO]) begin
+          if (port_video[n] && status_model[n] != null) begin
+            status_model[n].stop_seen();
+            stop_bs_edge[n] = port_bs_edge[n];
+          end
+          port_video[n] = 1'b0;
+        end
+        port_after_bs[n] = is_control(g, K_BS);
+        if (port_after_bs[n])
+          port_bs_edge[n] = core_edge;
       end
     end
 
@@ -595,6 +639,14 @@
       cfg_low_edges = 0;
     end
     closed = cfg_reset_seen && (cfg_low_edges >= 4 || (cfg_rst_n === 1'b1 && cfg_high_edges <= 3));
+
+    // a cfg reset disables every stream, and the sticky bits follow the revision's rule
+    if (cfg_low_edges == 4)
+      for (int n = 0; n < STREAMS; n++)
+        if (status_model[n] != null) begin
+          status_model[n].cfg_reset();
+          status_model[n].quiet = 1'b1;
+        end
     if (closed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                    s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
       bench_error($sformatf("AXI handshake outputs %b%b%b%b%b while the cfg domain is in reset", s_axi_awready,
@@ -849,13 +901,58 @@
     logic [31:0] status;
     read_status(n, status);
     if (status[STATUS_LOCKED] !== locked || status[STATUS_OVERFLOW] !== overflow ||
-        status[STATUS_VMISMATCH] !== vmismatch || status[STATUS_MSA_SEEN] !== msa_seen)
-      bench_error($sformatf("%s: stream %0d status %08h, expected LOCKED %0d OVERFLOW %0d VMISMATCH %0d MSA_SEEN %0d",
-                            what, n, status, locked, overflow, vmismatch, msa_seen));
+        status[STATUS_VMISMATCH] !== vmismatch || status[STATUS_MSA_SEEN] !== msa_seen ||
+        status[STATUS_RESTART] !== status_model[n].restart())
+      bench_error($sformatf("%s: stream %0d status %08h, expected LOCKED %0d OVERFLOW %0d VMISMATCH %0d MSA_SEEN %0d RESTART %0d",
+                            what, n, status, locked, overflow, vmismatch, msa_seen, status_model[n].restart()));
     if (status[25:16] > 10'd512)
       bench_error($sformatf("%s: stream %0d fill %0d above 512 words", what, n, status[25:16]));
   endtask
 
+  function automatic logic [31:0] restart_bit(int n);
+    return 32'(status_model[n].restart()) << STATUS_RESTART;
+  endfunction
+
+  task automatic expect_restart(int n, string what);
+    logic [31:0] status;
+    read_status(n, status);
+    if (status[STATUS_RESTART] !== status_model[n].restart())
+      bench_error($sformatf("%s: stream %0d status %08h, expected RESTART %0d after %0d stops at the port, %0d of them for a missing or bad word",
+                            what, n, status, status_model[n].restart(), status_model[n].stops,
+                            status_model[n].restarts));
+  endtask
+
+  // Every sticky bit against the model
+  function automatic void compare_sticky(int n, string what, logic [31:0] status);
+    if (status[4:1] !== status_model[n].sticky[4:1])
+      bench_error($sformatf("%s: stream %0d status %08h, expected sticky bits %04b (RESTART, MSA_SEEN, VMISMATCH, OVERFLOW)",
+                            what, n, status, status_model[n].sticky[4:1]));
+  endfunction
+
+  task automatic expect_sticky(int n, string what);
+    logic [31:0] status;
+    read_status(n, status);
+    compare_sticky(n, what, status);
+  endtask
+
+  task automatic write_one_clear(int n, logic [31:0] data);
+    axi_write(stream_address(n, SN_STATUS), data);
+    status_model[n].write_one_clear(data);
+  endtask
+
+  // RESTART of every stream against the stops of the run, then cleared and read again
+  task automatic check_restart_end(string what);
+    for (int n = 0; n < STREAMS; n++) begin
+      if (status_model[n] == null)
+        continue;
+      expect_restart(n, $sformatf("%s, end", what));
+      $display("%s: stream %0d stopped %0d times at its port, %0d of them for a missing or bad word, RESTART %0d",
+               what, n, status_model[n].stops, status_model[n].restarts, status_model[n].restart());
+      write_one_clear(n, 32'h1 << STATUS_RESTART);
+      expect_restart(n, $sformatf("%s, end, after the W1C of RESTART", what));
+    end
+  endtask
+
   task automatic check_msa_registers(int n);
     if (!reference[n].msa_valid) begin
       bench_error($sformatf("stream %0d: the model saw no MSA", n));
@@ -890,6 +987,11 @@
     cfg_rst_n = 1'b1;
     core_rst_n = 1'b1;
     wait_core(8);
+    for (int n = 0; n < STREAMS; n++) begin
+      status_model[n] = new(block_revision);
+      port_video[n] = 1'b0;
+      port_after_bs[n] = 1'b0;
+    end
   endtask
 
   task automatic start_traffic();
@@ -1256,7 +1358,7 @@
     wide_plan();
     start_bench();
     note("workload: out of reset");
-    expect_read(ADDR_ID, ID_VALUE, "ID");
+    expect_read(ADDR_ID, id_value(), "ID");
     expect_read(ADDR_PARAM, STREAM_SYMBOLS, "PARAM");
     expect_read(ADDR_STATUS, 32'h0, "STATUS before traffic");
     start_traffic();
@@ -1506,7 +1608,7 @@
     read_status(2, value);
     if (!value[STATUS_VMISMATCH])
       bench_error($sformatf("lock: V_TOTAL mismatch of stream 2 not flagged, status %08h", value));
-    axi_write(stream_address(2, SN_STATUS), 32'h1 << STATUS_VMISMATCH);
+    write_one_clear(2, 32'h1 << STATUS_VMISMATCH);
     wait_msa(2);
     wait_core(300);
     read_status(2, value);
@@ -1606,6 +1708,7 @@
     check_stall_holds(1, 6);
 
     sink[1].allow_break(1'b1);
+    status_model[1].quiet = 1'b1;
     ready_hold[1] = 1'b1;
     measure_cycles = 0;
     measure_beats = 0;
@@ -1634,10 +1737,11 @@
     while (sink[1].starts == starts)
       @(posedge core_clk);
     sink[1].allow_break(1'b0);
+    status_model[1].quiet = 1'b0;
     $display("stall: port 1 resumed at upstream frame %0d", sink[1].last_frame_sequence);
     wait_frames(1, 2);
-    axi_write(stream_address(1, SN_STATUS), 32'h1 << STATUS_OVERFLOW);
-    expect_read(stream_address(1, SN_STATUS), 32'h1, "stall, after the W1C of OVERFLOW", 32'h7);
+    write_one_clear(1, 32'h1 << STATUS_OVERFLOW);
+    expect_read(stream_address(1, SN_STATUS), 32'h1 | restart_bit(1), "stall, after the W1C of OVERFLOW", 32'h17);
     wait_frames(1, 2);
     expect_status(1, 1'b1, 1'b0, 1'b0, 1'b1, "stall, two frames after recovery");
     check_ports(4'hF, 4, "stall");
@@ -1917,7 +2021,7 @@
         transfer_step(state);
     if (!(state.response_done && state.read_data_done))
       bench_error("cfg_reset: the transfers offered at release were not completed");
-    else if (state.read_value !== ID_VALUE)
+    else if (state.read_value !== id_value())
       bench_error($sformatf("cfg_reset: ID read after release returned %08h", state.read_value));
     $display("cfg_reset: write offered with the reset %s", dropped ? "was taken before the port closed and dropped"
                                                                    : "was held and taken after release");
@@ -1947,7 +2051,7 @@
 
     // with the active table cleared, stream 0 enabled without a load takes no slot of the traffic that
     // still comes in the old allocation: no MSA, no video
-    axi_write(stream_address(0, SN_STATUS), 32'h1 << STATUS_MSA_SEEN);
+    write_one_clear(0, 32'h1 << STATUS_MSA_SEEN);
     write_stream(0, setting[0]);
     wait_core(2 * video[0].v_total * video[0].line_cycles);
     expect_status(0, 1'b0, 1'b0, 1'b0, 1'b0, "cfg_reset: stream 0 enabled on the cleared table");
@@ -1962,6 +2066,8 @@
       while (sink[n].starts == starts[n])
         @(posedge core_clk);
     for (int n = 0; n < STREAMS; n++)
+      status_model[n].quiet = 1'b0;
+    for (int n = 0; n < STREAMS; n++)
       wait_frames(n, 2);
     check_ports(4'hF, 4, "cfg_reset");
   endtask
@@ -1976,6 +2082,7 @@
     setting_t held;
     note($sformatf("axi: stream %0d programmed for lines of one word", n));
     sink[n].allow_break(1'b1);
+    status_model[n].quiet = 1'b1;
     pause_request[n] = 1'b1;
     while (!source_paused[n])
       @(posedge core_clk);
@@ -1996,6 +2103,7 @@
     while (sink[n].starts == 0)
       @(posedge core_clk);
     sink[n].allow_break(1'b0);
+    status_model[n].quiet = 1'b0;
     while (sink[n].lines_checked < lines)
       @(posedge core_clk);
     $display("axi: port %0d carried %0d lines of one word, %0d starts, %0d breaks", n, sink[n].lines_checked,
@@ -2027,7 +2135,7 @@
     start_bench();
 
     // identification and defaults
-    expect_read(ADDR_ID, ID_VALUE, "axi: ID");
+    expect_read(ADDR_ID, id_value(), "axi: ID");
     expect_read(ADDR_PARAM, STREAM_SYMBOLS, "axi: PARAM");
     expect_read(ADDR_CTRL, 32'h0, "axi: CTRL");
     expect_read(ADDR_STATUS, 32'h0, "axi: STATUS");
@@ -2066,7 +2174,7 @@
     axi_write(ADDR_TABLE_ACTIVE, 32'hFFFF_FFFF);
     expect_read(ADDR_TABLE_ACTIVE, 32'h0, "axi: TABLE_ACTIVE is read-only");
     axi_write(ADDR_ID, 32'h0);
-    expect_read(ADDR_ID, ID_VALUE, "axi: ID is read-only");
+    expect_read(ADDR_ID, id_value(), "axi: ID is read-only");
     axi_write(ADDR_PARAM, 32'h0);
     expect_read(ADDR_PARAM, STREAM_SYMBOLS, "axi: PARAM is read-only");
     foreach (unmapped[a]) begin
@@ -2179,7 +2287,7 @@
         end
         if (s_axi_arvalid && s_axi_arready === 1'b1)
           reads++;
-        if (s_axi_rvalid === 1'b1 && s_axi_rdata !== ID_VALUE)
+        if (s_axi_rvalid === 1'b1 && s_axi_rdata !== id_value())
           bench_error($sformatf("axi: readies held, ID read returned %08h", s_axi_rdata));
         settle();
         if (!s_axi_awvalid || s_axi_awready === 1'b1)
@@ -2235,12 +2343,12 @@
     note("axi: W1C of single bits");
     wait_msa(0);
     wait_core(200);
-    axi_write(stream_address(0, SN_STATUS), 32'h0);
-    expect_read(stream_address(0, SN_STATUS), 32'h9, "axi: status after a write of zero", 32'hF);
-    axi_write(stream_address(0, SN_STATUS), (32'h1 << STATUS_OVERFLOW) | (32'h1 << STATUS_VMISMATCH));
-    expect_read(stream_address(0, SN_STATUS), 32'h9, "axi: MSA_SEEN after a W1C of the other bits", 32'hF);
-    axi_write(stream_address(0, SN_STATUS), 32'h1 << STATUS_MSA_SEEN);
-    expect_read(stream_address(0, SN_STATUS), 32'h1, "axi: status after a W1C of MSA_SEEN", 32'hF);
+    write_one_clear(0, 32'h0);
+    expect_read(stream_address(0, SN_STATUS), 32'h9 | restart_bit(0), "axi: status after a write of zero", 32'h1F);
+    write_one_clear(0, (32'h1 << STATUS_OVERFLOW) | (32'h1 << STATUS_VMISMATCH));
+    expect_read(stream_address(0, SN_STATUS), 32'h9 | restart_bit(0), "axi: MSA_SEEN after a W1C of the other bits", 32'h1F);
+    write_one_clear(0, 32'h1 << STATUS_MSA_SEEN);
+    expect_read(stream_address(0, SN_STATUS), 32'h1 | restart_bit(0), "axi: status after a W1C of MSA_SEEN", 32'h1F);
 
     // W1C of MSA_SEEN around the capture of an MSA: set for early clears, clear for late ones, once
     write_lead(lead);
@@ -2253,7 +2361,7 @@
       previous = msa_end_edge[3];
       count = msa_end_count[3];
       wait_until_edge(previous + frame_cycles - 12 + 3 * point - lead);
-      axi_write(stream_address(3, SN_STATUS), 32'h1 << STATUS_MSA_SEEN);
+      write_one_clear(3, 32'h1 << STATUS_MSA_SEEN);
       while (msa_end_count[3] == count)
         @(posedge core_clk);
       wait_core(150);
@@ -2288,6 +2396,7 @@
     // clearing ENABLE flushes the stream at once
     note("axi: ENABLE cleared");
     sink[1].allow_break(1'b1);
+    status_model[1].quiet = 1'b1;
     starts = sink[1].starts;
     axi_write(stream_address(1, SN_CTRL), {30'b0, setting[1].bpc10, 1'b0});
     wait_core(60);
@@ -2300,6 +2409,7 @@
     while (sink[1].starts == starts)
       @(posedge core_clk);
     sink[1].allow_break(1'b0);
+    status_model[1].quiet = 1'b0;
     wait_frames(1, 2);
 
     expect_read(stream_address(3, SN_MVID), {8'h0, 24'(sink[3].mvid_current)}, "axi: SN_MVID against the MSA");
@@ -2749,6 +2859,7 @@
     note("live_writes: stream 0 stopped and started again");
     axi_write(stream_address(0, SN_LOOP), loop_word(8, KP_SHIFT, KI_SHIFT));
     sink[0].allow_break(1'b1);
+    status_model[0].quiet = 1'b1;
     starts = sink[0].starts;
     axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b0});
     wait_core(60);
@@ -2756,6 +2867,7 @@
     while (sink[0].starts == starts)
       @(posedge core_clk);
     sink[0].allow_break(1'b0);
+    status_model[0].quiet = 1'b0;
     axi_write(stream_address(0, SN_LOOP), pinned);
     loop.start(nco_written);
     give_up = core_edge + 4 * 8 * setting[0].h_total;
@@ -2770,6 +2882,560 @@
     check_ports(4'h1, 3, "live_writes");
   endtask
 
+  // Stops of a running stream, and what they leave in RESTART
+  task automatic wait_stop(int n, int stops, longint cycles, string what);
+    longint give_up;
+    give_up = core_edge + cycles;
+    while (status_model[n].stops == stops && core_edge < give_up)
+      @(posedge core_clk);
+    if (status_model[n].stops == stops)
+      bench_error($sformatf("%s: port %0d showed no stop within %0d cycles", what, n, cycles));
+  endtask
+
+  task automatic wait_start(int n, int starts, longint cycles, string what, input int count = 1);
+    longint give_up;
+    give_up = core_edge + cycles;
+    while (sink[n].starts < starts + count && core_edge < give_up)
+      @(posedge core_clk);
+    if (sink[n].starts < starts + count)
+      bench_error($sformatf("%s: port %0d did not show its stream again within %0d cycles", what, n, cycles));
+  endtask
+
+  // Index of the core edge at time t, as core_edge counts them
+  function automatic longint edge_at(realtime t);
+    return longint'($floor(t / period_ns)) + 1;
+  endfunction
+
+  function automatic longint frame_cycles(int n);
+    return longint'(video[n].v_total) * video[n].line_cycles;
+  endfunction
+
+  // The source of stream n goes silent in the pixels of an active line, so the line buffer runs dry in
+  // mid-line
+  task automatic silence_mid_line(int n);
+    int blank_groups;
+    blank_groups = video[n].line_groups - 1 - pixel_groups(video[n].h_active, video[n].bpc10);
+    while (!(source[n].line >= 1 && source[n].line <= video[n].v_active && source[n].pending.size() > blank_groups + 8 &&
+             source[n].pending.size() < video[n].line_groups - 8))
+      @(posedge core_clk);
+    source_paused[n] = 1'b1;
+  endtask
+
+  // A cfg reset in mid-traffic, held for ten cfg_clk cycles, with a read offered from the instant of release.
+  // A W1C of clear_data to SN_STATUS of clear_stream may be offered at the instant of assertion. Taken before
+  // the port closes, it is dropped and clears nothing; otherwise it is taken after release.
+  task automatic cfg_reset_with_read(logic [11:0] address, output logic [31:0] value, output bit dropped,
+                                     input int clear_stream = -1, input logic [31:0] clear_data = 32'h0);
+    transfer_state_t state;
+    int open_edges;
+    axi_port.get(1);
+    @(posedge cfg_clk);
+    settle();
+    state = '{default: 0};
+    state.read_done = 1'b1;
+    state.read_data_done = 1'b1;
+    if (clear_stream >= 0) begin
+      s_axi_awaddr = stream_address(clear_stream, SN_STATUS);
+      s_axi_wdata = clear_data;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b1;
+    end else begin
+      state.address_done = 1'b1;
+      state.data_done = 1'b1;
+      state.response_done = 1'b1;
+    end
+    cfg_rst_n = 1'b0;
+    repeat (10)
+      transfer_step(state);
+    dropped = clear_stream >= 0 && state.address_done;
+    if (clear_stream >= 0 && state.address_done != state.data_done)
+      bench_error($sformatf("%s: address and data of a W1C were taken apart before the cfg reset", test_name));
+    cfg_rst_n = 1'b1;
+    if (dropped) begin
+      s_axi_bready = 1'b0;
+      state.response_done = 1'b1;
+    end
+    state.read_done = 1'b0;
+    state.read_data_done = 1'b0;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    open_edges = -1;
+    for (int cycle = 0; cycle < 32 && !(state.read_data_done && state.response_done); cycle++) begin
+      transfer_step(state);
+      if (state.read_done && open_edges < 0)
+        open_edges = cfg_high_edges;
+    end
+    if (!state.read_data_done || !state.response_done)
+      bench_error($sformatf("%s: the transfers offered at the cfg reset's release were not completed", test_name));
+    if (open_edges != 4)
+      bench_error($sformatf("%s: the read offered at the cfg reset's release was taken at cfg edge %0d after it, expected 4",
+                            test_name, open_edges));
+    if (clear_stream >= 0 && !dropped)
+      status_model[clear_stream].write_one_clear(clear_data);
+    if (dropped)
+      status_model[clear_stream].dropped_write(clear_data);
+    value = state.read_value;
+    s_axi_rready = 1'b0;
+    s_axi_bready = 1'b0;
+    axi_port.put(1);
+  endtask
+
+  // One stop of stream n for a bad first word, with a write aimed at the stop. Line 1 of the next frame that the
+  // port shows is four pixels long, so line 2 starts on a word without line-start and the stream stops in
+  // the cycle before the BE of line 2, a line period after the BE of line 1 at the port less a fixed
+  // correction. The write is a W1C of RESTART, or it clears ENABLE, and its register edge is aimed at the
+  // predicted stop edge less the first of the wanted distances that a cfg_clk edge can give. The stop edge,
+  // the one at which LOCKED falls, is taken from the idle BS at the port, stop_latency cycles after the edge
+  // at which a stop for ENABLE lets LOCKED fall.
+  int     stop_latency = -1;
+  longint register_lead = 0;
+  longint register_parity = 0;
+
+  task automatic aimed_stop(int n, bit clear_enable, int wanted [$], longint correction, output longint predicted,
+                            output longint stop_edge, output longint written, output bit restart);
+    longint aim;
+    int stops;
+    int starts;
+    int frame;
+    longint give_up;
+    logic [31:0] status;
+    stops = status_model[n].stops;
+    starts = sink[n].starts;
+    sink[n].allow_break(1'b1);
+    reference[n].long_line_frame = -1;
+    source[n].long_line_request = 1;
+    give_up = core_edge + 4 * frame_cycles(n);
+    while (reference[n].long_line_frame < 0 && core_edge < give_up)
+      @(posedge core_clk);
+    frame = reference[n].long_line_frame;
+    while (!(shown_be_frame[n] == frame && shown_be_line[n] == reference[n].long_line_index) && core_edge < give_up)
+      @(posedge core_clk);
+    if (core_edge >= give_up) begin
+      bench_error($sformatf("%s: port %0d never showed the long line of frame %0d", test_name, n, frame));
+      restart = 1'bx;
+      return;
+    end
+    predicted = 2 * shown_be_edge[n] - shown_be_before[n] - correction;
+    aim = wanted[0];
+    foreach (wanted[i])
+      if ((predicted - wanted[i] - register_parity) % 2 == 0) begin
+        aim = wanted[i];
+        break;
+      end
+    wait_until_edge(predicted - aim - register_lead);
+    if (clear_enable) begin
+      status_model[n].quiet = 1'b1;
+      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0});
+    end else begin
+      axi_write(stream_address(n, SN_STATUS), 32'h1 << STATUS_RESTART);
+    end
+    written = write_edge();
+    wait_stop(n, stops, 2 * frame_cycles(n), test_name);
+    stop_edge = stop_bs_edge[n] - stop_latency + 2;
+    read_status(n, status);
+    restart = status[STATUS_RESTART];
+    if (clear_enable)
+      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
+    wait_start(n, starts, 4 * frame_cycles(n), test_name);
+    sink[n].allow_break(1'b0);
+    status_model[n].quiet = 1'b0;
+  endtask
+
+  // A W1C of RESTART whose acting cycle meets a new stop, and ENABLE cleared about the cycle of a bad first
+  // word. The clear acts in the core cycle that begins at its register edge W, and the stop sets the bit at
+  // the edge T at which LOCKED falls, so the bit stays set exactly when W <= T - 1. The reframer stops for
+  // ENABLE in the cycle that begins at W + 1, so T = W + 2, and a bad word in the cycle that begins at W
+  // (T = W + 1) counts as a stop for ENABLE too, so RESTART is set only when T <= W.
+  task automatic restart_sweeps(int n);
+    longint predicted;
+    longint stop_edge;
+    longint written;
+    longint correction;
+    bit restart;
+    bit expected;
+    int aim_error;
+    int wanted [$];
+    int seen [int];
+
+    // the predicted edge is the BE that the line would have had, and the stop comes a fixed count before it
+    wanted = '{-60};
+    aimed_stop(n, 1'b0, wanted, 0, predicted, stop_edge, written, restart);
+    correction = predicted - stop_edge;
+    $display("%s: stream %0d stops %0d cycles before the BE predicted from the line before", test_name, n, correction);
+    if (restart !== 1'b0)
+      bench_error($sformatf("%s: W1C of RESTART %0d cycles after the stop left RESTART %0d", test_name,
+                            written - stop_edge, restart));
+    status_model[n].sticky[STATUS_RESTART] = 1'b0;
+
+    // W1C two cycles before the stop's cycle to one after it; a stop edge of either parity needs a cycle
+    // without a beat before some trials, which moves the next start of the stream by a cycle
+    aim_error = 0;
+    wanted = '{1, 0, 2, -1};
+    for (int trial = 0; trial < 16 && wanted.size() > 0; trial++) begin
+      int distance;
+      if (trial > 0 && trial % 2 == 0)
+        gap_request = 1;
+      aimed_stop(n, 1'b0, wanted, correction, predicted, stop_edge, written, restart);
+      distance = int'(stop_edge - written);
+      expected = block_revision == 2 && distance >= 1;
+      if (predicted - stop_edge > aim_error || stop_edge - predicted > aim_error)
+        aim_error = int'(predicted > stop_edge ? predicted - stop_edge : stop_edge - predicted);
+      $display("%s: W1C of RESTART with its register edge %0d cycles before the stop edge, RESTART %0d", test_name,
+               distance, restart);
+      if (restart !== expected)
+        bench_error($sformatf("%s: W1C of RESTART with its register edge %0d cycles before the stop edge left RESTART %0d, expected %0d",
+                              test_name, distance, restart, expected));
+      foreach (wanted[i])
+        if (wanted[i] == distance) begin
+          wanted.delete(i);
+          break;
+        end
+      status_model[n].sticky[STATUS_RESTART] = expected;
+    end
+    $display("%s: stop edges predicted within %0d cycles", test_name, aim_error);
+    foreach (wanted[i])
+      bench_error($sformatf("%s: no W1C of RESTART had its register edge %0d cycles before the stop edge", test_name,
+                            wanted[i]));
+
+    // the bad word's stop in the cycle before the register edge, at it, in the cycle of the stop for ENABLE and
+    // after it
+    wanted = '{1, 2, 0, 3};
+    for (int trial = 0; trial < 16 && wanted.size() > 0; trial++) begin
+      int distance;
+      write_one_clear(n, 32'h1 << STATUS_RESTART);
+      if (trial > 0 && trial % 2 == 0)
+        gap_request = 1;
+      aimed_stop(n, 1'b1, wanted, correction, predicted, stop_edge, written, restart);
+      distance = int'(predicted - written);
+      expected = block_revision == 2 && stop_edge <= written;
+      $display("%s: ENABLE cleared with its register edge %0d cycles before the bad word's stop edge, stop %0d cycles after it, RESTART %0d",
+               test_name, distance, stop_edge - written, restart);
+      if (stop_edge > written + 2)
+        bench_error($sformatf("%s: stream %0d stopped %0d cycles after the register edge that cleared ENABLE, expected 2 at most",
+                              test_name, n, stop_edge - written));
+      if (restart !== expected)
+        bench_error($sformatf("%s: ENABLE cleared with its register edge %0d cycles before the stop edge %0d left RESTART %0d, expected %0d",
+                              test_name, stop_edge - written, stop_edge, restart, expected));
+
+      // the bad word's own stop edge is known where it came first, and is the prediction otherwise
+      if (stop_edge < written + 2 ? stop_edge == predicted : 1'b1)
+        foreach (wanted[i])
+          if (wanted[i] == distance) begin
+            wanted.delete(i);
+            break;
+          end
+      status_model[n].sticky[STATUS_RESTART] = expected;
+    end
+    foreach (wanted[i])
+      bench_error($sformatf("%s: no ENABLE clear had its register edge %0d cycles before the bad word's stop edge",
+                            test_name, wanted[i]));
+  endtask
+
+  // Stops of both kinds that set RESTART, in mid-traffic, and the stops that leave it: ENABLE cleared, an
+  // overflow flush, a core reset alone and a cfg reset alone
+  task automatic run_restart();
+    logic [31:0] value;
+    bit dropped;
+    int stops [STREAMS];
+    int starts [STREAMS];
+    int latency [STREAMS];
+    longint release_edge;
+    default_videos();
+    // stream 3 runs without loop gains, so its line period holds to a cycle for the aimed stops
+    setting[3].kp_shift = 0;
+    setting[3].ki_shift = 0;
+    default_plan();
+    start_streams(4'hF, 1);
+    begin
+      longint called;
+      called = core_edge;
+      axi_write(stream_address(0, SN_STATUS), 32'h0);
+      register_lead = write_edge() - called;
+      register_parity = write_edge() % 2;
+    end
+
+    // a missing word in mid-line on stream 0, and a first word without line-start, one with frame-start off
+    // line 0 and one without frame-start on line 0 on streams 1 to 3
+    note("restart: a missing word and three kinds of bad first word");
+    for (int n = 0; n < STREAMS; n++) begin
+      sink[n].allow_break(1'b1);
+      stops[n] = status_model[n].stops;
+      starts[n] = sink[n].starts;
+    end
+    source[1].long_line_request = 1;
+    source[2].early_frame_request = 1;
+    source[3].extra_line_request = 1;
+    silence_mid_line(0);
+    for (int n = 0; n < STREAMS; n++)
+      wait_stop(n, stops[n], 4 * frame_cycles(n), "restart");
+    expect_restart(0, "restart: stream 0 silent");
+    expect_status(0, 1'b0, 1'b0, 1'b0, 1'b1, "restart: stream 0 silent");
+    source_paused[0] = 1'b0;
+    // the early frame start stops stream 2 twice: off line 0, and where its short frame runs out
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_start(n, starts[n], 6 * frame_cycles(n), "restart", n == 2 ? 2 : 1);
+      sink[n].allow_break(1'b0);
+    end
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_frames(n, 1);
+      if (status_model[n].restarts == 0)
+        bench_error($sformatf("restart: port %0d showed no stop for its fault", n));
+      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the stops");
+      write_one_clear(n, 32'h1 << STATUS_RESTART);
+      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the W1C of RESTART");
+    end
+
+    // ENABLE cleared on every stream, one after another; the idle BS at the port gives the stop's latency
+    note("restart: ENABLE cleared");
+    for (int n = 0; n < STREAMS; n++) begin
+      sink[n].allow_break(1'b1);
+      status_model[n].quiet = 1'b1;
+      stops[n] = status_model[n].stops;
+      starts[n] = sink[n].starts;
+      wait_core(37 * n);
+
+      // a status read beside the write samples LOCKED after the core edge that follows its acceptance, one or
+      // three edges after the register edge
+      begin
+        transfer_state_t state;
+        longint sampled;
+        axi_write_read(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0}, stream_address(n, SN_STATUS),
+                       2 + n % 2, state);
+        release_edge = edge_at(state.write_time) + 2;
+        sampled = edge_at(state.read_time) + 1;
+        $display("restart: stream %0d LOCKED %0d after edge %0d, ENABLE cleared at register edge %0d", n,
+                 state.read_value[STATUS_LOCKED], sampled, release_edge);
+        if (state.read_value[STATUS_LOCKED] !== (sampled < release_edge + 2))
+          bench_error($sformatf("restart: stream %0d LOCKED reads %0d after edge %0d, %0d edges after the register edge that cleared ENABLE, expected to fall at the second",
+                                n, state.read_value[STATUS_LOCKED], sampled, sampled - release_edge));
+      end
+      wait_stop(n, stops[n], 1000, "restart: ENABLE cleared");
+      latency[n] = int'(stop_bs_edge[n] - release_edge);
+      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
+    end
+    stop_latency = latency[0];
+    $display("restart: idle BS at the port %0d, %0d, %0d and %0d cycles after the register edge that cleared ENABLE",
+             latency[0], latency[1], latency[2], latency[3]);
+    for (int n = 1; n < STREAMS; n++)
+      if (latency[n] != stop_latency)
+        bench_error($sformatf("restart: port %0d shows the idle BS %0d cycles after ENABLE is cleared, port 0 after %0d",
+                              n, latency[n], stop_latency));
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_start(n, starts[n], 4 * frame_cycles(n), "restart: ENABLE set again");
+      sink[n].allow_break(1'b0);
+      status_model[n].quiet = 1'b0;
+      expect_restart(n, "restart: after ENABLE was cleared");
+    end
+
+    // an overflow flush of stream 1
+    note("restart: overflow flush");
+    sink[1].allow_break(1'b1);
+    status_model[1].quiet = 1'b1;
+    starts[1] = sink[1].starts;
+    ready_hold[1] = 1'b1;
+    begin
+      longint give_up;
+      give_up = core_edge + 20000;
+      do begin
+        wait_core(256);
+        read_status(1, value);
+      end while (!value[STATUS_OVERFLOW] && core_edge < give_up);
+    end
+    if (!value[STATUS_OVERFLOW])
+      bench_error("restart: stream 1 never reported OVERFLOW with its port held");
+    ready_hold[1] = 1'b0;
+    wait_start(1, starts[1], 4 * frame_cycles(1), "restart: after the overflow");
+    sink[1].allow_break(1'b0);
+    status_model[1].quiet = 1'b0;
+    wait_frames(1, 1);
+    expect_status(1, 1'b1, 1'b1, 1'b0, 1'b1, "restart: after the overflow flush");
+    write_one_clear(1, 32'h1 << STATUS_OVERFLOW);
+
+    // a core reset alone, with RESTART of stream 2 set by a stop before it
+    note("restart: core reset");
+    sink[2].allow_break(1'b1);
+    stops[2] = status_model[2].stops;
+    starts[2] = sink[2].starts;
+    source[2].early_frame_request = 1;
+    wait_stop(2, stops[2], 4 * frame_cycles(2), "restart: before the core reset");
+    wait_start(2, starts[2], 6 * frame_cycles(2), "restart: before the core reset", 2);
+    expect_restart(2, "restart: before the core reset");
+    for (int n = 0; n < STREAMS; n++) begin
+      sink[n].allow_break(1'b1);
+      starts[n] = sink[n].starts;
+    end
+    core_reset_length = 24;
+    core_reset_step = RESET_ARMED;
+    while (!(core_reset_step == RESET_HELD && core_reset_count >= core_reset_length - 1))
+      @(posedge core_clk);
+
+    // a status read taken in the first core cycle out of reset, and the first upstream beat then
+    fork
+      axi_read(stream_address(2, SN_STATUS), value);
+      begin
+        while (core_reset_step != RESET_DONE)
+          @(posedge core_clk);
+        release_edge = core_edge;
+      end
+    join
+    $display("restart: status of stream 2 read %0d cycles after the core reset's release: %08h",
+             edge_at(read_accept_time) - release_edge, value);
+    if (value !== 32'h0)
+      bench_error($sformatf("restart: stream 2 status reads %08h right after the core reset, expected 0", value));
+    while (held_beat_number < 0)
+      @(posedge core_clk);
+    if (first_beat_after_reset != release_edge + 4)
+      bench_error($sformatf("restart: first beat after the core reset taken at edge %0d, expected %0d",
+                            first_beat_after_reset, release_edge + 4));
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_start(n, starts[n], 4 * frame_cycles(n), "restart: after the core reset");
+      sink[n].allow_break(1'b0);
+    end
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_frames(n, 1);
+      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the core reset");
+    end
+
+    // a cfg reset alone, with RESTART of stream 3 set by a stop before it
+    note("restart: cfg reset");
+    sink[3].allow_break(1'b1);
+    stops[3] = status_model[3].stops;
+    starts[3] = sink[3].starts;
+    source[3].extra_line_request = 1;
+    wait_stop(3, stops[3], 4 * frame_cycles(3), "restart: before the cfg reset");
+    wait_start(3, starts[3], 4 * frame_cycles(3), "restart: before the cfg reset");
+    for (int n = 0; n < STREAMS; n++) begin
+      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: before the cfg reset");
+      status_model[n].event_seen(STATUS_MSA_SEEN);
+    end
+    for (int n = 0; n < STREAMS; n++) begin
+      sink[n].allow_break(1'b1);
+      starts[n] = sink[n].starts;
+    end
+    cfg_reset_with_read(stream_address(3, SN_STATUS), value, dropped);
+    compare_sticky(3, "restart: first read after the cfg reset", value);
+    for (int n = 0; n < STREAMS; n++)
+      expect_sticky(n, "restart: after the cfg reset");
+    enable_streams(4'hF);
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_start(n, starts[n], 6 * frame_cycles(n), "restart: after the cfg reset");
+      sink[n].allow_break(1'b0);
+      status_model[n].quiet = 1'b0;
+    end
+    for (int n = 0; n < STREAMS; n++) begin
+      wait_frames(n, 1);
+      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the cfg reset");
+    end
+
+    note("restart: aimed stops");
+    restart_sweeps(3);
+    for (int n = 0; n < STREAMS; n++)
+      wait_frames(n, 1);
+    check_ports(4'hF, 2, "restart");
+  endtask
+
+  // A cfg reset in mid-traffic with every sticky bit set, after an odd and after an even number of W1C
+  // writes to it: MSA_SEEN on every stream, VMISMATCH on stream 1, whose MSA gives another Vtotal,
+  // OVERFLOW on stream 2, whose port is held, and RESTART on stream 3, whose frames carry an active line
+  // more than V_ACTIVE
+  task automatic run_sticky_reset();
+    logic [31:0] value;
+    bit dropped;
+    int starts [STREAMS];
+    default_videos();
+    video[1].msa_v_total = video[1].v_total + 1;
+    default_plan();
+    start_streams(4'hF, 1);
+    sink[2].allow_break(1'b1);
+    sink[3].allow_break(1'b1);
+    status_model[2].quiet = 1'b1;
+    ready_hold[2] = 1'b1;
+    source[3].extra_line_request = 1000;
+
+    for (int writes = 1; writes <= 2; writes++) begin
+      int stops;
+      longint give_up;
+      note($sformatf("sticky_reset: %0d W1C writes before the cfg reset", writes));
+      for (int n = 0; n < STREAMS; n++)
+        for (int w = 0; w < writes; w++)
+          write_one_clear(n, 32'h1E);
+
+      // every bit set again by its own event
+      stops = status_model[3].stops;
+      give_up = core_edge + 20000;
+      do begin
+        wait_core(256);
+        read_status(2, value);
+      end while (!value[STATUS_OVERFLOW] && core_edge < give_up);
+      if (!value[STATUS_OVERFLOW])
+        bench_error("sticky_reset: stream 2 never reported OVERFLOW with its port held");
+      status_model[2].event_seen(STATUS_OVERFLOW);
+      // the second stop came after the writes had acted
+      wait_stop(3, stops, 4 * frame_cycles(3), "sticky_reset");
+      wait_stop(3, status_model[3].stops, 4 * frame_cycles(3), "sticky_reset");
+      wait_msa(1);
+      for (int n = 0; n < STREAMS; n++) begin
+        wait_msa(n);
+        status_model[n].event_seen(STATUS_MSA_SEEN);
+      end
+      status_model[1].event_seen(STATUS_VMISMATCH);
+      wait_msa(1);
+      wait_core(300);
+      for (int n = 0; n < STREAMS; n++)
+        expect_sticky(n, $sformatf("sticky_reset: before the cfg reset after %0d W1C writes", writes));
+
+      for (int n = 0; n < STREAMS; n++) begin
+        sink[n].allow_break(1'b1);
+        starts[n] = sink[n].starts;
+      end
+      // a W1C of every sticky bit of stream 3 offered with the reset is dropped, and clears nothing
+      cfg_reset_with_read(stream_address(1, SN_STATUS), value, dropped, 3, 32'h1E);
+      if (dropped)
+        $display("sticky_reset: W1C of stream 3 offered with the cfg reset was taken and dropped");
+      else
+        bench_error("sticky_reset: the W1C offered with the cfg reset was not taken before the port closed");
+      compare_sticky(1, $sformatf("sticky_reset: first read after the cfg reset, %0d W1C writes", writes), value);
+      for (int n = 0; n < STREAMS; n++)
+        expect_sticky(n, $sformatf("sticky_reset: after the cfg reset, %0d W1C writes", writes));
+      wait_core(2 * frame_cycles(0));
+      for (int n = 0; n < STREAMS; n++)
+        expect_sticky(n, $sformatf("sticky_reset: two frames after the cfg reset, %0d W1C writes", writes));
+
+      enable_streams(4'hF);
+      for (int n = 0; n < STREAMS; n++)
+        if (n != 2)
+          wait_start(n, starts[n], 6 * frame_cycles(n), "sticky_reset: after the cfg reset");
+      for (int n = 0; n < STREAMS; n++)
+        if (n != 2 && n != 3) begin
+          sink[n].allow_break(1'b0);
+          status_model[n].quiet = 1'b0;
+        end
+      status_model[3].quiet = 1'b0;
+    end
+
+    // the faults end, and every port shows its stream again
+    source[3].extra_line_request = 0;
+    ready_hold[2] = 1'b0;
+    starts[2] = sink[2].starts;
+    wait_start(2, starts[2], 6 * frame_cycles(2), "sticky_reset: port 2 released");
+    wait_frames(3, 2);
+    for (int n = 2; n < STREAMS; n++) begin
+      sink[n].allow_break(1'b0);
+      status_model[n].quiet = 1'b0;
+    end
+    for (int n = 0; n < STREAMS; n++)
+      wait_frames(n, 1);
+    write_one_clear(2, 32'h1 << STATUS_OVERFLOW);
+    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
+    expect_status(1, 1'b1, 1'b0, 1'b1, 1'b1, "sticky_reset: end");
+    expect_status(2, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
+    expect_status(3, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
+    check_ports(4'b1011, 2, "sticky_reset");
+  endtask
+
   // About twice each run's length, so a hang ends soon in gate simulation too
   function automatic longint run_limit(string name);
     case (name)
@@ -2780,6 +3446,8 @@
       "units": return 150000;
       "vblank", "vblank_burst", "no_video": return 200000;
       "live_writes": return 120000;
+      "restart": return 150000;
+      "sticky_reset": return 100000;
       default: return 40000;
     endcase
   endfunction
@@ -2793,6 +3461,8 @@
     int from;
     if (!$value$plusargs("test=%s", list))
       list = "workload";
+    if (!$value$plusargs("revision=%d", block_revision))
+      block_revision = 2;
     if ($value$plusargs("trace_port=%d", trace_port)) begin
       void'($value$plusargs("trace_from=%d", trace_from));
       if (!$value$plusargs("trace_cycles=%d", trace_cycles))
@@ -2837,8 +3507,11 @@
         "vblank_burst": run_vblank(1'b1);
         "no_video": run_no_video();
         "live_writes": run_live_writes();
+        "restart": run_restart();
+        "sticky_reset": run_sticky_reset();
         default: bench_error($sformatf("no run named %s", test_name));
       endcase
+      check_restart_end(test_name);
     end
     test_name = list;
     finish_run();
