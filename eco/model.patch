diff -ru a/model/srg_model_pkg.sv b/model/srg_model_pkg.sv
--- a/model/srg_model_pkg.sv	2026-12-23 06:16:23.125740451 +0000
+++ b/model/srg_model_pkg.sv	2026-12-23 10:19:13.112646867 +0000
@@ -8,6 +8,14 @@
   localparam int FIFO_WRITE_STAGES = 2;
   localparam int WORD_STAGES = 6;
 
+  // ID of each revision
+  localparam logic [31:0] ID_REVISION_1 = 32'h5352_4701;
+  localparam logic [31:0] ID_REVISION_2 = 32'h5352_4702;
+
+  function automatic logic [31:0] block_id(int revision);
+    return revision == 1 ? ID_REVISION_1 : ID_REVISION_2;
+  endfunction
+
   typedef struct packed {
     logic [3:0]  k;
     logic [31:0] data;
@@ -311,6 +319,11 @@
     int credit;
     int no_video_request;
     int no_video_left;
+    int long_line_request;
+    int early_frame_request;
+    int extra_line_request;
+    bit extra_line_now;
+    bit early_frame_now;
     source_group_t pending[$];
 
     function new(int stream_index, video_t source_video, int first_frame);
@@ -322,6 +335,11 @@
       credit = 0;
       no_video_request = 0;
       no_video_left = 0;
+      long_line_request = 0;
+      early_frame_request = 0;
+      extra_line_request = 0;
+      extra_line_now = 1'b0;
+      early_frame_now = 1'b0;
     endfunction
 
     // One core cycle of source time
@@ -397,10 +415,25 @@
         push(data_group(blank_data(g)));
     endfunction
 
+    // Faults that stop a running stream for a bad first word, each once per frame requested: line 1 four
+    // pixels long (line 2 then starts on a word without line-start), a VB-ID with vertical blanking after
+    // line 1 (line 2 then starts a frame off line 0), or one active line more than V_ACTIVE (line 0 of the
+    // next frame then starts on a word without frame-start)
     function void build_line();
       int start;
       int used;
+      int active_lines;
+      bit vblank;
       start = pending.size();
+      if (line == 0) begin
+        extra_line_now = extra_line_request > 0;
+        if (extra_line_now)
+          extra_line_request--;
+        early_frame_now = early_frame_request > 0;
+        if (early_frame_now)
+          early_frame_request--;
+      end
+      active_lines = video.v_active + int'(extra_line_now);
 
       if (line == 0 && no_video_request > 0) begin
         no_video_left = no_video_request;
@@ -418,12 +451,18 @@
       end
 
       // active pixels
-      if (line < video.v_active) begin
+      if (line < active_lines) begin
         int unsigned pixels[];
         group_t groups[];
         bit word_end[];
-        pixels = new[video.h_active];
-        for (int x = 0; x < video.h_active; x++)
+        int width;
+        width = video.h_active;
+        if (line == 1 && long_line_request > 0) begin
+          width += 4;
+          long_line_request--;
+        end
+        pixels = new[width];
+        for (int x = 0; x < width; x++)
           pixels[x] = source_pixel(stream, frame, line, x, video.bpc10, video.ycbcr);
         pack_line(pixels, video.bpc10, groups, word_end);
         push(control_group(K_BE));
@@ -437,9 +476,9 @@
       end
 
       // blanking start, VB-ID, then Mvid and Maud bytes that the block ignores
+      vblank = line >= active_lines - 1 || (early_frame_now && line == 1);
       push(control_group(K_BS));
-      push(bytes_group(line >= video.v_active - 1, line >= video.v_active - 1, line >= video.v_active - 1,
-                       line >= video.v_active - 1));
+      push(bytes_group(vblank, vblank, vblank, vblank));
       push(bytes_group(video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0]));
       push(data_group(32'h0));
 
@@ -515,6 +554,8 @@
     int aborted_packets;
     group_t msa[6];
     bit msa_valid;
+    int long_line_frame;
+    int long_line_index;
 
     function new(int stream_index, int active_width, bit ten_bits);
       stream = stream_index;
@@ -530,6 +571,8 @@
       dropped_msa = 0;
       aborted_packets = 0;
       msa_valid = 1'b0;
+      long_line_frame = -1;
+      long_line_index = -1;
     endfunction
 
     function void end_line();
@@ -538,8 +581,15 @@
       unpack_line(line_groups, h_active, bpc10, pixels);
       record = new();
       record.pixels = pixels;
-      if (in_frame)
+      if (in_frame) begin
         frames[frames.size() - 1].lines.push_back(record);
+
+        // a line longer than H_ACTIVE, whose last word the next line finds at the head of the line buffer
+        if (line_groups.size() > pixel_groups(h_active, bpc10)) begin
+          long_line_frame = frames[frames.size() - 1].number;
+          long_line_index = frames[frames.size() - 1].lines.size() - 1;
+        end
+      end
       line_groups.delete();
     endfunction
 
@@ -659,6 +709,71 @@
     endfunction
   endclass
 
+  // Sticky status bits of one stream: OVERFLOW, VMISMATCH, MSA_SEEN and RESTART in their SN_STATUS positions.
+  // RESTART follows the stops seen at the port. A stop sets it unless the bench has marked a stop for ENABLE,
+  // a flush or a reset as possible (quiet). Revision 1 has no RESTART, and there a cfg reset clears each bit
+  // whose clear toggle stands at 1, which an odd number of writes of 1 since the last cfg reset leaves.
+  // Revision 2 keeps every bit through a cfg reset.
+  class status_reference;
+    int revision;
+    logic [4:0] sticky;
+    logic [4:0] toggle;
+    bit quiet;
+    int stops;
+    int restarts;
+
+    function new(int block_revision);
+      revision = block_revision;
+      sticky = '0;
+      toggle = '0;
+      quiet = 1'b0;
+      stops = 0;
+      restarts = 0;
+    endfunction
+
+    function logic [4:0] mask();
+      return revision == 1 ? 5'b01110 : 5'b11110;
+    endfunction
+
+    function bit restart();
+      return sticky[4];
+    endfunction
+
+    function void event_seen(int position);
+      sticky[position] = sticky[position] | mask()[position];
+    endfunction
+
+    function void stop_seen();
+      stops++;
+      if (!quiet) begin
+        restarts++;
+        event_seen(4);
+      end
+    endfunction
+
+    function void write_one_clear(logic [31:0] data);
+      sticky = sticky & ~(data[4:0] & mask());
+      toggle = toggle ^ (data[4:0] & 5'b01110);
+    endfunction
+
+    // A W1C that a cfg reset takes and drops clears nothing in revision 2. Revision 1 clears the bits it
+    // writes, because its toggles change at the write and again at the reset.
+    function void dropped_write(logic [31:0] data);
+      if (revision == 1)
+        sticky = sticky & ~(data[4:0] & mask());
+    endfunction
+
+    function void cfg_reset();
+      if (revision == 1)
+        sticky = sticky & ~toggle;
+      toggle = '0;
+    endfunction
+
+    function void core_reset();
+      sticky = '0;
+    endfunction
+  endclass
+
   // Symbol FIFO of one unpacker: groups in from the stream's slots, W/4 groups out a cycle
   class fifo_meter;
     typedef struct {
