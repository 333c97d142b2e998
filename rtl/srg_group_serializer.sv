// Group serializer of the SST reframer. It sends one downstream group a cycle: pixel
// words from the line buffer through a bit buffer per lane, the blanking sequence after
// BS with the MSA or a stored packet, and the idle pattern while the stream is stopped.
// In an active line the groups after BE form transfer units of 64. At group 0 of a unit
// the serializer fixes how many released data groups it holds, sends exactly those back
// to back, and ends the unit with BS or with one fill run up to group 63.
module srg_group_serializer
  import srg_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           halt,

  input  logic           bpc10,
  // Only the timing fields go into the MSA.
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]    msa_misc,
  input  logic [23:0]    mvid,

  input  logic           rd_valid,
  // The two bits above a 10 bpc pixel are zero in every lane.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]   rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           rd_line_start,
  input  logic           rd_frame_start,
  output logic           load,

  input  logic [9:0]     line_bits,
  input  logic           line_complete,
  input  logic           bs_valid,
  input  logic           bs_frame_end,
  input  logic           bs_vblank,
  input  logic           bs_msa,
  input  logic           bs_packet,
  output logic           bs_take,
  output logic           line_bad,

  input  logic           packet_fetch,
  input  logic [3:0]     packet_fetch_groups,
  output logic           packet_free,
  output logic           pkt_next,
  input  logic           pkt_rd_valid,
  input  logic [63:0]    pkt_rd_data,

  input  logic           room,
  output logic [31:0]    group_data,
  output logic [3:0]     group_k
);

  typedef enum logic [2:0] {
    SER_IDLE,
    SER_BLANK,
    SER_ACTIVE,
    SER_FILL,
    SER_BS_SEQUENCE,
    SER_MSA,
    SER_PACKET
  } ser_state_t;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_CODE,
    SOURCE_BYTE,
    SOURCE_PIXEL,
    SOURCE_STAGE
  } source_t;

  typedef enum logic [1:0] {
    PACKET_EMPTY,
    PACKET_REQUEST,
    PACKET_FETCH,
    PACKET_FULL
  } packet_state_t;

  localparam logic [7:0] IDLE_VBID = 8'((1 << VBID_VBLANK) | (1 << VBID_NO_VIDEO));

  ser_state_t    state;
  ser_state_t    state_next;
  logic [3:0]    step;
  logic [3:0]    step_next;
  logic [12:0]   idle_count;
  logic          idle_sent;
  logic [5:0]    unit_position;
  logic [6:0]    run_left;
  logic          in_run;
  logic          sequence_vblank;
  logic          sequence_msa;
  logic          sequence_packet;
  logic          frame_first;
  logic          head_good;
  logic          head_bad;

  source_t       source;
  logic [7:0]    code;
  logic [7:0]    byte_value;
  logic          take;
  logic          line_begin;
  logic          data;
  logic          shift;
  logic          pad;
  logic          load_allowed;
  logic          unit_count;
  logic          unit_end;
  logic          idle_step;
  logic          packet_release;
  logic          idle_in_sequence;

  logic          credit;
  logic          line_loaded;
  logic          pad_ready;
  logic          line_sent;
  // The count keeps whole groups only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]    bits_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]    available;
  logic          sent;
  logic [6:0]    groups_ready;
  logic [6:0]    groups_left;
  logic [6:0]    unit_data;

  logic [35:0]   lane_bits [4];
  logic [35:0]   lane_aligned [4];
  logic [5:0]    bit_count;
  logic          bits_8;
  logic          bits_16;
  logic          bits_clk;

  logic [3:0]    msa_step;
  logic          packet_advance;
  logic [3:0]    packet_step;
  logic [31:0]   stage;
  logic [31:0]   stage_next;

  packet_state_t packet_state;
  logic [2:0]    packet_word_count;
  logic [2:0]    packet_last_word;
  logic [3:0]    packet_groups;
  logic          packet_take;
  logic [63:0]   packet_words [5];

  assign bits_8 = bit_count[5:3] != 3'd0;
  assign bits_16 = bit_count[5:4] != 2'd0;
  assign idle_in_sequence = (idle_count[12:2] == '0) & (idle_count[1:0] != 2'd0);

  // Idle sequence sent since the stop. A restart behind a stalled port can bring
  // credit while idle_count still reads 0, so leaving idle waits for this flag.
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      idle_sent <= 1'b0;
    end else if (room && idle_step && idle_count == 13'd3) begin
      idle_sent <= 1'b1;
    end
  end

  // Line progress. Released words wait in the line buffer until they are loaded.
  assign credit = line_bits != '0;
  assign line_loaded = line_complete & ~credit;
  assign pad_ready = line_loaded & ~bits_8 & (bit_count != '0);
  assign line_sent = line_loaded & (bit_count == '0);

  // Data groups held, counting the padded last byte of a line once every word of the
  // line is released. The count is a cycle old, so a word released just before a
  // unit starts waits for the next unit.
  assign bits_held = 10'(bit_count) + line_bits + (line_complete ? 10'd7 : 10'd0);

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      available <= '0;
      sent <= 1'b0;
    end else begin
      available <= bits_held[9:3];
      sent <= room & data;
    end
  end

  // Data groups of the next unit, taken in the cycle before its group 0. A unit never
  // holds 63 data groups, because its fill run needs two groups.
  assign groups_ready = available - 7'(sent);
  assign groups_left = groups_ready - 7'(state == SER_ACTIVE);

  always_comb begin
    if (groups_left[6]) begin
      unit_data = 7'd64;
    end else if (groups_left == 7'd63) begin
      unit_data = 7'd62;
    end else begin
      unit_data = groups_left;
    end
  end

  // Group choice and state steps
  always_comb begin
    state_next = state;
    step_next = step;
    source = SOURCE_ZERO;
    code = K_BS;
    byte_value = 8'h00;
    take = 1'b0;
    line_begin = 1'b0;
    data = 1'b0;
    shift = 1'b0;
    pad = 1'b0;
    load_allowed = 1'b0;
    unit_count = 1'b0;
    idle_step = 1'b0;
    packet_release = 1'b0;

    unique case (state)
      SER_IDLE: begin
        // BS, VB-ID and its two zero groups are never cut short
        if ((credit || bs_valid) && idle_sent && !idle_in_sequence) begin
          state_next = SER_BLANK;
        end else begin
          idle_step = 1'b1;
          if (idle_count == '0) begin
            source = SOURCE_CODE;
            code = K_BS;
          end else if (idle_count == 13'd1) begin
            source = SOURCE_BYTE;
            byte_value = IDLE_VBID;
          end
        end
      end

      // BE goes out while the first word of the line loads, so pixels follow at once
      SER_BLANK: begin
        if (available != '0 && head_good) begin
          source = SOURCE_CODE;
          code = K_BE;
          line_begin = 1'b1;
          load_allowed = 1'b1;
          state_next = SER_ACTIVE;
        end else if (bs_valid && !credit) begin
          source = SOURCE_CODE;
          code = K_BS;
          take = 1'b1;
          state_next = SER_BS_SEQUENCE;
          step_next = 4'd1;
        end
      end

      // The data groups of the unit, then BS once the line is sent, or a fill run
      SER_ACTIVE: begin
        if (in_run) begin
          source = SOURCE_PIXEL;
          data = 1'b1;
          shift = bits_8;
          pad = !bits_8;
          unit_count = 1'b1;
        end else if (bs_valid && line_sent) begin
          source = SOURCE_CODE;
          code = K_BS;
          take = 1'b1;
          state_next = SER_BS_SEQUENCE;
          step_next = 4'd1;
        end else begin
          source = SOURCE_CODE;
          code = K_FS;
          unit_count = 1'b1;
          state_next = SER_FILL;
        end
        load_allowed = shift ? !bits_16 : !bits_8;
      end

      // The fill run ends at the last group of the unit
      SER_FILL: begin
        if (unit_position == 6'd63) begin
          source = SOURCE_CODE;
          code = K_FE;
          state_next = SER_ACTIVE;
        end
        unit_count = 1'b1;
        load_allowed = !bits_8;
      end

      // VB-ID, Mvid[7:0] and a zero Maud after BS
      SER_BS_SEQUENCE: begin
        step_next = step + 4'd1;
        if (step == 4'd1) begin
          source = SOURCE_BYTE;
          byte_value = 8'(sequence_vblank) << VBID_VBLANK;
        end else if (step == 4'd2) begin
          source = SOURCE_BYTE;
          byte_value = mvid[7:0];
        end else begin
          step_next = '0;
          if (sequence_msa) begin
            state_next = SER_MSA;
          end else if (sequence_packet) begin
            state_next = SER_PACKET;
          end else begin
            state_next = SER_BLANK;
          end
        end
      end

      // SS, SS, nine MSA groups, SE
      SER_MSA: begin
        step_next = step + 4'd1;
        source = SOURCE_CODE;
        if (step < 4'd2) begin
          code = K_SS;
        end else if (step < 4'(MSA_GROUPS + 2)) begin
          source = SOURCE_STAGE;
        end else begin
          code = K_SE;
          state_next = SER_BLANK;
        end
      end

      // SS, header and payload groups, SE, once every word has landed
      default: begin
        if (step == '0) begin
          if (packet_state == PACKET_FULL) begin
            source = SOURCE_CODE;
            code = K_SS;
            step_next = 4'd1;
          end
        end else if (step <= packet_groups) begin
          source = SOURCE_STAGE;
          step_next = step + 4'd1;
        end else begin
          source = SOURCE_CODE;
          code = K_SE;
          packet_release = 1'b1;
          state_next = SER_BLANK;
        end
      end
    endcase
  end

  assign unit_end = unit_count & (unit_position == 6'd63);
  assign load = room & load_allowed & credit & rd_valid;
  assign bs_take = room & take;

  // A line whose first word lacks line-start, or has frame-start on the wrong line,
  // stops the stream before its BE is sent
  assign line_bad = (state == SER_BLANK) & (available != '0) & head_bad;

  // Serializer state
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      state <= SER_IDLE;
      step <= '0;
      idle_count <= '0;
      unit_position <= '0;
      run_left <= '0;
      in_run <= 1'b0;
      sequence_vblank <= 1'b0;
      sequence_msa <= 1'b0;
      sequence_packet <= 1'b0;
      frame_first <= 1'b1;
    end else if (room) begin
      state <= state_next;
      step <= step_next;
      if (idle_step) begin
        idle_count <= idle_count + 13'd1;
      end
      if (line_begin) begin
        unit_position <= '0;
      end else if (unit_count) begin
        unit_position <= unit_position + 6'd1;
      end
      if (line_begin || unit_end) begin
        run_left <= unit_data;
        in_run <= groups_left != '0;
      end else if (data) begin
        run_left <= run_left - 7'd1;
        in_run <= run_left != 7'd1;
      end
      if (take) begin
        sequence_vblank <= bs_vblank;
        sequence_msa <= bs_msa;
        sequence_packet <= bs_packet;
      end
      if (take && bs_frame_end) begin
        frame_first <= 1'b1;
      end else if (line_begin) begin
        frame_first <= 1'b0;
      end
    end
  end

  // Head word check, a cycle ahead of BE. No word is popped between lines, so the
  // head can only change from empty to a word while the check waits.
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      head_good <= 1'b0;
      head_bad <= 1'b0;
    end else begin
      head_good <= rd_valid & rd_line_start & (rd_frame_start == frame_first);
      head_bad <= rd_valid & ~(rd_line_start & (rd_frame_start == frame_first));
    end
  end

  // Lane bit buffers. A lane holds its bits left aligned, and the next pixel goes
  // in right below what is left of the last one, at 8 bpc always at bit 35. The
  // bank is clocked only in cycles with room, so shift and pad need no room term.
  for (genvar i = 0; i < 4; i++) begin : g_align
    always_comb begin
      if (bpc10) begin
        lane_aligned[i] = {rd_data[32*i +: 30], 6'd0} >> {bit_count[2:1], 1'b0};
      end else begin
        lane_aligned[i] = {rd_data[32*i +: 24], 12'd0};
      end
    end
  end

  srg_clock_gate #(.DRIVE(4)) u_bits_gate (
    .clk         (clk),
    .enable      ((room & (shift | pad | load)) | halt | rst),
    .test_enable (scan_en),
    .gclk        (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (rst || halt) begin
      for (int i = 0; i < 4; i++) begin
        lane_bits[i] <= '0;
      end
      bit_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_bits[i] <= ((shift | pad) ? (lane_bits[i] << 8) : lane_bits[i]) | (load ? lane_aligned[i] : '0);
      end
      bit_count <= pad ? '0 : ((shift ? (bit_count - 6'd8) : bit_count) + (load ? (bpc10 ? 6'd30 : 6'd24) : 6'd0));
    end
  end

  // MSA and packet groups are staged a cycle ahead of their step. The step that
  // follows is worked out here from the current state alone, so the line buffer head
  // stays off this path.
  assign msa_step = step + 4'(room);
  assign packet_advance = room & ((step != '0) | (packet_state == PACKET_FULL));
  assign packet_step = step + 4'(packet_advance);

  always_comb begin
    stage_next = '0;
    if (state == SER_MSA) begin
      unique case (msa_step)
        4'd2: stage_next = {4{mvid[23:16]}};
        4'd3: stage_next = {4{mvid[15:8]}};
        4'd4: stage_next = {4{mvid[7:0]}};
        4'd5: stage_next = {NVID[23:16], cfg.h_active[15:8], cfg.h_start[15:8], cfg.h_total[15:8]};
        4'd6: stage_next = {NVID[15:8], cfg.h_active[7:0], cfg.h_start[7:0], cfg.h_total[7:0]};
        4'd7: stage_next = {NVID[7:0], cfg.v_active[15:8], cfg.v_start[15:8], cfg.v_total[15:8]};
        4'd8: stage_next = {msa_misc[7:0], cfg.v_active[7:0], cfg.v_start[7:0], cfg.v_total[7:0]};
        4'd9: stage_next = {msa_misc[15:8], 8'd0, cfg.v_sync[15:8], cfg.h_sync[15:8]};
        4'd10: stage_next = {16'd0, cfg.v_sync[7:0], cfg.h_sync[7:0]};
        default: stage_next = '0;
      endcase
    end else if (state == SER_PACKET) begin
      unique case (packet_step)
        4'd1: stage_next = packet_words[0][31:0];
        4'd2: stage_next = packet_words[0][63:32];
        4'd3: stage_next = packet_words[1][31:0];
        4'd4: stage_next = packet_words[1][63:32];
        4'd5: stage_next = packet_words[2][31:0];
        4'd6: stage_next = packet_words[2][63:32];
        4'd7: stage_next = packet_words[3][31:0];
        4'd8: stage_next = packet_words[3][63:32];
        4'd9: stage_next = packet_words[4][31:0];
        default: stage_next = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= stage_next;
    end
  end

  // Output group
  always_comb begin
    group_k = 4'h0;
    unique case (source)
      SOURCE_CODE: begin
        group_data = {4{code}};
        group_k = 4'hF;
      end
      SOURCE_BYTE: group_data = {4{byte_value}};
      SOURCE_PIXEL: group_data = {lane_bits[3][35:28], lane_bits[2][35:28], lane_bits[1][35:28], lane_bits[0][35:28]};
      SOURCE_STAGE: group_data = stage;
      default: group_data = '0;
    endcase
  end

  // Packet staging. Words are taken only from the second cycle after pkt_next, so
  // a word still on its way from a packet read abandoned by a halt is never taken.
  assign packet_free = packet_state == PACKET_EMPTY;
  assign pkt_next = packet_state == PACKET_REQUEST;
  assign packet_take = (packet_state == PACKET_FETCH) & pkt_rd_valid;

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      packet_state <= PACKET_EMPTY;
      packet_word_count <= '0;
      packet_last_word <= '0;
      packet_groups <= '0;
    end else begin
      unique case (packet_state)
        PACKET_EMPTY: begin
          if (packet_fetch) begin
            packet_state <= PACKET_REQUEST;
            packet_word_count <= '0;
            packet_last_word <= 3'((packet_fetch_groups - 4'd1) >> 1);
            packet_groups <= packet_fetch_groups;
          end
        end
        PACKET_REQUEST: packet_state <= PACKET_FETCH;
        PACKET_FETCH: begin
          if (packet_take) begin
            packet_word_count <= packet_word_count + 3'd1;
            if (packet_word_count == packet_last_word) begin
              packet_state <= PACKET_FULL;
            end
          end
        end
        default: begin
          if (room && packet_release) begin
            packet_state <= PACKET_EMPTY;
          end
        end
      endcase
    end
  end

  // The upper half of the fifth word is always empty, because a packet has at most
  // nine groups, so only its lower half is kept.
  for (genvar w = 0; w < 5; w++) begin : g_packet_word
    localparam int KEPT = (w == 4) ? 32 : 64;

    logic            word_clk;
    logic [KEPT-1:0] word;

    srg_clock_gate #(.DRIVE((w == 4) ? 2 : 3)) u_word_gate (
      .clk         (clk),
      .enable      ((packet_take & (packet_word_count == 3'(w))) | rst),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= pkt_rd_data[KEPT-1:0];
      end
    end

    assign packet_words[w] = 64'(word);
  end

  // The checks below start at the first reset, because registers from a random
  // start need not agree. The flag feeds only the checks, and its initial value
  // is for simulation.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
  end

  // Transfer unit rules. Every data group counted at group 0 must be ready in its
  // cycle, which the line buffer's read queue and the release check make sure of.
  always_ff @(posedge clk) begin
    if (!rst && !halt && check_armed) begin
      assert (!(room && state == SER_ACTIVE && in_run && !bits_8 && !pad_ready));
      assert (!(state == SER_ACTIVE && !in_run && unit_position == 6'd63));
      assert (in_run == (run_left != '0));
      assert (run_left <= 7'd64);
      assert (!(state == SER_BLANK && bit_count != '0));
      assert (!(packet_fetch && packet_state != PACKET_EMPTY));
    end
  end

endmodule
