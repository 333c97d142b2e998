// Top-level testbench of the SRG block
module srg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import srg_pkg::*;
  import srg_model_pkg::*;
  import srg_bench_pkg::*;

  localparam int STREAM_SYMBOLS = 4;
  localparam int STREAMS = 4;
  localparam int KP_SHIFT = 20;
  localparam int KI_SHIFT = 14;

  // Clocks and resets
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Ports
  logic         up_valid = 1'b0;
  logic         up_ready;
  logic [127:0] up_data = '0;
  logic [15:0]  up_k = '0;
  logic         dn_valid [STREAMS];
  logic         dn_ready [STREAMS] = '{default: 1'b0};
  logic [31:0]  dn_data [STREAMS];
  logic [3:0]   dn_k [STREAMS];
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  srg dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_data       (up_data),
    .up_k          (up_k),
    .dn0_valid     (dn_valid[0]),
    .dn0_ready     (dn_ready[0]),
    .dn0_data      (dn_data[0]),
    .dn0_k         (dn_k[0]),
    .dn1_valid     (dn_valid[1]),
    .dn1_ready     (dn_ready[1]),
    .dn1_data      (dn_data[1]),
    .dn1_k         (dn_k[1]),
    .dn2_valid     (dn_valid[2]),
    .dn2_ready     (dn_ready[2]),
    .dn2_data      (dn_data[2]),
    .dn2_k         (dn_k[2]),
    .dn3_valid     (dn_valid[3]),
    .dn3_ready     (dn_ready[3]),
    .dn3_data      (dn_data[3]),
    .dn3_k         (dn_k[3]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Model of the four streams
  stream_source    source [STREAMS];
  stream_reference reference [STREAMS];
  fifo_meter       meter [STREAMS];
  status_reference status_model [STREAMS];
  port_sink        sink [STREAMS];
  video_t          video [STREAMS];
  setting_t        setting [STREAMS];

  // Payload table: the stream of each slot, and whether the slot carries that stream's groups or only VCPF
  int table_stream [64];
  bit table_data [64];
  int plan_stream [64];
  bit plan_data [64];

  // Upstream driver
  bit          driver_on = 1'b0;
  bit          gaps_on = 1'b0;
  int          gap_request = 0;
  int unsigned gap_state = 32'h1234_5678;
  int          mtp_beat = 0;
  bit          beat_pending = 1'b0;
  logic [127:0] beat_data = '0;
  logic [15:0] beat_k = '0;
  int          beat_number = 0;
  int          beat_owner [4];
  source_group_t beat_group [4];
  bit          beat_loads = 1'b0;
  bit          beat_act = 1'b0;
  bit          beat_header = 1'b0;
  int          act_request = 0;
  bit          slip_request = 1'b0;
  int          slips_done = 0;
  int          act_left = 0;
  int          act_run = 0;
  bit          load_at_next_mtp = 1'b0;
  bit          last_header_act = 1'b0;
  int          act_done = 0;
  int          loads_done = 0;
  longint      load_edge = 0;
  longint      act_first_edge = 0;
  bit          source_paused [STREAMS] = '{default: 1'b0};
  bit          pause_request [STREAMS] = '{default: 1'b0};
  bit          resume_at_next_mtp = 1'b0;
  longint      msa_end_edge [STREAMS] = '{default: 0};
  int          msa_end_count [STREAMS] = '{default: 0};
  longint      core_edge = 0;
  longint      beats_accepted = 0;
  bit          measuring = 1'b0;
  longint      measure_cycles = 0;
  longint      measure_beats = 0;
  longint      measure_idle = 0;

  // Downstream ready patterns: ready_num of every ready_den cycles, or held low
  int          ready_num [STREAMS] = '{default: 1};
  int          ready_den [STREAMS] = '{default: 1};
  int          ready_credit [STREAMS] = '{default: 0};
  bit          ready_hold [STREAMS] = '{default: 1'b0};
  bit          ready_burst [STREAMS] = '{default: 1'b0};
  bit          ready_random [STREAMS] = '{default: 1'b0};
  int unsigned ready_state [STREAMS] = '{32'h0000_1111, 32'h0000_2222, 32'h0000_3333, 32'h0000_4444};
  longint      dn_beats [STREAMS] = '{default: 0};
  longint      be_edge [STREAMS] = '{default: 0};
  int          be_line [STREAMS] = '{default: 0};
  longint      be_count [STREAMS] = '{default: 0};

  // Port monitor: a group offered and not taken stays on the port unchanged
  bit          port_waiting [STREAMS] = '{default: 1'b0};
  logic [31:0] port_data [STREAMS];
  logic [3:0]  port_k [STREAMS];
  longint      port_waits [STREAMS] = '{default: 0};
  longint      port_cycles [STREAMS] = '{default: 0};

  // Groups taken at a port while a run records them
  bit          record_on [STREAMS] = '{default: 1'b0};
  group_t      record_groups [STREAMS][$];

  // Stops seen at the port: the idle VB-ID after a BE, and the edge that took its BS
  bit          port_video [STREAMS] = '{default: 1'b0};
  bit          port_after_bs [STREAMS] = '{default: 1'b0};
  longint      port_bs_edge [STREAMS] = '{default: 0};
  longint      stop_bs_edge [STREAMS] = '{default: 0};

  // BE at the port after the sink took it: its edge, the edge of the BE before, its line and frame
  longint      shown_be_edge [STREAMS] = '{default: 0};
  longint      shown_be_before [STREAMS] = '{default: 0};
  int          shown_be_line [STREAMS] = '{default: -1};
  int          shown_be_frame [STREAMS] = '{default: -1};
  longint      shown_be_count [STREAMS] = '{default: 0};

  // AXI monitor: handshakes counted since the last cfg reset
  longint      axi_addresses = 0;
  longint      axi_data = 0;
  longint      axi_responses = 0;
  longint      axi_reads = 0;
  longint      axi_read_data = 0;
  longint      axi_held_responses = 0;
  longint      axi_held_read_data = 0;
  bit          axi_b_waiting = 1'b0;
  bit          axi_r_waiting = 1'b0;
  logic [31:0] axi_r_value;
  bit          axi_ready_held = 1'b0;
  semaphore    axi_port = new(1);

  // Reset monitors
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  bit          core_reset_seen = 1'b0;
  bit          core_acted = 1'b0;
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_reset_seen = 1'b0;
  typedef enum {RESET_IDLE, RESET_ARMED, RESET_HELD, RESET_DONE} reset_step_t;
  reset_step_t core_reset_step = RESET_IDLE;
  int          core_reset_length = 12;
  int          core_reset_count = 0;
  int          held_beat_number = -1;
  longint      first_beat_after_reset = 0;

  string test_name;
  int trace_port = -1;
  longint trace_from = 0;
  longint trace_cycles = 0;

  function automatic longint edge_of_time(realtime t);
    return longint'((t - period_ns / 2.0) / period_ns + 0.5) + 1;
  endfunction

  // Source timing of the four streams
  function automatic video_t make_video(int n, bit bpc10, bit ycbcr, int h_active, int v_active, int v_total, int h_total,
                                        int line_cycles);
    video_t v;
    v.bpc10 = bpc10;
    v.ycbcr = ycbcr;
    v.h_active = h_active;
    v.h_total = h_total;
    v.h_start = (h_total - h_active) / 2 + 4;
    v.h_sync = (h_total - h_active) / 4;
    v.h_polarity = n[0];
    v.v_active = v_active;
    v.v_total = v_total;
    v.v_start = v_total - v_active - 1;
    v.v_sync = 1;
    v.v_polarity = n[1];
    v.line_groups = line_cycles / 2;
    v.line_cycles = line_cycles;
    v.packet_period = 2;
    v.bad_packets = 1'b0;
    v.blank_noise = 1'b0;
    v.msa_v_total = v_total;
    v.source_mvid = 24'h010000 + n * 24'h1111;
    return v;
  endfunction

  function automatic void default_videos();
    video[0] = make_video(0, 1'b0, 1'b0, 64, 5, 8, 96, 160);
    video[1] = make_video(1, 1'b1, 1'b0, 48, 4, 7, 80, 144);
    video[2] = make_video(2, 1'b0, 1'b1, 40, 6, 8, 64, 112);
    video[3] = make_video(3, 1'b1, 1'b1, 36, 4, 6, 56, 112);
    for (int n = 0; n < STREAMS; n++)
      setting[n] = setting_from_video(video[n], video[n].h_active / 4 * 5 / 2, KP_SHIFT, KI_SHIFT);
  endfunction

  function automatic void clear_plan();
    for (int s = 0; s < 64; s++) begin
      plan_stream[s] = -1;
      plan_data[s] = 1'b0;
    end
  endfunction

  function automatic void plan_slots(int n, int first, int last, bit data = 1'b1);
    for (int s = first; s <= last; s++) begin
      plan_stream[s] = n;
      plan_data[s] = data;
    end
  endfunction

  function automatic void use_plan();
    for (int s = 0; s < 64; s++) begin
      table_stream[s] = plan_stream[s];
      table_data[s] = plan_data[s];
    end
  endfunction

  function automatic logic [31:0] plan_word(int j);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8; i++)
      if (plan_stream[8 * j + i] >= 0 && 8 * j + i != 0)
        value[4 * i +: 3] = {1'b1, 2'(plan_stream[8 * j + i])};
    return value;
  endfunction

  function automatic logic [31:0] table_word(int j);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8; i++)
      if (table_stream[8 * j + i] >= 0 && 8 * j + i != 0)
        value[4 * i +: 3] = {1'b1, 2'(table_stream[8 * j + i])};
    return value;
  endfunction

  // One MTP beat: header in slot 0, each slot from its stream's source or VCPF
  function automatic void build_beat();
    logic [7:0] header;
    // a framing slip: one beat of no stream where a header is due, then the MTP starts a beat later
    if (mtp_beat == 0 && slip_request) begin
      slip_request = 1'b0;
      slips_done++;
      for (int j = 0; j < 4; j++) begin
        beat_owner[j] = -1;
        beat_group[j].group = j == 0 ? data_group(32'h0) : control_group(K_VCPF);
        beat_group[j].word_end = 1'b0;
        beat_group[j].msa_end = 1'b0;
        beat_data[32 * j +: 32] = beat_group[j].group.data;
        beat_k[4 * j +: 4] = beat_group[j].group.k;
      end
      beat_loads = 1'b0;
      beat_act = 1'b0;
      beat_header = 1'b0;
      beat_number = -1;
      beat_pending = 1'b1;
      return;
    end
    header = K_MTPH;
    beat_loads = 1'b0;
    beat_act = 1'b0;
    beat_header = mtp_beat == 0;
    if (mtp_beat == 0) begin
      if (load_at_next_mtp) begin
        for (int s = 0; s < 64; s++) begin
          table_stream[s] = plan_stream[s];
          table_data[s] = plan_data[s];
        end
        load_at_next_mtp = 1'b0;
        beat_loads = 1'b1;
      end
      if (resume_at_next_mtp) begin
        for (int n = 0; n < STREAMS; n++)
          source_paused[n] = 1'b0;
        resume_at_next_mtp = 1'b0;
      end
      if (act_request > 0 && act_left == 0) begin
        act_left = act_request;
        act_request = 0;
      end
      if (act_left > 0) begin
        header = K_ACT;
        beat_act = 1'b1;
        act_left--;
        act_run++;
        if (act_left == 0 && act_run >= 4)
          load_at_next_mtp = 1'b1;
      end else begin
        act_run = 0;
      end
    end

    for (int j = 0; j < 4; j++) begin
      int slot;
      int owner;
      source_group_t item;
      slot = 4 * mtp_beat + j;
      item.group = control_group(K_VCPF);
      item.word_end = 1'b0;
      item.msa_end = 1'b0;
      owner = -1;
      if (slot == 0) begin
        item.group = control_group(header);
      end else begin
        owner = table_stream[slot];
        if (owner >= 0 && table_data[slot]) begin
          if (pause_request[owner] && source[owner].pending.size() == 0 &&
              source[owner].line == source[owner].video.v_total - 1) begin
            pause_request[owner] = 1'b0;
            source_paused[owner] = 1'b1;
          end
          if (!source_paused[owner])
            item = source[owner].next_slot();
        end
      end
      beat_owner[j] = owner;
      beat_group[j] = item;
      beat_data[32 * j +: 32] = item.group.data;
      beat_k[4 * j +: 4] = item.group.k;
    end
    beat_number = mtp_beat;
    beat_pending = 1'b1;
    mtp_beat = (mtp_beat + 1) % 16;
  endfunction

  // The beat was taken at this edge: the model follows every stream's groups
  function automatic void accept_beat();
    int count [STREAMS];
    bit ends [STREAMS][4];
    for (int n = 0; n < STREAMS; n++) begin
      count[n] = 0;
      for (int g = 0; g < 4; g++)
        ends[n][g] = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      int owner;
      owner = beat_owner[j];
      if (owner >= 0) begin
        reference[owner].take(beat_group[j].group);
        ends[owner][count[owner]] = beat_group[j].word_end;
        count[owner]++;
        if (beat_group[j].msa_end) begin
          msa_end_edge[owner] = core_edge;
          msa_end_count[owner]++;
        end
      end
    end
    for (int n = 0; n < STREAMS; n++)
      if (meter[n] != null)
        meter[n].step(core_edge, count[n], ends[n]);
    if (beat_loads) begin
      load_edge = core_edge;
      loads_done++;
    end
    if (beat_header) begin
      if (beat_act && !last_header_act)
        act_first_edge = core_edge;
      if (!beat_act && last_header_act)
        act_done++;
      last_header_act = beat_act;
    end
    if (core_reset_step == RESET_DONE && held_beat_number < 0) begin
      held_beat_number = beat_number;
      first_beat_after_reset = core_edge;
    end
    beats_accepted++;
    beat_pending = 1'b0;
  endfunction

  function automatic void meters_idle();
    bit none [4];
    for (int g = 0; g < 4; g++)
      none[g] = 1'b0;
    for (int n = 0; n < STREAMS; n++)
      if (meter[n] != null)
        meter[n].step(core_edge, 0, none);
  endfunction

  function automatic bit gap_now();
    if (gap_request > 0 && beat_pending) begin
      gap_request--;
      return 1'b1;
    end
    if (!gaps_on)
      return 1'b0;
    gap_state = gap_state * 32'd1664525 + 32'd1013904223;
    return gap_state[31:28] == 4'hF;
  endfunction

  function automatic bit next_ready(int n);
    if (ready_hold[n])
      return 1'b0;
    if (ready_random[n]) begin
      ready_state[n] = ready_state[n] * 32'd1103515245 + 32'd12345;
      return (ready_state[n] >> 8) % ready_den[n] < ready_num[n];
    end
    if (ready_num[n] >= ready_den[n])
      return 1'b1;
    if (ready_burst[n]) begin
      ready_credit[n] = (ready_credit[n] + 1) % ready_den[n];
      return ready_credit[n] >= ready_den[n] - ready_num[n];
    end
    ready_credit[n] += ready_num[n];
    if (ready_credit[n] >= ready_den[n]) begin
      ready_credit[n] -= ready_den[n];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Port handshakes around a core reset: closed from the fourth edge after assertion to the third after release
  function automatic void core_port_checks();
    bit closed;
    bit open;
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!core_reset_seen)
      return;
    if (core_low_edges >= 4)
      core_acted = 1'b1;
    if (core_low_edges == 4)
      for (int n = 0; n < STREAMS; n++) begin
        if (sink[n] != null)
          sink[n].port_reset();
        if (status_model[n] != null)
          status_model[n].core_reset();
        port_video[n] = 1'b0;
        port_after_bs[n] = 1'b0;
      end
    closed = core_low_edges >= 4 || (core_rst_n === 1'b1 && core_high_edges <= 3);
    open = core_rst_n === 1'b1 && core_high_edges >= 4;
    if (closed && up_ready !== 1'b0)
      bench_error($sformatf("up_ready is %b while the core domain is in reset", up_ready));
    if (open && up_ready !== 1'b1)
      bench_error($sformatf("up_ready is %b outside the core reset", up_ready));
    for (int n = 0; n < STREAMS; n++) begin
      if (closed && dn_valid[n] !== 1'b0)
        bench_error($sformatf("dn%0d_valid is %b while the core domain is in reset", n, dn_valid[n]));
      if (open && dn_valid[n] !== 1'b1)
        bench_error($sformatf("dn%0d_valid is %b outside the core reset", n, dn_valid[n]));
    end
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    core_edge++;
    core_port_checks();
    for (int n = 0; n < STREAMS; n++)
      if (source[n] != null)
        source[n].tick();

    // upstream
    accepted = up_valid === 1'b1 && up_ready === 1'b1;
    if (accepted)
      accept_beat();
    else
      meters_idle();
    if (measuring) begin
      measure_cycles++;
      if (accepted)
        measure_beats++;
      if (up_valid !== 1'b1)
        measure_idle++;
    end
    if (!beat_pending && driver_on)
      build_beat();

    // a group offered and not taken stays until it is taken, outside the core reset
    for (int n = 0; n < STREAMS; n++) begin
      bit open;
      open = core_rst_n === 1'b1 && (!core_reset_seen || core_high_edges >= 5);
      if (open && port_waiting[n] && (dn_valid[n] !== 1'b1 || dn_data[n] !== port_data[n] || dn_k[n] !== port_k[n]))
        bench_error($sformatf("port %0d: group %1h:%08h offered and not taken became %b %1h:%08h", n, port_k[n],
                              port_data[n], dn_valid[n], dn_k[n], dn_data[n]));
      port_waiting[n] = open && dn_valid[n] === 1'b1 && dn_ready[n] !== 1'b1;
      port_data[n] = dn_data[n];
      port_k[n] = dn_k[n];
      if (open) begin
        port_cycles[n]++;
        if (port_waiting[n])
          port_waits[n]++;
      end
    end

    // downstream
    for (int n = 0; n < STREAMS; n++) begin
      if (core_acted && dn_valid[n] === 1'b1 && dn_ready[n] === 1'b1) begin
        group_t g;
        g.k = dn_k[n];
        g.data = dn_data[n];
        dn_beats[n]++;
        if (is_control(g, K_BE) && sink[n] != null) begin
          be_edge[n] = core_edge;
          be_line[n] = sink[n].line_number;
          be_count[n]++;
        end
        if (n == trace_port && core_edge >= trace_from && core_edge < trace_from + trace_cycles)
          $display("trace %0d: port %0d %s", core_edge, n, group_text(g));
        if (sink[n] != null)
          sink[n].take(g, core_edge);
        if (record_on[n])
          record_groups[n].push_back(g);

        // a stop of a running stream
        if (is_control(g, K_BE)) begin
          port_video[n] = 1'b1;
          shown_be_before[n] = shown_be_edge[n];
          shown_be_edge[n] = core_edge;
          shown_be_count[n]++;
          shown_be_line[n] = sink[n] != null && sink[n].in_sync ? sink[n].line_number : -1;
          shown_be_frame[n] = sink[n] != null && sink[n].in_sync ? sink[n].frame_sequence : -1;
        end
        if (port_after_bs[n] && g.k == 4'h0 && g.data[VBID_NO_VIDEO]) begin
          if (port_video[n] && status_model[n] != null) begin
            status_model[n].stop_seen();
            stop_bs_edge[n] = port_bs_edge[n];
          end
          port_video[n] = 1'b0;
        end
        port_after_bs[n] = is_control(g, K_BS);
        if (port_after_bs[n])
          port_bs_edge[n] = core_edge;
      end
    end

    // core reset requested by a test, asserted while the fourteenth beat of an MTP waits
    case (core_reset_step)
      RESET_ARMED: begin
        if (beat_pending && beat_number == 13) begin
          core_rst_n <= 1'b0;
          core_reset_count = 0;
          resume_at_next_mtp = 1'b1;
          core_reset_step = RESET_HELD;
        end
      end
      RESET_HELD: begin
        core_reset_count++;
        if (core_reset_count == core_reset_length) begin
          core_rst_n <= 1'b1;
          held_beat_number = -1;
          core_reset_step = RESET_DONE;
        end
      end
      default: ;
    endcase

    up_valid <= beat_pending && driver_on && !gap_now();
    up_data <= beat_data;
    up_k <= beat_k;
    for (int n = 0; n < STREAMS; n++)
      dn_ready[n] <= next_ready(n);
  end

  // AXI handshakes around a cfg reset
  always @(posedge cfg_clk) begin
    bit closed;
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_reset_seen = 1'b1;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    closed = cfg_reset_seen && (cfg_low_edges >= 4 || (cfg_rst_n === 1'b1 && cfg_high_edges <= 3));

    // a cfg reset disables every stream, and the sticky bits follow the revision's rule
    if (cfg_low_edges == 4)
      for (int n = 0; n < STREAMS; n++)
        if (status_model[n] != null) begin
          status_model[n].cfg_reset();
          status_model[n].quiet = 1'b1;
        end
    if (closed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                   s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      bench_error($sformatf("AXI handshake outputs %b%b%b%b%b while the cfg domain is in reset", s_axi_awready,
                            s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    axi_monitor(cfg_rst_n !== 1'b1);
  end

  // Exactly one response per accepted request, and a response waits unchanged until it is taken.
  // A cfg reset drops whatever is in flight, so the counts start again.
  function automatic void axi_monitor(bit in_reset);
    if (in_reset) begin
      axi_addresses = 0;
      axi_data = 0;
      axi_responses = 0;
      axi_reads = 0;
      axi_read_data = 0;
      axi_b_waiting = 1'b0;
      axi_r_waiting = 1'b0;
      return;
    end
    if (axi_b_waiting && s_axi_bvalid !== 1'b1)
      bench_error("axi: BVALID fell before the response was taken");
    if (axi_r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_r_value))
      bench_error($sformatf("axi: read data %08h not taken became %b %08h", axi_r_value, s_axi_rvalid, s_axi_rdata));
    if (s_axi_bvalid === 1'b1 && axi_responses >= axi_addresses)
      bench_error($sformatf("axi: BVALID with no write waiting for its response (%0d writes, %0d responses)",
                            axi_addresses, axi_responses));
    if (s_axi_rvalid === 1'b1 && axi_read_data >= axi_reads)
      bench_error($sformatf("axi: RVALID with no read waiting for its data (%0d reads, %0d responses)", axi_reads,
                            axi_read_data));
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      axi_addresses++;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      axi_data++;
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      axi_reads++;
    if (s_axi_bready && s_axi_bvalid === 1'b1) begin
      axi_responses++;
      if (axi_ready_held)
        axi_held_responses++;
    end
    if (s_axi_rready && s_axi_rvalid === 1'b1) begin
      axi_read_data++;
      if (axi_ready_held)
        axi_held_read_data++;
    end
    if (axi_addresses != axi_data)
      bench_error($sformatf("axi: %0d write addresses and %0d write data taken", axi_addresses, axi_data));
    if (axi_responses > axi_addresses)
      bench_error($sformatf("axi: %0d write responses for %0d writes", axi_responses, axi_addresses));
    if (axi_read_data > axi_reads)
      bench_error($sformatf("axi: %0d read responses for %0d reads", axi_read_data, axi_reads));
    axi_b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
    axi_r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
    axi_r_value = s_axi_rdata;
  endfunction

  // AXI4-Lite master. Inputs change a quarter core period after the cfg_clk edge, because Verilator
  // lets a nonblocking drive from a suspended task reach logic clocked on the same edge.
  realtime write_accept_time;
  realtime read_accept_time;

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    bit address_taken;
    bit data_taken;
    axi_port.get(1);
    @(posedge cfg_clk);
    settle();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge cfg_clk);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_taken || data_taken)
        write_accept_time = $realtime;
      settle();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00)
      bench_error($sformatf("write to %03h answered %b", address, s_axi_bresp));
    settle();
    s_axi_bready = axi_ready_held;
    axi_port.put(1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    axi_port.get(1);
    @(posedge cfg_clk);
    settle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axi_arready !== 1'b1);
    read_accept_time = $realtime;
    settle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axi_rvalid !== 1'b1);
    value = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      bench_error($sformatf("read of %03h answered %b", address, s_axi_rresp));
    settle();
    s_axi_rready = axi_ready_held;
    axi_port.put(1);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_error($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected,
                            mask));
  endtask

  // Handshakes of one write and one read in flight together, sampled at a cfg_clk edge
  typedef struct {
    bit      address_done;
    bit      data_done;
    bit      read_done;
    bit      response_done;
    bit      read_data_done;
    realtime write_time;
    realtime data_time;
    realtime read_time;
    realtime response_time;
    logic [31:0] read_value;
  } transfer_state_t;

  task automatic transfer_step(inout transfer_state_t state);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit response_taken;
    bit read_data_taken;
    @(posedge cfg_clk);
    address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    response_taken = s_axi_bready && s_axi_bvalid === 1'b1;
    read_data_taken = s_axi_rready && s_axi_rvalid === 1'b1;
    if (address_taken) begin
      state.address_done = 1'b1;
      state.write_time = $realtime;
    end
    if (data_taken) begin
      state.data_done = 1'b1;
      state.data_time = $realtime;
    end
    if (read_taken) begin
      state.read_done = 1'b1;
      state.read_time = $realtime;
    end
    if (response_taken) begin
      state.response_done = 1'b1;
      state.response_time = $realtime;
    end
    if (read_data_taken) begin
      state.read_data_done = 1'b1;
      state.read_value = s_axi_rdata;
    end
    settle();
    if (address_taken)
      s_axi_awvalid = 1'b0;
    if (data_taken)
      s_axi_wvalid = 1'b0;
    if (read_taken)
      s_axi_arvalid = 1'b0;
    if (response_taken)
      s_axi_bready = 1'b0;
    if (read_data_taken)
      s_axi_rready = 1'b0;
  endtask

  // A write and a read to be accepted together: the read is offered delay cfg cycles after the write (before it when negative)
  task automatic axi_write_read(input logic [11:0] write_address, input logic [31:0] value,
                                input logic [11:0] read_address, input int delay, output transfer_state_t state);
    state = '{default: 0};
    @(posedge cfg_clk);
    settle();
    s_axi_awaddr = write_address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = -1; !(state.response_done && state.read_data_done); cycle++) begin
      if (cycle == (delay < 0 ? -delay : 0) - 1) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (cycle == (delay > 0 ? delay : 0) - 1)
        s_axi_arvalid = 1'b1;
      transfer_step(state);
    end
  endtask

  // Register helpers
  task automatic write_stream(int n, setting_t s);
    axi_write(stream_address(n, SN_HTOTAL), {16'(s.h_active), 16'(s.h_total)});
    axi_write(stream_address(n, SN_HSTART), {s.h_polarity, 15'(s.h_sync), 16'(s.h_start)});
    axi_write(stream_address(n, SN_VTOTAL), {16'(s.v_active), 16'(s.v_total)});
    axi_write(stream_address(n, SN_VSTART), {s.v_polarity, 15'(s.v_sync), 16'(s.v_start)});
    axi_write(stream_address(n, SN_LOOP), {3'b0, 5'(s.ki_shift), 3'b0, 5'(s.kp_shift), 6'b0, 10'(s.setpoint)});
    axi_write(stream_address(n, SN_NCO), 32'(s.nco_nominal));
    axi_write(stream_address(n, SN_CTRL), {30'b0, s.bpc10, s.enable});
  endtask

  task automatic check_stream_registers(int n, setting_t s, string what);
    expect_read(stream_address(n, SN_CTRL), {30'b0, s.bpc10, s.enable}, what);
    expect_read(stream_address(n, SN_HTOTAL), {16'(s.h_active), 16'(s.h_total)}, what);
    expect_read(stream_address(n, SN_HSTART), {s.h_polarity, 15'(s.h_sync), 16'(s.h_start)}, what);
    expect_read(stream_address(n, SN_VTOTAL), {16'(s.v_active), 16'(s.v_total)}, what);
    expect_read(stream_address(n, SN_VSTART), {s.v_polarity, 15'(s.v_sync), 16'(s.v_start)}, what);
    expect_read(stream_address(n, SN_LOOP), {3'b0, 5'(s.ki_shift), 3'b0, 5'(s.kp_shift), 6'b0, 10'(s.setpoint)}, what);
    expect_read(stream_address(n, SN_NCO), 32'(s.nco_nominal), what);
  endtask

  task automatic write_pending_table();
    for (int j = 0; j < 8; j++)
      axi_write(ADDR_TABLE_PENDING + 12'(4 * j), plan_word(j));
  endtask

  task automatic check_active_table(string what);
    for (int j = 0; j < 8; j++)
      expect_read(ADDR_TABLE_ACTIVE + 12'(4 * j), table_word(j), what);
  endtask

  task automatic read_status(int n, output logic [31:0] status);
    axi_read(stream_address(n, SN_STATUS), status);
  endtask

  task automatic expect_status(int n, bit locked, bit overflow, bit vmismatch, bit msa_seen, string what);
    logic [31:0] status;
    read_status(n, status);
    if (status[STATUS_LOCKED] !== locked || status[STATUS_OVERFLOW] !== overflow ||
        status[STATUS_VMISMATCH] !== vmismatch || status[STATUS_MSA_SEEN] !== msa_seen ||
        status[STATUS_RESTART] !== status_model[n].restart())
      bench_error($sformatf("%s: stream %0d status %08h, expected LOCKED %0d OVERFLOW %0d VMISMATCH %0d MSA_SEEN %0d RESTART %0d",
                            what, n, status, locked, overflow, vmismatch, msa_seen, status_model[n].restart()));
    if (status[25:16] > 10'd512)
      bench_error($sformatf("%s: stream %0d fill %0d above 512 words", what, n, status[25:16]));
  endtask

  function automatic logic [31:0] restart_bit(int n);
    return 32'(status_model[n].restart()) << STATUS_RESTART;
  endfunction

  task automatic expect_restart(int n, string what);
    logic [31:0] status;
    read_status(n, status);
    if (status[STATUS_RESTART] !== status_model[n].restart())
      bench_error($sformatf("%s: stream %0d status %08h, expected RESTART %0d after %0d stops at the port, %0d of them for a missing or bad word",
                            what, n, status, status_model[n].restart(), status_model[n].stops,
                            status_model[n].restarts));
  endtask

  // Every sticky bit against the model
  function automatic void compare_sticky(int n, string what, logic [31:0] status);
    if (status[4:1] !== status_model[n].sticky[4:1])
      bench_error($sformatf("%s: stream %0d status %08h, expected sticky bits %04b (RESTART, MSA_SEEN, VMISMATCH, OVERFLOW)",
                            what, n, status, status_model[n].sticky[4:1]));
  endfunction

  task automatic expect_sticky(int n, string what);
    logic [31:0] status;
    read_status(n, status);
    compare_sticky(n, what, status);
  endtask

  task automatic write_one_clear(int n, logic [31:0] data);
    axi_write(stream_address(n, SN_STATUS), data);
    status_model[n].write_one_clear(data);
  endtask

  // RESTART of every stream against the stops of the run, then cleared and read again
  task automatic check_restart_end(string what);
    for (int n = 0; n < STREAMS; n++) begin
      if (status_model[n] == null)
        continue;
      expect_restart(n, $sformatf("%s, end", what));
      $display("%s: stream %0d stopped %0d times at its port, %0d of them for a missing or bad word, RESTART %0d",
               what, n, status_model[n].stops, status_model[n].restarts, status_model[n].restart());
      write_one_clear(n, 32'h1 << STATUS_RESTART);
      expect_restart(n, $sformatf("%s, end, after the W1C of RESTART", what));
    end
  endtask

  task automatic check_msa_registers(int n);
    logic [31:0] words [6];
    if (!reference[n].msa_valid) begin
      bench_error($sformatf("stream %0d: the model saw no MSA", n));
      return;
    end
    msa_registers(reference[n].msa, words);
    for (int r = 0; r < 6; r++)
      expect_read(stream_address(n, SN_MSA0 + 12'(4 * r)), words[r], $sformatf("stream %0d SN_MSA%0d", n, r));
  endtask

  // Run steps
  function automatic void note(string message);
    $display("%0d: %s", core_edge, message);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic start_bench();
    for (int n = 0; n < STREAMS; n++) begin
      sink[n] = new(n);
    end
    for (int s = 0; s < 64; s++) begin
      table_stream[s] = -1;
      table_data[s] = 1'b0;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_core(12);
    @(posedge cfg_clk);
    settle();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(8);
    for (int n = 0; n < STREAMS; n++) begin
      status_model[n] = new(block_revision);
      port_video[n] = 1'b0;
      port_after_bs[n] = 1'b0;
    end
  endtask

  task automatic start_traffic();
    for (int n = 0; n < STREAMS; n++) begin
      source[n] = new(n, video[n], 0);
      reference[n] = new(n, video[n].h_active, video[n].bpc10);
      meter[n] = new(STREAM_SYMBOLS);
      sink[n].attach(reference[n], setting[n], misc0_of(video[n]), 8'h00);
    end
    driver_on = 1'b1;
  endtask

  // Settings first, then the table by the load command while every stream is disabled, then the enables
  task automatic enable_streams(bit [3:0] mask);
    for (int n = 0; n < STREAMS; n++) begin
      setting_t held;
      held = setting[n];
      held.enable = 1'b0;
      if (mask[n])
        write_stream(n, held);
    end
    write_pending_table();
    axi_write(ADDR_CTRL, 32'h1);
    use_plan();
    wait_core(16);
    check_active_table("table after TABLE_LOAD");
    for (int n = 0; n < STREAMS; n++)
      if (mask[n])
        axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
  endtask

  task automatic wait_started(bit [3:0] mask, int frames);
    bit done;
    int goal [STREAMS];
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int n = 0; n < STREAMS; n++)
        if (mask[n] && !(sink[n].in_sync && sink[n].frames_checked >= frames))
          done = 1'b0;
    end while (!done);
  endtask

  task automatic wait_frames(int n, int frames);
    int goal;
    goal = sink[n].frames_checked + frames;
    while (sink[n].frames_checked < goal)
      @(posedge core_clk);
  endtask

  task automatic wait_sync(int n);
    while (!sink[n].in_sync)
      @(posedge core_clk);
  endtask

  task automatic wait_msa(int n);
    int count;
    count = msa_end_count[n];
    while (msa_end_count[n] == count)
      @(posedge core_clk);
  endtask

  task automatic act_sequence(int headers);
    int done;
    int loads;
    done = act_done;
    loads = loads_done;
    act_request = headers;
    while (act_done == done)
      @(posedge core_clk);
    if (headers >= 4 && loads_done != loads + 1)
      bench_error($sformatf("ACT sequence of %0d headers made %0d loads", headers, loads_done - loads));
  endtask

  // Every port in mask is in step with its stream, near the newest upstream frame, with its packets
  task automatic check_ports(bit [3:0] mask, int frames, string what);
    for (int n = 0; n < STREAMS; n++) begin
      int newest;
      if (!mask[n])
        continue;
      newest = reference[n].frame_count - 1;
      if (!sink[n].in_sync)
        bench_error($sformatf("%s: port %0d is not in step with its stream", what, n));
      if (sink[n].frames_checked < frames)
        bench_error($sformatf("%s: port %0d checked %0d frames, expected at least %0d", what, n,
                              sink[n].frames_checked, frames));
      if (newest - sink[n].last_frame_sequence > 2)
        bench_error($sformatf("%s: port %0d shows frame %0d while the stream sent frame %0d", what, n,
                              sink[n].last_frame_sequence, newest));
      if (video[n].packet_period > 0 && sink[n].packets_checked == 0)
        bench_error($sformatf("%s: port %0d carried no packet", what, n));
      if (video[n].packet_period > 0 && reference[n].packet_total - 1 - sink[n].last_packet_sequence > 16)
        bench_error($sformatf("%s: port %0d is at packet %0d while the stream sent %0d", what, n,
                              sink[n].last_packet_sequence, reference[n].packet_total));
    end
  endtask

  // Increment watch. SN_INCREMENT of each watched stream is read in turn, and every value is held against
  // the window around NCO_NOMINAL, against the value before it while the port is in vertical blanking,
  // and, once the rate check is on, against the line rate.
  bit          watch_on = 1'b0;
  bit [3:0]    watch_mask = 4'h0;
  bit [3:0]    watch_vblank = 4'h0;
  bit [3:0]    watch_rate = 4'h0;
  real         rate_bound = 0.01;
  longint      watch_ideal [STREAMS];
  longint      watch_last_edge [STREAMS];
  logic [31:0] watch_last_value [STREAMS];
  int          watch_last_window [STREAMS];
  longint      watch_gap_max [STREAMS];
  longint      watch_reads [STREAMS];
  int          watch_blank_reads [STREAMS];
  int          watch_blank_changes [STREAMS];
  int          watch_window_misses [STREAMS];
  longint      watch_rate_low [STREAMS];
  longint      watch_rate_high [STREAMS];
  longint      watch_low [STREAMS];
  longint      watch_high [STREAMS];
  bit          watch_running = 1'b0;

  // Vertical blanking starts at the BS of the last active line, and the reads begin 16 cycles later to
  // keep clear of the sample at that line's BE
  function automatic int blank_window(int n, longint taken);
    if (!sink[n].vblank_open || taken < sink[n].vblank_from + 16)
      return -1;
    return sink[n].vblank_window;
  endfunction

  function automatic void check_increment(int n, logic [31:0] value, longint taken);
    longint nominal;
    longint low;
    longint high;
    int window;
    nominal = longint'(setting[n].nco_nominal);
    low = nominal - nominal / 8;
    high = nominal + nominal / 8;
    if (value < low || value > high) begin
      watch_window_misses[n]++;
      if (watch_window_misses[n] <= 4)
        bench_error($sformatf("stream %0d increment %0d at edge %0d is outside [%0d, %0d] around NCO_NOMINAL %0d", n,
                              value, taken, low, high, nominal));
    end

    window = blank_window(n, taken);
    if (watch_reads[n] > 0) begin
      if (taken - watch_last_edge[n] > watch_gap_max[n])
        watch_gap_max[n] = taken - watch_last_edge[n];
      if (watch_vblank[n] && window >= 0 && window == watch_last_window[n]) begin
        watch_blank_reads[n]++;
        if (value !== watch_last_value[n]) begin
          watch_blank_changes[n]++;
          if (watch_blank_changes[n] <= 4)
            bench_error($sformatf("stream %0d increment moved from %0d to %0d in vertical blanking, edge %0d, line %0d",
                                  n, watch_last_value[n], value, taken, sink[n].line_number));
        end
      end
    end

    if (value < watch_low[n])
      watch_low[n] = value;
    if (value > watch_high[n])
      watch_high[n] = value;
    if (watch_rate[n]) begin
      if (value < watch_rate_low[n])
        watch_rate_low[n] = value;
      if (value > watch_rate_high[n])
        watch_rate_high[n] = value;
    end
    watch_last_edge[n] = taken;
    watch_last_value[n] = value;
    watch_last_window[n] = window;
    watch_reads[n]++;
  endfunction

  task automatic watch_increments();
    watch_running = 1'b1;
    for (int n = 0; n < STREAMS; n++) begin
      watch_reads[n] = 0;
      watch_gap_max[n] = 0;
      watch_blank_reads[n] = 0;
      watch_blank_changes[n] = 0;
      watch_window_misses[n] = 0;
      watch_rate_low[n] = 64'h7FFF_FFFF_FFFF;
      watch_rate_high[n] = 0;
      watch_low[n] = 64'h7FFF_FFFF_FFFF;
      watch_high[n] = 0;
      watch_ideal[n] = ideal_increment(setting[n].h_total, video[n].line_cycles);
    end
    while (watch_on) begin
      if (watch_mask == 4'h0)
        @(posedge cfg_clk);
      for (int n = 0; n < STREAMS; n++) begin
        logic [31:0] value;
        if (!watch_mask[n])
          continue;
        axi_read(stream_address(n, SN_INCREMENT), value);
        check_increment(n, value, edge_of_time(read_accept_time));
        // a cycle off the port lets a waiting access of the run take it
        @(posedge cfg_clk);
      end
    end
    watch_running = 1'b0;
  endtask

  task automatic start_watch(bit [3:0] mask, bit [3:0] vblank);
    watch_mask = mask;
    watch_vblank = vblank;
    watch_rate = 4'h0;
    watch_on = 1'b1;
    fork
      watch_increments();
    join_none
    wait (watch_running);
  endtask

  task automatic stop_watch();
    watch_on = 1'b0;
    wait (!watch_running);
  endtask

  // Every value read while the rate check was on lies within rate_bound of the line rate
  task automatic start_rate_check(bit [3:0] mask);
    for (int n = 0; n < STREAMS; n++) begin
      watch_rate_low[n] = 64'h7FFF_FFFF_FFFF;
      watch_rate_high[n] = 0;
    end
    watch_rate = mask;
  endtask

  // The watch saw every value only if it read each stream well within a line
  function automatic void watch_report(string what);
    for (int n = 0; n < STREAMS; n++) begin
      if (!watch_mask[n])
        continue;
      $display("%s: stream %0d increment read %0d times, at most %0d cycles apart, %0d reads compared in vertical blanking, %0d moves there, %0d outside the window, from %0.2f %% to %0.2f %% of NCO_NOMINAL",
               what, n, watch_reads[n], watch_gap_max[n], watch_blank_reads[n], watch_blank_changes[n],
               watch_window_misses[n], 100.0 * (real'(watch_low[n]) / real'(setting[n].nco_nominal) - 1.0),
               100.0 * (real'(watch_high[n]) / real'(setting[n].nco_nominal) - 1.0));
      if (watch_reads[n] < 100 || watch_gap_max[n] > video[n].line_cycles / 4)
        bench_error($sformatf("%s: stream %0d increment read %0d times, up to %0d cycles apart, lines of %0d cycles",
                              what, n, watch_reads[n], watch_gap_max[n], video[n].line_cycles));
      if (watch_vblank[n] && watch_blank_reads[n] < 20)
        bench_error($sformatf("%s: stream %0d increment compared only %0d times in vertical blanking", what, n,
                              watch_blank_reads[n]));
      if (watch_rate[n]) begin
        real low;
        real high;
        low = (real'(watch_rate_low[n]) - real'(watch_ideal[n])) / real'(watch_ideal[n]);
        high = (real'(watch_rate_high[n]) - real'(watch_ideal[n])) / real'(watch_ideal[n]);
        $display("%s: stream %0d increment from %0.3f %% to %0.3f %% of the line rate %0d", what, n, 100.0 * low,
                 100.0 * high, watch_ideal[n]);
        if (low < -rate_bound || high > rate_bound)
          bench_error($sformatf("%s: stream %0d increment left the line rate by more than %0.1f %%", what, n,
                                100.0 * rate_bound));
      end
    end
  endfunction

  task automatic finish_run();
    for (int n = 0; n < STREAMS; n++)
      if (sink[n] != null)
        sink[n].summary();
    for (int n = 0; n < STREAMS; n++)
      if (port_waits[n] > 0)
        $display("port %0d: not ready with a group offered in %0d of %0d cycles", n, port_waits[n], port_cycles[n]);
    $display("axi: %0d writes with %0d responses, %0d reads with %0d responses, %0d and %0d of them with the ready held",
             axi_addresses, axi_responses, axi_reads, axi_read_data, axi_held_responses, axi_held_read_data);
    if (axi_port.try_get(1) && (axi_responses != axi_addresses || axi_read_data != axi_reads))
      bench_error("axi: a request has no response at the end of the run");
    $display("%s: %0d upstream beats in %0d cycles", test_name, beats_accepted, core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Runs

  function automatic void default_plan();
    clear_plan();
    plan_slots(0, 1, 16);
    plan_slots(1, 17, 32);
    plan_slots(2, 33, 47);
    plan_slots(3, 48, 63);
  endfunction

  // Streams 0 to 2 take the largest allocation, 4W slots, and stream 3 the 15 left
  function automatic void wide_plan();
    clear_plan();
    plan_slots(0, 1, 16);
    plan_slots(1, 17, 32);
    plan_slots(2, 33, 48);
    plan_slots(3, 49, 63);
  endfunction

  task automatic start_streams(bit [3:0] mask, int frames);
    start_bench();
    start_traffic();
    enable_streams(mask);
    note($sformatf("%s: streams enabled", test_name));
    wait_started(mask, frames);
    note($sformatf("%s: every port shows its stream", test_name));
  endtask

  // Core cycles from calling axi_write to the acceptance of its address
  task automatic write_lead(output int lead);
    longint called;
    called = core_edge;
    axi_write(ADDR_TABLE_PENDING + 12'h1C, plan_word(7));
    lead = int'(edge_of_time(write_accept_time) - called);
  endtask

  task automatic wait_until_edge(longint target);
    while (core_edge < target)
      @(posedge core_clk);
  endtask

  // Until each port in mask has carried a whole Nvid window after its first Mvid
  task automatic wait_mvid_window(bit [3:0] mask);
    longint first_beats [STREAMS];
    bit done;
    for (int n = 0; n < STREAMS; n++)
      first_beats[n] = -1;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int n = 0; n < STREAMS; n++) begin
        int frame_beats;
        if (!mask[n])
          continue;
        frame_beats = video[n].v_total * video[n].line_cycles;
        if (first_beats[n] < 0 && sink[n].mvid_known && sink[n].mvid_current != 0)
          first_beats[n] = dn_beats[n];
        if (first_beats[n] < 0 || dn_beats[n] - first_beats[n] < 32768 + 2 * frame_beats)
          done = 1'b0;
      end
    end while (!done);
  endtask

  // Mvid of the last MSA and of SN_MVID against the pixel rate of the source line and the ready pattern
  task automatic check_mvid(int n, real tolerance, string what);
    real expected;
    real error;
    logic [31:0] value;
    expected = expected_mvid(setting[n].h_total, video[n].line_cycles, ready_num[n], ready_den[n]);
    error = (real'(sink[n].mvid_current) - expected) / expected;
    $display("%s: port %0d ready %0d/%0d, H_TOTAL %0d, Mvid %0d in the MSA, model %0.1f, %0.3f %% off", what, n,
             ready_num[n], ready_den[n], setting[n].h_total, sink[n].mvid_current, expected, 100.0 * error);
    if (error > tolerance || error < -tolerance)
      bench_error($sformatf("%s: port %0d Mvid %0d, model %0.1f", what, n, sink[n].mvid_current, expected));
    axi_read(stream_address(n, SN_MVID), value);
    error = (real'(value[23:0]) - expected) / expected;
    if (error > tolerance || error < -tolerance)
      bench_error($sformatf("%s: SN_MVID of stream %0d reads %0d, model %0.1f", what, n, value[23:0], expected));
  endtask

  // Workload: four video streams in 16, 16, 16 and 15 slots, with up_valid high through the window
  task automatic run_workload();
    real ratio;
    int wait_max;
    int latency_max;
    int word_write_max;
    default_videos();
    wide_plan();
    start_bench();
    note("workload: out of reset");
    expect_read(ADDR_ID, id_value(), "ID");
    expect_read(ADDR_PARAM, STREAM_SYMBOLS, "PARAM");
    expect_read(ADDR_STATUS, 32'h0, "STATUS before traffic");
    start_traffic();
    wait_core(64);
    expect_read(ADDR_STATUS, 32'h1, "STATUS with traffic");
    enable_streams(4'hF);
    note("workload: streams enabled");
    wait_started(4'hF, 1);
    note("workload: every port shows its stream");

    measure_cycles = 0;
    measure_beats = 0;
    measure_idle = 0;
    measuring = 1'b1;
    wait_core(8192);
    measuring = 1'b0;
    ratio = real'(measure_beats) / real'(measure_cycles);
    if (measure_idle != 0 || measure_beats != measure_cycles)
      bench_error($sformatf("workload: %0d beats in %0d cycles with %0d cycles of up_valid low", measure_beats,
                            measure_cycles, measure_idle));
    $display("workload: %0d beats accepted in a window of %0d cycles", measure_beats, measure_cycles);
    $display("FIGURE upstream_beats_per_cycle %0.4f", ratio);

    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);
    for (int n = 0; n < STREAMS; n++) begin
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "workload");
      check_msa_registers(n);
    end

    wait_max = 0;
    latency_max = 0;
    word_write_max = 0;
    for (int n = 0; n < STREAMS; n++) begin
      $display("model: stream %0d, %0d words, worst symbol FIFO wait %0d cycles, worst pin to bank write %0d cycles, worst word write %0d cycles, FIFO peak %0d symbols",
               n, meter[n].words, meter[n].wait_max, meter[n].latency_max, meter[n].word_write_max,
               4 * meter[n].peak_groups);
      if (meter[n].wait_max > wait_max)
        wait_max = meter[n].wait_max;
      if (meter[n].latency_max > latency_max)
        latency_max = meter[n].latency_max;
      if (meter[n].word_write_max > word_write_max)
        word_write_max = meter[n].word_write_max;
    end
    $display("model figures: FIFO read W = %0d symbols a cycle, %0d demultiplexer stages, %0d FIFO write stages, %0d stages from the FIFO to the bank write",
             STREAM_SYMBOLS, DEMUX_STAGES, FIFO_WRITE_STAGES, WORD_STAGES);
    $display("FIGURE fifo_wait_max_cycles %0d", wait_max);
    $display("FIGURE pin_to_write_max_cycles %0d", latency_max);

    // The bank write edge comes from the model's stage counts, since the bench sees only the pins
    $display("FIGURE word_write_max_cycles %0d", word_write_max);
    check_ports(4'hF, 3, "workload");
  endtask

  // Payload table changes by ACT under traffic
  task automatic run_act();
    logic [31:0] without_slot;
    logic [31:0] with_slot;
    logic [31:0] value;
    int lead;
    int offsets [$];
    bit took [$];
    int last_new;
    int first_old;
    default_videos();
    clear_plan();
    plan_slots(0, 1, 12);
    plan_slots(1, 13, 24);
    plan_slots(2, 25, 36);
    plan_slots(3, 48, 63);
    // every port refuses about one group in five, at random
    random_ready(4'hF, 81);
    start_streams(4'hF, 1);

    // three ACT headers load nothing
    clear_plan();
    plan_slots(3, 1, 16);
    plan_slots(0, 17, 28);
    plan_slots(1, 29, 40);
    plan_slots(2, 41, 52);
    write_pending_table();
    act_sequence(3);
    wait_core(64);
    check_active_table("after three ACT headers");
    wait_frames(3, 1);

    // stream 3 moves from slots 48..63 down to 1..16, so its last old burst runs into its first new one
    act_sequence(4);
    wait_core(64);
    check_active_table("after the shift-down ACT");
    $display("model: stream 3 symbol FIFO peak %0d symbols across the shift-down", 4 * meter[3].peak_groups);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);

    // six ACT headers load once, after the last
    clear_plan();
    plan_slots(0, 1, 16);
    plan_slots(1, 17, 28);
    plan_slots(2, 29, 39);
    plan_slots(3, 41, 56);
    write_pending_table();
    act_sequence(6);
    wait_core(64);
    check_active_table("after six ACT headers");
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);

    // TABLE_LOAD is ignored while streams are enabled
    axi_write(ADDR_TABLE_PENDING, 32'h0000_0550);
    axi_write(ADDR_CTRL, 32'h1);
    wait_core(64);
    check_active_table("after TABLE_LOAD with streams enabled");
    axi_write(ADDR_TABLE_PENDING, plan_word(0));
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);

    // A pending write near an ACT load: slot 40 joins stream 2 but only ever carries VCPF
    without_slot = plan_word(5);
    plan_stream[40] = 2;
    with_slot = plan_word(5);
    plan_stream[40] = -1;
    write_lead(lead);
    for (int point = 0; point < 16; point++) begin
      logic [31:0] old_word;
      logic [31:0] new_word;
      longint first;
      int offset;
      old_word = point % 2 == 0 ? without_slot : with_slot;
      new_word = point % 2 == 0 ? with_slot : without_slot;
      first = act_first_edge;
      fork
        act_sequence(4);
        begin
          while (act_first_edge == first)
            @(posedge core_clk);
          wait_until_edge(act_first_edge + 64 + (point - 8) - lead);
          axi_write(ADDR_TABLE_PENDING + 12'h14, new_word);
        end
      join
      offset = int'(edge_of_time(write_accept_time) - load_edge);
      axi_read(ADDR_TABLE_ACTIVE + 12'h14, value);
      if (value === new_word) begin
        offsets.push_back(offset);
        took.push_back(1'b1);
      end else if (value === old_word) begin
        offsets.push_back(offset);
        took.push_back(1'b0);
      end else begin
        bench_error($sformatf("act: active word 5 reads %08h, neither %08h nor %08h", value, old_word, new_word));
      end
      act_sequence(4);
      expect_read(ADDR_TABLE_ACTIVE + 12'h14, new_word, "act: the write reaches the active copy at the next load");
    end
    last_new = -1000;
    first_old = 1000;
    foreach (offsets[p]) begin
      $display("act: pending write %0d cycles from the load: %s", offsets[p], took[p] ? "loaded" : "next load");
      if (took[p] && offsets[p] > last_new)
        last_new = offsets[p];
      if (!took[p] && offsets[p] < first_old)
        first_old = offsets[p];
    end
    if (last_new == -1000 || first_old == 1000)
      bench_error("act: the pending writes did not straddle the load");
    else if (last_new >= first_old)
      bench_error($sformatf("act: a write %0d cycles from the load was loaded, one at %0d was not", last_new, first_old));

    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);
    check_active_table("after the ACT sweep");
    check_ports(4'hF, 5, "act");
  endtask

  // Loop locking with a changed H_TOTAL, and a V_TOTAL that differs from the upstream MSA
  task automatic run_lock();
    longint integrator_swing;
    longint ideal [2];
    longint sum [2];
    longint fill_sum [2];
    logic [31:0] value;
    default_videos();
    setting[0].h_total = 112;
    setting[1].h_total = 72;
    // Gains and setpoints within the pull-in rule of the specification: a setpoint of three quarters of a
    // line, so that every active line's sample reads the phase, and KI_SHIFT 19, so that the integrator
    // takes up most of the blanking's drift within a frame
    for (int n = 0; n < 2; n++) begin
      ideal[n] = ideal_increment(setting[n].h_total, video[n].line_cycles);
      setting[n].kp_shift = 22;
      setting[n].ki_shift = 19;
      setting[n].setpoint = video[n].h_active / 16 * 3;
      sum[n] = 0;
      fill_sum[n] = 0;
    end
    // NCO_NOMINAL 3 % off, so a loop that does not pull in misses the Mvid bound
    setting[0].nco_nominal = ideal[0] + ideal[0] * 3 / 100;
    setting[1].nco_nominal = ideal[1] - ideal[1] * 3 / 100;
    setting[2].v_total = video[2].v_total + 1;

    // stream 3 has no proportional gain, so its increment shows the integrator alone. With nothing to damp
    // it, the integrator swings about the line rate, and KI_SHIFT 16 lets it reach the swing checked below
    // within the samples.
    setting[3].kp_shift = 0;
    setting[3].ki_shift = 16;
    setting[3].nco_nominal = setting[3].nco_nominal - setting[3].nco_nominal / 100;
    integrator_swing = 0;
    default_plan();
    start_bench();
    start_traffic();
    sink[2].content_check = 1'b0;
    enable_streams(4'hF);
    wait_started(4'b1011, 1);
    wait_frames(0, 10);

    // the increment swings with the fill over a frame, so it is averaged over several frames
    for (int sample = 0; sample < 64; sample++) begin
      for (int n = 0; n < 2; n++) begin
        axi_read(stream_address(n, SN_INCREMENT), value);
        check_window(n, value, "lock");
        sum[n] += value;
        axi_read(stream_address(n, SN_STATUS), value);
        fill_sum[n] += value[25:16];
      end
      axi_read(stream_address(3, SN_INCREMENT), value);
      check_window(3, value, "lock");
      if (value > setting[3].nco_nominal && value - setting[3].nco_nominal > integrator_swing)
        integrator_swing = value - setting[3].nco_nominal;
      if (value < setting[3].nco_nominal && setting[3].nco_nominal - value > integrator_swing)
        integrator_swing = setting[3].nco_nominal - value;
      wait_core(83);
    end
    $display("lock: stream 3 increment moved up to %0d away from NCO_NOMINAL %0d, line rate %0d", integrator_swing,
             setting[3].nco_nominal, ideal_increment(setting[3].h_total, video[3].line_cycles));
    if (integrator_swing < setting[3].nco_nominal / 200)
      bench_error("lock: the integrator of stream 3 stays at NCO_NOMINAL");
    for (int n = 0; n < 2; n++) begin
      real error;
      error = (real'(sum[n]) / 64.0 - real'(ideal[n])) / real'(ideal[n]);
      $display("lock: stream %0d H_TOTAL %0d, NCO_NOMINAL %0d, mean increment off the line rate by %0.3f %%, mean fill %0.1f words, setpoint %0d",
               n, setting[n].h_total, setting[n].nco_nominal, 100.0 * error, real'(fill_sum[n]) / 64.0,
               setting[n].setpoint);
      if (error > 0.015 || error < -0.015)
        bench_error($sformatf("lock: stream %0d increment is %0.3f %% off the line rate", n, 100.0 * error));
    end

    // the mean pixel rate over a whole Nvid window follows the changed H_TOTAL
    wait_mvid_window(4'b0011);
    check_mvid(0, 0.005, "lock");
    check_mvid(1, 0.005, "lock");

    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "lock");
    expect_status(1, 1'b1, 1'b0, 1'b0, 1'b1, "lock");
    expect_status(3, 1'b1, 1'b0, 1'b0, 1'b1, "lock");
    read_status(2, value);
    if (!value[STATUS_VMISMATCH])
      bench_error($sformatf("lock: V_TOTAL mismatch of stream 2 not flagged, status %08h", value));
    write_one_clear(2, 32'h1 << STATUS_VMISMATCH);
    wait_msa(2);
    wait_core(300);
    read_status(2, value);
    if (!value[STATUS_VMISMATCH])
      bench_error($sformatf("lock: VMISMATCH of stream 2 not set again by the next MSA, status %08h", value));
    check_ports(4'b1011, 8, "lock");
  endtask

  // Next value of SN_INCREMENT that differs from the last one, or the last one after the reads run out
  task automatic next_increment(int n, logic [31:0] last, output logic [31:0] value);
    int reads;
    reads = 0;
    do begin
      axi_read(stream_address(n, SN_INCREMENT), value);
      check_window(n, value, test_name);
      reads++;
    end while (value === last && reads < 200);
  endtask

  // The increment is clamped to NCO_NOMINAL +- NCO_NOMINAL/8, and one held at a limit has lost its low bits
  function automatic bit window_edge(int n, logic [31:0] value);
    longint nominal;
    nominal = longint'(setting[n].nco_nominal);
    return value == nominal - nominal / 8 || value == nominal + nominal / 8;
  endfunction

  function automatic void check_window(int n, logic [31:0] value, string what);
    longint nominal;
    nominal = longint'(setting[n].nco_nominal);
    if (value < nominal - nominal / 8 || value > nominal + nominal / 8)
      bench_error($sformatf("%s: stream %0d increment %0d is outside [%0d, %0d] around NCO_NOMINAL %0d", what, n, value,
                            nominal - nominal / 8, nominal + nominal / 8, nominal));
  endfunction

  // Port n held not ready long enough to stop the NCO in mid-line, once per hold. The line cut by the
  // stall keeps its integrator, so its sample moves the increment by a multiple of 2^KP_SHIFT. The
  // lines after it see no stall, and one of them must move the integrator by error << KI_SHIFT, which
  // shows in the low bits.
  task automatic check_stall_holds(int n, int holds);
    logic [31:0] low_bits;
    low_bits = (32'h1 << setting[n].kp_shift) - 32'h1;
    for (int hold = 0; hold < holds; hold++) begin
      logic [31:0] stopped;
      logic [31:0] value;
      logic [31:0] previous;
      bit moved;
      // each hold ends at another point of a line
      ready_hold[n] = 1'b1;
      wait_core(400 + 13 * hold);
      axi_read(stream_address(n, SN_INCREMENT), stopped);
      wait_core(400);
      axi_read(stream_address(n, SN_INCREMENT), value);
      if (value !== stopped)
        bench_error($sformatf("stall: stream %0d increment moved from %08h to %08h while its port was held", n,
                              stopped, value));
      ready_hold[n] = 1'b0;

      next_increment(n, value, value);
      if (value === stopped && !window_edge(n, value))
        bench_error($sformatf("stall: stream %0d increment stayed at %08h after the hold", n, value));
      else if (((value - stopped) & low_bits) != 0 && !window_edge(n, value) && !window_edge(n, stopped))
        bench_error($sformatf("stall: the line cut by hold %0d moved the integrator of stream %0d, increment %08h then %08h",
                              hold, n, stopped, value));

      moved = 1'b0;
      for (int line = 0; line < 16 && !moved; line++) begin
        previous = value;
        next_increment(n, previous, value);
        moved = ((value - previous) & low_bits) != 0 && !window_edge(n, value) && !window_edge(n, previous);
      end
      if (!moved)
        bench_error($sformatf("stall: no line after hold %0d moved the integrator of stream %0d", hold, n));
      wait_core(3000);
    end
  endtask

  // One port held not ready until its stream overflows, the other three checked exactly
  task automatic run_stall();
    logic [31:0] status;
    int starts;
    longint give_up;
    real ratio;
    default_videos();
    default_plan();
    ready_num[3] = 3;
    ready_den[3] = 5;
    ready_burst[3] = 1'b1;
    // two not-ready cycles in a row keep a group waiting in the skid buffer over a stalled cycle
    ready_num[0] = 9;
    ready_den[0] = 11;
    ready_burst[0] = 1'b1;
    // The holds leave stream 1 with a fill error of up to about 160 words. KP_SHIFT 18 keeps the
    // proportional term of that error near 3.5 % of NCO_NOMINAL, so that with the integrator's rise the
    // increment stays below the window's limit on lines after each hold and shows the integrator's steps
    setting[1].kp_shift = 18;
    start_streams(4'hF, 1);
    check_stall_holds(1, 6);

    sink[1].allow_break(1'b1);
    status_model[1].quiet = 1'b1;
    ready_hold[1] = 1'b1;
    measure_cycles = 0;
    measure_beats = 0;
    measure_idle = 0;
    measuring = 1'b1;
    give_up = core_edge + 40000;
    do begin
      wait_core(256);
      read_status(1, status);
    end while (!status[STATUS_OVERFLOW] && core_edge < give_up);
    if (!status[STATUS_OVERFLOW])
      bench_error("stall: stream 1 never reported OVERFLOW");
    $display("stall: stream 1 overflowed %0d cycles into the stall", measure_cycles);
    wait_frames(0, 2);
    measuring = 1'b0;
    ratio = real'(measure_beats) / real'(measure_cycles);
    $display("stall: %0d upstream beats in %0d cycles, %0.4f beats per cycle", measure_beats, measure_cycles, ratio);
    if (measure_beats != measure_cycles)
      bench_error("stall: the upstream port lost beats while one stream was stalled");
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "stall, other streams");
    expect_status(2, 1'b1, 1'b0, 1'b0, 1'b1, "stall, other streams");
    expect_status(3, 1'b1, 1'b0, 1'b0, 1'b1, "stall, other streams");

    starts = sink[1].starts;
    ready_hold[1] = 1'b0;
    while (sink[1].starts == starts)
      @(posedge core_clk);
    sink[1].allow_break(1'b0);
    status_model[1].quiet = 1'b0;
    $display("stall: port 1 resumed at upstream frame %0d", sink[1].last_frame_sequence);
    wait_frames(1, 2);
    write_one_clear(1, 32'h1 << STATUS_OVERFLOW);
    expect_read(stream_address(1, SN_STATUS), 32'h1 | restart_bit(1), "stall, after the W1C of OVERFLOW", 32'h17);
    wait_frames(1, 2);
    expect_status(1, 1'b1, 1'b0, 1'b0, 1'b1, "stall, two frames after recovery");
    check_ports(4'hF, 4, "stall");
  endtask

  // Mvid against slower downstream symbol clocks
  task automatic run_mvid();
    default_videos();
    default_plan();
    ready_num[0] = 81;
    ready_den[0] = 100;
    ready_num[1] = 8059;
    ready_den[1] = 10000;
    ready_num[3] = 3;
    ready_den[3] = 4;
    ready_num[2] = 7;
    ready_den[2] = 10;
    ready_burst[2] = 1'b1;

    // the loop must pull a 2 % error of NCO_NOMINAL in while the port takes fewer beats than cycles
    for (int n = 0; n < STREAMS; n++) begin
      setting[n].kp_shift = 22;
      setting[n].ki_shift = 16;
      if (n % 2 == 0)
        setting[n].nco_nominal = setting[n].nco_nominal + setting[n].nco_nominal / 50;
      else
        setting[n].nco_nominal = setting[n].nco_nominal - setting[n].nco_nominal / 50;
    end
    start_streams(4'hF, 1);

    wait_mvid_window(4'hF);
    for (int n = 0; n < STREAMS; n++)
      check_mvid(n, 0.01, "mvid");
    // port 2, ready 7 of 10 cycles in bursts, cannot carry its lines at the upper limit
    for (int n = 0; n < STREAMS; n++)
      if (n != 2)
        check_gain_overflow(n);
    check_ports(4'hF, 10, "mvid");
  endtask

  // Gain terms past 32 bits
  // SN_LOOP is written again after every line sample, so each sample takes known gains. KI_SHIFT is 0, which
  // keeps the integrator within a few words of where it was. A setpoint far above the fill must give the lower
  // limit, and one at or near zero with a KP_SHIFT of 26 or more the upper limit once the fill is a few words.
  // The sample between them has both shifts at 0 and must land inside the window, so every sample changes
  // the increment.
  function automatic longint window_low(int n);
    longint nominal;
    nominal = longint'(setting[n].nco_nominal);
    return nominal - nominal / 8;
  endfunction

  function automatic longint window_high(int n);
    longint nominal;
    nominal = longint'(setting[n].nco_nominal);
    return nominal + nominal / 8 > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : nominal + nominal / 8;
  endfunction

  // Writes the settings of the next sample and waits for its increment. The BE of that sample's line is the
  // first to reach the port after the sample, and its line tells whether the sample was the frame's last
  // active line, which gives the integrator alone.
  task automatic loop_sample(int n, int shift, int setpoint, inout logic [31:0] last, output bit last_active);
    logic [31:0] value;
    longint give_up;
    longint changed;
    axi_write(stream_address(n, SN_LOOP), {16'(shift), 6'b0, 10'(setpoint)});
    give_up = core_edge + 2 * setting[n].v_total * video[n].line_cycles;
    do
      axi_read(stream_address(n, SN_INCREMENT), value);
    while (value === last && core_edge < give_up);
    if (value === last)
      bench_error($sformatf("gain overflow: stream %0d increment stayed at %0d, KP_SHIFT %0d, setpoint %0d", n, value,
                            shift, setpoint));
    last = value;
    changed = core_edge;
    while (be_edge[n] < changed - 12 && core_edge < give_up)
      @(posedge core_clk);
    last_active = be_line[n] == setting[n].v_active - 1;
  endtask

  function automatic bit inside_window(int n, logic [31:0] value);
    return value > window_low(n) && value < window_high(n);
  endfunction

  // At KP_SHIFT 31 an error of two or more words does not fit in 32 bits, and an even one has zero low bits.
  // At KP_SHIFT 26 and 27 the fill of some lines gives a term that fits but carries I + term past 2^32.
  // The sample of a frame's last active line gives the integrator alone, which KI_SHIFT 0 keeps inside the
  // window.
  task automatic check_gain_overflow(int n);
    logic [31:0] last;
    longint give_up;
    bit last_active;
    int last_lines;
    int upper_shift [4] = '{31, 31, 26, 27};
    int upper_setpoint [4] = '{0, 1, 0, 0};

    // the first sample after the write may still take the old setpoint
    axi_write(stream_address(n, SN_LOOP), {16'd31, 6'b0, 10'd0});
    give_up = core_edge + 4 * setting[n].v_total * video[n].line_cycles;
    do
      axi_read(stream_address(n, SN_INCREMENT), last);
    while (last !== 32'(window_high(n)) && core_edge < give_up);
    if (last !== 32'(window_high(n)))
      bench_error($sformatf("gain overflow: stream %0d increment %0d at KP_SHIFT 31, setpoint 0, expected %0d", n,
                            last, window_high(n)));

    // five rounds of each kind, so every active line has its turn at the upper limit
    last_lines = 0;
    for (int round = 0; round < 20; round++) begin
      if (round > 0) begin
        loop_sample(n, upper_shift[round / 5], upper_setpoint[round / 5], last, last_active);
        last_lines += last_active;
        if (last_active ? !inside_window(n, last) : last !== 32'(window_high(n)))
          bench_error($sformatf("gain overflow: stream %0d increment %0d at KP_SHIFT %0d, setpoint %0d, expected %s", n,
                                last, upper_shift[round / 5], upper_setpoint[round / 5],
                                last_active ? "the integrator inside the window" : $sformatf("%0d", window_high(n))));
      end
      loop_sample(n, 31, 1023, last, last_active);
      last_lines += last_active;
      if (last_active ? !inside_window(n, last) : last !== 32'(window_low(n)))
        bench_error($sformatf("gain overflow: stream %0d increment %0d at KP_SHIFT 31, setpoint 1023, expected %s", n,
                              last, last_active ? "the integrator inside the window" : $sformatf("%0d", window_low(n))));
      loop_sample(n, 0, setting[n].setpoint, last, last_active);
      last_lines += last_active;
      if (!inside_window(n, last))
        bench_error($sformatf("gain overflow: stream %0d increment %0d with both shifts at 0 is at a limit", n, last));
    end
    if (last_lines == 0)
      bench_error($sformatf("gain overflow: stream %0d met no last active line in 60 samples", n));

    axi_write(stream_address(n, SN_LOOP), {3'b0, 5'(setting[n].ki_shift), 3'b0, 5'(setting[n].kp_shift), 6'b0,
                                           10'(setting[n].setpoint)});
    note($sformatf("gain overflow: stream %0d, 60 samples at forced gains, %0d of them on the last active line", n,
                   last_lines));
  endtask


  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] value;
    int expected_frame;
    int starts [STREAMS];
    longint release_edge;
    default_videos();
    default_plan();
    start_streams(4'hF, 2);

    // the pending table swaps streams 0 and 1 and is neither loaded nor activated, so a reset that took it
    // would send each stream's pixels to the other port
    clear_plan();
    plan_slots(1, 1, 16);
    plan_slots(0, 17, 32);
    plan_slots(2, 33, 47);
    plan_slots(3, 48, 63);
    write_pending_table();

    // stream 0 waits at its last blanking line, so its frame start follows the beat held over the reset
    pause_request[0] = 1'b1;
    while (!source_paused[0])
      @(posedge core_clk);
    expected_frame = reference[0].frame_count;
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      starts[n] = sink[n].starts;
    end
    core_reset_length = 48;
    core_reset_step = RESET_ARMED;
    while (core_reset_step != RESET_HELD)
      @(posedge core_clk);
    wait_core(6);

    // status reads in the core reset show the core side's reset values
    read_status(0, value);
    if (value !== 32'h0)
      bench_error($sformatf("core_reset: stream 0 status reads %08h in the core reset", value));
    expect_read(stream_address(0, SN_MVID), 32'h0, "core_reset: Mvid in the core reset");
    expect_read(ADDR_STATUS, 32'h0, "core_reset: MTP lock in the core reset");
    if (core_reset_step != RESET_HELD)
      bench_error("core_reset: the status reads ended after the reset");

    while (core_reset_step != RESET_DONE)
      @(posedge core_clk);
    release_edge = core_edge;
    while (held_beat_number < 0)
      @(posedge core_clk);
    $display("core_reset: released after edge %0d, first beat (MTP beat %0d) taken at edge %0d", release_edge,
             held_beat_number, first_beat_after_reset);
    if (first_beat_after_reset != release_edge + 4)
      bench_error($sformatf("core_reset: first beat after the reset taken at edge %0d, expected %0d",
                            first_beat_after_reset, release_edge + 4));
    if (held_beat_number == 0)
      sink[0].required_sequence = expected_frame;
    else
      bench_error($sformatf("core_reset: the beat held over the reset was MTP beat %0d, not the header",
                            held_beat_number));

    wait_core(200);
    for (int n = 0; n < STREAMS; n++)
      sink[n].allow_break(1'b0);
    for (int n = 0; n < STREAMS; n++)
      while (sink[n].starts == starts[n])
        @(posedge core_clk);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);

    for (int n = 0; n < STREAMS; n++) begin
      check_stream_registers(n, setting[n], "core_reset: registers kept");
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "core_reset: after");
    end
    check_active_table("core_reset: active table kept");
    for (int j = 0; j < 8; j++)
      expect_read(ADDR_TABLE_PENDING + 12'(4 * j), plan_word(j), "core_reset: pending table kept");
    expect_read(ADDR_STATUS, 32'h1, "core_reset: MTP lock after");
    check_ports(4'hF, 4, "core_reset");
  endtask

  // Cfg reset alone in mid-traffic, with AXI transfers offered at the reset edge and after release
  task automatic run_cfg_reset();
    transfer_state_t state;
    bit dropped;
    logic [31:0] written;
    logic [31:0] value;
    int starts [STREAMS];
    default_videos();
    default_plan();
    start_streams(4'hF, 2);

    // the pending table differs from the active one, and a second TABLE_LOAD, ignored while the streams
    // run, leaves the load command as it was before the first, so that only the reset can clear the
    // active table
    clear_plan();
    plan_slots(1, 1, 16);
    plan_slots(0, 17, 32);
    plan_slots(2, 33, 47);
    plan_slots(3, 48, 63);
    write_pending_table();
    axi_write(ADDR_CTRL, 32'h1);
    wait_core(16);
    check_active_table("cfg_reset: TABLE_LOAD with the streams enabled");
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      starts[n] = sink[n].starts;
    end

    // a write offered with the reset and held
    written = 32'h1357_9BDF;
    state = '{default: 0};
    @(posedge cfg_clk);
    settle();
    cfg_rst_n = 1'b0;
    s_axi_awaddr = stream_address(2, SN_NCO);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = written;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    repeat (10)
      transfer_step(state);

    // release, with a read and a write offered from the same instant
    cfg_rst_n = 1'b1;
    dropped = state.address_done && state.data_done;
    if (state.address_done != state.data_done)
      bench_error("cfg_reset: address and data of a write were taken apart before the reset");
    if (dropped) begin
      written = 32'h2468_ACE0;
      s_axi_wdata = written;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    state = '{default: 0};
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (64)
      if (!(state.response_done && state.read_data_done))
        transfer_step(state);
    if (!(state.response_done && state.read_data_done))
      bench_error("cfg_reset: the transfers offered at release were not completed");
    else if (state.read_value !== id_value())
      bench_error($sformatf("cfg_reset: ID read after release returned %08h", state.read_value));
    $display("cfg_reset: write offered with the reset %s", dropped ? "was taken before the port closed and dropped"
                                                                   : "was held and taken after release");

    // registers back to their defaults, the active table cleared, every stream idle
    expect_read(stream_address(2, SN_NCO), written, "cfg_reset: write taken after release");
    for (int n = 0; n < STREAMS; n++) begin
      setting_t zero;
      zero = '{default: 0};
      if (n == 2)
        zero.nco_nominal = written;
      check_stream_registers(n, zero, "cfg_reset: defaults");
    end
    for (int j = 0; j < 8; j++) begin
      expect_read(ADDR_TABLE_PENDING + 12'(4 * j), 32'h0, "cfg_reset: pending table default");
      expect_read(ADDR_TABLE_ACTIVE + 12'(4 * j), 32'h0, "cfg_reset: active table cleared");
    end
    wait_core(9000);
    for (int n = 0; n < STREAMS; n++) begin
      if (!sink[n].idle())
        bench_error($sformatf("cfg_reset: port %0d is not sending the idle pattern", n));
      read_status(n, value);
      if (value[STATUS_LOCKED])
        bench_error($sformatf("cfg_reset: stream %0d still locked", n));
      sink[n].allow_break(1'b0);
    end

    // with the active table cleared, stream 0 enabled without a load takes no slot of the traffic that
    // still comes in the old allocation: no MSA, no video
    write_one_clear(0, 32'h1 << STATUS_MSA_SEEN);
    write_stream(0, setting[0]);
    wait_core(2 * video[0].v_total * video[0].line_cycles);
    expect_status(0, 1'b0, 1'b0, 1'b0, 1'b0, "cfg_reset: stream 0 enabled on the cleared table");
    if (!sink[0].idle())
      bench_error("cfg_reset: port 0 left the idle pattern on the cleared table");
    axi_write(stream_address(0, SN_CTRL), 32'h0);
    default_plan();

    // traffic again after programming
    enable_streams(4'hF);
    for (int n = 0; n < STREAMS; n++)
      while (sink[n].starts == starts[n])
        @(posedge core_clk);
    for (int n = 0; n < STREAMS; n++)
      status_model[n].quiet = 1'b0;
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);
    check_ports(4'hF, 4, "cfg_reset");
  endtask

  // Stream n stopped at the end of a frame, programmed while disabled for the narrowest line, H_ACTIVE 4,
  // which is one word, with SETPOINT 1, and started again. The loop then holds the line's word alone in the
  // line buffer at BE, so at its word pace no word is released ahead and the read queue holds that word
  // alone, which is the case where the release needs the word at the head of the queue. Every line
  // releases one word and pops it before the next line, so the port must carry more lines in a row than
  // the 128 values of the line buffer's seven-bit count of released words, without a break.
  task automatic restart_one_word_lines(int n, int lines);
    setting_t held;
    note($sformatf("axi: stream %0d programmed for lines of one word", n));
    sink[n].allow_break(1'b1);
    status_model[n].quiet = 1'b1;
    pause_request[n] = 1'b1;
    while (!source_paused[n])
      @(posedge core_clk);
    axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0});
    video[n] = make_video(n, 1'b0, 1'b0, 4, 14, 16, 56, 112);
    setting[n] = setting_from_video(video[n], 1, KP_SHIFT, KI_SHIFT);
    held = setting[n];
    held.enable = 1'b0;
    write_stream(n, held);
    check_stream_registers(n, held, "axi: stream registers for lines of one word");
    source[n] = new(n, video[n], 0);
    reference[n] = new(n, video[n].h_active, video[n].bpc10);
    sink[n] = new(n);
    sink[n].attach(reference[n], setting[n], misc0_of(video[n]), 8'h00);
    sink[n].allow_break(1'b1);
    source_paused[n] = 1'b0;
    axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
    while (sink[n].starts == 0)
      @(posedge core_clk);
    sink[n].allow_break(1'b0);
    status_model[n].quiet = 1'b0;
    while (sink[n].lines_checked < lines)
      @(posedge core_clk);
    $display("axi: port %0d carried %0d lines of one word, %0d starts, %0d breaks", n, sink[n].lines_checked,
             sink[n].starts, sink[n].breaks);
    if (sink[n].starts != 1 || sink[n].breaks != 0)
      bench_error($sformatf("axi: port %0d started %0d times with lines of one word, with %0d breaks", n,
                            sink[n].starts, sink[n].breaks));
    expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "axi: lines of one word");
    check_ports(4'(1 << n), lines / int'(video[n].v_active), "axi: lines of one word");
  endtask

  // Register access and the collisions of the interface
  task automatic run_axi();
    logic [31:0] value;
    bit reached [3];
    int lead;
    int offsets [$];
    bit kept [$];
    int last_set;
    int first_clear;
    int starts;
    logic [11:0] unmapped [9] = '{12'h010, 12'h0FC, 12'h120, 12'h160, 12'h1FC, 12'h300, 12'h3FC, 12'h800, 12'hFFC};
    default_videos();
    video[3] = make_video(3, 1'b1, 1'b1, 32, 2, 4, 48, 96);
    setting[3] = setting_from_video(video[3], 12, KP_SHIFT, KI_SHIFT);
    video[2] = make_video(2, 1'b1, 1'b1, 320, 3, 4, 400, 640);
    setting[2] = setting_from_video(video[2], 200, KP_SHIFT, KI_SHIFT);
    default_plan();
    start_bench();

    // identification and defaults
    expect_read(ADDR_ID, id_value(), "axi: ID");
    expect_read(ADDR_PARAM, STREAM_SYMBOLS, "axi: PARAM");
    expect_read(ADDR_CTRL, 32'h0, "axi: CTRL");
    expect_read(ADDR_STATUS, 32'h0, "axi: STATUS");
    for (int n = 0; n < STREAMS; n++)
      for (int r = 0; r < 16; r++)
        expect_read(stream_address(n, 12'(4 * r)), 32'h0, "axi: stream register default");

    // field masks, strobes, read-only and unmapped addresses
    for (int n = 0; n < STREAMS; n++) begin
      axi_write(stream_address(n, SN_HTOTAL), 32'hFFFF_FFFF);
      axi_write(stream_address(n, SN_HTOTAL), 32'h1234_5678, 4'b0101);
      expect_read(stream_address(n, SN_HTOTAL), 32'hFF34_FF78, "axi: SN_HTOTAL with strobes");
      axi_write(stream_address(n, SN_HSTART), 32'hFFFF_FFFF);
      expect_read(stream_address(n, SN_HSTART), 32'hFFFF_FFFF, "axi: SN_HSTART");
      axi_write(stream_address(n, SN_VTOTAL), 32'hA5A5_5A5A, 4'b1100);
      expect_read(stream_address(n, SN_VTOTAL), 32'hA5A5_0000, "axi: SN_VTOTAL with strobes");
      axi_write(stream_address(n, SN_VSTART), 32'h8765_4321);
      expect_read(stream_address(n, SN_VSTART), 32'h8765_4321, "axi: SN_VSTART");
      axi_write(stream_address(n, SN_LOOP), 32'hFFFF_FFFF);
      expect_read(stream_address(n, SN_LOOP), 32'h1F1F_03FF, "axi: SN_LOOP fields");
      axi_write(stream_address(n, SN_NCO), 32'hDEAD_BEEF);
      expect_read(stream_address(n, SN_NCO), 32'hDEAD_BEEF, "axi: SN_NCO");
      expect_read(stream_address(n, SN_INCREMENT), 32'hDEAD_BEEF, "axi: increment of a stopped stream");
      axi_write(stream_address(n, SN_CTRL), 32'hFFFF_FFFE);
      expect_read(stream_address(n, SN_CTRL), 32'h0000_0002, "axi: SN_CTRL fields");
      for (int r = 7; r < 16; r++) begin
        axi_read(stream_address(n, 12'(4 * r)), value);
        axi_write(stream_address(n, 12'(4 * r)), 32'hFFFF_FFFF);
        expect_read(stream_address(n, 12'(4 * r)), value, "axi: read-only stream register");
      end
    end
    axi_write(ADDR_TABLE_PENDING, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE_PENDING, 32'h7777_7770, "axi: slot 0 stays empty");
    axi_write(ADDR_TABLE_PENDING + 12'h1C, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE_PENDING + 12'h1C, 32'h7777_7777, "axi: TABLE_PENDING fields");
    axi_write(ADDR_TABLE_ACTIVE, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE_ACTIVE, 32'h0, "axi: TABLE_ACTIVE is read-only");
    axi_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, id_value(), "axi: ID is read-only");
    axi_write(ADDR_PARAM, 32'h0);
    expect_read(ADDR_PARAM, STREAM_SYMBOLS, "axi: PARAM is read-only");
    foreach (unmapped[a]) begin
      axi_write(unmapped[a], 32'hFFFF_FFFF);
      expect_read(unmapped[a], 32'h0, "axi: unmapped address");
    end

    // a read and a write to one register offered together, and a cycle apart either way
    reached = '{default: 0};
    for (int delay = -1; delay <= 1; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      transfer_state_t state;
      old_value = 32'h1111_1111 * (delay + 2);
      new_value = ~old_value;
      axi_write(stream_address(3, SN_NCO), old_value);
      axi_write_read(stream_address(3, SN_NCO), new_value, stream_address(3, SN_NCO), delay, state);
      if (state.write_time == state.read_time) begin
        reached[0] = 1'b1;
        if (state.read_value !== old_value)
          bench_error($sformatf("axi: read accepted with the write returned %08h, expected the old %08h",
                                state.read_value, old_value));
      end else if (state.read_time < state.write_time) begin
        reached[1] = 1'b1;
        if (state.read_value !== old_value)
          bench_error($sformatf("axi: read accepted before the write returned %08h, expected %08h", state.read_value,
                                old_value));
      end else if (state.read_time > state.response_time) begin
        reached[2] = 1'b1;
        if (state.read_value !== new_value)
          bench_error($sformatf("axi: read accepted after the write response returned %08h, expected %08h",
                                state.read_value, new_value));
      end else if (state.read_value !== old_value && state.read_value !== new_value) begin
        bench_error($sformatf("axi: read between a write and its response returned %08h", state.read_value));
      end
      expect_read(stream_address(3, SN_NCO), new_value, "axi: write beside a read");
    end
    $display("axi: read and write to one register: together %0d, read first %0d, read after the response %0d",
             reached[0], reached[1], reached[2]);
    if (!reached[0])
      $display("axi: note: the port never accepted a read and a write in the same cycle");

    // address and data offered apart are taken together, once both are valid
    note("axi: address and data apart");
    for (int delay = -2; delay <= 2; delay++) begin
      transfer_state_t state;
      logic [31:0] written;
      written = 32'h0505_0000 + 32'(delay + 2);
      state = '{default: 0};
      @(posedge cfg_clk);
      settle();
      s_axi_awaddr = stream_address(1, SN_NCO);
      s_axi_wdata = written;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      state.read_done = 1'b1;
      state.read_data_done = 1'b1;
      for (int cycle = -1; !state.response_done; cycle++) begin
        if (cycle == (delay < 0 ? -delay : 0) - 1)
          s_axi_awvalid = 1'b1;
        if (cycle == (delay > 0 ? delay : 0) - 1)
          s_axi_wvalid = 1'b1;
        transfer_step(state);
        if (cycle > 40) begin
          bench_error("axi: a write offered in two parts got no response");
          break;
        end
      end
      if (state.write_time != state.data_time)
        bench_error($sformatf("axi: address and data offered %0d cycles apart were taken apart", delay));
      expect_read(stream_address(1, SN_NCO), written, "axi: write with address and data offered apart");
    end

    // BREADY and RREADY held high: each request gets exactly one response, also with requests offered
    // back to back on both channels
    note("axi: response readies held high");
    axi_ready_held = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int r = 0; r < 4; r++) begin
      axi_write(stream_address(2, SN_NCO), 32'hC0DE_0000 + 32'(r));
      expect_read(stream_address(2, SN_NCO), 32'hC0DE_0000 + 32'(r), "axi: readies held, write then read");
    end
    begin
      transfer_state_t state;
      int writes;
      int reads;
      longint responses;
      longint read_responses;
      logic [31:0] last_written;
      writes = 0;
      reads = 0;
      responses = axi_responses;
      read_responses = axi_read_data;
      last_written = 32'h0;
      @(posedge cfg_clk);
      settle();
      s_axi_awaddr = stream_address(2, SN_NCO);
      s_axi_wdata = 32'h5EED_0000;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = ADDR_ID;
      s_axi_arvalid = 1'b1;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(posedge cfg_clk);
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          writes++;
          last_written = s_axi_wdata;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          reads++;
        if (s_axi_rvalid === 1'b1 && s_axi_rdata !== id_value())
          bench_error($sformatf("axi: readies held, ID read returned %08h", s_axi_rdata));
        settle();
        if (!s_axi_awvalid || s_axi_awready === 1'b1)
          s_axi_wdata = s_axi_wdata + 32'h1;
        if (cycle == 60) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
      end
      // the valids dropped after the last edge was sampled, so a request taken there is counted too
      $display("axi: readies held: %0d writes, %0d reads offered back to back, %0d and %0d responses", writes, reads,
               axi_responses - responses, axi_read_data - read_responses);
      if (axi_responses - responses != writes || axi_read_data - read_responses != reads)
        bench_error($sformatf("axi: readies held: %0d writes got %0d responses, %0d reads got %0d", writes,
                              axi_responses - responses, reads, axi_read_data - read_responses));
      if (writes < 8 || reads < 8)
        bench_error("axi: readies held: too few requests taken");
      expect_read(stream_address(2, SN_NCO), last_written, "axi: readies held, last write");
    end
    axi_ready_held = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // a pending write right behind TABLE_LOAD reaches the active copy at this load or the next
    note("axi: pending write behind TABLE_LOAD");
    axi_write(ADDR_TABLE_PENDING + 12'h08, 32'h0000_4444);
    axi_write(ADDR_CTRL, 32'h1);
    axi_write(ADDR_TABLE_PENDING + 12'h08, 32'h4444_0000);
    axi_read(ADDR_TABLE_ACTIVE + 12'h08, value);
    if (value !== 32'h0000_4444 && value !== 32'h4444_0000)
      bench_error($sformatf("axi: active word 2 reads %08h after TABLE_LOAD", value));
    axi_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_TABLE_ACTIVE + 12'h08, 32'h4444_0000, "axi: the next TABLE_LOAD");
    for (int j = 0; j < 8; j++)
      axi_write(ADDR_TABLE_PENDING + 12'(4 * j), 32'h0);
    axi_write(ADDR_CTRL, 32'h1);

    // clean registers, then traffic
    for (int n = 0; n < STREAMS; n++)
      for (int r = 0; r < 7; r++)
        axi_write(stream_address(n, 12'(4 * r)), 32'h0);
    start_traffic();
    enable_streams(4'hF);
    wait_started(4'hF, 1);
    expect_read(ADDR_STATUS, 32'h1, "axi: MTP lock");
    for (int n = 0; n < STREAMS; n++) begin
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "axi");
      check_msa_registers(n);
    end

    // a W1C clears only the bits written with one
    note("axi: W1C of single bits");
    wait_msa(0);
    wait_core(200);
    write_one_clear(0, 32'h0);
    expect_read(stream_address(0, SN_STATUS), 32'h9 | restart_bit(0), "axi: status after a write of zero", 32'h1F);
    write_one_clear(0, (32'h1 << STATUS_OVERFLOW) | (32'h1 << STATUS_VMISMATCH));
    expect_read(stream_address(0, SN_STATUS), 32'h9 | restart_bit(0), "axi: MSA_SEEN after a W1C of the other bits", 32'h1F);
    write_one_clear(0, 32'h1 << STATUS_MSA_SEEN);
    expect_read(stream_address(0, SN_STATUS), 32'h1 | restart_bit(0), "axi: status after a W1C of MSA_SEEN", 32'h1F);

    // W1C of MSA_SEEN around the capture of an MSA: set for early clears, clear for late ones, once
    write_lead(lead);
    for (int point = 0; point < 24; point++) begin
      longint frame_cycles;
      longint previous;
      int count;
      frame_cycles = video[3].v_total * video[3].line_cycles;
      wait_msa(3);
      previous = msa_end_edge[3];
      count = msa_end_count[3];
      wait_until_edge(previous + frame_cycles - 12 + 3 * point - lead);
      write_one_clear(3, 32'h1 << STATUS_MSA_SEEN);
      while (msa_end_count[3] == count)
        @(posedge core_clk);
      wait_core(150);
      read_status(3, value);
      offsets.push_back(int'(edge_of_time(write_accept_time) - msa_end_edge[3]));
      kept.push_back(value[STATUS_MSA_SEEN]);
    end
    last_set = -1000;
    first_clear = 1000;
    foreach (offsets[p]) begin
      if (kept[p] && offsets[p] > last_set)
        last_set = offsets[p];
      if (!kept[p] && offsets[p] < first_clear)
        first_clear = offsets[p];
    end
    $display("axi: W1C of MSA_SEEN up to %0d cycles after the MSA left it set, from %0d cycles it cleared it",
             last_set, first_clear);
    if (last_set == -1000 || first_clear == 1000)
      bench_error("axi: the W1C sweep did not straddle the MSA capture");
    else if (last_set >= first_clear)
      bench_error($sformatf("axi: W1C at %0d cycles lost MSA_SEEN, one at %0d kept it", first_clear, last_set));

    // timing written in mid-frame shows in the MSA from the next frame
    note("axi: timing written in mid-frame");
    setting[0].h_start = setting[0].h_start + 2;
    setting[0].h_sync = setting[0].h_sync + 1;
    wait_core(300);
    axi_write(stream_address(0, SN_HSTART), {setting[0].h_polarity, 15'(setting[0].h_sync), 16'(setting[0].h_start)});
    sink[0].timing_write(setting[0]);
    wait_frames(0, 3);

    // clearing ENABLE flushes the stream at once
    note("axi: ENABLE cleared");
    sink[1].allow_break(1'b1);
    status_model[1].quiet = 1'b1;
    starts = sink[1].starts;
    axi_write(stream_address(1, SN_CTRL), {30'b0, setting[1].bpc10, 1'b0});
    wait_core(60);
    if (!sink[1].idle())
      bench_error("axi: port 1 is not idle after its ENABLE was cleared");
    read_status(1, value);
    if (value[STATUS_LOCKED])
      bench_error("axi: stream 1 still locked after its ENABLE was cleared");
    axi_write(stream_address(1, SN_CTRL), {30'b0, setting[1].bpc10, 1'b1});
    while (sink[1].starts == starts)
      @(posedge core_clk);
    sink[1].allow_break(1'b0);
    status_model[1].quiet = 1'b0;
    wait_frames(1, 2);

    expect_read(stream_address(3, SN_MVID), {8'h0, 24'(sink[3].mvid_current)}, "axi: SN_MVID against the MSA");
    check_ports(4'hF, 4, "axi");

    // every stream restarted with lines of one word
    fork
      restart_one_word_lines(0, 144);
      restart_one_word_lines(1, 144);
      restart_one_word_lines(2, 144);
      restart_one_word_lines(3, 144);
    join
  endtask

  // Packets in blanking, malformed packets and MSA, blanking noise, VCPF and idle upstream cycles
  task automatic run_packets();
    longint integrator_swing;
    default_videos();
    // stream 2 carries 72 lines a frame, beyond six-bit line counters. Its lines are 128 cycles long,
    // because a line whose pixels are not all released at the first group after BE costs its port a whole
    // transfer unit of 64 groups before the rest and the blanking.
    video[2] = make_video(2, 1'b0, 1'b1, 16, 70, 72, 48, 128);
    setting[2] = setting_from_video(video[2], 10, KP_SHIFT, KI_SHIFT);
    for (int n = 0; n < STREAMS; n++) begin
      video[n].bad_packets = 1'b1;
      video[n].blank_noise = 1'b1;
    end
    wide_plan();
    gaps_on = 1'b1;
    ready_num[0] = 8;
    ready_den[0] = 11;
    ready_burst[0] = 1'b1;
    ready_num[1] = 81;
    ready_den[1] = 100;
    ready_num[2] = 8;
    ready_den[2] = 11;
    ready_burst[2] = 1'b1;
    ready_num[3] = 9;
    ready_den[3] = 10;

    // stream 1 has no proportional gain, so its increment shows the integrator alone under a slower port
    setting[1].kp_shift = 0;
    setting[1].ki_shift = 15;
    setting[1].nco_nominal = setting[1].nco_nominal - setting[1].nco_nominal / 100;
    integrator_swing = 0;
    start_streams(4'hF, 1);
    // With no proportional gain the loop is not damped, and its increment swings about its settling point
    // over tens of thousands of cycles, so the swing is watched through the rest of the run as well
    start_watch(4'b0010, 4'h0);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);

    // two framing slips: the demultiplexer must drop its lock and find the later headers
    for (int slip = 0; slip < 2; slip++) begin
      slip_request = 1'b1;
      while (slip_request)
        @(posedge core_clk);
      wait_core(700);
    end
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);
    for (int sample = 0; sample < 16; sample++) begin
      logic [31:0] value;
      axi_read(stream_address(1, SN_INCREMENT), value);
      check_window(1, value, "packets");
      if (value > setting[1].nco_nominal && value - setting[1].nco_nominal > integrator_swing)
        integrator_swing = value - setting[1].nco_nominal;
      if (value < setting[1].nco_nominal && setting[1].nco_nominal - value > integrator_swing)
        integrator_swing = setting[1].nco_nominal - value;
      wait_core(200);
    end
    stop_watch();
    watch_report("packets");
    if (watch_high[1] > setting[1].nco_nominal && watch_high[1] - setting[1].nco_nominal > integrator_swing)
      integrator_swing = watch_high[1] - setting[1].nco_nominal;
    if (watch_low[1] < setting[1].nco_nominal && setting[1].nco_nominal - watch_low[1] > integrator_swing)
      integrator_swing = setting[1].nco_nominal - watch_low[1];
    $display("packets: stream 1 increment moved up to %0d away from NCO_NOMINAL %0d, line rate %0d", integrator_swing,
             setting[1].nco_nominal, ideal_increment(setting[1].h_total, video[1].line_cycles));
    if (integrator_swing < setting[1].nco_nominal / 200)
      bench_error("packets: the integrator of stream 1 stays at NCO_NOMINAL");
    for (int n = 0; n < STREAMS; n++) begin
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "packets");
      check_msa_registers(n);
      if (reference[n].dropped_packets == 0 || reference[n].dropped_msa == 0)
        bench_error($sformatf("packets: stream %0d sent no malformed packet or MSA", n));
      $display("packets: stream %0d sent %0d packets, %0d malformed, %0d cut short, %0d malformed MSA", n,
               reference[n].packet_total, reference[n].dropped_packets, reference[n].aborted_packets,
               reference[n].dropped_msa);
      if (reference[n].aborted_packets == 0)
        bench_error($sformatf("packets: stream %0d sent no packet that a BS or BE aborts", n));
    end
    check_ports(4'hF, 5, "packets");
  endtask

  // Pixel paces as in 1080p60 at 24 bpp on four HBR3 lanes, one every 13 to 14 cycles, with line lengths
  // in paces times that spacing
  function automatic void paced_videos();
    video[0] = make_video(0, 1'b0, 1'b0, 256, 3, 4, 288, 1944);
    video[1] = make_video(1, 1'b1, 1'b0, 192, 3, 4, 224, 1456);
    video[2] = make_video(2, 1'b0, 1'b1, 160, 2, 3, 192, 1344);
    video[3] = make_video(3, 1'b1, 1'b1, 128, 3, 4, 160, 1080);
    for (int n = 0; n < STREAMS; n++)
      setting[n] = setting_from_video(video[n], video[n].h_active / 16, KP_SHIFT, KI_SHIFT);
  endfunction

  function automatic void random_ready(bit [3:0] mask, int percent);
    for (int n = 0; n < STREAMS; n++) begin
      if (!mask[n])
        continue;
      ready_random[n] = 1'b1;
      ready_num[n] = percent;
      ready_den[n] = 100;
    end
  endfunction

  // Port n held not ready for first, first + step, ... cycles, each time from the 17th group of a line on.
  // Paces go on meanwhile, so the unit after the hold finds more pixel groups the longer the hold was,
  // and the sweep passes the 63 that must go out as 62 and a fill run.
  task automatic hold_sweep(int n, int first, int step, int count);
    for (int hold = 0; hold < count; hold++) begin
      while (!((sink[n].state == port_sink::ACTIVE || sink[n].state == port_sink::FILL) && sink[n].position >= 16))
        @(posedge core_clk);
      ready_hold[n] = 1'b1;
      wait_core(first + step * hold);
      ready_hold[n] = 1'b0;
      while (sink[n].line_active)
        @(posedge core_clk);
    end
  endtask

  // Port n held not ready for hold cycles after the second pixel group of a transfer unit past the line's
  // first. Its k was fixed before, so what the paces release meanwhile must wait for the next unit.
  task automatic hold_in_unit(int n, int hold, int count);
    for (int i = 0; i < count; i++) begin
      while (!(sink[n].state == port_sink::ACTIVE && sink[n].position > TRANSFER_UNIT &&
               (sink[n].position - 1) % TRANSFER_UNIT == 1 && sink[n].unit_data == 2))
        @(posedge core_clk);
      ready_hold[n] = 1'b1;
      wait_core(hold);
      ready_hold[n] = 1'b0;
      while (sink[n].line_active)
        @(posedge core_clk);
    end
  endtask

  // Transfer units at a sparse pixel rate, so units of about 8 to 11 pixel groups are checked group by group
  task automatic run_units();
    paced_videos();
    default_plan();
    random_ready(4'hF, 81);
    start_bench();
    start_traffic();
    enable_streams(4'hF);
    start_watch(4'hF, 4'h0);
    wait_started(4'hF, 1);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);

    note("units: ports held in mid-line");
    fork
      hold_sweep(0, 520, 6, 12);
      hold_sweep(2, 520, 6, 12);
      hold_in_unit(3, 400, 6);
    join
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);
    stop_watch();
    watch_report("units");
    for (int n = 0; n < STREAMS; n++) begin
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "units");
      if (sink[n].units_filled < 100)
        bench_error($sformatf("units: port %0d closed only %0d transfer units by fill", n, sink[n].units_filled));
    end
    check_ports(4'hF, 3, "units");
  endtask

  // Long vertical blanking: the loop samples only active lines, so the increment holds from the BS of the
  // last active line to the last line of the frame, and stays near the line rate over frames
  // With burst set, each source sends a line's pixels at three times the pixel rate and NCO_NOMINAL is
  // the line rate, so the fill at the BE pace moves steeply with the phase.
  task automatic run_vblank(bit burst);
    video[0] = make_video(0, 1'b0, 1'b0, 64, 4, 24, 80, 540);
    video[1] = make_video(1, 1'b1, 1'b0, 48, 3, 20, 64, 416);
    video[2] = make_video(2, 1'b0, 1'b1, 64, 4, 16, 80, 560);
    video[3] = make_video(3, 1'b1, 1'b1, 32, 2, 12, 48, 324);
    // each source sends its pixels at about the pixel rate, as an MST allocation sized to the stream does,
    // with room for the BS sequence and one packet or the MSA
    for (int n = 0; n < STREAMS; n++) begin
      video[n].packet_period = 3;
      if (!burst)
        video[n].line_groups = pixel_groups(video[n].h_active, video[n].bpc10) + 16;
      setting[n] = setting_from_video(video[n], video[n].h_active / 8, KP_SHIFT, KI_SHIFT);
    end

    // NCO_NOMINAL 0.5 % off the line rate, so the loop has to work: without it the phase drifts by 0.7 to 2.6
    // words a frame, and streams 0 and 2 would use up their setpoints within the run. The pull-in rule of
    // the specification bounds the error for these blanking shares and the 1 % band, with KP_SHIFT 19 and
    // KI_SHIFT 17.
    for (int n = 0; n < STREAMS && !burst; n++) begin
      setting[n].kp_shift = 19;
      setting[n].ki_shift = 17;
      setting[n].nco_nominal = setting[n].nco_nominal + (n % 2 == 0 ? 1 : -1) * setting[n].nco_nominal / 200;
    end
    default_plan();
    random_ready(4'hF, 81);
    start_bench();
    start_traffic();
    enable_streams(4'hF);
    start_watch(4'hF, 4'hF);
    wait_started(4'hF, 1);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);
    start_rate_check(4'hF);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);
    stop_watch();
    watch_report("vblank");
    for (int n = 0; n < STREAMS; n++)
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "vblank");
    check_ports(4'hF, 4, "vblank");
  endtask

  // The source of stream 0 sends frames without video (VB-ID no-video, no BE) and that of stream 1 sends
  // nothing for a while. Both must lock again and carry the right pixels, and no increment may leave the
  // window around NCO_NOMINAL meanwhile.
  task automatic run_no_video();
    int starts [STREAMS];
    longint frame_cycles;
    video[0] = make_video(0, 1'b0, 1'b0, 64, 5, 8, 80, 540);
    video[1] = make_video(1, 1'b1, 1'b0, 48, 4, 6, 64, 416);
    video[2] = make_video(2, 1'b0, 1'b1, 64, 5, 8, 80, 560);
    video[3] = make_video(3, 1'b1, 1'b1, 32, 3, 5, 48, 324);
    for (int n = 0; n < STREAMS; n++)
      setting[n] = setting_from_video(video[n], video[n].h_active / 8, KP_SHIFT, KI_SHIFT);
    // the two streams that stop have the stronger gains of the lock run, so a loop that follows an empty
    // buffer moves their increments far
    for (int n = 0; n < 2; n++) begin
      setting[n].kp_shift = 22;
      setting[n].ki_shift = 16;
    end
    default_plan();
    random_ready(4'hF, 81);
    start_bench();
    start_traffic();
    enable_streams(4'hF);
    start_watch(4'hF, 4'h0);
    wait_started(4'hF, 2);
    for (int n = 0; n < 2; n++) begin
      sink[n].allow_break(1'b1);
      starts[n] = sink[n].starts;
    end

    note("no_video: stream 0 without video for three frames, stream 1 silent");
    source[0].no_video_request = 3;
    pause_request[1] = 1'b1;
    while (!source_paused[1])
      @(posedge core_clk);
    frame_cycles = video[1].v_total * video[1].line_cycles;
    wait_core(int'(3 * frame_cycles));
    expect_status(1, 1'b0, 1'b0, 1'b0, 1'b1, "no_video: stream 1 silent");
    source_paused[1] = 1'b0;
    note("no_video: stream 1 sends again");

    for (int n = 0; n < 2; n++)
      while (sink[n].starts == starts[n])
        @(posedge core_clk);
    for (int n = 0; n < 2; n++)
      sink[n].allow_break(1'b0);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 2);
    stop_watch();
    watch_report("no_video");
    for (int n = 0; n < STREAMS; n++)
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "no_video: after");
    check_ports(4'hF, 4, "no_video");
  endtask

  // Register writes placed on the line samples of stream 0
  // NCO_NOMINAL is chosen so that the lower limit of its window is exactly 2^28. With SETPOINT 1023 and both
  // shifts at 31 every sample gives the lower limit, a pace then comes every 16 cycles, and a line of
  // H_TOTAL/2 paces takes exactly 8 H_TOTAL cycles. The sample of the next active line is then known to the
  // cycle from the BE of this one at the port. Each trial writes new settings with their register edge a few
  // cycles before or after that sample, reads SN_INCREMENT after it, and holds the value to the loop model
  // with the settings that the sample must take: the new ones when the register edge is at or before the
  // sample edge, the old ones otherwise. The pinned settings are written back before the next sample.
  localparam longint LIVE_NOMINAL = 306783378;

  // Cycles from the sample edge to the BE at a port that is always ready, with nothing else to send and a
  // pace every 16 cycles
  localparam int     LIVE_SAMPLE_LEAD = 19;
  localparam int     LIVE_TRIALS = 16;

  function automatic logic [31:0] loop_word(int setpoint, int kp_shift, int ki_shift);
    return {3'b0, 5'(ki_shift), 3'b0, 5'(kp_shift), 6'b0, 10'(setpoint)};
  endfunction

  // Core edge at which the last write's register took its data. Core edge k comes at (k - 1/2) periods, and
  // the register and BVALID change at the cfg_clk edge after the one that accepted the address and data.
  function automatic longint write_edge();
    return longint'($floor(write_accept_time / period_ns)) + 3;
  endfunction

  // Whether some fill from low to high words makes the loop give value at this sample
  function automatic bit loop_gives(loop_reference loop, logic [31:0] settings, bit last_active, int low, int high,
                                    logic [31:0] value);
    for (int fill = low; fill <= high; fill++) begin
      loop_reference trial;
      trial = new loop;
      trial.sample(fill, int'(settings[9:0]), int'(settings[20:16]), int'(settings[28:24]), last_active, 1'b0);
      if (trial.increment == longint'(value))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_live_writes();
    loop_reference loop;
    logic [31:0] pinned;
    logic [31:0] trial_word [3];
    logic [31:0] value;
    longint lead;
    longint base;
    int offsets [4] = '{-1, 0, 1, 2};
    int covered [int];
    int taken_count;
    int kept_count;
    int unclear_count;
    int starts;
    longint give_up;
    longint nco_written;

    for (int n = 0; n < STREAMS; n++)
      video[n] = make_video(n, 1'b0, 1'b0, 32, 6, 8, 80, 560);
    video[0].packet_period = 0;
    for (int n = 0; n < STREAMS; n++)
      setting[n] = setting_from_video(video[n], 8, KP_SHIFT, KI_SHIFT);
    setting[0].nco_nominal = LIVE_NOMINAL;
    default_plan();
    pinned = loop_word(1023, 31, 31);
    trial_word[0] = loop_word(0, 31, 31);
    trial_word[1] = loop_word(0, 31, 0);
    trial_word[2] = loop_word(0, 0, 31);
    start_streams(4'h1, 1);

    loop = new();
    loop.start(LIVE_NOMINAL);
    if (loop.lower != 64'h1000_0000)
      bench_error($sformatf("live_writes: lower limit %0d, expected 2^28", loop.lower));
    begin
      longint called;
      called = core_edge;
      axi_write(stream_address(0, SN_LOOP), pinned);
      lead = write_edge() - called;
    end
    loop.integrator = loop.lower;
    loop.increment = loop.lower;

    taken_count = 0;
    kept_count = 0;
    unclear_count = 0;
    base = be_count[0] + 3;
    for (int trial = 0; trial < LIVE_TRIALS; trial++) begin
      longint next_sample;
      longint written;
      int gap;
      int kind;
      bit last_active;
      bit taken;
      bit old_gives;
      bit new_gives;
      logic [31:0] status;
      int fill_low;
      int fill_high;
      logic [31:0] written_word;

      // a BE whose line and the line before ran at the lower limit
      while (be_count[0] < base)
        @(posedge core_clk);
      if (be_line[0] == setting[0].v_active - 1)
        gap = setting[0].v_total - setting[0].v_active + 1;
      else
        gap = 1;
      last_active = gap == 1 && be_line[0] == setting[0].v_active - 2;
      next_sample = be_edge[0] - LIVE_SAMPLE_LEAD + longint'(gap) * 8 * setting[0].h_total;
      axi_read(stream_address(0, SN_INCREMENT), value);
      if (value !== 32'(loop.lower))
        bench_error($sformatf("live_writes: increment %0d before trial %0d, expected the lower limit %0d", value, trial,
                              loop.lower));

      kind = trial % 4;
      wait_until_edge(next_sample + offsets[trial / 4] - lead - 1);
      if (kind == 3) begin
        nco_written = LIVE_NOMINAL + (trial % 8 == 7 ? LIVE_NOMINAL / 32 : 5);
        axi_write(stream_address(0, SN_NCO), 32'(nco_written));
        written_word = pinned;
      end else begin
        axi_write(stream_address(0, SN_LOOP), trial_word[kind]);
        written_word = trial_word[kind];
      end
      written = write_edge();
      taken = written <= next_sample;

      // The fill is read a few cycles after the sample. Meanwhile at most one word was released, and the
      // unpacker wrote at most W/4 groups a cycle.
      wait_until_edge(next_sample + 12);
      axi_read(stream_address(0, SN_INCREMENT), value);
      read_status(0, status);
      fill_high = int'(status[25:16]) + 1;
      fill_low = int'(status[25:16]) - int'(core_edge - next_sample) * STREAM_SYMBOLS / 12 - 1;
      if (fill_low < 0)
        fill_low = 0;
      old_gives = loop_gives(loop, pinned, last_active, fill_low, fill_high, value);
      new_gives = loop_gives(loop, written_word, last_active, fill_low, fill_high, value);
      if (kind != 3) begin
        if (!covered.exists(int'(written - next_sample)))
          covered[int'(written - next_sample)] = 0;
        covered[int'(written - next_sample)]++;
        if (old_gives && new_gives)
          unclear_count++;
        else if (taken)
          taken_count++;
        else
          kept_count++;
      end
      if (taken ? !new_gives : !old_gives)
        bench_error($sformatf("live_writes: trial %0d wrote %s at edge %0d, %0d from the sample, and the increment is %0d, which the settings %s give at no fill from %0d to %0d words",
                              trial, kind == 3 ? "SN_NCO" : "SN_LOOP", written, written - next_sample, value,
                              taken ? "written" : "before the write", fill_low, fill_high));
      if (kind != 3)
        axi_write(stream_address(0, SN_LOOP), pinned);
      base = base + (value === 32'(loop.lower) ? 2 : 3);
    end

    $display("live_writes: %0d SN_LOOP writes taken by the sample they met, %0d by the next one, %0d with both orders giving the same increment",
             taken_count, kept_count, unclear_count);
    foreach (covered[offset])
      $display("live_writes: %0d SN_LOOP writes with their register edge %0d cycles from the sample edge", covered[offset],
               offset);
    for (int offset = -1; offset <= 1; offset++)
      if (!covered.exists(offset))
        bench_error($sformatf("live_writes: no SN_LOOP write had its register edge %0d cycles from the sample edge", offset));
    if (taken_count == 0 || kept_count == 0)
      bench_error("live_writes: the trials did not show both orders");

    // NCO_NOMINAL written in mid-frame acts from the next start
    note("live_writes: stream 0 stopped and started again");
    axi_write(stream_address(0, SN_LOOP), loop_word(8, KP_SHIFT, KI_SHIFT));
    sink[0].allow_break(1'b1);
    status_model[0].quiet = 1'b1;
    starts = sink[0].starts;
    axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b0});
    wait_core(60);
    axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b1});
    while (sink[0].starts == starts)
      @(posedge core_clk);
    sink[0].allow_break(1'b0);
    status_model[0].quiet = 1'b0;
    axi_write(stream_address(0, SN_LOOP), pinned);
    loop.start(nco_written);
    give_up = core_edge + 4 * 8 * setting[0].h_total;
    do
      axi_read(stream_address(0, SN_INCREMENT), value);
    while (value !== 32'(loop.lower) && core_edge < give_up);
    if (value !== 32'(loop.lower))
      bench_error($sformatf("live_writes: increment %0d after the restart, expected %0d, the lower limit of the NCO_NOMINAL written in mid-frame",
                            value, loop.lower));
    wait_frames(0, 1);
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "live_writes");
    check_ports(4'h1, 3, "live_writes");
  endtask

  // Stops of a running stream, and what they leave in RESTART
  task automatic wait_stop(int n, int stops, longint cycles, string what);
    longint give_up;
    give_up = core_edge + cycles;
    while (status_model[n].stops == stops && core_edge < give_up)
      @(posedge core_clk);
    if (status_model[n].stops == stops)
      bench_error($sformatf("%s: port %0d showed no stop within %0d cycles", what, n, cycles));
  endtask

  task automatic wait_start(int n, int starts, longint cycles, string what, input int count = 1);
    longint give_up;
    give_up = core_edge + cycles;
    while (sink[n].starts < starts + count && core_edge < give_up)
      @(posedge core_clk);
    if (sink[n].starts < starts + count)
      bench_error($sformatf("%s: port %0d did not show its stream again within %0d cycles", what, n, cycles));
  endtask

  // Index of the core edge at time t, as core_edge counts them
  function automatic longint edge_at(realtime t);
    return longint'($floor(t / period_ns)) + 1;
  endfunction

  function automatic longint frame_cycles(int n);
    return longint'(video[n].v_total) * video[n].line_cycles;
  endfunction

  // The source of stream n goes silent in the pixels of an active line, so the line buffer runs dry in
  // mid-line
  task automatic silence_mid_line(int n);
    int blank_groups;
    blank_groups = video[n].line_groups - 1 - pixel_groups(video[n].h_active, video[n].bpc10);
    while (!(source[n].line >= 1 && source[n].line <= video[n].v_active && source[n].pending.size() > blank_groups + 8 &&
             source[n].pending.size() < video[n].line_groups - 8))
      @(posedge core_clk);
    source_paused[n] = 1'b1;
  endtask

  // A cfg reset in mid-traffic, held for ten cfg_clk cycles, with a read offered from the instant of release.
  // A W1C of clear_data to SN_STATUS of clear_stream may be offered at the instant of assertion. Taken before
  // the port closes, it is dropped and clears nothing; otherwise it is taken after release.
  task automatic cfg_reset_with_read(logic [11:0] address, output logic [31:0] value, output bit dropped,
                                     input int clear_stream = -1, input logic [31:0] clear_data = 32'h0);
    transfer_state_t state;
    int open_edges;
    axi_port.get(1);
    @(posedge cfg_clk);
    settle();
    state = '{default: 0};
    state.read_done = 1'b1;
    state.read_data_done = 1'b1;
    if (clear_stream >= 0) begin
      s_axi_awaddr = stream_address(clear_stream, SN_STATUS);
      s_axi_wdata = clear_data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      state.address_done = 1'b1;
      state.data_done = 1'b1;
      state.response_done = 1'b1;
    end
    cfg_rst_n = 1'b0;
    repeat (10)
      transfer_step(state);
    dropped = clear_stream >= 0 && state.address_done;
    if (clear_stream >= 0 && state.address_done != state.data_done)
      bench_error($sformatf("%s: address and data of a W1C were taken apart before the cfg reset", test_name));
    cfg_rst_n = 1'b1;
    if (dropped) begin
      s_axi_bready = 1'b0;
      state.response_done = 1'b1;
    end
    state.read_done = 1'b0;
    state.read_data_done = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    open_edges = -1;
    for (int cycle = 0; cycle < 32 && !(state.read_data_done && state.response_done); cycle++) begin
      transfer_step(state);
      if (state.read_done && open_edges < 0)
        open_edges = cfg_high_edges;
    end
    if (!state.read_data_done || !state.response_done)
      bench_error($sformatf("%s: the transfers offered at the cfg reset's release were not completed", test_name));
    if (open_edges != 4)
      bench_error($sformatf("%s: the read offered at the cfg reset's release was taken at cfg edge %0d after it, expected 4",
                            test_name, open_edges));
    if (clear_stream >= 0 && !dropped)
      status_model[clear_stream].write_one_clear(clear_data);
    if (dropped)
      status_model[clear_stream].dropped_write(clear_data);
    value = state.read_value;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    axi_port.put(1);
  endtask

  // One stop of stream n for a bad first word, with a write aimed at the stop. Line 1 of the next frame that the
  // port shows is four pixels long, so line 2 starts on a word without line-start and the stream stops in
  // the cycle before the BE of line 2, a line period after the BE of line 1 at the port less a fixed
  // correction. The write is a W1C of RESTART, or it clears ENABLE, and its register edge is aimed at the
  // predicted stop edge less the first of the wanted distances that a cfg_clk edge can give. The stop edge,
  // the one at which LOCKED falls, is taken from the idle BS at the port, stop_latency cycles after the edge
  // at which a stop for ENABLE lets LOCKED fall.
  int     stop_latency = -1;
  longint register_lead = 0;
  longint register_parity = 0;

  task automatic aimed_stop(int n, bit clear_enable, int wanted [$], longint correction, output longint predicted,
                            output longint stop_edge, output longint written, output bit restart);
    longint aim;
    int stops;
    int starts;
    int frame;
    longint give_up;
    logic [31:0] status;
    stops = status_model[n].stops;
    starts = sink[n].starts;
    sink[n].allow_break(1'b1);
    reference[n].long_line_frame = -1;
    source[n].long_line_request = 1;
    give_up = core_edge + 4 * frame_cycles(n);
    while (reference[n].long_line_frame < 0 && core_edge < give_up)
      @(posedge core_clk);
    frame = reference[n].long_line_frame;
    while (!(shown_be_frame[n] == frame && shown_be_line[n] == reference[n].long_line_index) && core_edge < give_up)
      @(posedge core_clk);
    if (core_edge >= give_up) begin
      bench_error($sformatf("%s: port %0d never showed the long line of frame %0d", test_name, n, frame));
      restart = 1'bx;
      return;
    end
    predicted = 2 * shown_be_edge[n] - shown_be_before[n] - correction;
    aim = wanted[0];
    foreach (wanted[i])
      if ((predicted - wanted[i] - register_parity) % 2 == 0) begin
        aim = wanted[i];
        break;
      end
    wait_until_edge(predicted - aim - register_lead);
    if (clear_enable) begin
      status_model[n].quiet = 1'b1;
      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0});
    end else begin
      axi_write(stream_address(n, SN_STATUS), 32'h1 << STATUS_RESTART);
    end
    written = write_edge();
    wait_stop(n, stops, 2 * frame_cycles(n), test_name);
    stop_edge = stop_bs_edge[n] - stop_latency + 2;
    read_status(n, status);
    restart = status[STATUS_RESTART];
    if (clear_enable)
      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
    wait_start(n, starts, 4 * frame_cycles(n), test_name);
    sink[n].allow_break(1'b0);
    status_model[n].quiet = 1'b0;
  endtask

  // A W1C of RESTART whose acting cycle meets a new stop, and ENABLE cleared about the cycle of a bad first
  // word. The clear acts in the core cycle that begins at its register edge W, and the stop sets the bit at
  // the edge T at which LOCKED falls, so the bit stays set exactly when W <= T - 1. The reframer stops for
  // ENABLE in the cycle that begins at W + 1, so T = W + 2, and a bad word in the cycle that begins at W
  // (T = W + 1) counts as a stop for ENABLE too, so RESTART is set only when T <= W.
  task automatic restart_sweeps(int n);
    longint predicted;
    longint stop_edge;
    longint written;
    longint correction;
    bit restart;
    bit expected;
    int aim_error;
    int wanted [$];
    int seen [int];

    // the predicted edge is the BE that the line would have had, and the stop comes a fixed count before it
    wanted = '{-60};
    aimed_stop(n, 1'b0, wanted, 0, predicted, stop_edge, written, restart);
    correction = predicted - stop_edge;
    $display("%s: stream %0d stops %0d cycles before the BE predicted from the line before", test_name, n, correction);
    if (restart !== 1'b0)
      bench_error($sformatf("%s: W1C of RESTART %0d cycles after the stop left RESTART %0d", test_name,
                            written - stop_edge, restart));
    status_model[n].sticky[STATUS_RESTART] = 1'b0;

    // W1C two cycles before the stop's cycle to one after it; a stop edge of either parity needs a cycle
    // without a beat before some trials, which moves the next start of the stream by a cycle
    aim_error = 0;
    wanted = '{1, 0, 2, -1};
    for (int trial = 0; trial < 16 && wanted.size() > 0; trial++) begin
      int distance;
      if (trial > 0 && trial % 2 == 0)
        gap_request = 1;
      aimed_stop(n, 1'b0, wanted, correction, predicted, stop_edge, written, restart);
      distance = int'(stop_edge - written);
      expected = block_revision == 2 && distance >= 1;
      if (predicted - stop_edge > aim_error || stop_edge - predicted > aim_error)
        aim_error = int'(predicted > stop_edge ? predicted - stop_edge : stop_edge - predicted);
      $display("%s: W1C of RESTART with its register edge %0d cycles before the stop edge, RESTART %0d", test_name,
               distance, restart);
      if (restart !== expected)
        bench_error($sformatf("%s: W1C of RESTART with its register edge %0d cycles before the stop edge left RESTART %0d, expected %0d",
                              test_name, distance, restart, expected));
      foreach (wanted[i])
        if (wanted[i] == distance) begin
          wanted.delete(i);
          break;
        end
      status_model[n].sticky[STATUS_RESTART] = expected;
    end
    $display("%s: stop edges predicted within %0d cycles", test_name, aim_error);
    foreach (wanted[i])
      bench_error($sformatf("%s: no W1C of RESTART had its register edge %0d cycles before the stop edge", test_name,
                            wanted[i]));

    // the bad word's stop in the cycle before the register edge, at it, in the cycle of the stop for ENABLE and
    // after it
    wanted = '{1, 2, 0, 3};
    for (int trial = 0; trial < 16 && wanted.size() > 0; trial++) begin
      int distance;
      write_one_clear(n, 32'h1 << STATUS_RESTART);
      if (trial > 0 && trial % 2 == 0)
        gap_request = 1;
      aimed_stop(n, 1'b1, wanted, correction, predicted, stop_edge, written, restart);
      distance = int'(predicted - written);
      expected = block_revision == 2 && stop_edge <= written;
      $display("%s: ENABLE cleared with its register edge %0d cycles before the bad word's stop edge, stop %0d cycles after it, RESTART %0d",
               test_name, distance, stop_edge - written, restart);
      if (stop_edge > written + 2)
        bench_error($sformatf("%s: stream %0d stopped %0d cycles after the register edge that cleared ENABLE, expected 2 at most",
                              test_name, n, stop_edge - written));
      if (restart !== expected)
        bench_error($sformatf("%s: ENABLE cleared with its register edge %0d cycles before the stop edge %0d left RESTART %0d, expected %0d",
                              test_name, stop_edge - written, stop_edge, restart, expected));

      // the bad word's own stop edge is known where it came first, and is the prediction otherwise
      if (stop_edge < written + 2 ? stop_edge == predicted : 1'b1)
        foreach (wanted[i])
          if (wanted[i] == distance) begin
            wanted.delete(i);
            break;
          end
      status_model[n].sticky[STATUS_RESTART] = expected;
    end
    foreach (wanted[i])
      bench_error($sformatf("%s: no ENABLE clear had its register edge %0d cycles before the bad word's stop edge",
                            test_name, wanted[i]));
  endtask

  // Stops of both kinds that set RESTART, in mid-traffic, and the stops that leave it: ENABLE cleared, an
  // overflow flush, a core reset alone and a cfg reset alone
  task automatic run_restart();
    logic [31:0] value;
    bit dropped;
    int stops [STREAMS];
    int starts [STREAMS];
    int latency [STREAMS];
    longint release_edge;
    default_videos();
    // stream 3 runs without loop gains, so its line period holds to a cycle for the aimed stops
    setting[3].kp_shift = 0;
    setting[3].ki_shift = 0;
    default_plan();
    start_streams(4'hF, 1);
    begin
      longint called;
      called = core_edge;
      axi_write(stream_address(0, SN_STATUS), 32'h0);
      register_lead = write_edge() - called;
      register_parity = write_edge() % 2;
    end

    // a missing word in mid-line on stream 0, and a first word without line-start, one with frame-start off
    // line 0 and one without frame-start on line 0 on streams 1 to 3
    note("restart: a missing word and three kinds of bad first word");
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      stops[n] = status_model[n].stops;
      starts[n] = sink[n].starts;
    end
    source[1].long_line_request = 1;
    source[2].early_frame_request = 1;
    source[3].extra_line_request = 1;
    silence_mid_line(0);
    for (int n = 0; n < STREAMS; n++)
      wait_stop(n, stops[n], 4 * frame_cycles(n), "restart");
    expect_restart(0, "restart: stream 0 silent");
    expect_status(0, 1'b0, 1'b0, 1'b0, 1'b1, "restart: stream 0 silent");
    source_paused[0] = 1'b0;
    // the early frame start stops stream 2 twice: off line 0, and where its short frame runs out
    for (int n = 0; n < STREAMS; n++) begin
      wait_start(n, starts[n], 6 * frame_cycles(n), "restart", n == 2 ? 2 : 1);
      sink[n].allow_break(1'b0);
    end
    for (int n = 0; n < STREAMS; n++) begin
      wait_frames(n, 1);
      if (status_model[n].restarts == 0)
        bench_error($sformatf("restart: port %0d showed no stop for its fault", n));
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the stops");
      write_one_clear(n, 32'h1 << STATUS_RESTART);
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the W1C of RESTART");
    end

    // ENABLE cleared on every stream, one after another; the idle BS at the port gives the stop's latency
    note("restart: ENABLE cleared");
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      status_model[n].quiet = 1'b1;
      stops[n] = status_model[n].stops;
      starts[n] = sink[n].starts;
      wait_core(37 * n);

      // a status read beside the write samples LOCKED after the core edge that follows its acceptance, one or
      // three edges after the register edge
      begin
        transfer_state_t state;
        longint sampled;
        axi_write_read(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0}, stream_address(n, SN_STATUS),
                       2 + n % 2, state);
        release_edge = edge_at(state.write_time) + 2;
        sampled = edge_at(state.read_time) + 1;
        $display("restart: stream %0d LOCKED %0d after edge %0d, ENABLE cleared at register edge %0d", n,
                 state.read_value[STATUS_LOCKED], sampled, release_edge);
        if (state.read_value[STATUS_LOCKED] !== (sampled < release_edge + 2))
          bench_error($sformatf("restart: stream %0d LOCKED reads %0d after edge %0d, %0d edges after the register edge that cleared ENABLE, expected to fall at the second",
                                n, state.read_value[STATUS_LOCKED], sampled, sampled - release_edge));
      end
      wait_stop(n, stops[n], 1000, "restart: ENABLE cleared");
      latency[n] = int'(stop_bs_edge[n] - release_edge);
      axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
    end
    stop_latency = latency[0];
    $display("restart: idle BS at the port %0d, %0d, %0d and %0d cycles after the register edge that cleared ENABLE",
             latency[0], latency[1], latency[2], latency[3]);
    for (int n = 1; n < STREAMS; n++)
      if (latency[n] != stop_latency)
        bench_error($sformatf("restart: port %0d shows the idle BS %0d cycles after ENABLE is cleared, port 0 after %0d",
                              n, latency[n], stop_latency));
    for (int n = 0; n < STREAMS; n++) begin
      wait_start(n, starts[n], 4 * frame_cycles(n), "restart: ENABLE set again");
      sink[n].allow_break(1'b0);
      status_model[n].quiet = 1'b0;
      expect_restart(n, "restart: after ENABLE was cleared");
    end

    // an overflow flush of stream 1
    note("restart: overflow flush");
    sink[1].allow_break(1'b1);
    status_model[1].quiet = 1'b1;
    starts[1] = sink[1].starts;
    ready_hold[1] = 1'b1;
    begin
      longint give_up;
      give_up = core_edge + 20000;
      do begin
        wait_core(256);
        read_status(1, value);
      end while (!value[STATUS_OVERFLOW] && core_edge < give_up);
    end
    if (!value[STATUS_OVERFLOW])
      bench_error("restart: stream 1 never reported OVERFLOW with its port held");
    ready_hold[1] = 1'b0;
    wait_start(1, starts[1], 4 * frame_cycles(1), "restart: after the overflow");
    sink[1].allow_break(1'b0);
    status_model[1].quiet = 1'b0;
    wait_frames(1, 1);
    expect_status(1, 1'b1, 1'b1, 1'b0, 1'b1, "restart: after the overflow flush");
    write_one_clear(1, 32'h1 << STATUS_OVERFLOW);

    // a core reset alone, with RESTART of stream 2 set by a stop before it
    note("restart: core reset");
    sink[2].allow_break(1'b1);
    stops[2] = status_model[2].stops;
    starts[2] = sink[2].starts;
    source[2].early_frame_request = 1;
    wait_stop(2, stops[2], 4 * frame_cycles(2), "restart: before the core reset");
    wait_start(2, starts[2], 6 * frame_cycles(2), "restart: before the core reset", 2);
    expect_restart(2, "restart: before the core reset");
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      starts[n] = sink[n].starts;
    end
    core_reset_length = 24;
    core_reset_step = RESET_ARMED;
    while (!(core_reset_step == RESET_HELD && core_reset_count >= core_reset_length - 1))
      @(posedge core_clk);

    // a status read taken in the first core cycle out of reset, and the first upstream beat then
    fork
      axi_read(stream_address(2, SN_STATUS), value);
      begin
        while (core_reset_step != RESET_DONE)
          @(posedge core_clk);
        release_edge = core_edge;
      end
    join
    $display("restart: status of stream 2 read %0d cycles after the core reset's release: %08h",
             edge_at(read_accept_time) - release_edge, value);
    if (value !== 32'h0)
      bench_error($sformatf("restart: stream 2 status reads %08h right after the core reset, expected 0", value));
    while (held_beat_number < 0)
      @(posedge core_clk);
    if (first_beat_after_reset != release_edge + 4)
      bench_error($sformatf("restart: first beat after the core reset taken at edge %0d, expected %0d",
                            first_beat_after_reset, release_edge + 4));
    for (int n = 0; n < STREAMS; n++) begin
      wait_start(n, starts[n], 4 * frame_cycles(n), "restart: after the core reset");
      sink[n].allow_break(1'b0);
    end
    for (int n = 0; n < STREAMS; n++) begin
      wait_frames(n, 1);
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the core reset");
    end

    // a cfg reset alone, with RESTART of stream 3 set by a stop before it
    note("restart: cfg reset");
    sink[3].allow_break(1'b1);
    stops[3] = status_model[3].stops;
    starts[3] = sink[3].starts;
    source[3].extra_line_request = 1;
    wait_stop(3, stops[3], 4 * frame_cycles(3), "restart: before the cfg reset");
    wait_start(3, starts[3], 4 * frame_cycles(3), "restart: before the cfg reset");
    for (int n = 0; n < STREAMS; n++) begin
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: before the cfg reset");
      status_model[n].event_seen(STATUS_MSA_SEEN);
    end
    for (int n = 0; n < STREAMS; n++) begin
      sink[n].allow_break(1'b1);
      starts[n] = sink[n].starts;
    end
    cfg_reset_with_read(stream_address(3, SN_STATUS), value, dropped);
    compare_sticky(3, "restart: first read after the cfg reset", value);
    for (int n = 0; n < STREAMS; n++)
      expect_sticky(n, "restart: after the cfg reset");
    enable_streams(4'hF);
    for (int n = 0; n < STREAMS; n++) begin
      wait_start(n, starts[n], 6 * frame_cycles(n), "restart: after the cfg reset");
      sink[n].allow_break(1'b0);
      status_model[n].quiet = 1'b0;
    end
    for (int n = 0; n < STREAMS; n++) begin
      wait_frames(n, 1);
      expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "restart: after the cfg reset");
    end

    note("restart: aimed stops");
    restart_sweeps(3);
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);
    check_ports(4'hF, 2, "restart");
  endtask

  // A cfg reset in mid-traffic with every sticky bit set, after an odd and after an even number of W1C
  // writes to it: MSA_SEEN on every stream, VMISMATCH on stream 1, whose MSA gives another Vtotal,
  // OVERFLOW on stream 2, whose port is held, and RESTART on stream 3, whose frames carry an active line
  // more than V_ACTIVE
  task automatic run_sticky_reset();
    logic [31:0] value;
    bit dropped;
    int starts [STREAMS];
    default_videos();
    video[1].msa_v_total = video[1].v_total + 1;
    default_plan();
    start_streams(4'hF, 1);
    sink[2].allow_break(1'b1);
    sink[3].allow_break(1'b1);
    status_model[2].quiet = 1'b1;
    ready_hold[2] = 1'b1;
    source[3].extra_line_request = 1000;

    for (int writes = 1; writes <= 2; writes++) begin
      int stops;
      longint give_up;
      note($sformatf("sticky_reset: %0d W1C writes before the cfg reset", writes));
      for (int n = 0; n < STREAMS; n++)
        for (int w = 0; w < writes; w++)
          write_one_clear(n, 32'h1E);

      // every bit set again by its own event
      stops = status_model[3].stops;
      give_up = core_edge + 20000;
      do begin
        wait_core(256);
        read_status(2, value);
      end while (!value[STATUS_OVERFLOW] && core_edge < give_up);
      if (!value[STATUS_OVERFLOW])
        bench_error("sticky_reset: stream 2 never reported OVERFLOW with its port held");
      status_model[2].event_seen(STATUS_OVERFLOW);
      // the second stop came after the writes had acted
      wait_stop(3, stops, 4 * frame_cycles(3), "sticky_reset");
      wait_stop(3, status_model[3].stops, 4 * frame_cycles(3), "sticky_reset");
      wait_msa(1);
      for (int n = 0; n < STREAMS; n++) begin
        wait_msa(n);
        status_model[n].event_seen(STATUS_MSA_SEEN);
      end
      status_model[1].event_seen(STATUS_VMISMATCH);
      wait_msa(1);
      wait_core(300);
      for (int n = 0; n < STREAMS; n++)
        expect_sticky(n, $sformatf("sticky_reset: before the cfg reset after %0d W1C writes", writes));

      for (int n = 0; n < STREAMS; n++) begin
        sink[n].allow_break(1'b1);
        starts[n] = sink[n].starts;
      end
      // a W1C of every sticky bit of stream 3 offered with the reset is dropped, and clears nothing
      cfg_reset_with_read(stream_address(1, SN_STATUS), value, dropped, 3, 32'h1E);
      if (dropped)
        $display("sticky_reset: W1C of stream 3 offered with the cfg reset was taken and dropped");
      else
        bench_error("sticky_reset: the W1C offered with the cfg reset was not taken before the port closed");
      compare_sticky(1, $sformatf("sticky_reset: first read after the cfg reset, %0d W1C writes", writes), value);
      for (int n = 0; n < STREAMS; n++)
        expect_sticky(n, $sformatf("sticky_reset: after the cfg reset, %0d W1C writes", writes));
      wait_core(2 * frame_cycles(0));
      for (int n = 0; n < STREAMS; n++)
        expect_sticky(n, $sformatf("sticky_reset: two frames after the cfg reset, %0d W1C writes", writes));

      enable_streams(4'hF);
      for (int n = 0; n < STREAMS; n++)
        if (n != 2)
          wait_start(n, starts[n], 6 * frame_cycles(n), "sticky_reset: after the cfg reset");
      for (int n = 0; n < STREAMS; n++)
        if (n != 2 && n != 3) begin
          sink[n].allow_break(1'b0);
          status_model[n].quiet = 1'b0;
        end
      status_model[3].quiet = 1'b0;
    end

    // the faults end, and every port shows its stream again
    source[3].extra_line_request = 0;
    ready_hold[2] = 1'b0;
    starts[2] = sink[2].starts;
    wait_start(2, starts[2], 6 * frame_cycles(2), "sticky_reset: port 2 released");
    wait_frames(3, 2);
    for (int n = 2; n < STREAMS; n++) begin
      sink[n].allow_break(1'b0);
      status_model[n].quiet = 1'b0;
    end
    for (int n = 0; n < STREAMS; n++)
      wait_frames(n, 1);
    write_one_clear(2, 32'h1 << STATUS_OVERFLOW);
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
    expect_status(1, 1'b1, 1'b0, 1'b1, 1'b1, "sticky_reset: end");
    expect_status(2, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
    expect_status(3, 1'b1, 1'b0, 1'b0, 1'b1, "sticky_reset: end");
    check_ports(4'b1011, 2, "sticky_reset");
  endtask

  // Ports always ready and every source sending
  function automatic void plain_ports();
    for (int n = 0; n < STREAMS; n++) begin
      ready_num[n] = 1;
      ready_den[n] = 1;
      ready_credit[n] = 0;
      ready_hold[n] = 1'b0;
      ready_burst[n] = 1'b0;
      ready_random[n] = 1'b0;
      source_paused[n] = 1'b0;
      pause_request[n] = 1'b0;
    end
    gaps_on = 1'b0;
  endfunction

  // Stream 0 alone on slots 1 to 8, 8 bpc RGB, H_ACTIVE 64, H_TOTAL 96, V_ACTIVE 4
  function automatic void lone_stream(int v_total, int line_cycles);
    default_videos();
    video[0] = make_video(0, 1'b0, 1'b0, 64, 4, v_total, 96, line_cycles);
    setting[0] = setting_from_video(video[0], video[0].h_active / 4 * 5 / 2, KP_SHIFT, KI_SHIFT);
    clear_plan();
    plan_slots(0, 1, 8);
    plain_ports();
  endfunction

  // Port n is released after a stall in which its stream stopped. It must send the two groups left in the
  // skid buffer, then BS, VB-ID 0x09 on every lane and two zero groups, and zero groups up to the BE of the
  // next start, if the stream has started again behind the stall.
  task automatic release_stalled_port(int n, bit restarted, string what);
    longint give_up;
    int count;
    string text;
    record_groups[n].delete();
    record_on[n] = 1'b1;
    ready_hold[n] = 1'b0;
    give_up = core_edge + (restarted ? 2 * frame_cycles(n) : 600);
    while (core_edge < give_up && !(record_groups[n].size() > 0 && is_control(record_groups[n][$], K_BE)))
      @(posedge core_clk);
    record_on[n] = 1'b0;
    count = record_groups[n].size();
    text = "";
    for (int i = 0; i < 8 && i < count; i++)
      text = {text, " ", group_text(record_groups[n][i])};
    $display("%s: port %0d after the stall:%s", what, n, text);

    if (count < 6) begin
      bench_error($sformatf("%s: port %0d sent%s after the stall, expected two groups of the skid buffer, then BS, VB-ID 09, two zero groups",
                            what, n, text));
      return;
    end
    if (record_groups[n][2] != control_group(K_BS) || record_groups[n][3] != data_group(32'h0909_0909) ||
        !is_zero(record_groups[n][4]) || !is_zero(record_groups[n][5])) begin
      bench_error($sformatf("%s: port %0d sent%s after the stall, expected two groups of the skid buffer, then BS, VB-ID 09, two zero groups",
                            what, n, text));
      return;
    end
    for (int i = 6; i < count; i++) begin
      if (restarted && i == count - 1 && is_control(record_groups[n][i], K_BE))
        break;
      if (!is_zero(record_groups[n][i])) begin
        bench_error($sformatf("%s: port %0d group %0d after the stall is %s, expected a zero group of the idle pattern",
                              what, n, i, group_text(record_groups[n][i])));
        return;
      end
    end
    if (restarted && !is_control(record_groups[n][count - 1], K_BE))
      bench_error($sformatf("%s: port %0d sent no BE within %0d groups after the stall", what, n, count));
    else if (restarted)
      $display("%s: port %0d sent the idle pattern, then BE as group %0d after the stall", what, n, count - 1);
  endtask

  // Stream 0 overflows behind its held port, is flushed, and starts again at the next frame start while the
  // port is still held
  task automatic run_stop_stalled();
    logic [31:0] status;
    longint give_up;
    int starts;
    lone_stream(8, 160);
    start_streams(4'h1, 2);

    note("stop_stalled: port 0 held");
    sink[0].allow_break(1'b1);
    status_model[0].quiet = 1'b1;
    starts = sink[0].starts;
    ready_hold[0] = 1'b1;
    give_up = core_edge + 30000;
    do begin
      wait_core(64);
      read_status(0, status);
    end while (!status[STATUS_OVERFLOW] && core_edge < give_up);
    if (!status[STATUS_OVERFLOW]) begin
      bench_error("stop_stalled: stream 0 never reported OVERFLOW with its port held");
      return;
    end
    if (status[STATUS_LOCKED])
      bench_error($sformatf("stop_stalled: stream 0 status %08h, still locked after the overflow", status));
    note("stop_stalled: OVERFLOW");
    do
      read_status(0, status);
    while (!status[STATUS_LOCKED] && core_edge < give_up);
    if (!status[STATUS_LOCKED]) begin
      bench_error("stop_stalled: stream 0 did not start again behind the held port");
      return;
    end
    note("stop_stalled: LOCKED again with the port held");

    release_stalled_port(0, 1'b1, "stop_stalled");
    wait_start(0, starts, 2 * frame_cycles(0), "stop_stalled");
    sink[0].allow_break(1'b0);
    status_model[0].quiet = 1'b0;
    wait_frames(0, 2);
    expect_status(0, 1'b1, 1'b1, 1'b0, 1'b1, "stop_stalled: after the stall");
    write_one_clear(0, 32'h1 << STATUS_OVERFLOW);
    check_ports(4'h1, 2, "stop_stalled");
  endtask

  // ENABLE of stream 0 cleared while its port is held. The port is released first with the stream left
  // disabled, then with the stream enabled again two frames after the clear, so that it has started behind
  // the held port.
  task automatic run_disable_stalled();
    logic [31:0] status;
    longint give_up;
    int starts;
    lone_stream(8, 160);
    start_streams(4'h1, 2);

    for (int round = 0; round < 2; round++) begin
      string what;
      what = round == 0 ? "disable_stalled, left disabled" : "disable_stalled, enabled again";
      note($sformatf("%s: port 0 held", what));
      sink[0].allow_break(1'b1);
      status_model[0].quiet = 1'b1;
      starts = sink[0].starts;
      ready_hold[0] = 1'b1;
      wait_core(300);
      axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b0});
      wait_core(int'(2 * frame_cycles(0)));
      if (round == 1) begin
        axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b1});
        give_up = core_edge + 2 * frame_cycles(0);
        do
          read_status(0, status);
        while (!status[STATUS_LOCKED] && core_edge < give_up);
        if (!status[STATUS_LOCKED])
          bench_error($sformatf("%s: stream 0 did not start behind the held port", what));
      end

      release_stalled_port(0, round == 1, what);
      if (round == 0)
        axi_write(stream_address(0, SN_CTRL), {30'b0, setting[0].bpc10, 1'b1});
      wait_start(0, starts, 3 * frame_cycles(0), what);
      sink[0].allow_break(1'b0);
      status_model[0].quiet = 1'b0;
      wait_frames(0, 2);
      expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, what);
    end
    check_ports(4'h1, 2, "disable_stalled");
  endtask

  // A cfg reset of six cfg_clk cycles in blanking line 4, after its VB-ID, while the source goes on sending
  // the streams in mask. Line 5 and line 0 of the next frame are lost, and the table and the streams are
  // programmed again before line 1 arrives. Each stream must start at line 0 of the frame after, and show
  // whole frames from there. With settings_first, the settings are written as soon as the cfg side is out
  // of reset, which leaves room for the table and the enables of several streams within the line.
  task automatic lose_groups_round(bit [3:0] mask, int round, bit settings_first, bit by_act = 1'b0);
    int first;
    int lines [STREAMS];
    int starts [STREAMS];
    int breaks [STREAMS];
    int expected [STREAMS];
    int started [STREAMS];
    bit done;
    longint give_up;
    first = 0;
    while (!mask[first])
      first++;
    note($sformatf("lost_groups: round %0d", round));
    while (reference[first].vblank_vbids == 2)
      @(posedge core_clk);
    while (reference[first].vblank_vbids != 2)
      @(posedge core_clk);

    // the line's MSA passes first, so it is taken against the programmed timing
    wait_core(64);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        sink[n].allow_break(1'b1);
        status_model[n].quiet = 1'b1;
        lines[n] = reference[n].lines_started;
      end
    @(posedge cfg_clk);
    settle();
    cfg_rst_n = 1'b0;
    repeat (6)
      @(posedge cfg_clk);
    settle();
    cfg_rst_n = 1'b1;
    if (settings_first)
      for (int n = 0; n < STREAMS; n++)
        if (mask[n]) begin
          setting_t held;
          held = setting[n];
          held.enable = 1'b0;
          write_stream(n, held);
        end

    // line 0 of the next frame goes by on the cleared table
    give_up = core_edge + frame_cycles(first);
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int n = 0; n < STREAMS; n++)
        if (mask[n] && !(reference[n].lines_started == lines[n] + 1 && reference[n].in_blanking()))
          done = 1'b0;
    end while (!done && core_edge < give_up);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        if (!sink[n].idle())
          bench_error($sformatf("lost_groups: port %0d is not idle after the cfg reset, round %0d", n, round));
        sink[n].allow_break(1'b0);
        status_model[n].quiet = 1'b0;
        starts[n] = sink[n].starts;
        breaks[n] = sink[n].breaks;
        expected[n] = reference[n].frame_count;
        sink[n].required_sequence = expected[n];
      end
    wait_core(16);

    if (settings_first) begin
      write_pending_table();
      if (by_act)
        act_sequence(4);
      else
        axi_write(ADDR_CTRL, 32'h1);
      use_plan();
      wait_core(16);
      for (int n = 0; n < STREAMS; n++)
        if (mask[n])
          axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
    end else begin
      enable_streams(mask);
    end
    for (int n = 0; n < STREAMS; n++)
      if (mask[n] && reference[n].lines_started != lines[n] + 1)
        bench_error($sformatf("lost_groups: %0d lines of stream %0d arrived between the cfg reset and ENABLE, expected 1 (round %0d)",
                              reference[n].lines_started - lines[n], n, round));
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        wait_start(n, starts[n], 3 * frame_cycles(n), "lost_groups");
        started[n] = sink[n].last_frame_sequence;
      end
    for (int n = 0; n < STREAMS; n++)
      if (mask[n])
        wait_frames(n, 2);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        if (sink[n].starts != starts[n] + 1 || sink[n].breaks != breaks[n])
          bench_error($sformatf("lost_groups: port %0d started %0d times with %0d breaks, round %0d", n,
                                sink[n].starts - starts[n], sink[n].breaks - breaks[n], round));
        expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, $sformatf("lost_groups: round %0d", round));
        $display("lost_groups: round %0d, upstream frame %0d of stream %0d lost its line 0, port %0d started at frame %0d",
                 round, expected[n] - 1, n, n, started[n]);
      end
  endtask

  // The reported case four times: stream 0 alone on slots 1 to 8, lines of 48 MTPs, which leaves room for
  // the writes. Then once more with streams 1 to 3 together, so that the gap of every stream is used, and
  // once with the table brought back by ACT.
  task automatic run_lost_groups();
    lone_stream(6, 768);
    start_streams(4'h1, 1);
    for (int round = 0; round < 4; round++)
      lose_groups_round(4'h1, round, 1'b0);
    check_ports(4'h1, 2, "lost_groups");

    clear_plan();
    for (int n = 1; n < STREAMS; n++) begin
      video[n] = make_video(n, 1'b0, 1'b0, 64, 4, 6, 96, 768);
      setting[n] = setting_from_video(video[n], video[n].h_active / 4 * 5 / 2, KP_SHIFT, KI_SHIFT);
      plan_slots(n, 8 * n - 7, 8 * n);
    end
    start_streams(4'hE, 1);
    lose_groups_round(4'hE, 4, 1'b1);
    check_ports(4'hE, 2, "lost_groups");
    reload_in_blanking(4'hE);

    // The table cleared by the cfg reset comes back by an ACT load from the source alone, with no
    // TABLE_LOAD, so only the cut of the table's clear and of the ACT that gives back the slots stand
    lose_groups_round(4'hE, 5, 1'b1, 1'b1);
    check_ports(4'hE, 2, "lost_groups");
  endtask

  // Every TABLE_LOAD cuts every stream, also one whose slots it leaves as they are. The streams in mask are
  // disabled, the same table is loaded again in the last blanking line, after its VB-ID, and the streams are
  // enabled at once. The line 0 that comes next follows no VB-ID with bit 0 set after the cut, so each stream
  // must pass it by and start at the frame after it.
  task automatic reload_in_blanking(bit [3:0] mask);
    int first;
    int last_vbid;
    int starts [STREAMS];
    int breaks [STREAMS];
    int expected [STREAMS];
    first = 0;
    while (!mask[first])
      first++;
    note("lost_groups: the same table loaded again in vertical blanking");
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        sink[n].allow_break(1'b1);
        status_model[n].quiet = 1'b1;
        axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b0});
      end
    last_vbid = video[first].v_total - video[first].v_active + 1;
    while (reference[first].vblank_vbids == last_vbid)
      @(posedge core_clk);
    while (reference[first].vblank_vbids != last_vbid)
      @(posedge core_clk);
    wait_core(32);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        if (!sink[n].idle())
          bench_error($sformatf("lost_groups: port %0d is not idle with its stream disabled", n));
        sink[n].allow_break(1'b0);
        status_model[n].quiet = 1'b0;
        starts[n] = sink[n].starts;
        breaks[n] = sink[n].breaks;
        expected[n] = reference[n].frame_count;
        sink[n].required_sequence = expected[n] + 1;
      end
    write_pending_table();
    axi_write(ADDR_CTRL, 32'h1);
    wait_core(16);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n])
        axi_write(stream_address(n, SN_CTRL), {30'b0, setting[n].bpc10, 1'b1});
    for (int n = 0; n < STREAMS; n++)
      if (mask[n] && (reference[n].vblank_vbids == 0 || reference[n].frame_count != expected[n]))
        bench_error($sformatf("lost_groups: stream %0d left vertical blanking before it was enabled again", n));
    for (int n = 0; n < STREAMS; n++)
      if (mask[n])
        wait_start(n, starts[n], 4 * frame_cycles(n), "lost_groups: same table");
    for (int n = 0; n < STREAMS; n++)
      if (mask[n])
        wait_frames(n, 2);
    for (int n = 0; n < STREAMS; n++)
      if (mask[n]) begin
        if (sink[n].starts != starts[n] + 1 || sink[n].breaks != breaks[n])
          bench_error($sformatf("lost_groups: port %0d started %0d times with %0d breaks after the same table was loaded",
                                n, sink[n].starts - starts[n], sink[n].breaks - breaks[n]));
        expect_status(n, 1'b1, 1'b0, 1'b0, 1'b1, "lost_groups: same table");
      end
    check_ports(mask, 2, "lost_groups: same table");
  endtask

  // Two ACT cuts of stream 2 around the start of its last blanking line. The source is held just ahead of
  // that line's BS, one ACT load takes all of the stream's slots while its symbol FIFO still holds a burst of
  // VCPF, and a second gives them back at the MTP at which the source resumes, so BS and the VB-ID with
  // vertical blanking are the first groups after the cut. The stream is enabled in between, and must start
  // at the frame whose line 0 follows, with whole frames from there.
  task automatic cut_before_vbid_round(int round);
    int starts;
    int breaks;
    int expected;
    int started;
    string what;
    what = $sformatf("cut_before_vbid: round %0d", round);
    note(what);
    sink[2].allow_break(1'b1);
    status_model[2].quiet = 1'b1;
    axi_write(stream_address(2, SN_CTRL), {30'b0, setting[2].bpc10, 1'b0});
    pause_request[2] = 1'b1;
    while (!source_paused[2])
      @(posedge core_clk);
    wait_core(48 + 16 * round);

    if (!sink[2].idle())
      bench_error($sformatf("%s: port 2 is not idle with its stream disabled", what));
    sink[2].allow_break(1'b0);
    status_model[2].quiet = 1'b0;
    starts = sink[2].starts;
    breaks = sink[2].breaks;

    // all slots taken
    clear_plan();
    write_pending_table();
    act_sequence(4);
    wait_core(16);
    check_active_table($sformatf("%s, no slots", what));
    source_paused[2] = 1'b0;
    axi_write(stream_address(2, SN_CTRL), {30'b0, setting[2].bpc10, 1'b1});
    expected = reference[2].frame_count;
    sink[2].required_sequence = expected;

    // slots given back
    plan_slots(2, 33, 48);
    write_pending_table();
    act_sequence(4);
    wait_core(16);
    check_active_table($sformatf("%s, slots back", what));
    if (reference[2].frame_count != expected)
      bench_error($sformatf("%s: stream 2 reached frame %0d before its slots came back", what,
                            reference[2].frame_count));

    wait_start(2, starts, 3 * frame_cycles(2), what);
    started = sink[2].last_frame_sequence;
    wait_frames(2, 2);
    if (sink[2].starts != starts + 1 || sink[2].breaks != breaks)
      bench_error($sformatf("%s: port 2 started %0d times with %0d breaks", what, sink[2].starts - starts,
                            sink[2].breaks - breaks));
    expect_status(2, 1'b1, 1'b0, 1'b0, 1'b1, what);
    $display("%s: port 2 started at upstream frame %0d, expected %0d", what, started, expected);
  endtask

  // Stream 2 alone on slots 33 to 48, lines of 128 groups. The first cut moves by an MTP from round to round.
  task automatic run_cut_before_vbid();
    default_videos();
    video[2] = make_video(2, 1'b0, 1'b0, 64, 4, 6, 96, 256);
    setting[2] = setting_from_video(video[2], video[2].h_active / 4 * 5 / 2, KP_SHIFT, KI_SHIFT);
    clear_plan();
    plan_slots(2, 33, 48);
    plain_ports();
    start_streams(4'h4, 1);
    for (int round = 0; round < 3; round++)
      cut_before_vbid_round(round);
    check_ports(4'h4, 2, "cut_before_vbid");
  endtask

  // The output MSA of the first Mvid window, group by group, with SN_HSTART 0x1C496779, SN_VSTART 0xB3093A00
  // and an upstream MSA with MISC0 0x20 and MISC1 0x00. The upstream MSA's Mvid copies on lanes 1 to 3
  // differ from lane 0's, which alone gives SN_MSA0.
  task automatic run_msa_layout();
    logic [31:0] hstart_word;
    logic [31:0] vstart_word;
    logic [31:0] groups [MSA_DATA_GROUPS];
    logic [31:0] words [6];
    longint first_beat;
    hstart_word = 32'h1C49_6779;
    vstart_word = 32'hB309_3A00;
    groups = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_6700, 32'h8040_7960, 32'h0000_3a00, 32'h2004_0008,
               32'h0000_b31c, 32'h0000_0949};
    words = '{32'h207A_8B9C, 32'h0000_8000, 32'h0008_0060, 32'h3E4F_0A1B, 32'h5061_9C2D, 32'h0004_0040};

    lone_stream(8, 160);
    video[0].h_start = 16'h0A1B;
    video[0].h_sync = 15'h1C2D;
    video[0].h_polarity = 1'b1;
    video[0].v_start = 16'h3E4F;
    video[0].v_sync = 15'h5061;
    video[0].v_polarity = 1'b0;
    video[0].source_mvid = 24'h7A8B9C;
    setting[0] = setting_from_video(video[0], video[0].h_active / 4 * 5 / 2, KP_SHIFT, KI_SHIFT);
    setting[0].h_polarity = hstart_word[31];
    setting[0].h_sync = int'(hstart_word[30:16]);
    setting[0].h_start = int'(hstart_word[15:0]);
    setting[0].v_polarity = vstart_word[31];
    setting[0].v_sync = int'(vstart_word[30:16]);
    setting[0].v_start = int'(vstart_word[15:0]);
    if (misc0_of(video[0]) != 8'h20)
      bench_error($sformatf("msa_layout: the source's MISC0 is %02h", misc0_of(video[0])));

    start_bench();
    first_beat = dn_beats[0];
    start_traffic();
    source[0].mvid_copy_flip = 24'h5A_C3_81;
    enable_streams(4'h1);
    expect_read(stream_address(0, SN_HSTART), hstart_word, "msa_layout: SN_HSTART");
    expect_read(stream_address(0, SN_VSTART), vstart_word, "msa_layout: SN_VSTART");
    while (sink[0].msa_checked == 0 && sink[0].errors == 0)
      @(posedge core_clk);
    if (sink[0].last_msa.size() != MSA_DATA_GROUPS) begin
      bench_error($sformatf("msa_layout: port 0 sent an MSA of %0d data groups, expected %0d", sink[0].last_msa.size(),
                            MSA_DATA_GROUPS));
    end else begin
      string text;
      text = "";
      foreach (groups[g])
        text = {text, $sformatf(" %08h", sink[0].last_msa[g].data)};
      $display("msa_layout: first MSA at port 0, %0d port beats after the core reset:%s", dn_beats[0] - first_beat,
               text);
      foreach (groups[g])
        if (sink[0].last_msa[g] != data_group(groups[g]))
          bench_error($sformatf("msa_layout: MSA data group %0d is %s, expected 0:%08h", g,
                                group_text(sink[0].last_msa[g]), groups[g]));
    end

    wait_frames(0, 2);
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "msa_layout");
    for (int r = 0; r < 6; r++)
      expect_read(stream_address(0, SN_MSA0 + 12'(4 * r)), words[r], $sformatf("msa_layout: SN_MSA%0d", r));
    check_msa_registers(0);
    check_ports(4'h1, 2, "msa_layout");
  endtask

  // Upstream MSAs of eight and ten data groups and of the earlier six-group form are dropped: after the core
  // reset SN_MSA reads zero and the output MSA carries zero MISC bytes, and after a good MSA neither
  // MSA_SEEN nor SN_MSA0 to SN_MSA5 nor the output MISC bytes change
  task automatic run_msa_length();
    logic [31:0] words [6];
    int dropped;
    lone_stream(8, 160);
    start_bench();
    start_traffic();
    source[0].msa_bad_only = 1'b1;
    sink[0].attach(reference[0], setting[0], 8'h00, 8'h00);
    enable_streams(4'h1);
    wait_started(4'h1, 1);
    while (reference[0].dropped_msa < 4)
      @(posedge core_clk);
    wait_core(64);
    if (reference[0].msa_valid)
      bench_error("msa_length: the model took an MSA of another length");
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b0, "msa_length: MSAs of 8, 10 and 6 groups since the core reset");
    for (int r = 0; r < 6; r++)
      expect_read(stream_address(0, SN_MSA0 + 12'(4 * r)), 32'h0, $sformatf("msa_length: SN_MSA%0d after the core reset", r));

    note("msa_length: good MSAs");
    source[0].msa_bad_only = 1'b0;
    wait_msa(0);
    sink[0].misc_write(misc0_of(video[0]), 8'h00);
    wait_core(64);
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b1, "msa_length: after a good MSA");
    check_msa_registers(0);
    msa_registers(reference[0].msa, words);

    note("msa_length: MSAs of other lengths after a good one");
    source[0].msa_bad_only = 1'b1;
    dropped = reference[0].dropped_msa;
    while (reference[0].dropped_msa == dropped)
      @(posedge core_clk);
    write_one_clear(0, 32'h1 << STATUS_MSA_SEEN);
    dropped = reference[0].dropped_msa;
    while (reference[0].dropped_msa < dropped + 3)
      @(posedge core_clk);
    wait_core(64);
    expect_status(0, 1'b1, 1'b0, 1'b0, 1'b0, "msa_length: MSAs of 8, 10 and 6 groups after a good one");
    for (int r = 0; r < 6; r++)
      expect_read(stream_address(0, SN_MSA0 + 12'(4 * r)), words[r], $sformatf("msa_length: SN_MSA%0d kept", r));
    $display("msa_length: %0d MSAs of other lengths dropped, %0d good", reference[0].dropped_msa, reference[0].msa_total);
    wait_frames(0, 2);
    check_ports(4'h1, 2, "msa_length");
  endtask

  // About twice each run's length, so a hang ends soon in gate simulation too
  function automatic longint run_limit(string name);
    case (name)
      "lock": return 150000;
      "mvid": return 200000;
      "axi", "packets", "stall": return 80000;
      "cfg_reset": return 60000;
      "units": return 150000;
      "vblank", "vblank_burst", "no_video": return 200000;
      "live_writes": return 120000;
      "restart": return 150000;
      "sticky_reset": return 100000;
      "stop_stalled", "disable_stalled": return 60000;
      "lost_groups": return 250000;
      "cut_before_vbid": return 40000;
      "msa_layout": return 30000;
      "msa_length": return 60000;
      default: return 40000;
    endcase
  endfunction

  // These runs go in a process of their own. Verilator inlines every task into the process that calls it,
  // and one process holding all runs takes the C++ compiler far longer than two.
  string second_run = "";

  initial forever begin
    wait (second_run != "");
    case (second_run)
      "stop_stalled": run_stop_stalled();
      "disable_stalled": run_disable_stalled();
      "lost_groups": run_lost_groups();
      "cut_before_vbid": run_cut_before_vbid();
      "msa_layout": run_msa_layout();
      "msa_length": run_msa_length();
      default: ;
    endcase
    second_run = "";
  end

  // The plusarg may name several runs, separated by commas. They follow each other in one simulation,
  // each from its own reset.
  initial begin
    longint limit;
    string list;
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("revision=%d", block_revision))
      block_revision = 2;
    if ($value$plusargs("trace_port=%d", trace_port)) begin
      void'($value$plusargs("trace_from=%d", trace_from));
      if (!$value$plusargs("trace_cycles=%d", trace_cycles))
        trace_cycles = 200;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    limit = 0;
    foreach (names[i])
      limit += run_limit(names[i]);
    test_name = list;
    fork
      begin
        #(real'(limit) * period_ns);
        bench_error($sformatf("watchdog: %s did not finish within %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
    foreach (names[i]) begin
      if (i > 0)
        for (int n = 0; n < STREAMS; n++)
          if (sink[n] != null)
            sink[n].summary();
      test_name = names[i];
      case (test_name)
        "workload": run_workload();
        "act": run_act();
        "lock": run_lock();
        "stall": run_stall();
        "mvid": run_mvid();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "axi": run_axi();
        "packets": run_packets();
        "units": run_units();
        "vblank": run_vblank(1'b0);
        "vblank_burst": run_vblank(1'b1);
        "no_video": run_no_video();
        "live_writes": run_live_writes();
        "restart": run_restart();
        "sticky_reset": run_sticky_reset();
        "stop_stalled", "disable_stalled", "lost_groups", "cut_before_vbid", "msa_layout", "msa_length": begin
          second_run = test_name;
          wait (second_run == "");
        end
        default: bench_error($sformatf("no run named %s", test_name));
      endcase
      check_restart_end(test_name);
    end
    test_name = list;
    finish_run();
  end

endmodule
