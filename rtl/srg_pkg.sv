// Shared constants and configuration records of the SRG block
package srg_pkg;

  // Control symbol codes, sent with the K flag set
  localparam logic [7:0] K_MTPH = 8'h1C;
  localparam logic [7:0] K_ACT  = 8'h3C;
  localparam logic [7:0] K_BS   = 8'hBC;
  localparam logic [7:0] K_BE   = 8'hFB;
  localparam logic [7:0] K_SS   = 8'h5C;
  localparam logic [7:0] K_SE   = 8'hFD;
  localparam logic [7:0] K_FS   = 8'hFE;
  localparam logic [7:0] K_FE   = 8'hF7;
  localparam logic [7:0] K_VCPF = 8'h7C;

  // VB-ID bits
  localparam int VBID_VBLANK   = 0;
  localparam int VBID_NO_VIDEO = 3;

  localparam logic [23:0] NVID = 24'd32768;
  localparam int MSA_GROUPS = 9;
  localparam int MSA_WORDS = 6;
  localparam int PACKET_MAX_PAYLOAD_GROUPS = 8;

  // Per-stream settings, held in the cfg_clk domain
  typedef struct packed {
    logic        enable;
    logic        bpc10;
    logic [15:0] h_total;
    logic [15:0] h_active;
    logic [15:0] h_start;
    logic [15:0] h_sync;
    logic [15:0] v_total;
    logic [15:0] v_active;
    logic [15:0] v_start;
    logic [15:0] v_sync;
    logic [9:0]  setpoint;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
    logic [31:0] nco_nominal;
  } stream_config_t;

  // Per-stream status, held in the core_clk domain
  typedef struct packed {
    logic        locked;
    logic        overflow;
    logic        vmismatch;
    logic        msa_seen;
    logic [23:0] mvid;
    logic [31:0] increment;
    logic [9:0]  fill;
    logic [MSA_WORDS*32-1:0] msa;
  } stream_status_t;

endpackage
