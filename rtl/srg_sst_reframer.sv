// SST reframer of one stream. It starts on a frame-start word once the line buffer
// holds the setpoint, then runs its line and frame counters on the paces of the rate
// loop. A word pace releases a pixel word, which stays in the line buffer until the
// serializer sends it, and the pace after the last pixel releases BS with its VB-ID,
// MSA and packet flags. A line that does not begin with a line-start word, or a word
// missing when its pace comes, stops the stream, which then sends the idle pattern
// and starts again at the next frame-start word.
module srg_sst_reframer
  import srg_pkg::*;
(
  input  logic           clk,
  input  logic           rst_port,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           flush,

  // The loop fields of the settings belong to the rate loop.
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]    msa_misc,

  input  logic           rd_valid,
  input  logic [127:0]   rd_data,
  input  logic           rd_line_start,
  input  logic           rd_frame_start,
  output logic           rd_pop,
  output logic           rd_release,
  output logic           rd_rewind,
  input  logic           rd_next_valid,
  input  logic [9:0]     fill,

  input  logic           pkt_ready,
  input  logic [3:0]     pkt_ready_groups,
  output logic           pkt_next,
  input  logic           pkt_rd_valid,
  input  logic [63:0]    pkt_rd_data,

  input  logic           pace,
  input  logic [23:0]    mvid,

  output logic           running,
  input  logic           restart_clear,
  input  logic           cfg_rst,
  output logic           restart,
  output logic           line_tick,
  output logic           stalled,
  output logic           pace_enable,
  output logic           dn_beat,

  output logic           dn_valid,
  output logic [31:0]    dn_data,
  output logic [3:0]     dn_k,
  input  logic           dn_ready
);

  logic                   enable_q;
  logic                   fill_ready;
  logic                   discarded;
  logic                   stop_request;
  logic                   waiting;
  logic                   start;
  logic                   discard;
  logic                   halt;
  logic                   running_next;

  logic                   timing_clk;
  logic [14:0]            active_pairs;
  logic [14:0]            last_word_pair;
  logic [14:0]            last_pair;
  logic                   bpc10;

  logic                   horizontal_clk;
  logic [14:0]            pair_count;
  logic                   in_pixels;

  logic                   vertical_clk;
  logic [15:0]            active_lines_left;
  logic [15:0]            lines_left;
  logic                   msa_line;

  logic                   pace_taken;
  logic                   active_line;
  logic                   last_line;
  logic                   be_pace;
  logic                   word_pace;
  logic                   bs_pace;
  logic                   wrap_pace;
  logic                   frame_end;
  logic                   last_word;
  logic                   line_bad;
  logic                   underflow;
  logic                   packet_fetch;
  logic                   packet_free;

  logic                   word_load;
  logic                   bs_take;
  logic [9:0]             line_bits;
  logic                   line_complete;
  logic                   bs_valid;
  logic [3:0]             bs_flags;
  logic [3:0]             bs_head_flags;
  logic                   queue_full;

  logic [31:0]            group_data;
  logic [3:0]             group_k;
  logic                   room;

  // Settings taken every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      enable_q <= cfg.enable;
      fill_ready <= fill >= cfg.setpoint;
    end
  end

  // Start and stop. The fill compare is a cycle old, so a start waits for a cycle
  // without a discard, in which the fill cannot have dropped. Nothing starts or is
  // discarded while the line buffer takes back the released words.
  assign stop_request = flush | ~enable_q;
  assign waiting = ~running & ~stop_request & ~rd_rewind;
  assign start = waiting & rd_valid & rd_frame_start & fill_ready & ~discarded;
  assign discard = waiting & rd_valid & ~rd_frame_start;
  assign halt = running & (stop_request | line_bad | underflow);
  assign running_next = start | (running & ~halt);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      discarded <= 1'b0;
    end else begin
      running <= running_next;
      discarded <= discard;
    end
  end

  // RESTART: a running stream stopped by a bad first word or a missing word,
  // not by stop_request (ENABLE cleared or a flush). enable_q lags the ENABLE
  // setting by a cycle, so the setting itself is also required, and a stop in
  // the cycle in which ENABLE is written to 0 does not count.
  // The clear from the cfg side is high for one cfg_clk cycle; its copy, one
  // core cycle later, marks the core cycle that begins at the register edge,
  // when the decode has fallen. The copy follows the decode through a core
  // reset too. A cfg reset drops a write in flight, and its clear with it. A
  // stop in the cycle of a clear wins.
  logic restart_event;
  logic restart_clear_q;

  assign restart_event = running & halt & ~stop_request & cfg.enable;

  always_ff @(posedge clk) begin
    restart_clear_q <= restart_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= restart_event | (restart & ~(restart_clear_q & ~restart_clear & ~cfg_rst));
    end
  end

  // Pace events
  assign pace_taken = pace & running;
  assign active_line = active_lines_left != '0;
  assign last_line = lines_left[15:1] == '0;
  assign be_pace = pace_taken & active_line & (pair_count == '0);
  assign word_pace = pace_taken & in_pixels & pair_count[0];
  assign bs_pace = pace_taken & (pair_count == active_pairs);
  assign wrap_pace = pace_taken & (pair_count == last_pair);
  assign frame_end = wrap_pace & last_line;

  assign last_word = pair_count == last_word_pair;

  // A word pace needs a word in the line buffer behind those already released
  assign underflow = word_pace & ~rd_next_valid;
  assign packet_fetch = bs_pace & ~msa_line & pkt_ready & packet_free & ~halt;
  assign rd_release = (word_pace & rd_next_valid) | discard;
  assign rd_pop = word_load | discard;

  // Timing copy, taken at the start of each frame
  srg_clock_gate #(.DRIVE(1)) u_timing_gate (
    .clk         (clk),
    .enable      (start | frame_end | rst),
    .test_enable (scan_en),
    .gclk        (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    if (rst) begin
      active_pairs <= '0;
      last_word_pair <= '0;
      last_pair <= '0;
      bpc10 <= 1'b0;
    end else begin
      active_pairs <= cfg.h_active[15:1];
      last_word_pair <= cfg.h_active[15:1] - 15'd1;
      last_pair <= cfg.h_total[15:1] - 15'd1;
      bpc10 <= cfg.bpc10;
    end
  end

  // Horizontal counter in pixel pairs
  srg_clock_gate #(.DRIVE(1)) u_horizontal_gate (
    .clk         (clk),
    .enable      (start | pace_taken | rst),
    .test_enable (scan_en),
    .gclk        (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    if (rst || start) begin
      pair_count <= '0;
      in_pixels <= 1'b0;
    end else begin
      if (wrap_pace) begin
        pair_count <= '0;
      end else begin
        pair_count <= pair_count + 15'd1;
      end
      if (be_pace) begin
        in_pixels <= 1'b1;
      end else if (bs_pace) begin
        in_pixels <= 1'b0;
      end
    end
  end

  // Vertical counters, counting down the active lines and all lines of the frame
  srg_clock_gate #(.DRIVE(2)) u_vertical_gate (
    .clk         (clk),
    .enable      (start | wrap_pace | rst),
    .test_enable (scan_en),
    .gclk        (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    if (rst) begin
      active_lines_left <= '0;
      lines_left <= '0;
      msa_line <= 1'b0;
    end else if (start || last_line) begin
      active_lines_left <= cfg.v_active;
      lines_left <= cfg.v_total;
      msa_line <= 1'b0;
    end else begin
      active_lines_left <= active_lines_left - 16'(active_line);
      lines_left <= lines_left - 16'd1;
      msa_line <= active_lines_left == 16'd1;
    end
  end

  // Release queue. BS carries {frame end, VB-ID vertical blanking, MSA, packet}.
  assign bs_flags = {last_line, active_lines_left[15:1] == '0, msa_line, packet_fetch};

  srg_output_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (halt),
    .bpc10         (bpc10),
    .word_release  (word_pace),
    .word_last     (last_word),
    .bs_release    (bs_pace),
    .bs_flags      (bs_flags),
    .word_load     (word_load),
    .bs_take       (bs_take),
    .line_bits     (line_bits),
    .line_complete (line_complete),
    .bs_valid      (bs_valid),
    .bs_head_flags (bs_head_flags),
    .full          (queue_full)
  );

  // Paces stop only when the serializer falls behind by more than the queue holds, so
  // every cycle without a pace enable while running is a stall for the loop. A pace
  // enabled now lands two cycles later, and the queue keeps room for the two paces
  // that can still come before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pace_enable <= 1'b0;
      stalled <= 1'b0;
      line_tick <= 1'b0;
      rd_rewind <= 1'b0;
    end else begin
      pace_enable <= running_next & ~queue_full;
      stalled <= running_next & queue_full;
      line_tick <= be_pace & ~halt;
      rd_rewind <= halt;
    end
  end

  // Serializer and skid buffer
  srg_group_serializer u_serializer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .halt                (halt),
    .bpc10               (bpc10),
    .cfg                 (cfg),
    .msa_misc            (msa_misc),
    .mvid                (mvid),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_line_start       (rd_line_start),
    .rd_frame_start      (rd_frame_start),
    .load                (word_load),
    .line_bits           (line_bits),
    .line_complete       (line_complete),
    .bs_valid            (bs_valid),
    .bs_frame_end        (bs_head_flags[3]),
    .bs_vblank           (bs_head_flags[2]),
    .bs_msa              (bs_head_flags[1]),
    .bs_packet           (bs_head_flags[0]),
    .bs_take             (bs_take),
    .line_bad            (line_bad),
    .packet_fetch        (packet_fetch),
    .packet_fetch_groups (pkt_ready_groups),
    .packet_free         (packet_free),
    .pkt_next            (pkt_next),
    .pkt_rd_valid        (pkt_rd_valid),
    .pkt_rd_data         (pkt_rd_data),
    .room                (room),
    .group_data          (group_data),
    .group_k             (group_k)
  );

  srg_output_skid u_skid (
    .clk        (clk),
    .rst_port   (rst_port),
    .rst        (rst),
    .group_data (group_data),
    .group_k    (group_k),
    .room       (room),
    .dn_valid   (dn_valid),
    .dn_data    (dn_data),
    .dn_k       (dn_k),
    .dn_ready   (dn_ready),
    .dn_beat    (dn_beat)
  );

endmodule
