// Reference model of the SRG block for the top-level testbench
package srg_model_pkg;
  import srg_pkg::*;

  // Stage depths on the path from the upstream pins to a bank write: input and output registers of the
  // demultiplexer (its lookup register works a beat ahead, beside the data), then U1 to L1 and the bank write.
  // A group with nothing ahead of it reaches U1 from the demultiplexer's output register, so the FIFO's bank
  // input register and entries add no stage. Later groups wait there behind it.
  localparam int DEMUX_STAGES = 2;
  localparam int FIFO_WRITE_STAGES = 0;
  localparam int WORD_STAGES = 6;

  // MSA: SS, SS, nine data groups, SE
  localparam int MSA_DATA_GROUPS = 9;
  localparam logic [23:0] MSA_NVID = 24'd32768;

  // ID of each revision
  localparam logic [31:0] ID_REVISION_1 = 32'h5352_4701;
  localparam logic [31:0] ID_REVISION_2 = 32'h5352_4702;

  function automatic logic [31:0] block_id(int revision);
    return revision == 1 ? ID_REVISION_1 : ID_REVISION_2;
  endfunction

  typedef struct packed {
    logic [3:0]  k;
    logic [31:0] data;
  } group_t;

  // Upstream video as the source sends it
  typedef struct {
    bit bpc10;
    bit ycbcr;
    int h_active;
    int h_total;
    int h_start;
    int h_sync;
    bit h_polarity;
    int v_active;
    int v_total;
    int v_start;
    int v_sync;
    bit v_polarity;
    int line_groups;
    int line_cycles;
    int packet_period;
    bit bad_packets;
    bit blank_noise;
    int msa_v_total;
    int source_mvid;
  } video_t;

  // Programmed settings of one downstream port
  typedef struct {
    bit enable;
    bit bpc10;
    int h_total;
    int h_active;
    int h_start;
    int h_sync;
    bit h_polarity;
    int v_total;
    int v_active;
    int v_start;
    int v_sync;
    bit v_polarity;
    int setpoint;
    int kp_shift;
    int ki_shift;
    longint nco_nominal;
  } setting_t;

  function automatic group_t control_group(logic [7:0] code);
    group_t g;
    g.k = 4'hF;
    g.data = {code, code, code, code};
    return g;
  endfunction

  function automatic group_t data_group(logic [31:0] value);
    group_t g;
    g.k = 4'h0;
    g.data = value;
    return g;
  endfunction

  function automatic group_t bytes_group(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3);
    return data_group({b3, b2, b1, b0});
  endfunction

  function automatic logic [7:0] lane_byte(group_t g, int lane);
    return g.data[8*lane +: 8];
  endfunction

  function automatic bit is_control(group_t g, logic [7:0] code);
    return g.k[0] && g.data[7:0] == code;
  endfunction

  function automatic bit is_zero(group_t g);
    return g.k == 4'h0 && g.data == 32'h0;
  endfunction

  function automatic string group_text(group_t g);
    return $sformatf("%1h:%08h", g.k, g.data);
  endfunction

  function automatic int unsigned mix(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int bits_per_pixel(bit bpc10);
    return bpc10 ? 30 : 24;
  endfunction

  // Groups that carry one line of pixels on four lanes
  function automatic int pixel_groups(int h_active, bit bpc10);
    return (h_active / 4 * bits_per_pixel(bpc10) + 7) / 8;
  endfunction

  function automatic logic [7:0] misc0_of(video_t video);
    logic [7:0] misc;
    misc = 8'h00;
    misc[2:1] = video.ycbcr ? 2'b10 : 2'b00;
    misc[3] = video.ycbcr;
    misc[4] = video.ycbcr;
    misc[7:5] = video.bpc10 ? 3'b010 : 3'b001;
    return misc;
  endfunction

  // Pixel of a source frame, components first to last from the top bit down
  function automatic int unsigned source_pixel(int stream, int frame, int line, int x, bit bpc10, bit ycbcr);
    int unsigned hash;
    int unsigned component[3];
    int bpc;
    bpc = bpc10 ? 10 : 8;
    hash = mix(stream * 32'h9E3779B1 ^ mix(frame * 32'h85EBCA77 + line * 32'h00010001 + x));
    for (int c = 0; c < 3; c++) begin
      int unsigned raw;
      raw = mix(hash + c);
      if (ycbcr) begin
        // limited range, as a YCbCr source sends it
        if (bpc10)
          component[c] = 64 + raw % 877;
        else
          component[c] = 16 + raw % 220;
      end else begin
        component[c] = raw & ((1 << bpc) - 1);
      end
    end
    return (component[0] << (2 * bpc)) | (component[1] << bpc) | component[2];
  endfunction

  // Lane packing of a line: pixel 4n+i on lane i, each lane a bit stream sent top bit first
  function automatic void pack_line(input int unsigned pixels[], input bit bpc10, output group_t groups[], output bit word_end[]);
    int bpp;
    int per_lane;
    int count;
    bpp = bits_per_pixel(bpc10);
    per_lane = pixels.size() / 4;
    count = pixel_groups(pixels.size(), bpc10);
    groups = new[count];
    word_end = new[count];
    for (int j = 0; j < count; j++) begin
      groups[j].k = 4'h0;
      groups[j].data = 32'h0;
      word_end[j] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < per_lane; n++) begin
        for (int b = 0; b < bpp; b++) begin
          int bit_index;
          bit_index = n * bpp + b;
          if ((pixels[4 * n + lane] >> (bpp - 1 - b)) & 1)
            groups[bit_index / 8].data[8 * lane + 7 - bit_index % 8] = 1'b1;
        end
      end
    end

    // the group holding the last bit of each word of four pixels
    for (int n = 0; n < per_lane; n++)
      word_end[((n + 1) * bpp - 1) / 8] = 1'b1;
  endfunction

  // Inverse of pack_line, used on both sides
  function automatic void unpack_line(input group_t groups[$], input int h_active, input bit bpc10, output int unsigned pixels[]);
    int bpp;
    bpp = bits_per_pixel(bpc10);
    pixels = new[h_active];
    for (int x = 0; x < h_active; x++) begin
      int lane;
      int n;
      int unsigned value;
      lane = x % 4;
      n = x / 4;
      value = 0;
      for (int b = 0; b < bpp; b++) begin
        int bit_index;
        bit value_bit;
        bit_index = n * bpp + b;
        value_bit = 1'b0;
        if (bit_index / 8 < groups.size())
          value_bit = groups[bit_index / 8].data[8 * lane + 7 - bit_index % 8];
        value = (value << 1) | value_bit;
      end
      pixels[x] = value;
    end
  endfunction

  // MSA fields as numbers
  typedef struct packed {
    logic [23:0] mvid;
    logic [23:0] nvid;
    logic [7:0]  misc0;
    logic [7:0]  misc1;
    logic [15:0] h_total;
    logic [15:0] h_start;
    logic [15:0] h_width;
    logic        h_polarity;
    logic [14:0] h_sync;
    logic [15:0] v_total;
    logic [15:0] v_start;
    logic [15:0] v_height;
    logic        v_polarity;
    logic [14:0] v_sync;
  } msa_t;

  // Nine data groups: Mvid on every lane, then one field per lane
  function automatic void msa_encode(input msa_t m, output group_t msa[MSA_DATA_GROUPS]);
    msa[0] = bytes_group(m.mvid[23:16], m.mvid[23:16], m.mvid[23:16], m.mvid[23:16]);
    msa[1] = bytes_group(m.mvid[15:8], m.mvid[15:8], m.mvid[15:8], m.mvid[15:8]);
    msa[2] = bytes_group(m.mvid[7:0], m.mvid[7:0], m.mvid[7:0], m.mvid[7:0]);
    msa[3] = bytes_group(m.h_total[15:8], m.h_start[15:8], m.h_width[15:8], m.nvid[23:16]);
    msa[4] = bytes_group(m.h_total[7:0], m.h_start[7:0], m.h_width[7:0], m.nvid[15:8]);
    msa[5] = bytes_group(m.v_total[15:8], m.v_start[15:8], m.v_height[15:8], m.nvid[7:0]);
    msa[6] = bytes_group(m.v_total[7:0], m.v_start[7:0], m.v_height[7:0], m.misc0);
    msa[7] = bytes_group({m.h_polarity, m.h_sync[14:8]}, {m.v_polarity, m.v_sync[14:8]}, 8'h00, m.misc1);
    msa[8] = bytes_group(m.h_sync[7:0], m.v_sync[7:0], 8'h00, 8'h00);
  endfunction

  // Mvid is read from lane 0 alone
  function automatic msa_t msa_decode(input group_t msa[MSA_DATA_GROUPS]);
    msa_t m;
    m.mvid = {lane_byte(msa[0], 0), lane_byte(msa[1], 0), lane_byte(msa[2], 0)};
    m.nvid = {lane_byte(msa[3], 3), lane_byte(msa[4], 3), lane_byte(msa[5], 3)};
    m.misc0 = lane_byte(msa[6], 3);
    m.misc1 = lane_byte(msa[7], 3);
    m.h_total = {lane_byte(msa[3], 0), lane_byte(msa[4], 0)};
    m.h_start = {lane_byte(msa[3], 1), lane_byte(msa[4], 1)};
    m.h_width = {lane_byte(msa[3], 2), lane_byte(msa[4], 2)};
    m.v_total = {lane_byte(msa[5], 0), lane_byte(msa[6], 0)};
    m.v_start = {lane_byte(msa[5], 1), lane_byte(msa[6], 1)};
    m.v_height = {lane_byte(msa[5], 2), lane_byte(msa[6], 2)};
    {m.h_polarity, m.h_sync} = {lane_byte(msa[7], 0), lane_byte(msa[8], 0)};
    {m.v_polarity, m.v_sync} = {lane_byte(msa[7], 1), lane_byte(msa[8], 1)};
    return m;
  endfunction

  // SN_MSA0 to SN_MSA5 for a captured MSA
  function automatic void msa_registers(input msa_t m, output logic [31:0] words[6]);
    words[0] = {m.misc0, m.mvid};
    words[1] = {m.misc1, m.nvid};
    words[2] = {m.v_total, m.h_total};
    words[3] = {m.v_start, m.h_start};
    words[4] = {m.v_polarity, m.v_sync, m.h_polarity, m.h_sync};
    words[5] = {m.v_height, m.h_width};
  endfunction

  // Field by field, for error messages
  function automatic string msa_difference(msa_t seen, msa_t expected);
    string text;
    text = "";
    if (seen.mvid != expected.mvid)
      text = {text, $sformatf(" Mvid %0d (expected %0d)", seen.mvid, expected.mvid)};
    if (seen.nvid != expected.nvid)
      text = {text, $sformatf(" Nvid %0d (expected %0d)", seen.nvid, expected.nvid)};
    if (seen.misc0 != expected.misc0)
      text = {text, $sformatf(" MISC0 %02h (expected %02h)", seen.misc0, expected.misc0)};
    if (seen.misc1 != expected.misc1)
      text = {text, $sformatf(" MISC1 %02h (expected %02h)", seen.misc1, expected.misc1)};
    if (seen.h_total != expected.h_total)
      text = {text, $sformatf(" Htotal %0d (expected %0d)", seen.h_total, expected.h_total)};
    if (seen.h_start != expected.h_start)
      text = {text, $sformatf(" Hstart %0d (expected %0d)", seen.h_start, expected.h_start)};
    if (seen.h_width != expected.h_width)
      text = {text, $sformatf(" Hwidth %0d (expected %0d)", seen.h_width, expected.h_width)};
    if ({seen.h_polarity, seen.h_sync} != {expected.h_polarity, expected.h_sync})
      text = {text, $sformatf(" HSP/HSW %0d/%0d (expected %0d/%0d)", seen.h_polarity, seen.h_sync,
                              expected.h_polarity, expected.h_sync)};
    if (seen.v_total != expected.v_total)
      text = {text, $sformatf(" Vtotal %0d (expected %0d)", seen.v_total, expected.v_total)};
    if (seen.v_start != expected.v_start)
      text = {text, $sformatf(" Vstart %0d (expected %0d)", seen.v_start, expected.v_start)};
    if (seen.v_height != expected.v_height)
      text = {text, $sformatf(" Vheight %0d (expected %0d)", seen.v_height, expected.v_height)};
    if ({seen.v_polarity, seen.v_sync} != {expected.v_polarity, expected.v_sync})
      text = {text, $sformatf(" VSP/VSW %0d/%0d (expected %0d/%0d)", seen.v_polarity, seen.v_sync,
                              expected.v_polarity, expected.v_sync)};
    return text;
  endfunction

  // Earlier six-group form, which the block must drop by its length
  function automatic void msa_six_groups(input msa_t m, output group_t msa[6]);
    msa[0] = bytes_group(m.mvid[23:16], m.mvid[15:8], m.mvid[7:0], m.misc0);
    msa[1] = bytes_group(m.nvid[23:16], m.nvid[15:8], m.nvid[7:0], m.misc1);
    msa[2] = bytes_group(m.h_total[15:8], m.h_total[7:0], m.v_total[15:8], m.v_total[7:0]);
    msa[3] = bytes_group(m.h_start[15:8], m.h_start[7:0], m.v_start[15:8], m.v_start[7:0]);
    msa[4] = bytes_group({m.h_polarity, m.h_sync[14:8]}, m.h_sync[7:0], {m.v_polarity, m.v_sync[14:8]}, m.v_sync[7:0]);
    msa[5] = bytes_group(m.h_width[15:8], m.h_width[7:0], m.v_height[15:8], m.v_height[7:0]);
  endfunction

  // Downstream MSA expected for a port, with the Mvid left to the caller
  function automatic msa_t output_msa(input setting_t setting, input int mvid, input logic [7:0] misc0,
                                      input logic [7:0] misc1);
    msa_t m;
    m.mvid = 24'(mvid);
    m.nvid = MSA_NVID;
    m.misc0 = misc0;
    m.misc1 = misc1;
    m.h_total = 16'(setting.h_total);
    m.h_start = 16'(setting.h_start);
    m.h_width = 16'(setting.h_active);
    m.h_polarity = setting.h_polarity;
    m.h_sync = 15'(setting.h_sync);
    m.v_total = 16'(setting.v_total);
    m.v_start = 16'(setting.v_start);
    m.v_height = 16'(setting.v_active);
    m.v_polarity = setting.v_polarity;
    m.v_sync = 15'(setting.v_sync);
    return m;
  endfunction

  // Long-run Mvid: two paces per pixel pair, H_TOTAL/2 paces per source line, over 32768 accepted beats
  function automatic real expected_mvid(int h_total_out, int line_cycles, int ready_num, int ready_den);
    return real'(h_total_out) * 32768.0 * real'(ready_den) / (real'(line_cycles) * real'(ready_num));
  endfunction

  // Rate loop at its line samples. A sample takes the setpoint and both gains as they
  // stand in its own cycle. The integrator and the increment are clamped to the window
  // around NCO_NOMINAL, and the sample of the last active line (V_ACTIVE - 1) sets the
  // increment to the integrator alone, which then holds through vertical blanking.
  class loop_reference;
    longint nominal;
    longint lower;
    longint upper;
    longint integrator;
    longint increment;

    // NCO_NOMINAL and the window are taken at the start of the stream
    function void start(longint nco_nominal);
      nominal = nco_nominal;
      lower = nominal - nominal / 8;
      upper = nominal + nominal / 8;
      if (upper > 64'hFFFF_FFFF)
        upper = 64'hFFFF_FFFF;
      integrator = nominal;
      increment = nominal;
    endfunction

    function longint clamp(longint value);
      if (value < lower)
        return lower;
      if (value > upper)
        return upper;
      return value;
    endfunction

    // held: a stall since the sample before, which keeps the integrator
    function void sample(int fill, int setpoint, int kp_shift, int ki_shift, bit last_active, bit held);
      longint error;
      error = longint'(fill) - longint'(setpoint);
      if (!held)
        integrator = clamp(integrator + (error <<< ki_shift));
      if (last_active)
        increment = integrator;
      else
        increment = clamp(integrator + (error <<< kp_shift));
    endfunction
  endclass

  // Increment that paces H_TOTAL/2 pixel pairs per source line
  function automatic longint ideal_increment(int h_total_out, int line_cycles);
    return longint'((real'(h_total_out) / 2.0 / real'(line_cycles)) * 4294967296.0 + 0.5);
  endfunction

  function automatic setting_t setting_from_video(video_t video, int setpoint, int kp_shift, int ki_shift);
    setting_t s;
    s.enable = 1'b1;
    s.bpc10 = video.bpc10;
    s.h_total = video.h_total;
    s.h_active = video.h_active;
    s.h_start = video.h_start;
    s.h_sync = video.h_sync;
    s.h_polarity = video.h_polarity;
    s.v_total = video.v_total;
    s.v_active = video.v_active;
    s.v_start = video.v_start;
    s.v_sync = video.v_sync;
    s.v_polarity = video.v_polarity;
    s.setpoint = setpoint;
    s.kp_shift = kp_shift;
    s.ki_shift = ki_shift;
    s.nco_nominal = ideal_increment(video.h_total, video.line_cycles);
    return s;
  endfunction

  // One upstream group with what the model needs to follow it
  typedef struct packed {
    group_t group;
    logic   word_end;
    logic   msa_end;
  } source_group_t;

  // Upstream source of one stream: lines, blanking, packets and the MSA, paced in time
  class stream_source;
    int stream;
    video_t video;
    int frame;
    int line;
    int packet_count;
    int credit;
    int no_video_request;
    int no_video_left;
    int long_line_request;
    int early_frame_request;
    int extra_line_request;
    bit extra_line_now;
    bit early_frame_now;
    bit msa_bad_only;
    logic [23:0] mvid_copy_flip;
    source_group_t pending[$];

    function new(int stream_index, video_t source_video, int first_frame);
      stream = stream_index;
      video = source_video;
      frame = first_frame;
      line = 0;
      packet_count = 0;
      credit = 0;
      no_video_request = 0;
      no_video_left = 0;
      long_line_request = 0;
      early_frame_request = 0;
      extra_line_request = 0;
      extra_line_now = 1'b0;
      early_frame_now = 1'b0;
      msa_bad_only = 1'b0;
      mvid_copy_flip = 24'h0;
    endfunction

    // One core cycle of source time
    function void tick();
      credit += video.line_groups;
      if (credit > 8 * video.line_cycles)
        credit = 8 * video.line_cycles;
    endfunction

    // Content of the slot given to this stream: the next group when it is due, VCPF otherwise
    function source_group_t next_slot();
      source_group_t item;
      if (credit < video.line_cycles) begin
        item.group = control_group(K_VCPF);
        item.word_end = 1'b0;
        item.msa_end = 1'b0;
        return item;
      end
      credit -= video.line_cycles;
      if (pending.size() == 0)
        build_line();
      return pending.pop_front();
    endfunction

    function void push(group_t g, bit word_end = 1'b0, bit msa_end = 1'b0);
      source_group_t item;
      item.group = g;
      item.word_end = word_end;
      item.msa_end = msa_end;
      pending.push_back(item);
    endfunction

    function int unsigned blank_data(int index);
      if (!video.blank_noise)
        return 0;
      return mix(stream * 977 + frame * 131 + line * 17 + index) & 32'h7f7f7f7f;
    endfunction

    function void push_packet(int payload_groups, bit good);
      int id;
      id = packet_count;
      packet_count++;
      push(control_group(K_SS));
      push(bytes_group(8'h00, 8'h80 + 8'(stream * 4 + id % 4), 8'(id), 8'(payload_groups)));
      for (int p = 0; p < payload_groups; p++)
        push(bytes_group(8'(stream), 8'(id >> 8), 8'(id), 8'(mix(id * 9 + p))));
      push(control_group(K_SE));
    endfunction

    function msa_t source_msa();
      msa_t m;
      m.mvid = 24'(video.source_mvid);
      m.nvid = MSA_NVID;
      m.misc0 = misc0_of(video);
      m.misc1 = 8'h00;
      m.h_total = 16'(video.h_total);
      m.h_start = 16'(video.h_start);
      m.h_width = 16'(video.h_active);
      m.h_polarity = video.h_polarity;
      m.h_sync = 15'(video.h_sync);
      m.v_total = 16'(video.msa_v_total);
      m.v_start = 16'(video.v_start);
      m.v_height = 16'(video.v_active);
      m.v_polarity = video.v_polarity;
      m.v_sync = 15'(video.v_sync);
      return m;
    endfunction

    // An MSA of the wrong length carries other values, so a block that took it would show them. The
    // Mvid copies on lanes 1 to 3 may be made to differ from lane 0's, which the block must not read.
    function void push_msa(int groups);
      msa_t m;
      group_t msa[MSA_DATA_GROUPS];
      bit good;
      good = groups == MSA_DATA_GROUPS;
      m = source_msa();
      if (!good) begin
        m.misc0 = m.misc0 ^ 8'h01;
        m.v_total = m.v_total + 16'd1;
      end
      msa_encode(m, msa);
      for (int g = 0; g < 3; g++)
        for (int lane = 1; lane < 4; lane++)
          msa[g].data[8 * lane +: 8] = msa[g].data[8 * lane +: 8] ^ mvid_copy_flip[8 * (2 - g) +: 8];
      push(control_group(K_SS));
      push(control_group(K_SS));
      for (int g = 0; g < groups; g++)
        push(g < MSA_DATA_GROUPS ? msa[g] : data_group(32'h0));
      push(control_group(K_SE), 1'b0, good);
    endfunction

    // The earlier six-group layout with the source's own values
    function void push_six_group_msa();
      group_t msa[6];
      msa_six_groups(source_msa(), msa);
      push(control_group(K_SS));
      push(control_group(K_SS));
      foreach (msa[g])
        push(msa[g]);
      push(control_group(K_SE));
    endfunction

    // A frame without video: every line is BS, VB-ID with the vertical blanking and no-video bits, and
    // blanking data, with no MSA and no packet
    function void build_empty_line();
      push(control_group(K_BS));
      push(data_group(32'h0909_0909));
      push(bytes_group(video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0]));
      push(data_group(32'h0));
      for (int g = 4; g < video.line_groups; g++)
        push(data_group(blank_data(g)));
    endfunction

    // Faults that stop a running stream for a bad first word, each once per frame requested: line 1 four
    // pixels long (line 2 then starts on a word without line-start), a VB-ID with vertical blanking after
    // line 1 (line 2 then starts a frame off line 0), or one active line more than V_ACTIVE (line 0 of the
    // next frame then starts on a word without frame-start)
    function void build_line();
      int start;
      int used;
      int active_lines;
      bit vblank;
      start = pending.size();
      if (line == 0) begin
        extra_line_now = extra_line_request > 0;
        if (extra_line_now)
          extra_line_request--;
        early_frame_now = early_frame_request > 0;
        if (early_frame_now)
          early_frame_request--;
      end
      active_lines = video.v_active + int'(extra_line_now);

      if (line == 0 && no_video_request > 0) begin
        no_video_left = no_video_request;
        no_video_request = 0;
      end
      if (no_video_left > 0) begin
        build_empty_line();
        line++;
        if (line == video.v_total) begin
          line = 0;
          frame++;
          no_video_left--;
        end
        return;
      end

      // active pixels
      if (line < active_lines) begin
        int unsigned pixels[];
        group_t groups[];
        bit word_end[];
        int width;
        width = video.h_active;
        if (line == 1 && long_line_request > 0) begin
          width += 4;
          long_line_request--;
        end
        pixels = new[width];
        for (int x = 0; x < width; x++)
          pixels[x] = source_pixel(stream, frame, line, x, video.bpc10, video.ycbcr);
        pack_line(pixels, video.bpc10, groups, word_end);
        push(control_group(K_BE));
        foreach (groups[j]) begin
          push(groups[j], word_end[j]);
          if (video.bad_packets && j == 4 && line == 0)
            push(control_group(K_FS));
          if (video.bad_packets && j == 6 && line == 1)
            push(control_group(K_MTPH));
        end
      end

      // blanking start, VB-ID, then Mvid and Maud bytes that the block ignores
      vblank = line >= active_lines - 1 || (early_frame_now && line == 1);
      push(control_group(K_BS));
      push(bytes_group(vblank, vblank, vblank, vblank));
      push(bytes_group(video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0], video.source_mvid[7:0]));
      push(data_group(32'h0));

      // MSA once a frame, in the first blanking line
      if (line == video.v_active) begin
        if (!msa_bad_only)
          push_msa(MSA_DATA_GROUPS);
        else if (frame % 3 == 0)
          push_msa(MSA_DATA_GROUPS - 1);
        else if (frame % 3 == 1)
          push_msa(MSA_DATA_GROUPS + 1);
        else
          push_six_group_msa();
        if (video.bad_packets && frame % 2 == 1)
          push_msa(frame % 4 == 1 ? MSA_DATA_GROUPS - 1 : MSA_DATA_GROUPS + 1);
      end

      // secondary packets on other lines
      if (video.packet_period > 0 && line != video.v_active && (line + frame) % video.packet_period == 0) begin
        push_packet(1 + (frame * 3 + line) % 8, 1'b1);
        if (video.bad_packets && line % 3 == 0)
          push_packet(line % 2 == 0 ? 0 : 9, 1'b0);
      end

      // blanking data up to the line length
      used = pending.size() - start;
      for (int g = used; g < video.line_groups; g++)
        push(data_group(blank_data(g)));

      // a stray code in blanking, and a packet left open that the next line's BS or BE aborts
      if (video.bad_packets && line == 1) begin
        push(control_group(K_FE));
        push(control_group(K_SS));
        push(bytes_group(8'h00, 8'h8F, 8'hEE, 8'h02));
        push(bytes_group(8'hDE, 8'hAD, 8'hBE, 8'hEF));
        push(bytes_group(8'hDE, 8'hAD, 8'hBE, 8'hEF));
      end

      line++;
      if (line == video.v_total) begin
        line = 0;
        frame++;
      end
    endfunction
  endclass

  class line_record;
    int unsigned pixels[];
  endclass

  class frame_record;
    int number;
    line_record lines[$];
  endclass

  class packet_record;
    int number;
    group_t groups[$];
  endclass

  // What a stream carries, parsed from the groups that the block accepted for it
  class stream_reference;
    typedef enum {SEARCH, BLANK_VBID, BLANK, ACTIVE, PACKET_FIRST, PACKET, MSA} parse_state_t;

    int stream;
    int h_active;
    bit bpc10;
    parse_state_t state;
    bit armed;
    bit in_frame;
    frame_record frames[$];
    packet_record packets[$];
    group_t line_groups[$];
    group_t packet_groups[$];
    int frame_count;
    int packet_total;
    int dropped_packets;
    int msa_total;
    int dropped_msa;
    int aborted_packets;
    msa_t msa;
    bit msa_valid;
    int vblank_vbids;
    int lines_started;
    int long_line_frame;
    int long_line_index;

    function new(int stream_index, int active_width, bit ten_bits);
      stream = stream_index;
      h_active = active_width;
      bpc10 = ten_bits;
      state = SEARCH;
      armed = 1'b0;
      in_frame = 1'b0;
      frame_count = 0;
      packet_total = 0;
      dropped_packets = 0;
      msa_total = 0;
      dropped_msa = 0;
      aborted_packets = 0;
      msa = '0;
      msa_valid = 1'b0;
      vblank_vbids = 0;
      lines_started = 0;
      long_line_frame = -1;
      long_line_index = -1;
    endfunction

    function void end_line();
      line_record record;
      int unsigned pixels[];
      unpack_line(line_groups, h_active, bpc10, pixels);
      record = new();
      record.pixels = pixels;
      if (in_frame) begin
        frames[frames.size() - 1].lines.push_back(record);

        // a line longer than H_ACTIVE, whose last word the next line finds at the head of the line buffer
        if (line_groups.size() > pixel_groups(h_active, bpc10)) begin
          long_line_frame = frames[frames.size() - 1].number;
          long_line_index = frames[frames.size() - 1].lines.size() - 1;
        end
      end
      line_groups.delete();
    endfunction

    function void start_line();
      if (armed) begin
        frame_record frame;
        frame = new();
        frame.number = frame_count;
        frame_count++;
        frames.push_back(frame);
        in_frame = 1'b1;
        armed = 1'b0;
      end
      line_groups.delete();
      lines_started++;
      vblank_vbids = 0;
      state = ACTIVE;
    endfunction

    function void end_packet();
      int payload;
      payload = packet_groups.size() - 1;
      if (state == MSA) begin
        if (packet_groups.size() == MSA_DATA_GROUPS) begin
          group_t groups[MSA_DATA_GROUPS];
          foreach (groups[g])
            groups[g] = packet_groups[g];
          msa = msa_decode(groups);
          msa_valid = 1'b1;
          msa_total++;
        end else begin
          dropped_msa++;
        end
      end else if (payload >= 1 && payload <= PACKET_MAX_PAYLOAD_GROUPS) begin
        packet_record record;
        record = new();
        record.number = packet_total;
        record.groups = packet_groups;
        packets.push_back(record);
        packet_total++;
      end else begin
        dropped_packets++;
      end
      packet_groups.delete();
    endfunction

    function void take(group_t g);
      bit control;
      logic [7:0] code;
      control = g.k[0];
      code = g.data[7:0];

      // VCPF and every code but BS, BE, SS and SE are dropped wherever they appear
      if (control && code != K_BS && code != K_BE && code != K_SS && code != K_SE)
        return;

      // a packet or MSA takes data groups up to SE; BS, BE or SS aborts it and is then handled as usual
      if (state == PACKET_FIRST || state == PACKET || state == MSA) begin
        if (!control) begin
          packet_groups.push_back(g);
          if (state == PACKET_FIRST)
            state = PACKET;
          return;
        end
        if (state == PACKET_FIRST && code == K_SS) begin
          state = MSA;
          return;
        end
        if (state != PACKET_FIRST && code == K_SE) begin
          end_packet();
          state = BLANK;
          return;
        end
        aborted_packets++;
        packet_groups.delete();
        state = BLANK;
      end

      case (state)
        ACTIVE: begin
          if (control && code == K_BS) begin
            end_line();
            state = BLANK_VBID;
          end else if (!control) begin
            line_groups.push_back(g);
          end
        end
        BLANK_VBID: begin
          armed = g.data[VBID_VBLANK];
          if (armed)
            vblank_vbids++;
          state = BLANK;
        end
        default: begin
          if (control && code == K_BS)
            state = BLANK_VBID;
          else if (control && code == K_BE && state == BLANK)
            start_line();
          else if (control && code == K_SS && state == BLANK) begin
            packet_groups.delete();
            state = PACKET_FIRST;
          end
        end
      endcase
    endfunction

    // Between the VB-ID of a line and the next BE
    function bit in_blanking();
      return state != SEARCH && state != ACTIVE && state != BLANK_VBID;
    endfunction

    // Frames older than the one a port has reached are no longer needed
    // Each guard is its own statement: Verilator may evaluate both sides of && when a queue element is read
    function void retire_frames(int before_number);
      while (frames.size() > 2) begin
        if (frames[0].number >= before_number - 1)
          break;
        void'(frames.pop_front());
      end
    endfunction

    function void retire_packets(int before_number);
      while (packets.size() > 0) begin
        if (packets[0].number >= before_number - 32)
          break;
        void'(packets.pop_front());
      end
    endfunction
  endclass

  // Sticky status bits of one stream: OVERFLOW, VMISMATCH, MSA_SEEN and RESTART in their SN_STATUS positions.
  // RESTART follows the stops seen at the port. A stop sets it unless the bench has marked a stop for ENABLE,
  // a flush or a reset as possible (quiet). Revision 1 has no RESTART, and there a cfg reset clears each bit
  // whose clear toggle stands at 1, which an odd number of writes of 1 since the last cfg reset leaves.
  // Revision 2 keeps every bit through a cfg reset.
  class status_reference;
    int revision;
    logic [4:0] sticky;
    logic [4:0] toggle;
    bit quiet;
    int stops;
    int restarts;

    function new(int block_revision);
      revision = block_revision;
      sticky = '0;
      toggle = '0;
      quiet = 1'b0;
      stops = 0;
      restarts = 0;
    endfunction

    function logic [4:0] mask();
      return revision == 1 ? 5'b01110 : 5'b11110;
    endfunction

    function bit restart();
      return sticky[4];
    endfunction

    function void event_seen(int position);
      sticky[position] = sticky[position] | mask()[position];
    endfunction

    function void stop_seen();
      stops++;
      if (!quiet) begin
        restarts++;
        event_seen(4);
      end
    endfunction

    function void write_one_clear(logic [31:0] data);
      sticky = sticky & ~(data[4:0] & mask());
      toggle = toggle ^ (data[4:0] & 5'b01110);
    endfunction

    // A W1C that a cfg reset takes and drops clears nothing in revision 2. Revision 1 clears the bits it
    // writes, because its toggles change at the write and again at the reset.
    function void dropped_write(logic [31:0] data);
      if (revision == 1)
        sticky = sticky & ~(data[4:0] & mask());
    endfunction

    function void cfg_reset();
      if (revision == 1)
        sticky = sticky & ~toggle;
      toggle = '0;
    endfunction

    function void core_reset();
      sticky = '0;
    endfunction
  endclass

  // Symbol FIFO of one unpacker: groups in from the stream's slots, W/4 groups out a cycle
  class fifo_meter;
    typedef struct {
      longint pin;
      longint write;
      bit     word_end;
    } entry_t;

    int read_groups;
    entry_t queue[$];
    int wait_max;
    int latency_max;
    int word_write_max;
    int peak_groups;
    longint words;

    function new(int stream_symbols);
      read_groups = stream_symbols / 4;
      wait_max = 0;
      latency_max = 0;
      word_write_max = 0;
      peak_groups = 0;
      words = 0;
    endfunction

    // Clock edge `edge_index`; the beat accepted at this edge brings `count` groups of the stream
    function void step(longint edge_index, int count, bit word_end[4]);
      for (int r = 0; r < read_groups; r++) begin
        if (queue.size() > 0 && queue[0].write <= edge_index - 1) begin
          entry_t head;
          head = queue.pop_front();
          if (head.word_end) begin
            int wait_cycles;
            int latency;
            wait_cycles = int'(edge_index - head.write - 1);
            latency = int'(edge_index + WORD_STAGES - head.pin);
            words++;
            if (wait_cycles > wait_max)
              wait_max = wait_cycles;
            if (latency > latency_max)
              latency_max = latency;
            if (latency - wait_cycles > word_write_max)
              word_write_max = latency - wait_cycles;
          end
        end
      end
      for (int g = 0; g < count; g++) begin
        entry_t entry;
        entry.pin = edge_index;
        entry.write = edge_index + DEMUX_STAGES + FIFO_WRITE_STAGES - 1;
        entry.word_end = word_end[g];
        queue.push_back(entry);
      end

      // groups held in the FIFO's bank input registers and entries after this edge; the later entries are
      // still in the demultiplexer
      begin
        int held;
        held = 0;
        foreach (queue[q])
          if (queue[q].pin + DEMUX_STAGES + 1 <= edge_index)
            held++;
        if (held > peak_groups)
          peak_groups = held;
      end
    endfunction
  endclass

endpackage
