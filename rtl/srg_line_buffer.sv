// Line buffer of one stream. Pixel words go round a 512-word store over two single-port
// banks, even addresses in bank 0, where a write always takes its bank and a read that
// meets it tries again a cycle later. Reads run ahead of the reframer into a four-word
// queue, and packets go to a 128-word register file with a queue of packet lengths.
// The reframer releases each word at its pace, which counts it out of the fill, and
// pops it later when it is sent, which frees its place in the store.
module srg_line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,

  input  logic [1:0]   wr_valid,
  input  logic [255:0] wr_data,
  input  logic [1:0]   wr_line_start,
  input  logic [1:0]   wr_frame_start,

  input  logic         pkt_valid,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_last,
  input  logic [3:0]   pkt_groups,
  input  logic         pkt_drop,

  output logic         overflow,

  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_line_start,
  output logic         rd_frame_start,
  input  logic         rd_pop,
  input  logic         rd_release,
  input  logic         rd_rewind,
  output logic         rd_next_valid,
  output logic [9:0]   fill,

  output logic         pkt_ready,
  output logic [3:0]   pkt_ready_groups,
  input  logic         pkt_next,
  output logic         pkt_rd_valid,
  output logic [63:0]  pkt_rd_data
);

  // Word store pointers carry a wrap bit above the 9-bit address
  logic [9:0]   write_ptr;
  logic [9:0]   read_ptr;
  logic [2:0]   outstanding;
  logic [9:0]   stored;
  logic [9:0]   stored_in;
  logic [6:0]   released;
  logic [9:0]   fill_less;

  logic         store_full;
  logic         store_nearly_full;
  logic [1:0]   write_accept;
  logic [1:0]   write_drop;
  logic [1:0]   write_count;

  logic         lane_swap;
  logic [1:0]   bank_write;
  logic [7:0]   bank_write_row [2];
  logic [127:0] lane_words [2];
  logic [127:0] bank_write_data [2];

  logic         read_bank;
  logic         read_issue;

  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2];


  logic         read1_valid;
  logic         read1_bank;
  logic         read2_valid;
  logic         read2_bank;
  logic         read3_valid;
  logic         read3_bank;

  logic [127:0] queue_data [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [127:0] landed_data;
  logic [127:0] head_word;

  logic         packet_overflow;

  // Write admission, on the words held in the store
  assign store_full = stored[9];
  assign store_nearly_full = stored[9] | (&stored[8:0]);
  assign write_accept[0] = wr_valid[0] & ~store_full & ~flush;
  assign write_accept[1] = wr_valid[1] & ~store_nearly_full & ~flush;
  assign write_drop = wr_valid & ~write_accept & {2{~flush}};
  assign write_count = {1'b0, write_accept[0]} + {1'b0, write_accept[1]};

  // Lane to bank steering
  assign lane_swap = write_ptr[0];
  assign bank_write[0] = lane_swap ? write_accept[1] : write_accept[0];
  assign bank_write[1] = lane_swap ? write_accept[0] : write_accept[1];
  assign bank_write_row[0] = write_ptr[8:1] + {7'd0, lane_swap};
  assign bank_write_row[1] = write_ptr[8:1];
  assign lane_words[0] = {wr_data[127:32], wr_frame_start[0], wr_line_start[0], wr_data[29:0]};
  assign lane_words[1] = {wr_data[255:160], wr_frame_start[1], wr_line_start[1], wr_data[157:128]};
  assign bank_write_data[0] = lane_swap ? lane_words[1] : lane_words[0];
  assign bank_write_data[1] = lane_swap ? lane_words[0] : lane_words[1];

  // Prefetch read, only into a bank that no write takes this cycle
  assign read_bank = read_ptr[0];
  assign read_issue = (read_ptr != write_ptr) & ~outstanding[2] & ~bank_write[read_bank] & ~flush;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      write_ptr <= write_ptr + 10'(write_count);
      read_ptr <= read_ptr + 10'(read_issue);
      stored <= queue_pop ? (stored_in - 10'd1) : stored_in;
    end
  end

  // The pop comes late from the serializer, so it only picks between two sums
  assign stored_in = stored + 10'(write_count);

  // The release depends on the read queue, so it only picks between two sums
  assign fill_less = fill - 10'd1;

  // Fill and released words. A word leaves the fill when it is released and the
  // store when it is popped, so the store holds the fill and the released words. The
  // reframer releases a word it discards as it pops it. A rewind, a cycle after the
  // reframer has stopped, returns the released words to the fill, and no word is
  // popped in that cycle.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fill <= '0;
      released <= '0;
    end else begin
      if (rd_rewind) begin
        fill <= stored_in;
      end else if (rd_release) begin
        fill <= fill_less + 10'(write_count);
      end else begin
        fill <= fill + 10'(write_count);
      end
      if (rd_rewind) begin
        released <= '0;
      end else if (rd_release && !queue_pop) begin
        released <= released + 7'd1;
      end else if (queue_pop && !rd_release) begin
        released <= released - 7'd1;
      end
    end
  end

  // Bank input register (L1)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        bank_addr[b] <= '0;
      end else begin
        bank_ce[b] <= bank_write[b] | (read_issue & (read_bank == b[0]));
        bank_we[b] <= bank_write[b];
        bank_addr[b] <= bank_write[b] ? bank_write_row[b] : read_ptr[8:1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_input
    logic         wdata_clk;
    logic [127:0] wdata;

    srg_clock_gate #(.DRIVE(4)) u_wdata_gate (
      .clk         (clk),
      .enable      (bank_write[b] | rst),
      .test_enable (scan_en),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (rst) begin
        wdata <= '0;
      end else begin
        wdata <= bank_write_data[b];
      end
    end

    assign bank_wdata[b] = wdata;
  end

  // Banks
  srg_sram_sp_256x128 u_bank0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  srg_sram_sp_256x128 u_bank1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  // Reads in flight: L1, macro output, read data register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_bank <= 1'b0;
      read2_bank <= 1'b0;
      read3_bank <= 1'b0;
    end else begin
      read1_bank <= read_bank;
      read2_bank <= read1_bank;
      read3_bank <= read2_bank;
    end
  end

  // Prefetch queue
  assign landed_data = read3_bank ? bank_rdata[1] : bank_rdata[0];
  assign queue_push = read3_valid & ~flush;
  assign queue_pop = rd_pop & rd_valid & ~flush;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic         entry_clk;
    logic [127:0] data;

    srg_clock_gate #(.DRIVE(4)) u_entry_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_tail == 2'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= landed_data;
      end
    end

    assign queue_data[i] = data;
  end

  // The outstanding count covers queued words and reads in flight, so a read is
  // issued only when its word is sure of a queue entry.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      outstanding <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      outstanding <= outstanding + 3'(read_issue) - 3'(queue_pop);
    end
  end

  assign rd_valid = queue_count != 3'd0;
  assign head_word = queue_data[queue_head];
  assign rd_data = {head_word[127:32], 2'b00, head_word[29:0]};
  assign rd_line_start = head_word[30];
  assign rd_frame_start = head_word[31];

  // The next word to release must reach the head before the serializer can need it.
  // With no released word ahead it must be at the head already, behind one it must
  // have been read, and behind two or more, which take at least five cycles to send,
  // it only has to be in the store.
  always_comb begin
    if (released == '0) begin
      rd_next_valid = queue_count != 3'd0;
    end else if (released == 7'd1) begin
      rd_next_valid = outstanding[2:1] != 2'd0;
    end else begin
      rd_next_valid = fill != '0;
    end
  end

  // Overflow report
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (|write_drop) | packet_overflow;
    end
  end

  // Packet buffer
  logic [7:0]  packet_write_ptr;
  logic [7:0]  packet_write_start;
  logic [7:0]  packet_read_ptr;
  logic        packet_discard;
  logic        packet_store_full;
  logic        packet_queue_full;
  logic        packet_word;
  logic        packet_accept;

  logic        packet_in_write;
  logic [6:0]  packet_in_addr;
  logic [63:0] packet_in_data;
  logic        packet_in_commit;
  logic [3:0]  packet_in_groups;
  logic        packet_in_clk;

  logic [3:0]  packet_length [16];
  logic [3:0]  packet_head;
  logic [3:0]  packet_tail;
  logic [4:0]  packet_count;
  logic        packet_push;
  logic        packet_start;
  logic        packet_read;
  logic [2:0]  packet_words_left;
  logic [3:0]  head_groups;
  logic [2:0]  head_words;
  logic        packet_read1_valid;
  logic        packet_read2_valid;

  // Packet admission. A commit still in the input register counts against the
  // queue, so at most 16 packets are ever stored.
  assign packet_store_full = (packet_write_ptr[7] != packet_read_ptr[7]) & (packet_write_ptr[6:0] == packet_read_ptr[6:0]);
  assign packet_queue_full = packet_count[4] | ((&packet_count[3:0]) & packet_in_commit);
  assign packet_word = pkt_valid & ~pkt_drop & ~flush;
  assign packet_overflow = packet_word & (packet_discard | packet_store_full | (pkt_last & packet_queue_full));
  assign packet_accept = packet_word & ~packet_overflow;

  // A rejected word rewinds to the packet start and discards the rest of the packet
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      packet_write_ptr <= '0;
      packet_write_start <= '0;
      packet_discard <= 1'b0;
    end else if (pkt_drop) begin
      packet_write_ptr <= packet_write_start;
      packet_discard <= 1'b0;
    end else if (packet_overflow) begin
      packet_write_ptr <= packet_write_start;
      packet_discard <= ~pkt_last;
    end else if (packet_accept) begin
      packet_write_ptr <= packet_write_ptr + 8'd1;
      if (pkt_last) begin
        packet_write_start <= packet_write_ptr + 8'd1;
      end
    end
  end

  // Packet buffer input register
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_in_write <= 1'b0;
      packet_in_addr <= '0;
      packet_in_commit <= 1'b0;
      packet_in_groups <= '0;
    end else begin
      packet_in_write <= packet_accept;
      packet_in_addr <= packet_write_ptr[6:0];
      packet_in_commit <= packet_accept & pkt_last;
      packet_in_groups <= pkt_groups;
    end
  end

  srg_clock_gate #(.DRIVE(3)) u_packet_in_gate (
    .clk         (clk),
    .enable      (packet_accept | rst),
    .test_enable (scan_en),
    .gclk        (packet_in_clk)
  );

  always_ff @(posedge packet_in_clk) begin
    if (rst) begin
      packet_in_data <= '0;
    end else begin
      packet_in_data <= pkt_data;
    end
  end

  srg_sram_1r1w_128x64 u_packet_buffer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (packet_in_write),
    .wr_addr (packet_in_addr),
    .wr_data (packet_in_data),
    .rd_en   (packet_read),
    .rd_addr (packet_read_ptr[6:0]),
    .rd_data (pkt_rd_data)
  );

  // Packet queue, pushed at the edge that writes the last word into the macro
  assign packet_push = packet_in_commit & ~flush;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        packet_length[i] <= '0;
      end else if (packet_push && packet_tail == 4'(i)) begin
        packet_length[i] <= packet_in_groups;
      end
    end
  end

  assign head_groups = packet_length[packet_head];
  assign head_words = 3'(head_groups[3:1]) + 3'(head_groups[0]);
  assign pkt_ready = (packet_count != 5'd0) & (packet_words_left == 3'd0);
  assign pkt_ready_groups = head_groups;

  // Packet read. The first word is requested in the cycle of pkt_next, so the
  // macro read enable comes straight from that port.
  assign packet_start = pkt_next & pkt_ready & ~flush;
  assign packet_read = packet_start | (packet_words_left != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      packet_head <= '0;
      packet_tail <= '0;
      packet_count <= '0;
      packet_read_ptr <= '0;
      packet_words_left <= '0;
    end else begin
      packet_head <= packet_head + 4'(packet_start);
      packet_tail <= packet_tail + 4'(packet_push);
      packet_count <= packet_count + 5'(packet_push) - 5'(packet_start);
      packet_read_ptr <= packet_read_ptr + 8'(packet_read);
      if (packet_start) begin
        packet_words_left <= head_words - 3'd1;
      end else if (packet_read) begin
        packet_words_left <= packet_words_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      packet_read1_valid <= 1'b0;
      packet_read2_valid <= 1'b0;
    end else begin
      packet_read1_valid <= packet_read;
      packet_read2_valid <= packet_read1_valid;
    end
  end

  assign pkt_rd_valid = packet_read2_valid;

  // The checks below start at the first reset, because registers from a random
  // start need not agree. The flag feeds only the checks, and its initial value
  // is for simulation.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
  end

  // Port rules
  always_ff @(posedge clk) begin
    if (!rst && check_armed) begin
      assert (wr_valid[0] || !wr_valid[1]);
      assert (!(rd_release && !flush && fill == '0));
      assert (!(rd_release && rd_rewind));
      assert (!(rd_pop && rd_rewind));
      assert (!(queue_pop && !rd_release && released == '0));
      assert (stored == fill + 10'(released));
    end
  end

endmodule
