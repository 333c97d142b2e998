// Symbol FIFO of a stream unpacker. The masked slots of a beat are packed in slot
// order into four bank input registers, where bank b takes the groups whose FIFO
// position is b modulo 4, so each bank gets at most one group a cycle and its
// entries load straight from its input register. Up to W/4 groups leave each cycle
// in FIFO order, each with its own valid bit, into the read register (U1). A group
// with nothing ahead of it goes to the read register from the beat it arrives in or
// from its bank input register, without waiting for its entry.
module srg_symbol_fifo #(
  parameter int W = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [127:0]          beat_data,
  input  logic [3:0]            beat_control,
  input  logic [3:0]            beat_mask,

  output logic [W/4-1:0]        read_valid,
  output logic [32:0]           read_group [W/4]
);

  localparam int GROUPS = W / 4;
  // Two joined bursts of the largest stream plus one read, in groups
  localparam int NEEDED = 8 * GROUPS * (4 - GROUPS) + GROUPS;
  localparam int ROWS = (NEEDED + 3) / 4;
  localparam int DEPTH = 4 * ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Slot positions within the beat
  logic [3:0]  slot_take;
  logic [1:0]  slot_bank [4];
  logic [1:0]  write_bank;
  logic [1:0]  write_bank_next;
  logic [3:0]  bank_load;
  logic [32:0] bank_next [4];

  // Nothing is taken in reset, so the bank inputs and then the entries clear
  assign slot_take = beat_mask & {4{beat_valid & ~rst}};

  always_comb begin
    logic [1:0] position;
    position = write_bank;
    for (int s = 0; s < 4; s++) begin
      slot_bank[s] = position;
      position = position + 2'(slot_take[s]);
    end
    write_bank_next = position;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = 1'b0;
      bank_next[b] = '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_take[s] && slot_bank[s] == 2'(b)) begin
          bank_load[b] = 1'b1;
          bank_next[b] = {beat_control[s], beat_data[32*s +: 32]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
    end else begin
      write_bank <= write_bank_next;
    end
  end

  // Bank input registers
  logic [3:0]  bank_write;
  logic [32:0] bank_group [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_load;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_input
    logic        input_clk;
    logic [32:0] group;

    srg_clock_gate #(.DRIVE(2)) u_input_gate (
      .clk         (clk),
      .enable      (bank_load[b] | rst),
      .test_enable (scan_en),
      .gclk        (input_clk)
    );

    always_ff @(posedge input_clk) begin
      group <= bank_next[b];
    end

    assign bank_group[b] = group;
  end

  // Storage, one clock gate per entry
  logic [ROWS-1:0] write_row [4];
  logic [ROWS-1:0] read_row [4];
  logic [32:0]     bank_head [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [32:0] selected [ROWS];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_row[b] <= ROWS'(1);
      end else if (bank_write[b]) begin
        write_row[b] <= (write_row[b] << 1) | (write_row[b] >> (ROWS - 1));
      end
    end

    // Entries have no reset term of their own. Their gates open during reset and
    // they load the bank input register, which is cleared in the first reset cycle.
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic        entry_clk;
      logic [32:0] entry;

      srg_clock_gate #(.DRIVE(2)) u_entry_gate (
        .clk         (clk),
        .enable      ((bank_write[b] & write_row[b][r]) | rst),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_group[b];
      end

      assign selected[r] = entry & {33{read_row[b][r]}};
    end

    always_comb begin
      bank_head[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_head[b] = bank_head[b] | selected[r];
      end
    end
  end

  // Occupancy and read
  // Groups are read in FIFO order from the entries, then the bank input registers,
  // then the beat that arrives. A group read before its entry is written still
  // takes the entry, and its read row has already moved past it. The read of held
  // and staged groups and the room left for arriving ones come from registers
  // alone, so the beat's mask only adds its count.
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] held_next;
  logic [2:0]            staged;
  logic [2:0]            staged_next;
  logic [COUNT_BITS-1:0] queued;
  logic [2:0]            read_queued;
  logic [2:0]            room;
  logic [2:0]            arriving;
  logic [2:0]            read_arriving;
  logic [2:0]            read_take;
  logic [1:0]            read_bank;
  logic [3:0]            bank_read;

  always_comb begin
    arriving = '0;
    for (int s = 0; s < 4; s++) begin
      arriving = arriving + 3'(slot_take[s]);
    end
  end

  assign queued = held + COUNT_BITS'(staged);
  assign read_queued = (queued > COUNT_BITS'(GROUPS)) ? 3'(GROUPS) : 3'(queued);
  assign room = 3'(GROUPS) - read_queued;
  assign read_arriving = (arriving > room) ? room : arriving;
  assign read_take = read_queued + read_arriving;
  assign held_next = queued - COUNT_BITS'(read_queued);
  assign staged_next = arriving - read_arriving;

  always_comb begin
    logic [1:0] offset;
    for (int b = 0; b < 4; b++) begin
      offset = 2'(b) - read_bank;
      bank_read[b] = {1'b0, offset} < read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      staged <= '0;
      read_bank <= '0;
    end else begin
      held <= held_next;
      staged <= staged_next;
      read_bank <= read_bank + 2'(read_take);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_row
    always_ff @(posedge clk) begin
      if (rst) begin
        read_row[b] <= ROWS'(1);
      end else if (bank_read[b]) begin
        read_row[b] <= (read_row[b] << 1) | (read_row[b] >> (ROWS - 1));
      end
    end
  end

  // Arriving groups in slot order
  logic [32:0] arrival [GROUPS];

  always_comb begin
    logic [2:0] rank;
    for (int k = 0; k < GROUPS; k++) begin
      arrival[k] = '0;
    end
    rank = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < GROUPS; k++) begin
        if (slot_take[s] && rank == 3'(k)) begin
          arrival[k] = {beat_control[s], beat_data[32*s +: 32]};
        end
      end
      rank = rank + 3'(slot_take[s]);
    end
  end

  // Read register (U1). In reset nothing is held or arriving, so the groups clear
  // through the read mux from the second reset cycle.
  logic [32:0] read_next [GROUPS];

  always_comb begin
    logic [1:0] bank;
    for (int j = 0; j < GROUPS; j++) begin
      bank = read_bank + 2'(j);
      if (COUNT_BITS'(j) < held) begin
        read_next[j] = bank_head[bank];
      end else if (COUNT_BITS'(j) < queued) begin
        read_next[j] = bank_group[bank];
      end else begin
        read_next[j] = arrival[3'(COUNT_BITS'(j) - queued)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUPS; j++) begin
      if (rst) begin
        read_valid[j] <= 1'b0;
      end else begin
        read_valid[j] <= read_take > 3'(j);
      end
      read_group[j] <= read_next[j];
    end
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

  // The allocation rule keeps the FIFO from ever overflowing
  always_ff @(posedge clk) begin
    if (!rst && check_armed) begin
      assert (held_next <= COUNT_BITS'(DEPTH));
    end
  end

endmodule
