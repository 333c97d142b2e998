// Downstream port decoder and scoreboard of the SRG testbench
package srg_bench_pkg;
  import srg_pkg::*;
  import srg_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PARAM = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_PENDING = 12'h100;
  localparam logic [11:0] ADDR_TABLE_ACTIVE = 12'h140;
  localparam logic [11:0] ADDR_STREAM = 12'h200;
  localparam logic [11:0] STREAM_STRIDE = 12'h040;
  localparam logic [11:0] SN_CTRL = 12'h00;
  localparam logic [11:0] SN_HTOTAL = 12'h04;
  localparam logic [11:0] SN_HSTART = 12'h08;
  localparam logic [11:0] SN_VTOTAL = 12'h0C;
  localparam logic [11:0] SN_VSTART = 12'h10;
  localparam logic [11:0] SN_LOOP = 12'h14;
  localparam logic [11:0] SN_NCO = 12'h18;
  localparam logic [11:0] SN_STATUS = 12'h1C;
  localparam logic [11:0] SN_MVID = 12'h20;
  localparam logic [11:0] SN_INCREMENT = 12'h24;
  localparam logic [11:0] SN_MSA0 = 12'h28;

  // Revision of the block under test, 2 unless +revision=1 is given
  int block_revision = 2;

  function automatic logic [31:0] id_value();
    return block_id(block_revision);
  endfunction

  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_VMISMATCH = 2;
  localparam int STATUS_MSA_SEEN = 3;
  localparam int STATUS_RESTART = 4;

  localparam int IDLE_BS_PERIOD = 8192;
  localparam int TRANSFER_UNIT = 64;

  int error_count = 0;
  int error_prints = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_prints < 60)
      $display("ERROR %0t %s", $time, message);
    else if (error_prints == 60)
      $display("ERROR further errors not printed");
    error_prints++;
  endfunction

  function automatic logic [11:0] stream_address(int stream, logic [11:0] offset);
    return ADDR_STREAM + STREAM_STRIDE * 12'(stream) + offset;
  endfunction

  // Decodes one downstream port and compares it with the reference of its stream
  class port_sink;
    typedef enum {UNSYNC, UNSYNC_VBID, IDLE, IDLE_VBID, IDLE_MVID, IDLE_MAUD, ACTIVE, FILL, VBID, MVID, MAUD,
                  BLANK, PACKET_FIRST, PACKET, MSA} sink_state_t;

    int port;
    stream_reference reference;
    setting_t setting;
    setting_t previous_setting;
    int timing_grace;
    logic [7:0] misc0;
    logic [7:0] misc1;
    logic [7:0] previous_misc0;
    logic [7:0] previous_misc1;
    bit content_check;
    bit break_allowed;
    bit idle_due;
    group_t last_msa[$];

    sink_state_t state;
    longint beats;
    longint now;
    int position;
    int fill_start;
    int fill_ends[$];
    int unit_data;
    group_t line_groups[$];
    group_t packet_groups[$];
    bit in_sync;
    bit identify;
    bit line_active;
    int line_number;
    int blank_line;
    int packets_in_line;
    int msa_in_frame;
    int frame_sequence;
    int last_frame_sequence;
    int last_packet_sequence;
    bit packet_sync;
    longint idle_bs_beat;
    bit idle_bs_valid;
    bit video_armed;
    bit state_was_idle;
    bit refeed;
    bit frame_ending;

    int mvid_current;
    bit mvid_known;
    int mvid_bytes[$];
    int mvid_history[$];
    longint mvid_history_time[$];

    int lines_checked;
    int frames_checked;
    int packets_checked;
    int msa_checked;
    int fill_runs;
    int idle_periods;
    int starts;
    int breaks;
    int errors;
    int idle_entries;
    int required_sequence;

    // transfer units: data groups k of every unit closed by fill
    int units_filled;
    int units_62;
    int units_full;
    int units_cut;
    int unit_k_min;
    int unit_k_max;
    longint unit_k_sum;

    // k of a unit is fixed in the cycle before its group 0, so it holds no more than the word paces released
    // since the same point of the unit before. The skid buffer keeps two groups, so the serializer sent the
    // group before a unit's group 0 after the port took the group four before it.
    longint recent_takes [4];
    longint group_earlier;
    longint unit_open;
    int unit_limit;
    int units_bounded;
    int unit_limit_slack;

    // vertical blanking at the port: from the BS of the last active line to the BS of the last line
    bit vblank_open;
    int vblank_window;
    longint vblank_from;

    function new(int port_index);
      port = port_index;
      content_check = 1'b1;
      break_allowed = 1'b0;
      unit_data = 0;
      units_filled = 0;
      units_62 = 0;
      units_full = 0;
      units_cut = 0;
      unit_k_min = 1000;
      unit_k_max = -1;
      unit_k_sum = 0;
      for (int i = 0; i < 4; i++)
        recent_takes[i] = 0;
      group_earlier = 0;
      unit_open = 0;
      unit_limit = -1;
      units_bounded = 0;
      unit_limit_slack = 1000;
      vblank_open = 1'b0;
      vblank_window = 0;
      vblank_from = 0;
      state = UNSYNC;
      beats = 0;
      in_sync = 1'b0;
      identify = 1'b0;
      last_frame_sequence = -1;
      last_packet_sequence = -1;
      packet_sync = 1'b0;
      idle_bs_valid = 1'b0;
      mvid_known = 1'b0;
      timing_grace = 0;
      misc0 = 8'h00;
      misc1 = 8'h00;
      previous_misc0 = 8'h00;
      previous_misc1 = 8'h00;
      idle_due = 1'b0;
      lines_checked = 0;
      frames_checked = 0;
      packets_checked = 0;
      msa_checked = 0;
      fill_runs = 0;
      idle_periods = 0;
      starts = 0;
      breaks = 0;
      errors = 0;
      idle_entries = 0;
      required_sequence = -1;
      position = 0;
      fill_start = 0;
      line_active = 1'b0;
      line_number = 0;
      blank_line = 0;
      packets_in_line = 0;
      msa_in_frame = 0;
      frame_sequence = 0;
      idle_bs_beat = 0;
      video_armed = 1'b0;
      state_was_idle = 1'b0;
      refeed = 1'b0;
      frame_ending = 1'b0;
      mvid_current = 0;
      now = 0;
    endfunction

    function void attach(stream_reference stream_model, setting_t programmed, logic [7:0] upstream_misc0,
                         logic [7:0] upstream_misc1);
      reference = stream_model;
      setting = programmed;
      previous_setting = programmed;
      misc0 = upstream_misc0;
      misc1 = upstream_misc1;
      previous_misc0 = upstream_misc0;
      previous_misc1 = upstream_misc1;
    endfunction

    // A timing write reaches the output at a frame start, so two frames may show either value
    function void timing_write(setting_t programmed);
      previous_setting = setting;
      setting = programmed;
      timing_grace = 2;
    endfunction

    // MISC bytes of a new upstream MSA reach the output MSA within two frames
    function void misc_write(logic [7:0] upstream_misc0, logic [7:0] upstream_misc1);
      previous_misc0 = misc0;
      previous_misc1 = misc1;
      misc0 = upstream_misc0;
      misc1 = upstream_misc1;
      timing_grace = 2;
    endfunction

    function void fail(string message);
      if (break_allowed) begin
        breaks++;
        refeed = 1'b1;
        idle_due = 1'b1;
      end else begin
        errors++;
        bench_error($sformatf("port %0d beat %0d: %s", port, beats, message));
      end
      lose_sync();
    endfunction

    function void lose_sync();
      state = UNSYNC;
      frame_ending = 1'b0;
      in_sync = 1'b0;
      identify = 1'b0;
      packet_sync = 1'b0;
      idle_bs_valid = 1'b0;
      mvid_known = 1'b0;
      mvid_bytes.delete();
      line_groups.delete();
      video_armed = 1'b0;
      vblank_open = 1'b0;
    endfunction

    function void start_line(bit searching);
      position = 0;
      unit_data = 0;
      fill_ends.delete();
      line_groups.delete();
      line_active = 1'b1;
      packets_in_line = 0;
      state = ACTIVE;
      if (searching) begin
        identify = 1'b1;
        line_number = 0;
      end
    endfunction

    function bit find_frame(int unsigned pixels[]);
      foreach (reference.frames[f]) begin
        frame_record frame;
        bit same;
        frame = reference.frames[f];
        if (frame.number <= last_frame_sequence || frame.lines.size() == 0)
          continue;
        same = 1'b1;
        foreach (pixels[x])
          if (pixels[x] != frame.lines[0].pixels[x])
            same = 1'b0;
        if (same) begin
          frame_sequence = frame.number;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function frame_record frame_of(int number);
      foreach (reference.frames[f])
        if (reference.frames[f].number == number)
          return reference.frames[f];
      return null;
    endfunction

    // BS of an active line, checked once its VB-ID shows video
    function void end_active_line();
      int unsigned pixels[];
      int expected_groups;
      frame_record frame;
      expected_groups = pixel_groups(setting.h_active, setting.bpc10);
      if (line_groups.size() != expected_groups) begin
        fail($sformatf("line %0d has %0d pixel groups before BS, expected %0d", line_number, line_groups.size(),
                       expected_groups));
        return;
      end

      unpack_line(line_groups, setting.h_active, setting.bpc10, pixels);
      if (identify) begin
        if (!find_frame(pixels)) begin
          if (in_sync || state_was_idle)
            fail($sformatf("first line of a frame matches no upstream frame after %0d", last_frame_sequence));
          else
            lose_sync();
          return;
        end
        identify = 1'b0;
        in_sync = 1'b1;
        msa_in_frame = 0;
        starts++;
        if (required_sequence >= 0 && frame_sequence != required_sequence) begin
          errors++;
          bench_error($sformatf("port %0d resumed with upstream frame %0d, expected frame %0d", port, frame_sequence,
                                required_sequence));
        end
        required_sequence = -1;
        $display("port %0d: video from upstream frame %0d at %0t", port, frame_sequence, $time);
      end
      frame = frame_of(frame_sequence);
      if (frame == null) begin
        fail($sformatf("frame %0d is not in the upstream stream", frame_sequence));
        return;
      end
      if (frame.lines.size() <= line_number) begin
        fail($sformatf("frame %0d line %0d is not in the upstream stream", frame_sequence, line_number));
        return;
      end
      foreach (pixels[x]) begin
        if (pixels[x] != frame.lines[line_number].pixels[x]) begin
          fail($sformatf("frame %0d line %0d pixel %0d is %08h, expected %08h", frame_sequence, line_number, x,
                         pixels[x], frame.lines[line_number].pixels[x]));
          return;
        end
      end
      lines_checked++;
      last_frame_sequence = frame_sequence;
      reference.retire_frames(frame_sequence);
    endfunction

    function void check_packet();
      packet_record match;
      match = null;
      if (packets_in_line > 0) begin
        fail($sformatf("second packet in the blanking of line %0d", blank_line));
        return;
      end
      if (blank_line == setting.v_active) begin
        fail("packet in the line that carries the MSA");
        return;
      end
      packets_in_line++;
      foreach (reference.packets[p]) begin
        packet_record record;
        bit same;
        record = reference.packets[p];
        if (record.number <= last_packet_sequence)
          continue;
        if (packet_sync && record.number != last_packet_sequence + 1)
          break;
        same = record.groups.size() == packet_groups.size();
        if (same)
          foreach (packet_groups[g])
            if (packet_groups[g] != record.groups[g])
              same = 1'b0;
        if (same) begin
          match = record;
          break;
        end
        if (packet_sync)
          break;
      end
      if (match == null) begin
        fail($sformatf("packet of %0d groups (header %08h) is not the next upstream packet after %0d",
                       packet_groups.size(), packet_groups[0].data, last_packet_sequence));
        return;
      end
      last_packet_sequence = match.number;
      packet_sync = 1'b1;
      packets_checked++;
      reference.retire_packets(last_packet_sequence);
    endfunction

    function bit msa_matches(setting_t programmed, logic [7:0] expected_misc0, logic [7:0] expected_misc1, int mvid);
      group_t expected[MSA_DATA_GROUPS];
      msa_encode(output_msa(programmed, mvid, expected_misc0, expected_misc1), expected);
      foreach (expected[g])
        if (packet_groups[g] != expected[g])
          return 1'b0;
      return 1'b1;
    endfunction

    // Nine data groups: the Mvid copies on every lane, each field against the settings and the MISC bytes of
    // the captured upstream MSA, and the zero bytes
    function void check_msa();
      int mvid;
      group_t groups[MSA_DATA_GROUPS];
      last_msa = packet_groups;
      if (packet_groups.size() != MSA_DATA_GROUPS) begin
        fail($sformatf("MSA of %0d groups", packet_groups.size()));
        return;
      end
      if (blank_line != setting.v_active) begin
        fail($sformatf("MSA after the BS of line %0d", blank_line));
        return;
      end
      if (msa_in_frame > 0) begin
        fail("second MSA in a frame");
        return;
      end
      msa_in_frame++;
      foreach (groups[g])
        groups[g] = packet_groups[g];
      for (int g = 0; g < 3; g++)
        if (groups[g].data != {4{groups[g].data[7:0]}}) begin
          fail($sformatf("MSA group %0d is %s, its Mvid copies differ", g, group_text(groups[g])));
          return;
        end
      mvid = int'(msa_decode(groups).mvid);
      if (!msa_matches(setting, misc0, misc1, mvid) &&
          !(timing_grace > 0 && msa_matches(previous_setting, previous_misc0, previous_misc1, mvid))) begin
        group_t expected[MSA_DATA_GROUPS];
        msa_t wanted;
        string fields;
        wanted = output_msa(setting, mvid, misc0, misc1);
        msa_encode(wanted, expected);
        fields = msa_difference(msa_decode(groups), wanted);
        foreach (expected[g])
          if (groups[g] != expected[g]) begin
            fail($sformatf("MSA group %0d is %s, expected %s;%s", g, group_text(groups[g]), group_text(expected[g]),
                           fields == "" ? " a zero byte is set" : fields));
            return;
          end
      end

      // Mvid bytes after each BS since the last MSA carry the old or the new value, switching once
      if (mvid_known) begin
        bit switched;
        switched = 1'b0;
        foreach (mvid_bytes[b]) begin
          if (!switched && mvid_bytes[b] == (mvid_current & 8'hFF))
            continue;
          if (mvid_bytes[b] == (mvid & 8'hFF)) begin
            switched = 1'b1;
            continue;
          end
          fail($sformatf("Mvid byte %02h after BS, MSA Mvid %0d then %0d", mvid_bytes[b], mvid_current, mvid));
          return;
        end
      end
      if (!mvid_known || mvid != mvid_current) begin
        mvid_history.push_back(mvid);
        mvid_history_time.push_back(now);
      end
      mvid_current = mvid;
      mvid_known = 1'b1;
      mvid_bytes.delete();
      msa_checked++;
    endfunction

    function void end_frame();
      frame_ending = 1'b0;
      if (msa_in_frame != 1)
        fail($sformatf("frame %0d carried %0d MSA", frame_sequence, msa_in_frame));
      else
        frames_checked++;
      msa_in_frame = 0;
      frame_sequence++;
      if (timing_grace > 0)
        timing_grace--;
    endfunction

    // VB-ID that follows a BS in video
    function void take_vbid(group_t g);
      bit vblank;
      if (g.k != 4'h0) begin
        fail($sformatf("VB-ID is a control group %s", group_text(g)));
        return;
      end
      if (g.data[VBID_NO_VIDEO]) begin
        if (g.data != 32'h0909_0909) begin
          fail($sformatf("VB-ID %s after a stop, expected the idle VB-ID 09 on every lane", group_text(g)));
          return;
        end
        if (!break_allowed) begin
          errors++;
          bench_error($sformatf("port %0d beat %0d: video stopped at line %0d", port, beats, line_number));
        end else begin
          breaks++;
        end
        lose_sync();
        idle_due = 1'b0;
        idle_bs_beat = beats - 2;
        idle_bs_valid = 1'b1;
        idle_entries++;
        state = IDLE_MVID;
        return;
      end
      if (line_active)
        end_active_line();
      if (state == UNSYNC)
        return;
      vblank = line_number >= setting.v_active - 1;
      if (g.data != {4{g.data[7:0]}}) begin
        fail($sformatf("VB-ID lanes differ, %s", group_text(g)));
        return;
      end
      if (in_sync && g.data[VBID_VBLANK] != vblank) begin
        fail($sformatf("VB-ID %02h on line %0d", lane_byte(g, 0), line_number));
        return;
      end
      if (in_sync && line_number == setting.v_active - 1) begin
        vblank_open = 1'b1;
        vblank_window++;
        vblank_from = now;
      end
      if (line_number == setting.v_total - 1)
        vblank_open = 1'b0;
      blank_line = line_number;
      packets_in_line = 0;
      line_active = 1'b0;
      line_number++;
      // the frame is judged at the next BE, since the MSA may follow the BS of its last line
      if (line_number == setting.v_total) begin
        line_number = 0;
        frame_ending = 1'b1;
      end
      state = MVID;
    endfunction

    // Most pixel groups released in span cycles: word paces at the window's upper limit, a word more at either
    // end, and a partial group and the padded last byte
    function int pace_limit(longint span);
      real high;
      real words;
      high = real'(setting.nco_nominal + setting.nco_nominal / 8);
      if (high > 4294967295.0)
        high = 4294967295.0;
      words = real'(span + 2) * high / 8589934592.0 + 2.0;
      return int'($ceil(words * (setting.bpc10 ? 3.75 : 3.0))) + 2;
    endfunction

    // Unit data that kept to its bound
    function void close_unit_data();
      if (unit_limit < 0)
        return;
      units_bounded++;
      if (unit_limit - unit_data < unit_limit_slack)
        unit_limit_slack = unit_limit - unit_data;
    endfunction

    // Transfer units. Group i of a unit is group 64u+1+i after BE. A unit holds k pixel groups at
    // groups 0 to k-1, then either BS at group k (the line's last pixel group sent) or one fill run from FS
    // at group k to FE at group 63. k is never 63, so neither FS nor BS stands at group 63, and no other
    // code appears.
    function void take_unit_data(group_t g);
      int index;
      index = (position - 1) % TRANSFER_UNIT;
      if (index == 0) begin
        unit_limit = -1;
        if (position > 1 && unit_data < TRANSFER_UNIT - 2)
          unit_limit = pace_limit(now - unit_open);
        unit_open = group_earlier;
        unit_data = 0;
      end
      if (g.k == 4'h0) begin
        line_groups.push_back(g);
        unit_data++;
        if (unit_limit >= 0 && unit_data > unit_limit) begin
          fail($sformatf("transfer unit %0d carries more than %0d pixel groups, the most that paces at the upper limit of the window release from the start of the unit before",
                         (position - 1) / TRANSFER_UNIT, unit_limit));
          unit_limit = -1;
          return;
        end
        if (index == TRANSFER_UNIT - 1) begin
          units_full++;
          close_unit_data();
        end
        return;
      end
      close_unit_data();
      if (position == 1) begin
        fail($sformatf("%s right after BE, expected a pixel group", group_text(g)));
      end else if (is_control(g, K_FS)) begin
        if (index == TRANSFER_UNIT - 1) begin
          fail($sformatf("FS at group 63 of transfer unit %0d, after %0d pixel groups", (position - 1) / TRANSFER_UNIT,
                         unit_data));
          return;
        end
        fill_start = position;
        state = FILL;
      end else if (is_control(g, K_BS)) begin
        if (index == TRANSFER_UNIT - 1) begin
          fail($sformatf("BS at group 63 of transfer unit %0d, after 63 pixel groups", (position - 1) / TRANSFER_UNIT));
          return;
        end
        units_cut++;
        state = VBID;
      end else begin
        fail($sformatf("%s at group %0d of transfer unit %0d in active pixels", group_text(g), index,
                       (position - 1) / TRANSFER_UNIT));
      end
    endfunction

    function void take_unit_fill(group_t g);
      int index;
      index = (position - 1) % TRANSFER_UNIT;
      if (index == TRANSFER_UNIT - 1) begin
        if (!is_control(g, K_FE)) begin
          fail($sformatf("%s at group 63 of transfer unit %0d, expected FE", group_text(g),
                         (position - 1) / TRANSFER_UNIT));
          return;
        end
        fill_ends.push_back(position);
        fill_runs++;
        units_filled++;
        if (unit_data == TRANSFER_UNIT - 2)
          units_62++;
        unit_k_sum += unit_data;
        if (unit_data < unit_k_min)
          unit_k_min = unit_data;
        if (unit_data > unit_k_max)
          unit_k_max = unit_data;
        state = ACTIVE;
      end else if (!is_zero(g)) begin
        fail($sformatf("%s at group %0d of a fill run in transfer unit %0d, after FS at group %0d", group_text(g),
                       index, (position - 1) / TRANSFER_UNIT, (fill_start - 1) % TRANSFER_UNIT));
      end
    endfunction

    function void take(group_t g, longint cycle);
      bit control;
      logic [7:0] code;
      now = cycle;
      beats++;
      refeed = 1'b0;
      group_earlier = recent_takes[3];
      for (int i = 3; i > 0; i--)
        recent_takes[i] = recent_takes[i - 1];
      recent_takes[0] = cycle;
      if (!content_check)
        return;
      control = g.k[0];
      code = g.data[7:0];
      if (g.k != 4'h0 && g.k != 4'hF) begin
        fail($sformatf("mixed K flags %s", group_text(g)));
        return;
      end
      if (g.k == 4'hF && g.data != {code, code, code, code}) begin
        fail($sformatf("control group with different lanes %s", group_text(g)));
        return;
      end
      if (state != FILL && state != ACTIVE)
        position = position + 1;

      case (state)
        UNSYNC: begin
          if (control && code == K_BS)
            state = UNSYNC_VBID;
          else if (control && code == K_BE) begin
            check_idle_before_start();
            state_was_idle = 1'b0;
            line_active = 1'b1;
            start_line(1'b1);
          end
        end

        UNSYNC_VBID: begin
          if (g.k == 4'h0 && g.data[VBID_NO_VIDEO]) begin
            if (g.data == 32'h0909_0909)
              idle_due = 1'b0;
            idle_bs_beat = beats - 2;
            idle_bs_valid = 1'b1;
            idle_entries++;
            state = IDLE_MVID;
          end else begin
            state = UNSYNC;
          end
        end

        IDLE: begin
          if (control && code == K_BS) begin
            if (idle_bs_valid && beats - 1 - idle_bs_beat != IDLE_BS_PERIOD) begin
              fail($sformatf("idle BS %0d groups after the last one", beats - 1 - idle_bs_beat));
            end else begin
              state = IDLE_VBID;
              if (idle_bs_valid)
                idle_periods++;
              idle_bs_beat = beats - 1;
              idle_bs_valid = 1'b1;
            end
          end else if (control && code == K_BE) begin
            state_was_idle = 1'b1;
            line_active = 1'b1;
            start_line(1'b1);
          end else if (!is_zero(g)) begin
            fail($sformatf("idle pattern carries %s", group_text(g)));
          end
        end

        IDLE_VBID: begin
          if (g.k != 4'h0 || g.data != 32'h0909_0909)
            fail($sformatf("idle VB-ID is %s", group_text(g)));
          else
            state = IDLE_MVID;
        end

        IDLE_MVID, IDLE_MAUD: begin
          if (!is_zero(g))
            fail($sformatf("idle Mvid or Maud group is %s", group_text(g)));
          else
            state = state == IDLE_MVID ? IDLE_MAUD : IDLE;
        end

        ACTIVE: begin
          position = position + 1;
          take_unit_data(g);
        end

        FILL: begin
          position = position + 1;
          take_unit_fill(g);
        end

        VBID: take_vbid(g);

        MVID: begin
          if (g.k != 4'h0 || g.data != {4{g.data[7:0]}})
            fail($sformatf("Mvid group is %s", group_text(g)));
          else begin
            mvid_bytes.push_back(lane_byte(g, 0));
            state = MAUD;
          end
        end

        MAUD: begin
          if (!is_zero(g))
            fail($sformatf("Maud group is %s", group_text(g)));
          else
            state = BLANK;
        end

        BLANK: begin
          if (control && code == K_BS) begin
            if (line_number < setting.v_active && in_sync)
              fail($sformatf("line %0d starts with BS, expected BE", line_number));
            else
              state = VBID;
          end else if (control && code == K_BE) begin
            if (line_number >= setting.v_active) begin
              fail($sformatf("BE in blanking line %0d", line_number));
            end else begin
              if (frame_ending)
                end_frame();
              if (state == BLANK)
                start_line(1'b0);
            end
          end else if (control && code == K_SS) begin
            packet_groups.delete();
            state = PACKET_FIRST;
          end else if (!is_zero(g)) begin
            fail($sformatf("blanking carries %s", group_text(g)));
          end
        end

        PACKET_FIRST: begin
          if (control && code == K_SS) begin
            state = MSA;
          end else if (g.k == 4'h0) begin
            packet_groups.push_back(g);
            state = PACKET;
          end else begin
            fail($sformatf("packet header is %s", group_text(g)));
          end
        end

        PACKET: begin
          if (control && code == K_SE) begin
            if (packet_groups.size() < 2 || packet_groups.size() > 1 + PACKET_MAX_PAYLOAD_GROUPS)
              fail($sformatf("packet of %0d groups", packet_groups.size()));
            else
              check_packet();
            if (state == PACKET)
              state = BLANK;
          end else if (g.k == 4'h0) begin
            packet_groups.push_back(g);
          end else begin
            fail($sformatf("%s inside a packet", group_text(g)));
          end
        end

        MSA: begin
          if (control && code == K_SE) begin
            check_msa();
            if (state == MSA)
              state = BLANK;
          end else if (g.k == 4'h0) begin
            packet_groups.push_back(g);
          end else begin
            fail($sformatf("%s inside the MSA", group_text(g)));
          end
        end

        default: ;
      endcase

      // the group that broke a stream may open the idle pattern or the next line
      if (refeed) begin
        refeed = 1'b0;
        if (control && code == K_BS) begin
          state = UNSYNC_VBID;
        end else if (control && code == K_BE) begin
          check_idle_before_start();
          state_was_idle = 1'b0;
          line_active = 1'b1;
          start_line(1'b1);
        end
      end
    endfunction

    // A stream that stopped sends the idle BS and VB-ID 0x09 before any later BE. This holds whatever
    // the skid buffer still sent of the stopped stream, so it is an error even where breaks are allowed.
    function void check_idle_before_start();
      if (!idle_due)
        return;
      idle_due = 1'b0;
      errors++;
      bench_error($sformatf("port %0d beat %0d: BE after a stop without the idle BS and VB-ID 09 between them", port,
                            beats));
    endfunction

    // The port has closed for a core reset. Whatever was cut off, the groups after the release
    // must be a clean idle pattern until the stream starts again, so no break is allowed there.
    function void port_reset();
      lose_sync();
      idle_due = 1'b0;
      break_allowed = 1'b0;
      line_active = 1'b0;
      state = IDLE;
    endfunction

    // Output of this port is cut by a reset, a disable or an overflow from now on
    function void allow_break(bit allowed);
      break_allowed = allowed;
    endfunction

    function bit idle();
      return state == IDLE || state == IDLE_VBID || state == IDLE_MVID || state == IDLE_MAUD;
    endfunction

    function void summary();
      $display("port %0d: %0d lines, %0d frames, %0d packets, %0d MSA, %0d fill runs, %0d idle periods, %0d starts, %0d breaks, last frame %0d, last packet %0d, %0d errors",
               port, lines_checked, frames_checked, packets_checked, msa_checked, fill_runs, idle_periods, starts,
               breaks, last_frame_sequence, last_packet_sequence, errors);
      if (units_filled > 0)
        $display("port %0d: transfer units: %0d closed by fill with %0d to %0d pixel groups (mean %0.2f, %0d with 62), %0d all pixels, %0d cut by BS",
                 port, units_filled, unit_k_min, unit_k_max, real'(unit_k_sum) / real'(units_filled), units_62,
                 units_full, units_cut);
      if (units_bounded > 0)
        $display("port %0d: %0d transfer units held to the groups released since the unit before, at least %0d groups below the bound",
                 port, units_bounded, unit_limit_slack);
    endfunction
  endclass

endpackage
