SRG interface
=============

This page gives what is seen at the ports and registers of ``srg``. The function behind them is in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 1.0 GHz core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - 500 MHz register clock, divided from core_clk, rising with it
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - cfg domain reset, active low
   * - ``up_valid``
     - in
     - 1
     - core_clk
     - west
     - upstream beat valid
   * - ``up_ready``
     - out
     - 1
     - core_clk
     - west
     - low only while the core domain is in reset
   * - ``up_data``
     - in
     - 128
     - core_clk
     - west
     - 16 symbols, symbol i in bits 8i+7:8i
   * - ``up_k``
     - in
     - 16
     - core_clk
     - west
     - K flag of symbol i
   * - ``dnN_valid``
     - out
     - 1
     - core_clk
     - east
     - downstream beat valid, N = 0 to 3 from north to south
   * - ``dnN_ready``
     - in
     - 1
     - core_clk
     - east
     - downstream ready
   * - ``dnN_data``
     - out
     - 32
     - core_clk
     - east
     - four lanes, lane i in bits 8i+7:8i
   * - ``dnN_k``
     - out
     - 4
     - core_clk
     - east
     - K flag of lane i
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - cfg_clk
     - north
     - byte address, with bits 1:0 ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - cfg_clk
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - cfg_clk
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - cfg_clk
     - north
     - write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - cfg_clk
     - north
     - byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - cfg_clk
     - north
     - always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - chain inputs, chain 7 on cfg_clk
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - chain outputs, tied low in the RTL

AXI4-Lite has no protection signals here. The interconnect's AWPROT and ARPROT are left unconnected.

Link ports
----------

A transfer happens on a rising core_clk edge where valid and ready are both high. The upstream link layer may hold ``up_valid`` high on every cycle, and ``up_ready`` is high on every cycle outside the core reset, so one beat is taken every cycle. Nothing is taken while ``up_valid`` is low, and such cycles may appear anywhere. They do not count as beats of an MTP.

``dnN_valid`` is high on every cycle outside the core reset, because the reframer always has a group to send, be it pixels, fill or the idle pattern. In an active line every transfer unit of 64 groups after BE carries its pixel groups first, then either BS or one fill run that ends with FE at group 63. The downstream link layer takes one beat per link symbol clock by raising ``dnN_ready``. Holding ``dnN_ready`` low stalls only that stream, and a long stall ends in an overflow of that stream alone.

AXI4-Lite
---------

Reads and writes are single 32-bit accesses. A write is accepted only when both AWVALID and WVALID are high. AWREADY and WREADY are then high together for exactly one cycle, the cycle after both valids were seen, so an address is never taken without its data. One write and one read may be outstanding at once, and the next is taken only after BVALID or RVALID has been accepted. Writes honour WSTRB. An address with no register reads zero and ignores writes, and every response is OKAY.

A read that is accepted after the write's response returns the new value.

Registers
---------

Addresses are byte offsets. Fields not listed read zero. Every RW field resets to zero at a cfg reset. ID and PARAM are constants, and the status fields show the core side, which a cfg reset does not touch.

Two revisions of the block exist. Revision 1 is release 1.1's mask set (commit ec140cb). Revision 2 is built from ``rtl/`` as it stands: it adds SN_STATUS bit 4 RESTART, keeps every sticky status bit through a cfg reset, and reads 0x53524702 from ID. Software tells the two apart by ID. Where this page gives the two revisions different behaviour, it says so. Revision 1 also sends and reads the MSA in a six-group layout of its own, given by release 1.1's documents, in place of the layout of the plan's Stream format section.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53524701 in revision 1, 0x53524702 in revision 2
   * - 0x004
     - CTRL
     - WO
     - bit 0 TABLE_LOAD, reads 0
   * - 0x008
     - STATUS
     - RO
     - bit 0 MTP_LOCKED
   * - 0x00C
     - PARAM
     - RO
     - bits 4:0 STREAM_SYMBOLS, the stream path width W (4 in the delivered block)
   * - 0x100 + 4j
     - TABLE_PENDING j, j = 0 to 7
     - RW
     - slots 8j to 8j+7, slot 8j+i in bits 4i+2:4i as {VALID, STREAM[1:0]}. Slot 0 reads 0 and ignores writes.
   * - 0x140 + 4j
     - TABLE_ACTIVE j
     - RO
     - the active copy, same layout
   * - 0x200 + 0x40N
     - SN_CTRL
     - RW
     - bit 0 ENABLE, bit 1 BPC10 (0 for 8 bpc, 1 for 10 bpc)
   * - 0x204 + 0x40N
     - SN_HTOTAL
     - RW
     - bits 15:0 H_TOTAL, bits 31:16 H_ACTIVE, in pixels
   * - 0x208 + 0x40N
     - SN_HSTART
     - RW
     - bits 15:0 H_START, bits 30:16 HSW, bit 31 HSP
   * - 0x20C + 0x40N
     - SN_VTOTAL
     - RW
     - bits 15:0 V_TOTAL, bits 31:16 V_ACTIVE, in lines
   * - 0x210 + 0x40N
     - SN_VSTART
     - RW
     - bits 15:0 V_START, bits 30:16 VSW, bit 31 VSP
   * - 0x214 + 0x40N
     - SN_LOOP
     - RW
     - bits 9:0 SETPOINT in words, bits 20:16 KP_SHIFT, bits 28:24 KI_SHIFT
   * - 0x218 + 0x40N
     - SN_NCO
     - RW
     - NCO_NOMINAL, the increment at start, at least 8
   * - 0x21C + 0x40N
     - SN_STATUS
     - RO, W1C
     - bit 0 LOCKED (RO), bit 1 OVERFLOW (W1C), bit 2 VMISMATCH (W1C), bit 3 MSA_SEEN (W1C), bit 4 RESTART (W1C, revision 2; reads 0 in revision 1), bits 25:16 FILL (RO)
   * - 0x220 + 0x40N
     - SN_MVID
     - RO
     - bits 23:0 Mvid
   * - 0x224 + 0x40N
     - SN_INCREMENT
     - RO
     - the NCO increment in use
   * - 0x228 + 0x40N
     - SN_MSA0
     - RO
     - bits 23:0 Mvid, bits 31:24 MISC0
   * - 0x22C + 0x40N
     - SN_MSA1
     - RO
     - bits 23:0 Nvid, bits 31:24 MISC1
   * - 0x230 + 0x40N
     - SN_MSA2
     - RO
     - bits 15:0 Htotal, bits 31:16 Vtotal
   * - 0x234 + 0x40N
     - SN_MSA3
     - RO
     - bits 15:0 Hstart, bits 31:16 Vstart
   * - 0x238 + 0x40N
     - SN_MSA4
     - RO
     - bits 15:0 {HSP, HSW[14:0]}, bits 31:16 {VSP, VSW[14:0]}
   * - 0x23C + 0x40N
     - SN_MSA5
     - RO
     - bits 15:0 Hwidth, bits 31:16 Vheight

SN_MSA0 to SN_MSA5 hold the fields of the last good upstream MSA (nine data groups, :doc:`plan`, Stream format), Mvid as lane 0 carries it.

H_TOTAL must be even and H_ACTIVE a multiple of 4, within the limits of the plan's frame and line section. The timing registers fill the downstream MSA (Hwidth is H_ACTIVE and Vheight is V_ACTIVE). Bits 31:16 of SN_HSTART and SN_VSTART are the sync fields {HSP, HSW} and {VSP, VSW}.

Register writes reach the core side as follows. The address and data are accepted at one cfg_clk edge, and the register takes the data at the next cfg_clk edge, the one at which BVALID rises. The stream settings go from these registers straight to the core logic, with no synchronizer and no second copy, because cfg_clk is divided from core_clk and a path between them is timed as an ordinary single-cycle path. Every cfg_clk edge is also a core_clk edge, so the core logic sees the new value from the core cycle that begins at the register's edge, and a core register that samples the setting takes it at the core edge after that.

Each line sample of a stream's rate loop is a core cycle, the one that begins at the edge at which ``line_tick`` rises, one cycle after the line's BE pace. The sample takes SETPOINT, KP_SHIFT and KI_SHIFT as they stand in that cycle, so a SN_LOOP write whose register edge is at or before the sample's edge acts at that sample, and one at a later edge acts at the next sample. The increment that a sample gives is used from the eighth cycle after its edge and reads from SN_INCREMENT from then on. When the port is ready in every cycle, nothing else waits to be sent, and the increment is 2^28 (a pace every 16 cycles), the line's BE leaves the port 19 cycles after the sample's edge, which the bench run ``live_writes`` relies on.

NCO_NOMINAL is taken when the stream starts. The loop starts from it and keeps the increment within NCO_NOMINAL - NCO_NOMINAL/8 and NCO_NOMINAL + NCO_NOMINAL/8 (NCO_NOMINAL/8 rounded down, the upper limit at most 2^32 - 1) until the stream stops, so SN_INCREMENT always reads within that window while the stream runs. NCO_NOMINAL must be at least 8, because below that the window holds NCO_NOMINAL alone, and 0 would never start a pace. FILL counts the words accepted into the line buffer and not yet released by the reframer, and the loop holds it near SETPOINT at the start of each active line.

Sticky status bits
------------------

OVERFLOW, VMISMATCH, MSA_SEEN and, in revision 2, RESTART are sticky bits on the core side. An event sets its bit, a write of 1 to the bit's position in SN_STATUS clears it, and a write of 0 leaves it. A clear acts in the core cycle that begins at the write's register edge, the edge at which BVALID rises, and the bit reads clear from the next core edge. An event in that same core cycle wins, and the bit stays set. A core reset clears all four.

* OVERFLOW is set when the stream's line buffer or packet buffer drops a word (:doc:`plan`, Stream unpacker).
* VMISMATCH is set by an upstream MSA whose Vtotal, Vheight or Hwidth differs from the programmed V_TOTAL, V_ACTIVE or H_ACTIVE, and MSA_SEEN by every good MSA. A good MSA is one of the MSA's exact length, whatever its fields hold, so an MSA whose fields mismatch is captured and sets both MSA_SEEN and VMISMATCH.
* RESTART (revision 2) is set when a running stream stops because its line buffer has no word at a word pace, or because the line's first word lacks line-start, carries frame-start on a line other than line 0, or lacks frame-start on line 0 (:doc:`plan`, SST reframer). The bit is set at the core edge at which LOCKED falls for that stop. It is not set when the stream stops because ENABLE is cleared or because of an overflow flush (OVERFLOW records that), even where a missing or bad word meets that stop in the same cycle, and it is not set by either reset. The reframer sees a cleared ENABLE one core edge after the write's register edge, so a missing or bad word in the core cycle that begins at that edge stops the stream, and RESTART counts that stop as one for ENABLE and stays clear. The stream starts again at the next frame-start word, as in revision 1, and RESTART stays set until it is cleared.

A cfg reset does not touch the sticky bits in revision 2: each keeps the value it had, whatever W1C writes came before. A W1C write that the reset drops (one whose BVALID never rises) clears nothing. In revision 1 a cfg reset clears OVERFLOW, VMISMATCH or MSA_SEEN of a stream if an odd number of writes of 1 to that bit have been made since the last cfg reset, and leaves it otherwise. The cause is that the cfg side's clear toggles return to 0 at a cfg reset and the core side reads that change as a clear (:doc:`design_review`, R35). Software on revision 1 that resets the cfg side should read SN_STATUS first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AXI write to TABLE_PENDING in the core cycle of an ACT load or a TABLE_LOAD load
     - The load copies the pending table as it stood before the write. The written value reaches the active copy at the next load.
   * - TABLE_LOAD while any stream is enabled
     - Ignored. The active copy changes only by ACT.
   * - A TABLE_LOAD whose register edge falls in a core reset
     - Carried out once, as at any other time.
   * - An AXI read and write to one register in the same cycle
     - Both are done. The read returns the old value.
   * - A W1C write in the cycle in which the status event occurs again
     - The event wins, and the bit stays set. For RESTART the event is a stop for a missing or bad word in the core cycle that begins at the write's register edge.
   * - A missing or bad line-buffer word in the cycle in which ENABLE is seen cleared or a flush stops the stream (revision 2)
     - The stream stops for the ENABLE or the flush, and RESTART is not set.
   * - A write to SN_HTOTAL, SN_HSTART, SN_VTOTAL or SN_VSTART in mid-frame
     - The reframer takes the new timing at its next frame start. A field that is half written by byte strobes is taken as it stands then.
   * - A write to SN_LOOP in mid-frame
     - SETPOINT, KP_SHIFT and KI_SHIFT act together at the next line sample, at the start of the next active line. A sample uses one value of SN_LOOP for the whole of its update, never parts of two.
   * - A write to SN_LOOP whose register edge meets a line sample
     - A write at the sample's edge or earlier acts at that sample. A write one core edge later acts at the next sample.
   * - A write to SN_NCO in mid-frame, or at a line sample
     - No sample takes it. NCO_NOMINAL, and the window around it, act at the next start of the stream. The start takes the value that stands in the cycle before the edge at which the stream starts running (and LOCKED is set on the core side), so a write whose register edge is that edge waits for the start after.
   * - Clearing ENABLE while the stream runs
     - The stream is flushed at once and its port sends the idle pattern from the next beat.
   * - A stop and a new start while ``dnN_ready`` is low
     - Once the groups in the port's skid buffer have left, the port sends BS, VB-ID 0x09 and two zero groups before the new BE.
   * - A cfg reset that clears a stream's slots, any TABLE_LOAD that is carried out, an ACT load that gives a stream its first slots or takes all of them, or two beats in a row that reach no stream
     - The stream's next frame start waits for a new VB-ID with bit 0 set (:doc:`plan`, Stream unpacker).
   * - A bank read against a bank write on the same bank
     - The write wins, and the read tries again on the next cycle. The reframer sees only a later word.
   * - A core reset while cfg_clk runs
     - The core side is flushed. Registers, enables and the active table stay. AXI accesses go on, and status reads show the reset values of the core side, with every sticky bit clear. SN_MSA0 to SN_MSA5 read zero until the next good MSA, and until then the output MSA carries MISC0 and MISC1 of zero.
   * - A cfg reset while core_clk runs
     - Registers return to zero, which disables every stream and clears the active table. The streams send the idle pattern from the next beat. AXI transactions in flight are dropped. In revision 2 every sticky status bit keeps its value; in revision 1 see Sticky status bits above.

Reset timing
------------

Each reset pin goes through two flip-flops. The port handshake outputs close one cycle before the logic behind them enters reset. ``up_ready`` and the AXI readies are first high in the cycle after the last edge at which the logic behind them is held in reset. A transfer offered in the first cycle in which ``up_ready`` or an AXI ready is high again is taken normally. A reset must be held low for at least four cycles of its own clock.
