// Register block
//
// An AXI4-Lite slave on cfg_clk with one write and one read in flight. The
// address and data are registered at the pins, a write is carried out in the
// next cycle, and a read registers the read multiplexer into rdata in the next
// cycle, so a read taken with a write sees the value from before it. Core
// status and the active table are read straight from their core_clk registers
// through the multiplexer, a single 1 ns hop into rdata.
module srg_regs #(
  parameter int W = 8
) (
  input  logic                           clk,
  input  logic                           rst_port,
  input  logic                           rst,
  input  logic                           scan_en,

  // Address bits 1:0 select a byte within the word and are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                    s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  output logic [1:0]                     s_axi_bresp,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                    s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,

  output logic [191:0]                   pending_table,
  output logic                           table_load_toggle,
  output srg_pkg::stream_config_t [3:0]  cfg,
  output logic [3:0][2:0]                clear_toggle,
  output logic [3:0]                     restart_clear,

  input  logic [191:0]                   active_table,
  input  logic                           mtp_locked,
  input  srg_pkg::stream_status_t [3:0]  status,
  input  logic [3:0]                     restart
);

  import srg_pkg::*;

  // Word addresses, byte address bits 11:2
  localparam int         ADDR_ID      = 0;
  localparam int         ADDR_CTRL    = 1;
  localparam int         ADDR_STATUS  = 2;
  localparam int         ADDR_PARAM   = 3;
  localparam logic [6:0] PAGE_PENDING = 7'h08;
  localparam logic [6:0] PAGE_ACTIVE  = 7'h0A;
  localparam logic [3:0] PAGE_STREAMS = 4'h2;

  localparam logic [31:0] ID_VALUE = 32'h5352_4702;

  // Stream register numbers within a stream's 0x40 window
  localparam int REG_CTRL      = 0;
  localparam int REG_HTOTAL    = 1;
  localparam int REG_HSTART    = 2;
  localparam int REG_VTOTAL    = 3;
  localparam int REG_VSTART    = 4;
  localparam int REG_LOOP      = 5;
  localparam int REG_NCO       = 6;
  localparam int REG_STATUS    = 7;
  localparam int REG_MVID      = 8;
  localparam int REG_INCREMENT = 9;
  localparam int REG_MSA       = 10;
  localparam int SETTINGS      = 7;

  // Implemented bits of each stream setting
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0003;
  localparam logic [31:0] LOOP_FIELDS = 32'h1F1F_03FF;
  localparam logic [31:0] WORD_FIELDS = 32'hFFFF_FFFF;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Pin registers
  // Address and data are taken every cycle, and write_go and read_go mark
  // the cycles that carry a request.
  logic        write_go;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_go;
  logic [9:0]  read_address;
  logic        write_ready;
  logic        write_ready_next;
  logic        read_ready;

  assign s_axi_arready = read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_go      <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      read_go       <= 1'b0;
      read_address  <= '0;
    end else begin
      write_go      <= s_axi_awvalid & s_axi_wvalid & write_ready;
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata;
      write_strobe  <= s_axi_wstrb;
      read_go       <= s_axi_arvalid & read_ready;
      read_address  <= s_axi_araddr[11:2];
    end
  end

  // Write handshake
  // AWREADY and WREADY are raised together for one cycle once AWVALID and
  // WVALID are both seen with nothing in flight. A ready held high ahead of
  // the valids would let an address be taken without its data. Each port has
  // a flip-flop of its own, and the write logic reads AWREADY's.
  // The handshake outputs here and rdata below are the ports' own flip-flops:
  // keep stops synthesis from merging AWREADY with WREADY, or any of them with
  // an equal register.
  assign write_ready = s_axi_awready;
  assign write_ready_next = s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_go
                          & (~s_axi_bvalid | s_axi_bready);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      s_axi_awready <= write_ready_next;
      s_axi_wready  <= write_ready_next;
      if (write_go) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read handshake
  // ARREADY stands high while no read is in flight.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_port) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid && read_ready) begin
        read_ready <= 1'b0;
      end else if (!read_go && (!s_axi_rvalid || s_axi_rready)) begin
        read_ready <= 1'b1;
      end
      if (read_go) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Write decode
  logic        write_pending_page;
  logic        write_stream_page;
  logic [1:0]  write_stream;
  logic [3:0]  write_register;
  logic [31:0] clear_data;

  assign write_pending_page = write_go & (write_address[9:3] == PAGE_PENDING);
  assign write_stream_page  = write_go & (write_address[9:6] == PAGE_STREAMS);
  assign write_stream       = write_address[5:4];
  assign write_register     = write_address[3:0];
  assign clear_data         = write_data & {32{~rst}};

  // Pending table
  logic [7:0][31:0] pending_word;

  for (genvar j = 0; j < 8; j++) begin : g_pending
    srg_reg_word #(
      .FIELDS (j == 0 ? 32'h7777_7770 : 32'h7777_7777)
    ) u_word (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_pending_page & (write_address[2:0] == 3'(j))),
      .strobe  (write_strobe),
      .data    (clear_data),
      .value   (pending_word[j])
    );
  end

  for (genvar s = 0; s < 64; s++) begin : g_pending_slot
    assign pending_table[3*s +: 3] = pending_word[s / 8][4*(s % 8) +: 3];
  end

  // Stream settings
  logic [3:0][SETTINGS-1:0][31:0] setting;

  for (genvar n = 0; n < 4; n++) begin : g_stream
    for (genvar r = 0; r < SETTINGS; r++) begin : g_setting
      srg_reg_word #(
        .FIELDS (r == REG_CTRL ? CTRL_FIELDS : r == REG_LOOP ? LOOP_FIELDS : WORD_FIELDS)
      ) u_word (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (write_stream_page & (write_stream == 2'(n)) & (write_register == 4'(r))),
        .strobe  (write_strobe),
        .data    (clear_data),
        .value   (setting[n][r])
      );
    end

    assign cfg[n].enable      = setting[n][REG_CTRL][0];
    assign cfg[n].bpc10       = setting[n][REG_CTRL][1];
    assign cfg[n].h_total     = setting[n][REG_HTOTAL][15:0];
    assign cfg[n].h_active    = setting[n][REG_HTOTAL][31:16];
    assign cfg[n].h_start     = setting[n][REG_HSTART][15:0];
    assign cfg[n].h_sync      = setting[n][REG_HSTART][31:16];
    assign cfg[n].v_total     = setting[n][REG_VTOTAL][15:0];
    assign cfg[n].v_active    = setting[n][REG_VTOTAL][31:16];
    assign cfg[n].v_start     = setting[n][REG_VSTART][15:0];
    assign cfg[n].v_sync      = setting[n][REG_VSTART][31:16];
    assign cfg[n].setpoint    = setting[n][REG_LOOP][9:0];
    assign cfg[n].kp_shift    = setting[n][REG_LOOP][20:16];
    assign cfg[n].ki_shift    = setting[n][REG_LOOP][28:24];
    assign cfg[n].nco_nominal = setting[n][REG_NCO];
  end

  // Command toggles
  // One toggle per sticky bit: OVERFLOW, VMISMATCH, MSA_SEEN
  logic load_write;
  logic status_write;

  assign load_write   = write_go & (write_address == 10'(ADDR_CTRL)) & write_strobe[0] & write_data[0];
  assign status_write = write_stream_page & (write_register == 4'(REG_STATUS)) & write_strobe[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_load_toggle <= 1'b0;
      clear_toggle      <= '0;
    end else begin
      table_load_toggle <= table_load_toggle ^ load_write;
      for (int n = 0; n < 4; n++) begin
        clear_toggle[n] <= clear_toggle[n] ^ ({3{status_write & (write_stream == 2'(n))}} & write_data[3:1]);
      end
    end
  end

  // RESTART's clear is the write's decode itself, high for the cfg_clk cycle of the
  // write; the core side takes its falling edge (srg_sst_reframer)
  for (genvar n = 0; n < 4; n++) begin : g_restart_clear
    assign restart_clear[n] = status_write & (write_stream == 2'(n)) & write_data[4];
  end

  // Read sources
  logic [3:0][31:0]       misc_word;
  logic [7:0][31:0]       active_word;
  logic [3:0][15:0][31:0] stream_word;

  assign misc_word[ADDR_ID]     = ID_VALUE;
  assign misc_word[ADDR_CTRL]   = 32'd0;
  assign misc_word[ADDR_STATUS] = {31'd0, mtp_locked};
  assign misc_word[ADDR_PARAM]  = {27'd0, 5'(W)};

  for (genvar s = 0; s < 64; s++) begin : g_active_slot
    assign active_word[s / 8][4*(s % 8) +: 4] = {1'b0, active_table[3*s +: 3]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_stream_read
    for (genvar r = 0; r < SETTINGS; r++) begin : g_setting
      assign stream_word[n][r] = setting[n][r];
    end

    assign stream_word[n][REG_STATUS]    = {6'd0, status[n].fill, 11'd0, restart[n], status[n].msa_seen,
                                            status[n].vmismatch, status[n].overflow, status[n].locked};
    assign stream_word[n][REG_MVID]      = {8'd0, status[n].mvid};
    assign stream_word[n][REG_INCREMENT] = status[n].increment;

    for (genvar r = 0; r < MSA_WORDS; r++) begin : g_msa
      assign stream_word[n][REG_MSA + r] = status[n].msa[32*r +: 32];
    end
  end

  // Read multiplexer
  // Every word has its own full address match, and the matches are ANDed
  // with the words and ORed. Core data then passes one AND and a short OR
  // tree on its way to rdata, and an unmapped address reads zero.
  logic [31:0] misc_term [4];
  logic [31:0] pending_term [8];
  logic [31:0] active_term [8];
  logic [31:0] stream_term [64];
  logic [31:0] read_value;

  for (genvar m = 0; m < 4; m++) begin : g_misc_term
    assign misc_term[m] = {32{read_address == 10'(m)}} & misc_word[m];
  end

  for (genvar j = 0; j < 8; j++) begin : g_table_term
    assign pending_term[j] = {32{read_address == {PAGE_PENDING, 3'(j)}}} & pending_word[j];
    assign active_term[j]  = {32{read_address == {PAGE_ACTIVE, 3'(j)}}} & active_word[j];
  end

  for (genvar n = 0; n < 4; n++) begin : g_stream_term
    for (genvar r = 0; r < 16; r++) begin : g_register
      assign stream_term[16*n + r] = {32{read_address == {PAGE_STREAMS, 2'(n), 4'(r)}}} & stream_word[n][r];
    end
  end

  always_comb begin
    read_value = '0;
    for (int m = 0; m < 4; m++) begin
      read_value = read_value | misc_term[m];
    end
    for (int j = 0; j < 8; j++) begin
      read_value = read_value | pending_term[j] | active_term[j];
    end
    for (int k = 0; k < 64; k++) begin
      read_value = read_value | stream_term[k];
    end
  end

  // Read data register
  logic read_clock;

  srg_clock_gate #(.DRIVE(2)) u_read_gate (
    .clk         (clk),
    .enable      (read_go | rst),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  (* keep *)
  always_ff @(posedge read_clock) begin
    if (rst) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
