// Stream parser of an unpacker. Each group is classified by lane 0 in U2, and in
// U3 a small state machine walks the line pattern across the groups of the cycle,
// changing state between them. It marks pixel groups for the packer, header and
// payload groups for the packet stager and MSA groups for the capture. While it is
// dropping after a flush it marks no pixels or packets, and it resumes at the next
// frame start, the first BE after a VB-ID with bit 0 set. At a gap in the stream it
// forgets the line and the last VB-ID, so that frame start needs a new VB-ID.
module srg_stream_parser #(
  parameter int W = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,

  input  logic [W/4-1:0]        in_valid,
  input  logic [32:0]           in_group [W/4],
  input  logic [W/4-1:0]        in_gap,
  input  logic [W/4-1:0]        in_skip,

  output logic [31:0]           group_data [W/4],
  output logic [W/4-1:0]        pixel,
  output logic                  line_first,
  output logic                  frame_first,
  output logic [W/4-1:0]        packet_first,
  output logic [W/4-1:0]        packet_more,
  output logic [W/4-1:0]        packet_end,
  output logic [W/4-1:0]        packet_abort,
  output logic [W/4-1:0]        msa_write,
  output logic [3:0]            msa_index [W/4],
  output logic                  msa_commit
);

  import srg_pkg::*;

  localparam int GROUPS = W / 4;

  // Line state, one-hot so that each group adds only a few gate levels
  localparam int BLANK = 0;
  localparam int ACTIVE = 1;
  localparam int VBID = 2;
  localparam int HEADER = 3;
  localparam int PAYLOAD = 4;
  localparam int MSA = 5;

  // Classification (U2)
  logic [GROUPS-1:0]       is_data;
  logic [GROUPS-1:0]       is_bs;
  logic [GROUPS-1:0]       is_be;
  logic [GROUPS-1:0]       is_ss;
  logic [GROUPS-1:0]       is_se;
  logic [GROUPS-1:0]       gap_before;
  logic [GROUPS-1:0]       taken;
  logic [31:0]             class_data [GROUPS];

  assign taken = in_valid & ~in_skip;

  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUPS; j++) begin
      if (rst) begin
        is_data[j] <= 1'b0;
        is_bs[j] <= 1'b0;
        is_be[j] <= 1'b0;
        is_ss[j] <= 1'b0;
        is_se[j] <= 1'b0;
        gap_before[j] <= 1'b0;
        class_data[j] <= '0;
      end else begin
        is_data[j] <= taken[j] & ~in_group[j][32];
        is_bs[j] <= taken[j] & in_group[j][32] & (in_group[j][7:0] == K_BS);
        is_be[j] <= taken[j] & in_group[j][32] & (in_group[j][7:0] == K_BE);
        is_ss[j] <= taken[j] & in_group[j][32] & (in_group[j][7:0] == K_SS);
        is_se[j] <= taken[j] & in_group[j][32] & (in_group[j][7:0] == K_SE);
        gap_before[j] <= in_gap[j];
        class_data[j] <= in_group[j][31:0];
      end
    end
  end

  logic [5:0] mode_q;
  logic [9:0] count_q;
  logic       vblank_q;
  logic       dropping_q;
  logic       new_line_q;
  logic       new_frame_q;

  logic [5:0]        mode_d;
  logic [9:0]        count_d;
  logic              vblank_d;
  logic              dropping_d;
  logic              new_line_d;
  logic              new_frame_d;
  logic [GROUPS-1:0] pixel_d;
  logic              line_first_d;
  logic              frame_first_d;
  logic [GROUPS-1:0] first_d;
  logic [GROUPS-1:0] more_d;
  logic [GROUPS-1:0] end_d;
  logic [GROUPS-1:0] abort_d;
  logic [GROUPS-1:0] msa_write_d;
  logic [3:0]        msa_index_d [GROUPS];
  logic              msa_commit_d;

  // The count holds payload or MSA groups seen so far, one-hot from 0 to 9. A
  // packet is open in the stager from its header until its end or abort.
  always_comb begin
    logic       open;
    logic       gap_abort;
    logic [5:0] mode_next;
    mode_d = mode_q;
    count_d = count_q;
    vblank_d = vblank_q;
    dropping_d = dropping_q;
    new_line_d = new_line_q;
    new_frame_d = new_frame_q;
    line_first_d = 1'b0;
    frame_first_d = 1'b0;
    msa_commit_d = 1'b0;
    for (int j = 0; j < GROUPS; j++) begin
      pixel_d[j] = 1'b0;
      first_d[j] = 1'b0;
      more_d[j] = 1'b0;
      end_d[j] = 1'b0;
      abort_d[j] = 1'b0;
      msa_write_d[j] = 1'b0;

      // Gap: a packet in progress is aborted, and the next group starts from blanking
      gap_abort = gap_before[j] & mode_d[PAYLOAD] & ~dropping_d;
      if (gap_before[j]) begin
        mode_d = 6'(1 << BLANK);
        vblank_d = 1'b0;
      end

      msa_index_d[j] = {count_d[8], |count_d[7:4], count_d[2] | count_d[3] | count_d[6] | count_d[7],
                        count_d[1] | count_d[3] | count_d[5] | count_d[7]};
      open = mode_d[PAYLOAD] & ~dropping_d;

      mode_next = mode_d;
      if (is_data[j]) begin
        pixel_d[j] = mode_d[ACTIVE] & ~dropping_d;
        line_first_d = line_first_d | (pixel_d[j] & new_line_d);
        frame_first_d = frame_first_d | (pixel_d[j] & new_frame_d);
        new_line_d = new_line_d & ~pixel_d[j];
        new_frame_d = new_frame_d & ~pixel_d[j];
        if (mode_d[VBID]) begin
          vblank_d = class_data[j][VBID_VBLANK];
        end
        first_d[j] = mode_d[HEADER] & ~dropping_d;
        more_d[j] = open & ~count_d[PACKET_MAX_PAYLOAD_GROUPS];
        abort_d[j] = open & count_d[PACKET_MAX_PAYLOAD_GROUPS];
        msa_write_d[j] = mode_d[MSA] & ~count_d[MSA_GROUPS];

        mode_next = '0;
        mode_next[BLANK] = mode_d[BLANK] | mode_d[VBID] | (mode_d[PAYLOAD] & count_d[PACKET_MAX_PAYLOAD_GROUPS])
                         | (mode_d[MSA] & count_d[MSA_GROUPS]);
        mode_next[ACTIVE] = mode_d[ACTIVE];
        mode_next[PAYLOAD] = mode_d[HEADER] | (mode_d[PAYLOAD] & ~count_d[PACKET_MAX_PAYLOAD_GROUPS]);
        mode_next[MSA] = mode_d[MSA] & ~count_d[MSA_GROUPS];
        if (mode_d[HEADER]) begin
          count_d = 10'd1;
        end else if (mode_d[PAYLOAD] || mode_d[MSA]) begin
          count_d = count_d << 1;
        end
        mode_d = mode_next;
      end

      if (is_bs[j]) begin
        abort_d[j] = open;
        mode_d = 6'(1 << VBID);
      end

      if (is_be[j]) begin
        abort_d[j] = open;
        mode_d = 6'(1 << ACTIVE);
        new_line_d = 1'b1;
        new_frame_d = vblank_d;
        dropping_d = dropping_d & ~vblank_d;
        vblank_d = 1'b0;
      end

      if (is_ss[j]) begin
        abort_d[j] = open;
        mode_d = mode_d[HEADER] ? 6'(1 << MSA) : 6'(1 << HEADER);
        count_d = 10'd1;
      end

      if (is_se[j]) begin
        end_d[j] = open & ~count_d[0];
        abort_d[j] = open & count_d[0];
        msa_commit_d = msa_commit_d | (mode_d[MSA] & count_d[MSA_GROUPS]);
        mode_d = 6'(1 << BLANK);
      end

      abort_d[j] = abort_d[j] | gap_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 6'(1 << BLANK);
      count_q <= 10'd1;
      vblank_q <= 1'b0;
      dropping_q <= 1'b1;
      new_line_q <= 1'b0;
      new_frame_q <= 1'b0;
    end else begin
      mode_q <= mode_d;
      count_q <= count_d;
      vblank_q <= vblank_d;
      dropping_q <= dropping_d | flush;
      new_line_q <= new_line_d;
      new_frame_q <= new_frame_d;
    end
  end

  // Parser output (U3). A flush withdraws the pixels and packet groups in flight.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pixel <= '0;
      line_first <= 1'b0;
      frame_first <= 1'b0;
      packet_first <= '0;
      packet_more <= '0;
      packet_end <= '0;
      packet_abort <= '0;
    end else begin
      pixel <= pixel_d;
      line_first <= line_first_d;
      frame_first <= frame_first_d;
      packet_first <= first_d;
      packet_more <= more_d;
      packet_end <= end_d;
      packet_abort <= abort_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msa_write <= '0;
      msa_commit <= 1'b0;
      for (int j = 0; j < GROUPS; j++) begin
        group_data[j] <= '0;
        msa_index[j] <= '0;
      end
    end else begin
      msa_write <= msa_write_d;
      msa_commit <= msa_commit_d;
      for (int j = 0; j < GROUPS; j++) begin
        group_data[j] <= class_data[j];
        msa_index[j] <= msa_index_d[j];
      end
    end
  end

endmodule
