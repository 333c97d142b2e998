// SRG stream regenerator: slot demultiplexer, four stream paths and the register block
module srg #(
  parameter int STREAM_SYMBOLS = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [127:0] up_data,
  input  logic [15:0]  up_k,

  output logic         dn0_valid,
  input  logic         dn0_ready,
  output logic [31:0]  dn0_data,
  output logic [3:0]   dn0_k,

  output logic         dn1_valid,
  input  logic         dn1_ready,
  output logic [31:0]  dn1_data,
  output logic [3:0]   dn1_k,

  output logic         dn2_valid,
  input  logic         dn2_ready,
  output logic [31:0]  dn2_data,
  output logic [3:0]   dn2_k,

  output logic         dn3_valid,
  input  logic         dn3_ready,
  output logic [31:0]  dn3_data,
  output logic [3:0]   dn3_k,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // The chains are stitched after synthesis, so the inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                          core_rst_port;
  logic                          core_rst_logic;
  logic                          cfg_rst_port;
  logic                          cfg_rst_logic;

  logic [191:0]                  pending_table;
  logic                          table_load_toggle;
  srg_pkg::stream_config_t [3:0] stream_cfg;
  logic [3:0][2:0]               clear_toggle;
  logic [3:0]                    restart_clear;
  logic [3:0]                    restart;
  logic [191:0]                  active_table;
  logic                          mtp_locked;
  srg_pkg::stream_status_t [3:0] stream_status;
  logic [3:0]                    streams_enabled;
  logic [3:0]                    stream_gap;

  logic [3:0]                    st_valid;
  logic [3:0][127:0]             st_data;
  logic [3:0][15:0]              st_k;
  logic [3:0][3:0]               st_mask;

  logic [3:0]                    dn_valid;
  logic [3:0]                    dn_ready;
  logic [3:0][31:0]              dn_data;
  logic [3:0][3:0]               dn_k;

  // Resets
  srg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_port  (core_rst_port),
    .rst_logic (core_rst_logic)
  );

  srg_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .rst_port  (cfg_rst_port),
    .rst_logic (cfg_rst_logic)
  );

  // Registers
  srg_regs #(.W(STREAM_SYMBOLS)) u_regs (
    .clk               (cfg_clk),
    .rst_port          (cfg_rst_port),
    .rst               (cfg_rst_logic),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .pending_table     (pending_table),
    .table_load_toggle (table_load_toggle),
    .cfg               (stream_cfg),
    .clear_toggle      (clear_toggle),
    .restart_clear     (restart_clear),
    .active_table      (active_table),
    .mtp_locked        (mtp_locked),
    .status            (stream_status),
    .restart           (restart)
  );

  // Slot demultiplexer
  srg_slot_demux u_demux (
    .clk               (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst_logic),
    .scan_en           (scan_en),
    .up_valid          (up_valid),
    .up_data           (up_data),
    .up_k              (up_k),
    .up_ready          (up_ready),
    .pending_table     (pending_table),
    .table_load_toggle (table_load_toggle),
    .streams_enabled   (streams_enabled),
    .table_clear       (cfg_rst_logic),
    .active_table      (active_table),
    .mtp_locked        (mtp_locked),
    .st_valid          (st_valid),
    .st_data           (st_data),
    .st_k              (st_k),
    .st_mask           (st_mask)
  );

  // Gaps in each stream's groups. A stream's parser must forget its line state
  // wherever its groups can have been cut: the demultiplexer drops two beats in a
  // row, its slots are cleared with the table, a TABLE_LOAD is carried out, or an
  // ACT load gives slots to a stream that had none or takes all of them. A single
  // dropped beat is a framing slip, an extra beat ahead of a header, and an ACT
  // that moves a stream keeps it whole, because the source moves it at the same
  // MTP. A TABLE_LOAD cuts every stream, since every stream is disabled then, and
  // a compare of the two tables would gather 384 wires in one spot.
  // gap_seen marks the first cycle whose beat can carry the stream's groups from
  // after the cut, and stream_gap is its registered copy, which keeps the table's
  // wide reductions off the paths into the stream stripes.
  logic [3:0][63:1] active_member;
  logic [3:0]       has_slots;
  logic             load_seen;
  logic             command_load;
  logic             beat_seen;
  logic             beat_judged;
  logic             beat_dropped;
  logic             drop_run;
  logic             table_clear_q;
  logic [3:0]       has_slots_q;
  logic [3:0]       clear_gap;
  logic [2:0]       command_gap;
  logic [3:0]       gap_seen;

  for (genvar n = 0; n < 4; n++) begin : g_member
    for (genvar e = 1; e < 64; e++) begin : g_entry
      assign active_member[n][e] = active_table[3*e + 2] & (active_table[3*e +: 2] == 2'(n));
    end

    assign has_slots[n] = active_member[n] != '0;
  end

  // The same command decode as the demultiplexer's, which loads at the next edge.
  // Its lookup stays a beat stale, so the new slots reach the stream two cycles later.
  always_ff @(posedge core_clk) begin
    load_seen <= table_load_toggle;
  end

  assign command_load = (table_load_toggle != load_seen) & (streams_enabled == 4'd0);

  // A beat is dropped when it reaches no stream, which st_valid shows a cycle
  // after the demultiplexer's input register takes it. A table clear takes effect
  // at the stream a cycle after the table itself.
  assign beat_dropped = beat_judged & ~st_valid[0];

  always_ff @(posedge core_clk) begin
    if (core_rst_logic) begin
      beat_seen <= 1'b0;
      beat_judged <= 1'b0;
      drop_run <= 1'b0;
      table_clear_q <= 1'b0;
      has_slots_q <= '0;
      clear_gap <= '0;
      command_gap <= '0;
      stream_gap <= '0;
    end else begin
      beat_seen <= up_valid & up_ready;
      beat_judged <= beat_seen;
      if (beat_judged) begin
        drop_run <= beat_dropped;
      end
      table_clear_q <= cfg_rst_logic;
      has_slots_q <= has_slots;
      clear_gap <= has_slots_q & ~has_slots & {4{table_clear_q}};
      command_gap <= {command_gap[1:0], command_load};
      stream_gap <= gap_seen;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_gap
    assign gap_seen[n] = (beat_dropped & drop_run) | ((has_slots[n] ^ has_slots_q[n]) & ~table_clear_q)
                         | clear_gap[n] | command_gap[2];
  end

  // Stream paths
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic [1:0]   wr_valid;
    logic [255:0] wr_data;
    logic [1:0]   wr_line_start;
    logic [1:0]   wr_frame_start;
    logic         pkt_valid;
    logic [63:0]  pkt_data;
    logic         pkt_last;
    logic [3:0]   pkt_groups;
    logic         pkt_drop;
    logic         overflow;
    logic         flush;
    logic         overflow_sticky;
    logic         vmismatch_sticky;
    logic         msa_seen;
    logic [191:0] msa;

    logic         rd_valid;
    logic [127:0] rd_data;
    logic         rd_line_start;
    logic         rd_frame_start;
    logic         rd_pop;
    logic         rd_release;
    logic         rd_rewind;
    logic         rd_next_valid;
    logic [9:0]   fill;
    logic         pkt_ready;
    logic [3:0]   pkt_ready_groups;
    logic         pkt_next;
    logic         pkt_rd_valid;
    logic [63:0]  pkt_rd_data;

    logic         pace;
    logic [23:0]  mvid;
    logic [31:0]  increment;
    logic         running;
    logic         line_tick;
    logic         stalled;
    logic         pace_enable;
    logic         dn_beat;
    logic [15:0]  msa_misc;

    srg_stream_unpacker #(.W(STREAM_SYMBOLS)) u_unpacker (
      .clk              (core_clk),
      .rst              (core_rst_logic),
      .scan_en          (scan_en),
      .cfg              (stream_cfg[s]),
      .clear_toggle     (clear_toggle[s]),
      .cfg_rst          (cfg_rst_logic),
      .gap              (stream_gap[s]),
      .beat_valid       (st_valid[s]),
      .beat_data        (st_data[s]),
      .beat_k           (st_k[s]),
      .beat_mask        (st_mask[s]),
      .wr_valid         (wr_valid),
      .wr_data          (wr_data),
      .wr_line_start    (wr_line_start),
      .wr_frame_start   (wr_frame_start),
      .pkt_valid        (pkt_valid),
      .pkt_data         (pkt_data),
      .pkt_last         (pkt_last),
      .pkt_groups       (pkt_groups),
      .pkt_drop         (pkt_drop),
      .overflow         (overflow),
      .flush            (flush),
      .overflow_sticky  (overflow_sticky),
      .vmismatch_sticky (vmismatch_sticky),
      .msa_seen         (msa_seen),
      .msa              (msa)
    );

    srg_line_buffer u_line_buffer (
      .clk              (core_clk),
      .rst              (core_rst_logic),
      .scan_en          (scan_en),
      .flush            (flush),
      .wr_valid         (wr_valid),
      .wr_data          (wr_data),
      .wr_line_start    (wr_line_start),
      .wr_frame_start   (wr_frame_start),
      .pkt_valid        (pkt_valid),
      .pkt_data         (pkt_data),
      .pkt_last         (pkt_last),
      .pkt_groups       (pkt_groups),
      .pkt_drop         (pkt_drop),
      .overflow         (overflow),
      .rd_valid         (rd_valid),
      .rd_data          (rd_data),
      .rd_line_start    (rd_line_start),
      .rd_frame_start   (rd_frame_start),
      .rd_pop           (rd_pop),
      .rd_release       (rd_release),
      .rd_rewind        (rd_rewind),
      .rd_next_valid    (rd_next_valid),
      .fill             (fill),
      .pkt_ready        (pkt_ready),
      .pkt_ready_groups (pkt_ready_groups),
      .pkt_next         (pkt_next),
      .pkt_rd_valid     (pkt_rd_valid),
      .pkt_rd_data      (pkt_rd_data)
    );

    srg_rate_loop u_rate_loop (
      .clk              (core_clk),
      .rst              (core_rst_logic),
      .flush            (flush),
      .cfg              (stream_cfg[s]),
      .fill             (fill),
      .running          (running),
      .line_tick        (line_tick),
      .stalled          (stalled),
      .pace_enable      (pace_enable),
      .dn_beat          (dn_beat),
      .pace             (pace),
      .mvid             (mvid),
      .increment        (increment)
    );

    assign streams_enabled[s] = stream_cfg[s].enable;

    // MISC1 and MISC0, bits 31:24 of SN_MSA1 and SN_MSA0
    assign msa_misc = {msa[63:56], msa[31:24]};

    srg_sst_reframer u_reframer (
      .clk              (core_clk),
      .rst_port         (core_rst_port),
      .rst              (core_rst_logic),
      .scan_en          (scan_en),
      .flush            (flush),
      .cfg              (stream_cfg[s]),
      .msa_misc         (msa_misc),
      .rd_valid         (rd_valid),
      .rd_data          (rd_data),
      .rd_line_start    (rd_line_start),
      .rd_frame_start   (rd_frame_start),
      .rd_pop           (rd_pop),
      .rd_release       (rd_release),
      .rd_rewind        (rd_rewind),
      .rd_next_valid    (rd_next_valid),
      .fill             (fill),
      .pkt_ready        (pkt_ready),
      .pkt_ready_groups (pkt_ready_groups),
      .pkt_next         (pkt_next),
      .pkt_rd_valid     (pkt_rd_valid),
      .pkt_rd_data      (pkt_rd_data),
      .pace             (pace),
      .mvid             (mvid),
      .running          (running),
      .restart_clear    (restart_clear[s]),
      .cfg_rst          (cfg_rst_logic),
      .restart          (restart[s]),
      .line_tick        (line_tick),
      .stalled          (stalled),
      .pace_enable      (pace_enable),
      .dn_beat          (dn_beat),
      .dn_valid         (dn_valid[s]),
      .dn_data          (dn_data[s]),
      .dn_k             (dn_k[s]),
      .dn_ready         (dn_ready[s])
    );

    // Status record, in the field order of stream_status_t
    assign stream_status[s] = {
      running,
      overflow_sticky,
      vmismatch_sticky,
      msa_seen,
      mvid,
      increment,
      fill,
      msa
    };
  end

  // Downstream ports
  assign dn0_valid = dn_valid[0];
  assign dn0_data = dn_data[0];
  assign dn0_k = dn_k[0];
  assign dn1_valid = dn_valid[1];
  assign dn1_data = dn_data[1];
  assign dn1_k = dn_k[1];
  assign dn2_valid = dn_valid[2];
  assign dn2_data = dn_data[2];
  assign dn2_k = dn_k[2];
  assign dn3_valid = dn_valid[3];
  assign dn3_data = dn_data[3];
  assign dn3_k = dn_k[3];
  assign dn_ready = {dn3_ready, dn2_ready, dn1_ready, dn0_ready};

  assign scan_out = '0;

endmodule
