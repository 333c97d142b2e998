// MSA capture of an unpacker. The groups of an MSA in progress go to a staging
// copy, whose fields move to the captured copy, in the order of SN_MSA0 to
// SN_MSA5, after a good SE, so a short or long MSA never disturbs the last good
// one. The staged Vtotal, Vheight and Hwidth are checked against the programmed
// timing as the copy moves.
module srg_msa_capture #(
  parameter int W = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            clear,

  input  logic [W/4-1:0]        msa_write,
  input  logic [3:0]            msa_index [W/4],
  input  logic [31:0]           group_data [W/4],
  input  logic                  msa_commit,

  input  logic [15:0]           v_total,
  input  logic [15:0]           v_active,
  input  logic [15:0]           h_active,

  output logic [191:0]          msa,
  output logic                  msa_seen,
  output logic                  vmismatch_sticky
);

  import srg_pkg::*;

  localparam int GROUPS = W / 4;

  // Staging copy. Like the captured copy below it has no reset term of its own:
  // its gates open during reset and it loads the parser output, cleared by then.
  // Only the bytes that carry a field are kept: lane 0 of the three Mvid groups,
  // and every lane of the later groups but the zero ones of groups 7 and 8.
  localparam logic [MSA_GROUPS*4-1:0] KEPT_LANES = {4'b0011, 4'b1011, {4{4'b1111}}, {3{4'b0001}}};

  logic [7:0] staged [MSA_GROUPS][4];

  for (genvar g = 0; g < MSA_GROUPS; g++) begin : g_staged
    logic        load;
    // The zero lanes of groups 0 to 2, 7 and 8 are not kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] load_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        staged_clk;

    always_comb begin
      load = 1'b0;
      load_data = '0;
      for (int j = 0; j < GROUPS; j++) begin
        if (msa_write[j] && msa_index[j] == 4'(g)) begin
          load = 1'b1;
          load_data = group_data[j];
        end
      end
    end

    srg_clock_gate #(.DRIVE(2)) u_staged_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (staged_clk)
    );

    for (genvar l = 0; l < 4; l++) begin : g_lane
      if (KEPT_LANES[4*g + l]) begin : g_kept
        logic [7:0] value;

        always_ff @(posedge staged_clk) begin
          value <= load_data[8*l +: 8];
        end

        assign staged[g][l] = value;
      end else begin : g_zero
        assign staged[g][l] = '0;
      end
    end
  end

  // Fields in the order of SN_MSA0 to SN_MSA5, the earlier group of each pair
  // holding the upper byte. Mvid[23:16] is taken on its own below.
  logic [MSA_WORDS*32-9:0] later_next;

  assign later_next = {
    staged[5][2], staged[6][2], staged[3][2], staged[4][2],
    staged[7][1], staged[8][1], staged[7][0], staged[8][0],
    staged[5][1], staged[6][1], staged[3][1], staged[4][1],
    staged[5][0], staged[6][0], staged[3][0], staged[4][0],
    staged[7][3], staged[3][3], staged[4][3], staged[5][3],
    staged[6][3], staged[1][0], staged[2][0]
  };

  // Captured copy
  logic                      commit_q;
  logic                      first_clk;
  logic                      capture_clk;
  logic [7:0]                first_byte;
  logic [MSA_WORDS*32-9:0]   later_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= msa_commit;
    end
  end

  // Group 0 (Mvid[23:16]) is taken a cycle before the rest. At W = 16 the next
  // MSA's group 0 can share the cycle of SE (SE, SS, SS, group 0) and reaches the
  // staging copy one cycle before the other fields are taken. The group 0 of the
  // MSA being taken is at least a cycle older, so it is already staged.
  srg_clock_gate #(.DRIVE(1)) u_first_gate (
    .clk         (clk),
    .enable      (msa_commit | rst),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_byte <= staged[0][0];
  end

  srg_clock_gate #(.DRIVE(4)) u_capture_gate (
    .clk         (clk),
    .enable      (commit_q | rst),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    later_fields <= later_next;
  end

  assign msa = {later_fields[MSA_WORDS*32-9:16], first_byte, later_fields[15:0]};

  // Timing check
  logic [15:0] msa_v_total;
  logic [15:0] msa_v_height;
  logic [15:0] msa_h_width;
  logic        mismatch;

  assign msa_v_total = {staged[5][0], staged[6][0]};
  assign msa_v_height = {staged[5][2], staged[6][2]};
  assign msa_h_width = {staged[3][2], staged[4][2]};
  assign mismatch = (msa_v_total != v_total) | (msa_v_height != v_active) | (msa_h_width != h_active);

  // Sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      msa_seen <= 1'b0;
      vmismatch_sticky <= 1'b0;
    end else begin
      msa_seen <= commit_q | (msa_seen & ~clear[1]);
      vmismatch_sticky <= (commit_q & mismatch) | (vmismatch_sticky & ~clear[0]);
    end
  end

endmodule
