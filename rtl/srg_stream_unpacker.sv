// Stream unpacker. The slots of each beat that belong to the stream are packed
// into the symbol FIFO, and W/4 groups a cycle leave it for the parser, which
// follows the line pattern and hands pixel groups to the packer, packet groups to
// the stager and MSA groups to the capture. A word leaves on wr_valid five cycles
// after the group that completes it left the FIFO. An overflow from the line
// buffer, or a disabled stream, flushes the path, and words and packets stay off
// until the next frame start.
module srg_stream_unpacker
  import srg_pkg::*;
#(
  parameter int W = 4
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // Only the enable, the pixel depth and the vertical and active sizes act here
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]     clear_toggle,
  input  logic           cfg_rst,
  input  logic           gap,

  input  logic           beat_valid,
  input  logic [127:0]   beat_data,
  // Groups are classified by lane 0, so only the lane 0 flags are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    beat_k,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]     beat_mask,

  output logic [1:0]     wr_valid,
  output logic [255:0]   wr_data,
  output logic [1:0]     wr_line_start,
  output logic [1:0]     wr_frame_start,

  output logic           pkt_valid,
  output logic [63:0]    pkt_data,
  output logic           pkt_last,
  output logic [3:0]     pkt_groups,
  output logic           pkt_drop,

  input  logic           overflow,
  output logic           flush,
  output logic           overflow_sticky,
  output logic           vmismatch_sticky,
  output logic           msa_seen,
  output logic [191:0]   msa
);

  localparam int GROUPS = W / 4;

  // W is a whole number of slots and at most one beat. W = 4 is legal too,
  // because its streams hold at most 16 slots, so the FIFO needs only 28 groups
  // for two joined bursts, fewer than the 36 of W = 8.
  if (W != 4 && W != 8 && W != 12 && W != 16) begin : g_width_check
    $error("srg_stream_unpacker: W must be 4, 8, 12 or 16, not %0d", W);
  end

  // Status clear from the cfg domain
  // The copy follows the toggle through a core reset too, so a reset never
  // reads as a clear. A cfg reset returns the toggles to 0 at its first cfg_clk
  // edge and lasts at least four cfg_clk cycles, so a change seen while the cfg
  // domain's rst_logic is high is the reset's, and is not a clear.
  logic [2:0] clear_seen;
  logic [2:0] clear;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = (clear_toggle ^ clear_seen) & {3{~cfg_rst}};

  // Flush
  logic overrun;
  logic overflow_event;
  logic flush_event;

  assign overflow_event = overflow | overrun;
  assign flush_event = overflow_event | ~cfg.enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      flush <= flush_event;
      overflow_sticky <= overflow_event | (overflow_sticky & ~clear[0]);
    end
  end

  // Symbol FIFO (U1)
  logic [3:0]                beat_control;
  logic [GROUPS-1:0]         read_valid;
  logic [32:0]               read_group [GROUPS];

  assign beat_control = {beat_k[12], beat_k[8], beat_k[4], beat_k[0]};

  srg_symbol_fifo #(.W(W)) u_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_control (beat_control),
    .beat_mask    (beat_mask),
    .read_valid   (read_valid),
    .read_group   (read_group)
  );

  // Gap in the stream. The groups still on their way through the FIFO when a gap
  // reaches its input came before it, so the parser forgets its line state only
  // once they have left. gap comes a cycle after the first beat from after the
  // gap, so that beat's groups are not counted among them. A second gap before
  // then drops the groups up to its own point, which saves a second count.
  logic [5:0]                fifo_groups;
  logic [2:0]                entering;
  logic [2:0]                entered;
  logic [2:0]                leaving;
  logic                      gap_pending;
  logic                      gap_hold;
  logic [5:0]                gap_ahead;
  logic                      pending_now;
  logic                      hold_now;
  logic [5:0]                ahead_now;
  logic [GROUPS-1:0]         group_gap;
  logic [GROUPS-1:0]         group_skip;
  logic [GROUPS:0]           left_before;

  always_comb begin
    entering = '0;
    for (int i = 0; i < 4; i++) begin
      entering = entering + 3'(beat_valid & beat_mask[i]);
    end
    leaving = '0;
    for (int j = 0; j < GROUPS; j++) begin
      leaving = leaving + 3'(read_valid[j]);
    end

    left_before = {read_valid, 1'b1};
    pending_now = gap | gap_pending;
    hold_now = gap_hold | (gap & gap_pending);
    ahead_now = gap ? fifo_groups - 6'(entered) : gap_ahead;
    for (int j = 0; j < GROUPS; j++) begin
      group_gap[j] = pending_now & (ahead_now == 6'(j)) & left_before[j];
      group_skip[j] = pending_now & hold_now & (ahead_now > 6'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_groups <= '0;
      entered <= '0;
      gap_pending <= 1'b0;
      gap_hold <= 1'b0;
      gap_ahead <= '0;
    end else begin
      fifo_groups <= fifo_groups + 6'(entering) - 6'(leaving);
      entered <= entering;
      gap_pending <= pending_now & (group_gap == '0);
      gap_hold <= hold_now & (group_gap == '0);
      gap_ahead <= ahead_now - 6'(leaving);
    end
  end

  // Parser (U2, U3)
  logic [31:0]               group_data [GROUPS];
  logic [GROUPS-1:0]         pixel;
  logic                      line_first;
  logic                      frame_first;
  logic [GROUPS-1:0]         packet_first;
  logic [GROUPS-1:0]         packet_more;
  logic [GROUPS-1:0]         packet_end;
  logic [GROUPS-1:0]         packet_abort;
  logic [GROUPS-1:0]         msa_write;
  logic [3:0]                msa_index [GROUPS];
  logic                      msa_commit;

  srg_stream_parser #(.W(W)) u_parser (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush_event),
    .in_valid     (read_valid),
    .in_group     (read_group),
    .in_gap       (group_gap),
    .in_skip      (group_skip),
    .group_data   (group_data),
    .pixel        (pixel),
    .line_first   (line_first),
    .frame_first  (frame_first),
    .packet_first (packet_first),
    .packet_more  (packet_more),
    .packet_end   (packet_end),
    .packet_abort (packet_abort),
    .msa_write    (msa_write),
    .msa_index    (msa_index),
    .msa_commit   (msa_commit)
  );

  // Pixel packer (U4, U5)
  srg_pixel_packer #(.W(W)) u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (flush_event),
    .bpc10          (cfg.bpc10),
    .pixel          (pixel),
    .pixel_data     (group_data),
    .line_first     (line_first),
    .frame_first    (frame_first),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_line_start  (wr_line_start),
    .wr_frame_start (wr_frame_start)
  );

  // Packet stager
  srg_packet_stager #(.W(W)) u_stager (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (flush_event),
    .packet_first (packet_first),
    .packet_more  (packet_more),
    .packet_end   (packet_end),
    .packet_abort (packet_abort),
    .group_data   (group_data),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_last     (pkt_last),
    .pkt_groups   (pkt_groups),
    .pkt_drop     (pkt_drop),
    .overrun      (overrun)
  );

  // MSA capture
  srg_msa_capture #(.W(W)) u_msa (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (clear[2:1]),
    .msa_write        (msa_write),
    .msa_index        (msa_index),
    .group_data       (group_data),
    .msa_commit       (msa_commit),
    .v_total          (cfg.v_total),
    .v_active         (cfg.v_active),
    .h_active         (cfg.h_active),
    .msa              (msa),
    .msa_seen         (msa_seen),
    .vmismatch_sticky (vmismatch_sticky)
  );

  // Word latency check, for simulation only. Every pixel group at the parser
  // output must be the group that left the FIFO three cycles before, and the words
  // that it completes must be on wr_valid two cycles later, five in all.
  logic [GROUPS-1:0]       check_valid [2];
  logic [32:0]             check_group [2][GROUPS];
  logic [15:0]             check_units;
  logic [15:0]             check_before;
  logic [15:0]             check_after;
  logic [1:0]              check_done;
  logic [1:0]              check_words [2];
  logic [1:0]              check_quiet;

  // Checks start once the reset has been seen, because registers from a random
  // start need not agree with each other. The initial value is for simulation.
  logic                    check_armed = 1'b0;

  always_comb begin
    logic [15:0] pixel_units;
    logic [15:0] arriving;
    pixel_units = cfg.bpc10 ? 16'd15 : 16'd12;
    arriving = '0;
    for (int j = 0; j < GROUPS; j++) begin
      arriving = arriving + 16'(pixel[j]);
    end
    check_before = line_first ? '0 : check_units;
    check_after = check_before + 16'(4) * arriving;
    check_done = 2'(check_after / pixel_units - check_before / pixel_units);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid[0] <= '0;
      check_valid[1] <= '0;
      for (int j = 0; j < GROUPS; j++) begin
        check_group[0][j] <= '0;
        check_group[1][j] <= '0;
      end
      check_units <= '0;
      check_words[0] <= '0;
      check_words[1] <= '0;
      check_quiet <= 2'd3;
      check_armed <= 1'b1;
    end else begin
      check_valid[0] <= read_valid;
      check_valid[1] <= check_valid[0];
      for (int j = 0; j < GROUPS; j++) begin
        check_group[0][j] <= read_group[j];
        check_group[1][j] <= check_group[0][j];
      end
      check_units <= check_after;
      check_words[0] <= check_done;
      check_words[1] <= check_words[0];
      check_quiet <= flush_event ? 2'd2 : check_quiet - 2'(check_quiet != 2'd0);

      if (check_armed) begin
        assert (fifo_groups >= 6'(leaving));
      end

      for (int j = 0; j < GROUPS; j++) begin
        if (pixel[j] && check_armed) begin
          assert (check_valid[1][j] && !check_group[1][j][32] && check_group[1][j][31:0] == group_data[j]);
        end
      end

      if (check_quiet == 2'd0 && check_armed) begin
        assert ({1'b0, wr_valid[0]} + {1'b0, wr_valid[1]} == check_words[1]);
      end
    end
  end

endmodule
