SRG stream regenerator
======================

The SRG block takes the DisplayPort multi-stream (MST) payload that the upstream link layer has already decoded, splits it into four streams by time slot, and sends each stream out again as a single-stream (SST) link on its own downstream port. Each stream gets a new pixel clock from a rate recovery loop, so the downstream timing is clean even though the upstream slots arrive in bursts. The block is one flat level named ``srg``. It runs on ASAP7 with the metal stack cut to M7, at 1.0 GHz, with about 50,000 placed cells and 12 SRAM macros.

This page is the specification. The ports and registers are in :doc:`interface`, the floorplan, clocking and budgets in :doc:`floorplan`, and the review of this plan in :doc:`design_review`.

RTL freeze
----------

The RTL was first frozen at commit c88e331 at W = 8, and its outline, 279.288 x 186.300 um (52,031 um2), became the limit on the die area (at most 52,032 um2). After the changes listed below, among them the width of 4, the RTL was frozen again at commit dc1d3c8. The outline was then fixed from that netlist's scan-inserted area: 12,240 um2 of cells (every flip-flop counted as its SDFHx1 twin) and 12,359 um2 of macros give 49,198 um2 at 50% utilization, which at 3:2 and rounded to whole sites and an even number of rows is a die of 271.674 x 181.440 um (49,292 um2). The derivation is in :doc:`floorplan`. A later change to the RTL needs a reason from a report, a review or a failing test, given in its commit.

These RTL changes came after the first freeze. The PI filter's adder was split into two 16-bit halves over two cycles (5215335), because it missed setup at the slow corner after the clock tree. Design review R16 and R18 changed the serializer to send each transfer unit's data back to back, kept released words in the line buffer, and moved the loop's sample to the BE pace of active lines (f67ec28). Design review R20 clamped the integrator and the increment to a window around NCO_NOMINAL (ea00471). Design review R26 made each line sample take both gains with its setpoint (c0b61d8), and R23 made the sample of the last active line give the increment the integrator alone, for the vertical blanking (5a91b1c; see the rate recovery loop). Design review R24 gave every registered output port bit a flip-flop of its own, which synthesis had merged (the four dnN_valid with up_ready, the K flags of each port's four lanes, and AWREADY with WREADY), by putting the port registers in always blocks of their own with the keep attribute (f48a060). The immediate assertions of the unpacker, packet stager, packer, symbol FIFO, line buffer, serializer and release queue now judge only once their domain's reset has been seen, because runs from random register starts failed them before reset (27be583, 30eca48). The flag behind them feeds only the assertions, so the synthesized logic is unchanged. At W = 16 the SE of a good MSA can share its cycle with the first group of the next MSA, which overwrote the staged group 0 before the capture took it, so the packets run at W = 16 saw the next MSA's MISC0 sent. The capture now takes group 0 in the cycle of the SE (045b36c). A second trial synthesis at every width put W = 4 nearest the cell estimate, so the stream path width became 4 (7ff8157). The unpacker's width check now admits 4, and at that width the packet stager finishes at most one entry a cycle and has a single queue slot. The sections below describe the design after these changes.

Data flow
---------

Data enters on the west edge, is split in the slot demultiplexer and flows east through four identical stream paths. Stream 0 is the northernmost and leaves on the top of the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Job
   * - Slot demultiplexer
     - ``srg_slot_demux``
     - 1
     - input register, MTP framing, payload table, one output register per stream
   * - Stream unpacker
     - ``srg_stream_unpacker``
     - 4
     - slot compaction, symbol FIFO, parser, MSA capture, packet extraction, pixel packing
   * - Line buffer
     - ``srg_line_buffer``
     - 4
     - two 256x128 banks, read prefetch, fill level and released words, line-start flags, packet buffer
   * - Rate recovery loop
     - ``srg_rate_loop``
     - 4
     - fill phase detector, PI filter with its clamp, 32-bit NCO, Mvid
   * - SST reframer
     - ``srg_sst_reframer``
     - 4
     - timing generator, release queue, transfer units, packet and MSA insertion, skid buffer
   * - Registers
     - ``srg_regs``
     - 1
     - AXI4-Lite slave on cfg_clk, payload table, stream settings and status

Wrappers keep technology cells out of the units: ``srg_sram_sp_256x128``, ``srg_sram_1r1w_128x64``, ``srg_clock_gate`` and ``srg_reset_sync``. Constants and the settings records are in ``srg_pkg``.

The stream path width is the parameter ``STREAM_SYMBOLS`` (W) of ``srg``, in symbols a cycle. It is 4. The trial synthesis in ``runs/trial_synthesis.rst`` built the block at 4, 8, 12 and 16, and W = 4 came nearest the estimate of 50,000 cells. Widths of 8, 12 and 16 stay legal. A width that is not a multiple of 4 would split the four symbols of a slot, and no stream needs more than the 16 symbols of a beat. At W = 4 a stream holds at most 16 slots, which carry 32 Gb/s at 1.0 GHz, above the 25.92 Gb/s of an HBR3 port.

Size by unit
~~~~~~~~~~~~

The plan estimated 50,000 cells in all (3,500 in the demultiplexer, 5,000 in each unpacker, 1,000 in each line buffer, 1,500 in each loop, 3,000 in each reframer and 4,500 in the registers) and about 14,000 flip-flops. ``make synth-units`` synthesizes the RTL at W = 4 with the hierarchy kept and counts each unit. For the RTL frozen at dc1d3c8 that synthesis gives 71,631 cells and 20,076 flip-flops, and the flat netlist that the flow built from it has 71,570 cells and 19,812 flip-flops, because flattening merges equal registers across units. Per copy, for that RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Flip-flops
     - Where the flip-flops are
   * - Slot demultiplexer
     - 3,500
     - 2,725
     - 949
     - input register, payload table (64 x 3 bits), one 128-bit beat register and mask per stream
   * - Stream unpacker
     - 5,000
     - 5,834
     - 2,067
     - symbol FIFO 1,159 (28 groups of 33 bits and the bank inputs), MSA capture 387, pixel packer 275, packet stager 142, parser 99
   * - Line buffer
     - 1,000
     - 4,656
     - 1,359
     - macro port registers in the wrappers 323 (address, data and enables of two banks and the packet buffer), four-entry read queue of 128-bit words, two bank input words, the landed and head words
   * - Rate recovery loop
     - 1,500
     - 2,167
     - 344
     - NCO accumulator and increment, integrator, PI pipeline, sample and Mvid registers
   * - SST reframer
     - 3,000
     - 3,589
     - 754
     - serializer 535 (four lane buffers and five 64-bit packet words), skid 75, release queue 41, timing counters 103
   * - Registers
     - 4,500
     - 3,956
     - 1,025
     - pending and active payload tables (8 words), 7 setting words per stream, status and AXI registers

The estimate held for the demultiplexer and the registers. The plan gave no flip-flop figure per unit; of the 6,076 flip-flops above its 14,000, most lie in the line buffers (5,436 in the four), whose macro port registers and 128-bit word registers the plan counted within 1,000 cells each, and in the unpackers' FIFOs and MSA captures (6,184 in the four). The cell count is 1.43 times the estimate. Nothing was padded or cut to move it.

Symbols, slots and groups
-------------------------

A symbol is 8 bits of data and a K flag. A K symbol is a control code. The codes are:

.. list-table::
   :header-rows: 1

   * - Name
     - Code
     - Value
     - Use
   * - MTPH
     - K28.0
     - 0x1C
     - MTP header in slot 0
   * - ACT
     - K28.1
     - 0x3C
     - MTP header of an ACT sequence
   * - BS
     - K28.5
     - 0xBC
     - blanking start
   * - BE
     - K27.7
     - 0xFB
     - blanking end, the start of active pixels
   * - SS
     - K28.2
     - 0x5C
     - secondary data start
   * - SE
     - K29.7
     - 0xFD
     - secondary data end
   * - FS
     - K30.7
     - 0xFE
     - fill start, downstream only
   * - FE
     - K23.7
     - 0xF7
     - fill end, downstream only
   * - VCPF
     - K28.3
     - 0x7C
     - VC payload fill, upstream only

A group is four symbols, one for each lane, sent in the same symbol time. Lane 0 is the least significant byte of a group's 32-bit value. A control group carries the same K code on all four lanes. The parser classifies a group by lane 0 alone. If lane 0's K flag is set, the group is a control group with lane 0's code, and the other lanes are not checked. VCPF and any code other than BS, BE, SS and SE are dropped wherever they appear in a stream.

An upstream beat carries 16 symbols (``up_data[8i+7:8i]``, K flag ``up_k[i]``), which are four groups. An MTP has 64 time slots of one group each, so it is 16 beats long. Beat b of an MTP holds slots 4b to 4b+3, and symbol i of the beat is lane i mod 4 of slot 4b + i div 4. Slot 0 is the MTP header.

A downstream beat is one group (``dnN_data[8i+7:8i]``, K flag ``dnN_k[i]``).

MTP framing and the payload table
---------------------------------

The demultiplexer counts beats modulo 16. While unlocked it looks at every beat, and a beat whose slot 0 is a control group with the code MTPH or ACT starts an MTP and sets the lock. Slot 0 is judged by lane 0 alone, as the parser judges a group. While locked it checks slot 0 of every beat with count 0. A header that is neither MTPH nor ACT drops the lock, and that beat is searched again as an unlocked beat would be. While unlocked no stream receives any slot.

The payload table has 64 entries of a valid bit and a 2-bit stream number. Entry 0 is always empty, because slot 0 is the header. Software writes a pending copy in the cfg_clk domain. The demultiplexer uses an active copy in the core_clk domain.

An ACT sequence is four consecutive MTPs whose headers are ACT. The active copy is loaded from the pending copy at the header beat of the MTP that follows the fourth of them, so that MTP is the first to use the new allocation. A run of more than four ACT headers loads once, after the last one. The load command (register ``CTRL``) loads the active copy at once, but only while no stream is enabled. Otherwise the command is ignored.

A load copies the pending copy as it stood before any AXI write that completes in the same core cycle. Such a write reaches the active copy at the next load. The active copy survives a core reset alone, and is cleared while the cfg domain is in reset.

Each stream receives every beat together with a 4-bit mask of the slots in that beat that belong to it. A stream may hold at most 4W slots (16 at W = 4), so that its average rate stays within the stream path. Software must allocate each stream's slots contiguously.

Stream format
-------------

A stream's groups, taken from its slots in slot order, form an SST-like sequence. VCPF groups are dropped wherever they appear. The rest follows this pattern for each line:

1. BE, then the line's pixel groups.
2. BS, then one VB-ID group. Lane 0 bit 0 of VB-ID is set in vertical blanking, lane 0 bit 3 when the source sends no video.
3. Blanking: any number of data groups, which are ignored, and secondary packets.

A line in vertical blanking has no BE and no pixels. The frame starts at the first BE that follows a VB-ID with bit 0 set. Every BE starts a line. After groups are lost, the next frame start waits for a new VB-ID with bit 0 set.

Pixels are spread over the lanes as in DisplayPort. Pixel 4n+i of a line is carried on lane i, and each lane sends its own pixels as a bit stream, most significant bit first, in bytes. At 8 bpc a pixel is 24 bits, so three groups carry four pixels. At 10 bpc a pixel is 30 bits, so fifteen groups carry sixteen pixels. The first component received is the most significant one of the pixel. RGB and YCbCr 4:4:4 are packed the same way, and the block does not convert them. The active width must be a multiple of 4 and at most 4,096 pixels. At 10 bpc the bits left over at the end of a line are padding, and are dropped.

Secondary packets have the form SS, one header group (HB0 on lane 0 to HB3 on lane 3), one to eight payload groups, SE. A packet with no payload or with more than eight payload groups is dropped.

The MSA is a packet whose header is a second SS group. It has exactly nine data groups, then SE, in the layout of the DisplayPort main stream attributes on four lanes. Every lane carries its own copy of Mvid in groups 0 to 2.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - Mvid[23:16]
     - Mvid[23:16]
     - Mvid[23:16]
     - Mvid[23:16]
   * - 1
     - Mvid[15:8]
     - Mvid[15:8]
     - Mvid[15:8]
     - Mvid[15:8]
   * - 2
     - Mvid[7:0]
     - Mvid[7:0]
     - Mvid[7:0]
     - Mvid[7:0]
   * - 3
     - Htotal[15:8]
     - Hstart[15:8]
     - Hwidth[15:8]
     - Nvid[23:16]
   * - 4
     - Htotal[7:0]
     - Hstart[7:0]
     - Hwidth[7:0]
     - Nvid[15:8]
   * - 5
     - Vtotal[15:8]
     - Vstart[15:8]
     - Vheight[15:8]
     - Nvid[7:0]
   * - 6
     - Vtotal[7:0]
     - Vstart[7:0]
     - Vheight[7:0]
     - MISC0
   * - 7
     - HSP, HSW[14:8]
     - VSP, VSW[14:8]
     - 0
     - MISC1
   * - 8
     - HSW[7:0]
     - VSW[7:0]
     - 0
     - 0

An MSA of any other length is dropped, whatever its fields hold. The upstream and downstream MSA have the same layout. As an example, stream 0 with H_ACTIVE 64, H_TOTAL 96, V_ACTIVE 4, V_TOTAL 8, SN_HSTART 0x1C496779, SN_VSTART 0xB3093A00, MISC0 0x20, MISC1 0x00 and Mvid 0 sends the data groups 00000000, 00000000, 00000000, 00006700, 80407960, 00003a00, 20040008, 0000b31c and 00000949 (lane 0 in bits 7:0).

Slot demultiplexer
------------------

The input register takes each beat at the west pins. The next stage keeps the beat count and the lock and looks up the table. The four output registers, one per stream, hold the beat, its K flags, the stream's mask and a valid bit. They sit at the west end of each stripe, so the 16-symbol fan-out is cut into short registered hops.

While locked, every accepted beat reaches every stream with its valid bit set, even when its mask is empty, and a stream's copy of the beat is loaded only for beats that can carry its slots. ACT headers are counted from the moment the lock is taken, and a bad header clears the count. The lookup for the next beat's four slots is done one beat ahead, so the mask path is one table read and a compare.

``up_ready`` is low only while the core domain is in reset. No stream ever stalls the upstream port, and a stream that cannot take its data drops it, as the overflow section says.

Stream unpacker
---------------

The unpacker compacts the slots that its mask selects into a symbol FIFO, which accepts up to four groups (16 symbols) a cycle and gives up to W/4 groups a cycle. A group with nothing ahead of it bypasses the FIFO's bank input registers and entries. A contiguous stream of k slots arrives at 16 symbols a cycle for k/4 beats and gains k(4 - W/4) symbols over that burst. An ACT that moves a large stream toward slot 1 joins its last old burst to its first new one, so the FIFO holds two bursts plus one read: 2k(4 - W/4) + W symbols at k = 4W. That is 100 symbols (25 groups) at W = 4, 136 (34 groups) at W = 8, 108 at W = 12, and 16, a plain register, at W = 16. The FIFO is built from four banks, so it rounds these up to 28, 36, 28 and 4 groups. It never overflows within the allocation rule, so it has no full flag, and an assertion checks that.

The parser takes the groups that leave the FIFO and follows the line pattern above with a small state machine that may change state between the groups of one cycle. Pixel groups go to the packer, MSA groups to the capture registers, and packet groups to a staging register that writes 64-bit words (two groups, the earlier one in bits 31:0) to the packet buffer as soon as each pair is complete. The last word of a packet carries a last flag and the packet's length in groups, and an odd group count leaves the upper half zero. SS followed by a data group starts a packet, and SS SS starts an MSA. A BS, BE or SS inside a packet or MSA aborts it and is then handled as usual. A packet found bad after some of its words were sent is abandoned with ``pkt_drop``.

The parser forgets the line it is in, and the last VB-ID, wherever the stream's groups can have been cut. That happens when the demultiplexer drops two beats in a row (a lost lock that is more than a one-beat framing slip), when a cfg reset clears the active table while the stream has slots, at every TABLE_LOAD that is carried out, and when an ACT load gives slots to a stream that had none or takes all of its slots. A TABLE_LOAD acts only while every stream is disabled, so it cuts every stream, whatever its slots. An ACT load that moves a stream to other slots keeps it whole, because the source moves it at the same MTP, and an ACT load that leaves a stream's slots as they are does not touch it. The groups that are still in the symbol FIFO at such a cut came before it, so the parser handles them first and then starts again from blanking, and a packet or MSA in progress is aborted. A second cut that comes before those groups have left drops them and the groups between the two cuts. Disabling a stream is not a cut, so a disabled stream's MSA capture goes on.

The packer keeps one bit accumulator per lane. At 8 bpc a word is complete after three groups, at 10 bpc after every 30 bits of each lane. A word is 128 bits of four 32-bit pixel lanes, lane i in bits 32i+31:32i, right aligned, with bits above the pixel zero. The first word of a line carries a line-start flag, and the first word of a frame a frame-start flag as well. BE clears the accumulators, which also drops the 10 bpc padding of the line before. At W = 4 a lane gains one byte a cycle, so a word takes at least three cycles. At W = 8 and W = 12 the packer finishes at most one word a cycle. At W = 16 it can finish two, and the first of them is on write lane 0. BPC10 acts at once, so it should be changed only while the stream is disabled.

The MSA capture keeps the fields of the last good MSA as numbers, in the order of the SN_MSA registers, and reads Mvid from lane 0 of groups 0 to 2 without comparing the other lanes' copies. At W = 16 the SE of one MSA can share its cycle with the first group of the next, so Mvid[23:16] is taken in the cycle of the SE and the other fields a cycle later, before the next MSA's later groups arrive. When an MSA arrives, its Vtotal, Vheight and Hwidth are compared with the stream's programmed V_TOTAL, V_ACTIVE and H_ACTIVE, and a mismatch sets the sticky VMISMATCH status bit. MSA_SEEN is set by every good MSA. Both work while the stream is disabled too. Each sticky bit has its own clear toggle, and an event in the same cycle wins over the clear.

Word write bound
~~~~~~~~~~~~~~~~

The beat that completes a line-buffer word must reach its bank write within 8 cycles without contention. We count from the edge that takes the beat at the west pins to the edge that writes the word into its bank, less the cycles in which the group holding the word's last symbol waits in the symbol FIFO behind earlier groups of its stream. That wait is the burst buffering described above, and the workload run reports it separately. The path has these register stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
   * - 0
     - D1
     - demultiplexer input register, at the west pins
   * - 1
     - D2
     - demultiplexer output register of the stream
   * - 2
     - U1
     - FIFO read register
   * - 3
     - U2
     - parser classification
   * - 4
     - U3
     - parser output with its state applied
   * - 5
     - U4
     - packer lane accumulators
   * - 6
     - U5
     - packer word register, driving the line buffer's write port
   * - 7
     - L1
     - line-buffer bank input register
   * - 8
     -
     - bank write

The demultiplexer's lookup register works a beat ahead of the data, so it adds no stage. A group with nothing ahead of it in the FIFO goes to U1 straight from D2. Groups that must wait go into the FIFO's bank input registers and entries, and leave from there in order. Writes always win a bank, so nothing after U1 waits. An assertion in the unpacker checks on every word that its pixel groups reached the packer two cycles after leaving the FIFO and that each batch completed the words it should.

Overflow
~~~~~~~~

A stream whose line buffer or packet buffer is full drops its data up to the next frame start. The line buffer reports each dropped word or packet word on ``overflow``. The unpacker then sets the sticky OVERFLOW status bit, pulses ``flush`` for one cycle, and writes nothing until the next frame start, where it starts again with that frame's first word. ``flush`` is also held high while the stream is disabled. From ENABLE until the next frame start the unpacker writes neither words nor packets, so packets that arrive before that frame start are dropped. A flush empties the line buffer and its packet buffer, stops the rate loop and returns the reframer to the idle pattern. The other streams are not affected.

Line buffer
-----------

The line buffer is a circular store of 512 words (2,048 pixels). Even word addresses live in bank 0 and odd ones in bank 1, both ``srg_sram_sp_256x128``. Writes always win a bank, so a write never waits, and a read that meets a write on its bank tries again on the next cycle. Two words written in one cycle go to different banks. Room is judged on the words in the store at the start of the cycle, which are the fill and the released words described below, so lane 0 is written while fewer than 512 words are stored and lane 1 while fewer than 511 are. A word that finds no room is dropped and reported on ``overflow`` in the next cycle.

The line-start and frame-start flags of each word travel through the banks in bits 31:30 of lane 0, which a pixel never uses at 8 or 10 bpc. The read port takes them out and clears those bits again.

The reader prefetches in address order into a queue of four words, so the reframer sees the next word at the head with its flags. A read is issued only for a word already accepted and only when no write takes its bank in that cycle. It reaches the head four cycles later, so a word written into an empty buffer is at the head five cycles after it was offered.

A word leaves in two steps. The reframer releases it at its word pace (``rd_release``), which takes it out of the fill level, and the serializer pops it (``rd_pop``) in the cycle in which it loads the word for sending. The fill level therefore counts a word from the edge that accepts it until its release, and the store holds the fill plus the released words. We keep released words here rather than in a deeper queue in the reframer, because a transfer unit sends data that was released while the unit before it went out, up to 64 groups (about 21 words at 8 bpc). A word that the reframer discards while it waits for a frame start is released and popped in the same cycle. When the reframer stops, ``rd_rewind`` returns the released words to the fill one cycle later, and no word is popped in that cycle.

``rd_next_valid`` tells the reframer that the next word to release will reach the head before the serializer needs it. With no released word ahead, that word must already be at the head of the read queue. With one released word ahead, it must have been read. With two or more ahead, it only has to be in the store, because those take at least five cycles to send. A read held back by bank writes is covered by the words ahead, since even under the heaviest write pattern at W = 16 a read gets through at least once in three cycles.

The packet buffer is one ``srg_sram_1r1w_128x64``, a circular store of 128 words, with a queue of up to 16 packets, each recorded with its length in groups. A packet that would not fit is dropped and reported on ``overflow``. A packet becomes visible to the reframer two cycles after its last word arrives, once that word is in the macro, so a read never meets the word being written. The reframer asks for the head packet with ``pkt_next`` and receives its words one per cycle from the second cycle after the request.

Rate recovery loop
------------------

The loop samples the line-buffer fill once per active output line, at the line's BE pace (pace 0), and subtracts the programmed setpoint. No word of the line has been released at that pace, so the fill is the lag between input and output that the loop holds. Lines in vertical blanking take no sample, because the buffer holds only active pixels and would read nearly empty there. The reframer's ``line_tick`` is this sample strobe.

The error e (signed, in words) is filtered with shift-programmed gains. The integrator I takes I + (e << KI_SHIFT) and the NCO increment is the new I + (e << KP_SHIFT). The sample of the frame's last active line (line V_ACTIVE - 1) is the exception. It updates I as usual, but sets the increment to I alone, and that increment holds through the vertical blanking until the sample of the next frame's line 0. Both results are clamped to a window from NCO_NOMINAL - NCO_NOMINAL/8 to NCO_NOMINAL + NCO_NOMINAL/8 (both rounded down, the upper limit at most 2^32 - 1), so the increment never reaches zero and the paces, and with them the samples, cannot stop for good. Software must keep NCO_NOMINAL at 8 or more, because below that the window closes to NCO_NOMINAL alone. The integrator and the increment are held at NCO_NOMINAL while the stream is not running, and the limits are worked out from that value and frozen at the first integrator store after a start. A write to SN_NCO while the stream runs therefore changes neither the increment nor the window until the next start. A sample with a stall reported since the previous sample, or in its own cycle, keeps the integrator, and only the proportional part changes.

The filter updates once per line, so it shares one shifter and one adder, which works in two 16-bit halves on consecutive cycles. The integrator is stored 4 cycles after ``line_tick`` and the increment written 7 cycles after it, so the new increment is used from the 8th cycle. A second ``line_tick`` within 5 cycles of an accepted one is ignored, and a line of H_TOTAL/2 paces (at least 6) never loses its sample. The sample takes SETPOINT, KP_SHIFT and KI_SHIFT together in its own cycle, and the pass works on that copy, so a register write during a pass changes nothing until the next sample. If the two adder halves read the shifts from the register instead, a write between them would give a sum whose halves were shifted differently.

The loop counts the samples of each frame itself. The first sample after a start is line 0, and the sample that finds no line left in the count starts the next frame and takes V_ACTIVE again. V_ACTIVE must equal the upstream MSA, so it is not changed while the stream runs.

We drop the proportional term for the blanking because the blanking is long. The proportional term is meant to correct the phase error of one line, but held through the blanking it acts for V_TOTAL - V_ACTIVE + 1 lines, which multiplies the loop's phase gain by that number. Take a stream whose source sends each line at three times the pixel rate, with a setpoint of 8 words, KP_SHIFT 20 and 20 blanking lines of 540 cycles. One word of error then moves the increment by 2^20, 0.33% of the line rate, which over the blanking shifts the output by 36 cycles, about 1.3 words. During the source's bursts the fill moves by several words for each word of phase, so one frame's correction is several times the phase error, and the phase swings wider from frame to frame. Holding the whole increment, the bench run ``vblank_burst`` saw it from -1.97% to +2.68% of the line rate, and the stream twice reached line 0 before the first word of that line had arrived, and restarted. The integrator alone is the loop's estimate of the line rate, and the same run now keeps every increment from -0.34% to +0.03% of the line rate once the first frame has passed, with no restart. With V_ACTIVE = 1 every sample is the last active line, so the loop works on its integrator alone.

The price is pull-in: with the integrator alone through the blanking, an error of NCO_NOMINAL is taken up only by the integrator, and the bound that this puts on NCO_NOMINAL, the gains and the setpoint is given under the pull-in rule below.

The NCO is a 32-bit accumulator that adds the increment every cycle in which the reframer can take a pace. Its carry is a pace, which releases one pixel pair to the reframer. The accumulate and the pace decision close in one cycle. With a pixel clock f_pix the increment is f_pix / 2 / 1 GHz x 2^32.

Mvid is measured as a DisplayPort source does in asynchronous clock mode. The downstream link layer takes one beat per link symbol clock, so Nvid is 32,768 accepted downstream beats, and Mvid is twice the number of paces in that window. The window counter runs from reset, and Mvid updates at the end of each window and is 0 before the first. This follows down-spread and needs neither a rate register nor a multiplier.

Pull-in rule
~~~~~~~~~~~~

Software sets NCO_NOMINAL, KP_SHIFT, KI_SHIFT and SETPOINT for a format with A = V_ACTIVE active lines and B = V_TOTAL - V_ACTIVE blanking lines (V = V_TOTAL). The rule below follows from the filter equations above, taken once per line.

Let w be the number of words by which the fill at the sample changes when the output falls one line period behind: the source's word rate around the sample times the line period. A source that sends a line's H_ACTIVE/4 words evenly over a time T of its line period L gives ``w = H_ACTIVE/4 * L/T``. An allocation sized to the stream sends the pixels over about H_ACTIVE/H_TOTAL of the line, which gives ``w`` of about H_TOTAL/4. Two dimensionless gains follow:

* ``p = w * 2^KP_SHIFT / NCO_NOMINAL``, the share of a phase error that the proportional term removes in one line;
* ``i = w * 2^KI_SHIFT / NCO_NOMINAL``, the integrator's step, as phase per line, for one word of error.

Take u as the fill minus SETPOINT at a sample (words) and y as the integrator's error as phase per line, ``y = w * (I - Iline) / Iline``, where Iline is the increment of the line rate (``*`` is a product here). Each sample adds ``i * u`` to y. On lines 0 to A - 2 the phase then moves by ``u := u - y - p * u``. The last active line takes y alone for B + 1 lines, ``u := u - (B + 1) * y``. Over a whole frame, to first order in p and i, u and y change by the roots z of ``z^2 - (2 - a - c) * z + (1 - p)^(A-1) = 0``, with ``a = (A - 1) * p`` the proportional term's damping per frame and ``c = A * V * i`` the integrator's gain per frame. From this:

* Pull-in. When ``(a + c)^2 < 4c`` the pull-in overshoots and rings, and the integrator's error falls per frame by ``r = (1 - p)^((A-1)/2)``, with a period of ``2 pi / arctan(sqrt(4c - (a + c)^2) / (2 - a - c))`` frames. Otherwise it falls by ``r = 1 - s`` with ``s = ((a + c) - sqrt((a + c)^2 - 4c)) / 2``, about ``c / (a + c)``. An error e of NCO_NOMINAL (a fraction of the line rate) is within a band b after ``ln(e/b) / ln(1/r)`` frames. With V_ACTIVE = 1 the rule gives r = 1, so the loop has no damping and an error of NCO_NOMINAL rings without decay. Such a format needs NCO_NOMINAL at the line rate.
* Restart. A stream starts with the fill at SETPOINT and the integrator at NCO_NOMINAL. Before the integrator has moved, the first blanking alone moves the phase by ``(B + 1) * w * e`` words, and with a small c the swing grows to about ``X = w * e * max(B + 1, V / sqrt(c))`` words. An increment above the line rate (e > 0) drains the fill, and the stream restarts when a line 0 finds no word of its line, so ``X`` must stay below SETPOINT less one word. An increment below the line rate fills the buffer by the same amount, which must fit in the 2,048 pixels with the setpoint and a burst.
* Band. The increment of an active line is the integrator plus ``u * 2^KP_SHIFT``, so it stays within b of the line rate while ``e + X * 2^KP_SHIFT / NCO_NOMINAL`` stays within b. The same term bounds KP_SHIFT after a disturbance: a fill error E leaves the increment at the window's limit, where it no longer follows the error, once ``E * 2^KP_SHIFT`` with the integrator's own rise passes NCO_NOMINAL/8.
* Setpoint. The fill at a sample counts only words of the lines from the sampled one on, so the last active lines of a frame can show a lag of more than one line only after the next frame has started to arrive. SETPOINT must therefore stay below one line's words, H_ACTIVE/4, unless the lag is to span the whole blanking. With a setpoint of two and a half lines and three blanking lines, the traced run of ``lock`` at commit dc1d3c8 read the four samples of a frame of stream 1 pinned at +18, +6, -6 and -18 words, which sum to zero, and its integrator stayed near -3.3% of the line rate for 25 frames.

Real formats have a small blanking share and many active lines. 1080p60 has A = 1080 and B = 45 lines of H_TOTAL 2,200, so w is about 550 words, and a pixel clock of 148.5 MHz gives NCO_NOMINAL of about 318,901,000. KP_SHIFT 17 gives p = 0.23 and KI_SHIFT 11 gives i = 0.0035. Here a = 244 is far above c, so within the active lines the loop is a line-rate PI filter whose integrator converges by about ``i/p`` (1/64) per line, and the first frame's 1,080 lines take up any error of NCO_NOMINAL long before the first blanking. The blanking then drifts only by the integrator's remainder, about one step of 2^KI_SHIFT (6.4 ppm), which moves the phase by 0.16 words over the 46 lines. NCO_NOMINAL is computed from a known pixel clock, so e is the clock tolerance, a few hundred ppm, and the proportional term holds the phase of the first lines at ``e * NCO_NOMINAL / 2^KP_SHIFT``, 0.7 words at 300 ppm. For such formats the rule therefore asks only that p lie between about 0.1 and 1 (KP_SHIFT near log2(NCO_NOMINAL / w) - 2), that KI_SHIFT lie about 6 below KP_SHIFT, and that SETPOINT cover the H_TOTAL swing of the format section below with a margin of a few words.

The bench formats are the opposite case: 1 to 6 active lines and blanking shares up to 83%. There a is small, the pull-in rings for tens of frames, and the NCO_NOMINAL error itself must be small. The run ``vblank`` has A = 4 and B = 20 on stream 0, with 48 pixel groups sent in 405 of 540 cycles, so w = 21.3 and NCO_NOMINAL = 318,145,726:

.. list-table::
   :header-rows: 1

   * - Gains
     - p, i
     - a, c
     - r per frame, period
     - X at e = 1%
     - Largest e for SETPOINT 8 and the 1% band
   * - KP_SHIFT 20, KI_SHIFT 14
     - 0.070, 0.0011
     - 0.21, 0.105
     - 0.90, 20 frames
     - 15.8 words, restart
     - 0.16%
   * - KP_SHIFT 19, KI_SHIFT 17
     - 0.035, 0.0088
     - 0.105, 0.84
     - 0.95, 6.4 frames
     - 5.5 words
     - 0.52%

With the first gains and e = 1%, a run of ``vblank`` at commit dc1d3c8 with the loop's error and integrator printed at each sample (a trace that the bench does not keep) read the fill 5 words below the setpoint at the first line 0 and 8 below, empty, at the second, and the stream restarted; ports 0 and 2 restarted four and three times in the run. With the second gains and e = 0.5%, the same trace shows the integrator ringing with a period of about 6 frames on stream 0 (6.4 predicted) and 16 on stream 3 (18 predicted for its A = 2, B = 10 and w = 12.3), with the fill error of stream 0 within 3 words either way.

The bench runs that relied on the proportional term held through the blanking now take settings inside this rule. Each keeps its checks; the failing figure is from the run at commit dc1d3c8. The run ``packets`` needed no change: at commit dc1d3c8 its stream 1, with no proportional gain and NCO_NOMINAL 1% low, moved 1.09% from NCO_NOMINAL against the 0.5% it must show, and no port restarted.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings before
     - Settings now
     - Figure that failed before
   * - ``vblank``
     - e = 1%, KP_SHIFT 20, KI_SHIFT 14
     - e = 0.5%, KP_SHIFT 19, KI_SHIFT 17 (``vblank_burst`` unchanged)
     - ports 0 and 2 restarted 7 times; streams 1 to 3 reached +3.00%, -2.10% and +2.88% of the line rate against the 1% band
   * - ``lock``
     - streams 0 and 1: SETPOINT 40 and 30 (2.5 lines), KI_SHIFT 16; stream 3: KI_SHIFT 15
     - streams 0 and 1: SETPOINT 12 and 9 (0.75 lines), KI_SHIFT 19; stream 3: KI_SHIFT 16; e = +3%, -3% and -1% as before
     - port 1 Mvid 1.147% off against 0.5%; stream 3 moved 0.47% from NCO_NOMINAL against 0.5%
   * - ``stall``
     - stream 1: KP_SHIFT 20
     - stream 1: KP_SHIFT 18
     - after hold 4 no line moved the integrator, because the increment sat at the window's upper limit (traced)

SST reframer
------------

The reframer starts a stream when it is enabled, a word with the frame-start flag is at the head of the line buffer, and the fill has reached the setpoint. Until then it discards any word without the frame-start flag, releasing and popping it in one cycle, and sends the idle pattern. Once started it reports ``running`` and the stream's LOCKED status is set.

Its horizontal and vertical counters run on the paces. The horizontal counter counts pixel pairs from 0 to H_TOTAL/2 - 1, and the vertical counter counts lines from 0 to V_TOTAL - 1, where line 0 is the first active line. Lines below V_ACTIVE are active. In an active line each of the first H_ACTIVE/2 paces releases two pixels, and every second one releases a word in the line buffer. The counters take the programmed timing and BPC10 at the start of each frame, so a timing write in mid-frame takes effect at the next frame.

Pace 0 of an active line (the BE pace) starts the line's pixels and is the loop's sample. Every pace releases at most one item, in order with the pixels:

* A pixel word at every second pace of the active part (the word paces). The word stays in the line buffer until the serializer sends it.
* BS at pace H_ACTIVE/2 of every line, after the last pixel of an active line. The serializer follows it with VB-ID, Mvid[7:0] and a zero Maud group, each byte on all four lanes. VB-ID bit 0 is set from the BS of line V_ACTIVE - 1 through line V_TOTAL - 1.
* After the BS of line V_ACTIVE, the MSA, once a frame, 12 groups with its SS, SS and SE. Its fields are Mvid, Nvid = 32,768, the timing settings as they stand when it is sent (Hwidth is H_ACTIVE and Vheight is V_ACTIVE), and MISC0 and MISC1 from the last captured upstream MSA.
* After the BS of any other line, one stored packet, when the packet buffer holds one. The reframer fetches its words into a staging buffer at the BS and sends the packet whole once they have landed.

The release queue between the paces and the serializer keeps only counts: the bits released for the line being sent, and up to two released BS codes, each with its frame-end, VB-ID, MSA and packet flags and the bits released after it. A BS therefore leaves only after the last pixel symbol of its line.

The serializer sends one group a cycle when the skid buffer can take it. Pixel words are packed per lane as on the upstream side, and the partial byte at the end of a line is padded with zeros. BE goes out once the line's first word is released and at the head of the line buffer, so pixels can follow at once. Outside active pixels, when nothing else is due, it sends zero data groups.

The groups after BE are counted in transfer units of 64, and DisplayPort SST wants the data of each unit together at its start, followed by one fill run. In the cycle before a unit's group 0, which is the cycle that sends BE, FE or the last data group of a full unit, the serializer fixes k, the number of data groups the unit will carry. These are the bits in its lane buffers plus the bits released for the line, in whole groups, and the padded last byte counts once the line's last word is released. A word whose pace came less than two cycles before that cycle waits for the next unit. k = 63 becomes 62, because a fill run needs two groups, and k is at most 64. The unit then sends exactly k data groups at groups 0 to k - 1, back to back, whatever is released meanwhile. At group k it sends BS if every data group of the line is sent and the line's BS is released, which ends the active line. Otherwise it sends FS at group k, zero data groups, and FE at group 63. A unit with k = 64 has no fill, and k = 0 gives a unit of fill alone. A unit whose data is all sent but whose BS is released later ends in fill, and BS goes at group 0 of the next unit. No other control code appears inside a unit.

As an example, take 1080p60 at 24 bpp on four HBR3 lanes. The pixel clock is 148.5 MHz, so a pace comes every 13.5 core cycles, and the port takes a group in 81% of cycles (810 MHz). A unit of 64 groups then lasts about 79 cycles, in which the paces release about 11.7 pixels, or 8.8 groups. The first unit after BE usually carries only the three groups of the line's first word, and every later unit carries 8 or 9 data groups, then FS, 53 or 54 zero groups and FE. The 1,440 groups of a line take about 164 units.

While the stream is disabled, flushed or not started, the reframer sends the idle pattern: BS, VB-ID 0x09 (bits 0 and 3), two zero groups, then zero data groups, with a BS every 8,192 groups. Groups already in the skid buffer when a stream stops still leave first, because a valid beat is never withdrawn. The first four groups of the idle pattern always go out after a stop or a reset before the next BE, also when the stream has started again behind a stalled port and its first line is released before the port takes a group.

A pace is held back only when the serializer has fallen behind the paces by more than the release queue holds, which is two BS codes pending or 768 released bits in the line that is still being released. A pace enabled now lands two cycles later, so the limit leaves room for the paces already on their way. ``stalled`` is high in every cycle in which the stream runs and paces are held back. The loop then holds its integrator, the line buffer fills, and an overflow flushes the stream if the stall lasts. Within the limits below this does not happen in normal operation. A stream that starts again behind a stalled port stores the words that arrive until the port takes beats again. The loop then works them off at the window's limit and may stop the stream once more for a missing word, which sets RESTART.

The reframer checks every line as it sends it. In the cycle before BE the line's first word must carry line-start, and frame-start exactly on line 0, and at every word pace ``rd_next_valid`` must be high. A bad first word stops the stream before its BE is sent, and a missing word stops it at its pace. The release queue and serializer are then cleared, the line buffer takes the released words back, the idle pattern is sent, and the reframer waits for the next frame-start word. The loop restarts from NCO_NOMINAL.

In revision 2 such a stop also sets the stream's sticky RESTART status bit, at the edge at which ``running`` falls. The reframer's stop has three causes in one cycle: ``stop_request`` (a flush, or ENABLE seen cleared through ``enable_q``), a bad first word and a missing word. RESTART is set only when the stream runs, stops, ``stop_request`` is low and the ENABLE setting itself stands at 1 in that cycle. ``enable_q`` lags the setting by one cycle, and the setting term covers that cycle, so a stop for ENABLE or an overflow flush never sets the bit. A core reset clears it first, and a cfg reset clears ENABLE at its first cfg_clk edge, so neither reset sets it.

The output goes through a 2-entry skid buffer. ``dnN_ready`` only selects the next state of the skid registers, through one level of logic, and never reaches the serializer. ``line_tick`` comes one cycle after the BE pace, the release queue shows a release one cycle after its pace, and a unit's k is fixed in the cycle before its group 0.

Frame and line limits
~~~~~~~~~~~~~~~~~~~~~

The loop locks lines, and the buffer holds less than a line, so input and output frames must have the same number of lines. The programmed V_TOTAL, V_ACTIVE and H_ACTIVE must equal the upstream MSA, and a mismatch is flagged in status (VMISMATCH). The programmed H_TOTAL may differ from the upstream Htotal, which moves the pixel clock. The line buffer then swings by ``Hactive x abs(1 - Htotal_out / Htotal_in)`` pixels. That swing, plus the setpoint and one MTP burst, must fit within 2,048 pixels. At 8 bpc a burst of k slots carries 4k/3 pixels, which is about 21 pixels at k = 16, the largest stream at W = 4. The setpoint is in words of four pixels.

The settings must also keep these limits:

* H_ACTIVE is a multiple of 4, at least 4 and at most 4,096. H_TOTAL is even, at least H_ACTIVE + 2 and at least 12.
* V_ACTIVE is at least 1 and below V_TOTAL, or no MSA is ever sent.
* After the last pixel pace of a line the port may need up to about 144 groups before the next line's BE: the rest of the unit in progress (up to 64), a unit for the data released meanwhile (below 64), and BS with VB-ID, Mvid, Maud and the MSA or a packet (up to 16, for the MSA). The horizontal blanking should give the port time for these. If it does not, the next BE goes out later, and paces are held back, with stalls for the loop, only once the output falls a whole line or 768 released bits behind. Both 1080p60 and 4K60 with reduced blanking fit. The 80 blanking pixels of the latter give about 121 port groups at HBR3, and its data comes at about half the port rate.
* A line's first unit usually carries only the first word, so very short lines lose most of a unit to fill. Lines of 16 pixels every 64 cycles, on a port ready in 8 of 11 cycles, cannot keep up. Real video lines are far longer.
* The pixel rate stays below the port rate during the active part of a line, 1.5 groups per pace at 8 bpc and 1.875 at 10 bpc.

Registers
---------

The registers live in ``srg_regs``, an AXI4-Lite slave on cfg_clk. They hold the pending payload table, the stream settings and the status. The map is in :doc:`interface`.

Revision 2
~~~~~~~~~~

Revision 2 is built from ``rtl/`` by the flow. Its registers differ from revision 1 (release 1.1) in three points, given in :doc:`interface`:

* SN_STATUS bit 4 RESTART, a sticky W1C bit on the core side, set by a stop of a running stream for a missing or bad line-buffer word (SST reframer above).
* A cfg reset leaves OVERFLOW, VMISMATCH, MSA_SEEN and RESTART as they stand. The cfg side's clear toggles still return to 0, and the core side ignores a toggle change while the cfg domain's ``rst_logic`` is high. A toggle returns to 0 at the first cfg_clk edge after ``rst_logic`` rises, and ``rst_logic`` stays high for at least four cfg_clk cycles (a reset is held for at least four cycles of its clock), so the change, and the core cycle in which it would read as a clear, fall inside that window.
* ID reads 0x53524702.

RESTART's clear takes no toggle. The write's decode on the cfg side (a write of SN_STATUS of stream N with WSTRB[0] and bit 4 set) is high for the one cfg_clk cycle of the write, from the address edge to the register edge. The core side keeps a one-cycle copy of it and reads a clear in the core cycle in which the copy is high and the decode has fallen, which is the core cycle that begins at the register edge, as for the toggles. Writes are at least two cfg_clk cycles apart, so each write gives one clear. A cfg reset can take the write after its address edge, and the clear is then masked by ``rst_logic`` as the toggles' are, so a dropped write clears no bit.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz. ``cfg_clk`` runs at 500 MHz and is divided from core_clk by the chip's clock controller, with its rising edges on every other core_clk rising edge at our pins. The two clocks are synchronous and timed together. A path between them is an ordinary single-cycle path of 1 ns, from a cfg_clk edge to the next core_clk edge or the other way, with no synchronizer and no exception. A cfg register that the core reads is stable for a whole cfg_clk cycle. A one-time command from the cfg side (the table load and the status clears) is a toggle that the core side compares with its own copy, so it acts exactly once.

Each clock has its own active-low reset pin (``core_rst_n``, ``cfg_rst_n``), synchronized by two plain flip-flops in ``srg_reset_sync``. Every other flip-flop takes the synchronized reset as a synchronous input, because ASAP7's scan flops have no asynchronous reset. Each domain has two reset phases. The port handshake registers (``up_ready``, ``dnN_valid`` and the AXI ready and valid outputs) take the synchronizer's output (``rst_port``), and every other flip-flop takes a copy one cycle later (``rst_logic``). The ports therefore close a cycle before the logic behind them enters reset and open only once it has left. A clock gate opens whenever its domain's ``rst_logic`` is asserted, so gated banks reset too. The active payload table is the one exception. Its gate opens only for a load or a cfg reset (``table_clear``), and an ACT load is masked while the core domain is in reset, so the table keeps its contents through a core reset alone.

A core reset alone flushes the demultiplexer, unpackers, line buffers, loops and reframers, and keeps every register and the active payload table. Traffic resumes on the same allocation once the demultiplexer finds the next MTP header. A cfg reset alone returns the registers to their defaults, which disables every stream and clears the active payload table, and the reframers fall back to the idle pattern at the next beat. An AXI transaction in flight at a cfg reset is dropped, so the interconnect must be reset with the block.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - core_clk 1.0 ns, cfg_clk 2.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - core_clk and cfg_clk 10 ns, in phase
     - none

Shift mode leaves ``scan_en`` free, so it times the shift paths (SI) and the capture paths (D) of every scan flip-flop at the test clock, and ``scan_en`` itself into every SE pin and clock gate. A constant 1 on ``scan_en`` would not do. ASAP7's clock gate has a single rising GCLK arc beside two conditional falling ones, and with SE held at 1 the timer drops that rising arc, so every register behind a gate would have no clock. ``scripts/check_shift_clocks.tcl`` checks that every scan flip-flop has its clock edge and a timed hold check at SI in shift mode.

Scan and clock gating
---------------------

Every register bank with an enable is clock-gated through ``srg_clock_gate``, whose test enable is ``scan_en``. Each macro clock pin is gated on access, because the Liberty view charges 1.345 pJ on every clock edge. Scan is inserted after synthesis by swapping flip-flops for SDFH cells and stitching 8 chains by placement. Chains 0 to 6 hold core_clk flip-flops and chain 7 holds cfg_clk flip-flops, so no chain needs a lockup latch. The reset synchronizer flip-flops are left off the chains. The scan ports stand in the RTL with the outputs tied low.

Unit interfaces
---------------

The units connect as below. ``rst`` is the domain's ``rst_logic`` unless the port list says otherwise. All units are on core_clk except ``srg_regs``. Vectors for four streams put stream N in the Nth slice.

Every registered output port bit of ``srg`` has a flip-flop of its own, in an ``always_ff`` block marked ``keep`` in ``srg_output_skid``, ``srg_slot_demux`` and ``srg_regs``, so synthesis does not merge equal port registers such as ``up_ready`` with the four ``dnN_valid``, and each port's clock-to-output depends on its own placement alone. ``scripts/check_floorplan.py`` fails two ports on one flip-flop, and a functional port whose flip-flop lies more than 50 um from its pin.

``srg_slot_demux``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_port``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, both reset phases, scan enable
   * - ``up_valid``, ``up_data``, ``up_k``
     - in
     - 1, 128, 16
     - upstream port
   * - ``up_ready``
     - out
     - 1
     - upstream port, registered from ``rst_port``
   * - ``pending_table``
     - in
     - 192
     - entry s in bits 3s+2:3s, {valid, stream[1:0]}, cfg domain
   * - ``table_load_toggle``
     - in
     - 1
     - load command, cfg domain
   * - ``streams_enabled``
     - in
     - 4
     - stream enables, cfg domain
   * - ``table_clear``
     - in
     - 1
     - cfg domain ``rst_logic``, clears the active copy
   * - ``active_table``
     - out
     - 192
     - active copy, same layout
   * - ``mtp_locked``
     - out
     - 1
     - MTP lock
   * - ``st_valid``
     - out
     - 4
     - beat valid per stream
   * - ``st_data``, ``st_k``, ``st_mask``
     - out
     - 4x128, 4x16, 4x4
     - beat copy and slot mask per stream

``srg_stream_unpacker #(W)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``cfg``
     - in
     - ``stream_config_t``
     - stream settings, cfg domain
   * - ``clear_toggle``
     - in
     - 3
     - W1C toggles of OVERFLOW, VMISMATCH and MSA_SEEN, cfg domain
   * - ``gap``
     - in
     - 1
     - a cut in the stream's groups, a cycle after the first beat from after it (from ``srg``)
   * - ``beat_valid``, ``beat_data``, ``beat_k``, ``beat_mask``
     - in
     - 1, 128, 16, 4
     - from the demultiplexer
   * - ``wr_valid``
     - out
     - 2
     - word write lanes, lane 0 first
   * - ``wr_data``
     - out
     - 256
     - lane 0 in bits 127:0
   * - ``wr_line_start``, ``wr_frame_start``
     - out
     - 2, 2
     - flags per lane
   * - ``pkt_valid``, ``pkt_data``, ``pkt_last``, ``pkt_groups``
     - out
     - 1, 64, 1, 4
     - packet words; ``pkt_groups`` (header and payload groups, 2 to 9) is valid with ``pkt_last``
   * - ``pkt_drop``
     - out
     - 1
     - abandons the packet whose words have been sent, for a packet found bad at its end
   * - ``overflow``
     - in
     - 1
     - from the line buffer, a word or packet was dropped
   * - ``flush``
     - out
     - 1
     - flush of the stream path
   * - ``overflow_sticky``, ``vmismatch_sticky``, ``msa_seen``
     - out
     - 1, 1, 1
     - status
   * - ``msa``
     - out
     - 192
     - fields of the captured MSA, SN_MSA0 in bits 31:0

``srg_line_buffer``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``, ``flush``
     - in
     - 1
     -
   * - ``wr_valid``, ``wr_data``, ``wr_line_start``, ``wr_frame_start``
     - in
     - 2, 256, 2, 2
     - word writes from the unpacker
   * - ``pkt_valid``, ``pkt_data``, ``pkt_last``, ``pkt_groups``, ``pkt_drop``
     - in
     - 1, 64, 1, 4, 1
     - packet words from the unpacker
   * - ``overflow``
     - out
     - 1
     - to the unpacker
   * - ``rd_valid``, ``rd_data``, ``rd_line_start``, ``rd_frame_start``
     - out
     - 1, 128, 1, 1
     - head of the prefetch queue
   * - ``rd_release``
     - in
     - 1
     - releases the next word at its pace, which takes it out of the fill
   * - ``rd_pop``
     - in
     - 1
     - removes the head word, when it is sent
   * - ``rd_rewind``
     - in
     - 1
     - returns the released words to the fill, a cycle after the reframer stops
   * - ``rd_next_valid``
     - out
     - 1
     - the next word to release will reach the head in time
   * - ``fill``
     - out
     - 10
     - words accepted and not yet released, 0 to 512
   * - ``pkt_ready``, ``pkt_ready_groups``
     - out
     - 1, 4
     - a complete packet is stored, and its length in groups
   * - ``pkt_next``
     - in
     - 1
     - starts reading the head packet
   * - ``pkt_rd_valid``, ``pkt_rd_data``
     - out
     - 1, 64
     - its words, one per cycle, two cycles after ``pkt_next``

``srg_rate_loop``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``flush``
     - in
     - 1
     -
   * - ``cfg``
     - in
     - ``stream_config_t``
     - setpoint, gains, nominal increment
   * - ``fill``
     - in
     - 10
     - from the line buffer
   * - ``running``, ``line_tick``, ``stalled``, ``pace_enable``, ``dn_beat``
     - in
     - 1
     - from the reframer
   * - ``pace``
     - out
     - 1
     - registered NCO carry
   * - ``mvid``
     - out
     - 24
     - last measured Mvid
   * - ``increment``
     - out
     - 32
     - current NCO increment

``srg_sst_reframer``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_port``, ``rst``, ``scan_en``, ``flush``
     - in
     - 1
     -
   * - ``cfg``
     - in
     - ``stream_config_t``
     - enable, bpc and output timing
   * - ``msa_misc``
     - in
     - 16
     - MISC1, MISC0 of the captured MSA
   * - ``rd_valid``, ``rd_data``, ``rd_line_start``, ``rd_frame_start``, ``fill``
     - in
     - 1, 128, 1, 1, 10
     - head of the line buffer
   * - ``rd_release``
     - out
     - 1
     - releases the next word at its pace, or a discarded word
   * - ``rd_pop``
     - out
     - 1
     - pops the head word, when it is sent or discarded
   * - ``rd_rewind``
     - out
     - 1
     - returns the released words to the fill, a cycle after a stop
   * - ``rd_next_valid``
     - in
     - 1
     - the next word to release will reach the head in time
   * - ``pkt_ready``, ``pkt_ready_groups``, ``pkt_rd_valid``, ``pkt_rd_data``
     - in
     - 1, 4, 1, 64
     - packet buffer
   * - ``pkt_next``
     - out
     - 1
     - fetches the head packet
   * - ``pace``, ``mvid``
     - in
     - 1, 24
     - from the loop
   * - ``running``, ``line_tick``, ``stalled``, ``pace_enable``, ``dn_beat``
     - out
     - 1
     - to the loop (``line_tick`` is the registered BE pace of an active line, ``dn_beat`` an accepted downstream beat)
   * - ``dn_valid``, ``dn_data``, ``dn_k``, ``dn_ready``
     - out/in
     - 1, 32, 4, 1
     - downstream port, ``dn_valid`` reset by ``rst_port``

``srg_regs``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_port``, ``rst``, ``scan_en``
     - in
     - 1
     - cfg clock, both reset phases, scan enable
   * - ``s_axi_*``
     -
     -
     - AXI4-Lite port
   * - ``pending_table``, ``table_load_toggle``
     - out
     - 192, 1
     - to the demultiplexer
   * - ``cfg``
     - out
     - 4 x ``stream_config_t``
     - stream settings
   * - ``clear_toggle``
     - out
     - 4 x 3
     - W1C toggles
   * - ``active_table``, ``mtp_locked``
     - in
     - 192, 1
     - core domain
   * - ``status``
     - in
     - 4 x ``stream_status_t``
     - core domain

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Holds
   * - ``srg_clock_gate #(DRIVE)``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - one LVT ICG cell, x1 to x4
   * - ``srg_reset_sync``
     - ``clk``, ``rst_n`` in, ``rst_port`` and ``rst_logic`` out, active high
     - two synchronizer flip-flops and the second-phase flip-flop
   * - ``srg_sram_sp_256x128``
     - ``clk``, ``rst``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
     - fakeram_256x128, its clock gate and read register
   * - ``srg_sram_1r1w_128x64``
     - ``clk``, ``rst``, ``scan_en``, ``wr_en``, ``wr_addr[6:0]``, ``wr_data[63:0]``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``
     - fakeregfile_128x64, a clock gate per macro clock, read register

Both SRAM wrappers register the macro output behind its pins, so read data arrives two cycles after the request, and hold it between reads. The reset synchronizer's output asserts at the second clock edge after ``rst_n`` falls, so the clock must run during reset.
