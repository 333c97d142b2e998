// Release queue of the SST reframer. The words that the paces have released stay in the
// line buffer until the serializer sends them, so this queue keeps only counts: the bits
// released for the line being sent, and up to two released BS codes, each followed by
// the bits released for the line after it. The serializer works on the first segment.
module srg_output_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       bpc10,

  // Releases, at most one a pace
  input  logic       word_release,
  input  logic       word_last,
  input  logic       bs_release,
  input  logic [3:0] bs_flags,

  // Serializer side
  input  logic       word_load,
  input  logic       bs_take,
  output logic [9:0] line_bits,
  output logic       line_complete,
  output logic       bs_valid,
  output logic [3:0] bs_head_flags,

  output logic       full
);

  // Any segment stays below 1,024 bits: the reframer stops releasing at 768, and at most
  // three more words (90 bits) are on their way by then.
  localparam logic [9:0] BITS_LIMIT = 10'd768;

  logic       word_to_head;
  logic [9:0] word_bits;
  logic [1:0] bs_count;
  logic       write_index;
  logic       read_index;
  logic       last_index;
  logic       tail_last;
  logic       line_clk;
  logic [3:0] entry_flags [2];
  logic [9:0] entry_bits [2];
  logic [9:0] tail_bits;
  logic       line_add;
  logic [9:0] line_more;
  logic [9:0] line_less;

  assign word_bits = bpc10 ? 10'd30 : 10'd24;
  assign last_index = ~write_index;
  assign bs_valid = bs_count != 2'd0;

  // BS entries, each with the bits released after it
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic       entry_clk;
    logic       push_here;
    logic       add_here;
    logic [3:0] flags;
    logic [9:0] bits;

    assign push_here = bs_release & (write_index == 1'(i));
    assign add_here = word_release & bs_valid & (last_index == 1'(i));

    srg_clock_gate #(.DRIVE(1)) u_entry_gate (
      .clk         (clk),
      .enable      (push_here | add_here | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        flags <= '0;
        bits <= '0;
      end else if (push_here) begin
        flags <= bs_flags;
        bits <= '0;
      end else begin
        bits <= bits + word_bits;
      end
    end

    assign entry_flags[i] = flags;
    assign entry_bits[i] = bits;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bs_count <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      bs_count <= bs_count + 2'(bs_release) - 2'(bs_take);
      write_index <= write_index ^ bs_release;
      read_index <= read_index ^ bs_take;
      if (bs_release) begin
        tail_last <= 1'b0;
      end else if (word_release && word_last) begin
        tail_last <= 1'b1;
      end
    end
  end

  // First segment. Taking a BS moves the segment behind it up, together with a word
  // released in the same cycle when that segment is also the last one.
  srg_clock_gate #(.DRIVE(1)) u_line_gate (
    .clk         (clk),
    .enable      (word_release | word_load | bs_take | clear | rst),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  assign word_to_head = word_release & (bs_count == 2'd1);

  // The load comes late from the serializer, so it only picks between the sums
  assign line_add = word_release & ~bs_valid;
  assign line_more = line_bits + word_bits;
  assign line_less = line_bits - word_bits;

  always_ff @(posedge line_clk) begin
    if (rst || clear) begin
      line_bits <= '0;
    end else if (bs_take) begin
      line_bits <= entry_bits[read_index] + (word_to_head ? word_bits : 10'd0);
    end else if (line_add && !word_load) begin
      line_bits <= line_more;
    end else if (word_load && !line_add) begin
      line_bits <= line_less;
    end
  end

  assign line_complete = bs_valid | tail_last;
  assign bs_head_flags = entry_flags[read_index];

  // Release limit, judged on the segment that is still growing
  assign tail_bits = bs_valid ? entry_bits[last_index] : line_bits;
  assign full = (bs_count == 2'd2) | (tail_bits >= BITS_LIMIT);

  // The checks below start at the first reset, because registers from a random
  // start need not agree. The flag feeds only the checks, and its initial value
  // is for simulation.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
  end

  // Queue rules
  always_ff @(posedge clk) begin
    if (!rst && !clear && check_armed) begin
      assert (!(bs_release && bs_count == 2'd2));
      assert (!(bs_take && !bs_valid));
      assert (!(bs_release && word_release));
      assert (!(bs_take && word_load));
      assert (!(word_load && line_bits == '0));
    end
  end

endmodule
