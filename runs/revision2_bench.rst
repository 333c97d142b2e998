Revision 2: bench runs for three faults, the word write bound and shift clocks
==============================================================================

Three faults of release 1.1 were found in simulation, and each got a bench run written from the specification before the RTL was mended. The runs are ``stop_stalled`` and ``disable_stalled`` (a stop and a new start behind a stalled port), ``lost_groups`` (a frame start after a cfg reset in blanking) and ``msa_layout`` with ``msa_length`` (the DisplayPort MSA). The bench's sink also refuses, in every run that announces a stop, a BE that follows the stop before BS and VB-ID 0x09. All figures below are from sign-off's bench on this project's bench (``signoff run signoff/srg.toml --only ...``) unless the row says otherwise.

Before the mend the whole bench failed on the six-group MSA that the faulty RTL sends, so the first two faults were also shown with a scratch copy of the bench that kept the old MSA layout. There ``stop_stalled`` saw ``96b9434a e6017578 00000000 BE`` on port 0 after the stall, the skid's groups followed by the new BE at once, and ``lost_groups`` saw the stream start on line 1 in every round.

The idle mend lets the serializer leave its idle state only once BS, VB-ID and the two zero groups have gone out since the last stop or reset. The lost-groups mend makes the parser forget its line and its last VB-ID at every cut in the stream's groups, after the groups that were in the symbol FIFO before the cut. The MSA mend sends and takes nine data groups in the DisplayPort layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Faulty RTL (4bf6b56)
     - Mended RTL (b5ef0c1; 77c843c for the second and third runs)
   * - ``stop_stalled``
     - fails: "BE after a stop without the idle BS and VB-ID 09" (old MSA layout kept)
     - passes: ``... BS 09090909 00000000 00000000 ... BE``
   * - ``disable_stalled``
     - fails: port sends ``00000000 00000000 00000000 BE`` (old MSA layout kept)
     - passes
   * - ``lost_groups``
     - fails: "first line of a frame matches no upstream frame", every round (old MSA layout kept)
     - passes: the stream starts at the next frame's line 0
   * - ``msa_layout``
     - fails: port 0 sends ``20000000 00008000 08006000 003a7967 09b3491c 04004000``, six data groups
     - passes: ``00000000 00000000 00000000 00006700 80407960 00003a00 20040008 0000b31c 00000949``
   * - ``msa_length``
     - fails: every MSA of the new layout is dropped
     - passes: MSAs of 6, 8 and 10 groups are dropped
   * - sign-off bench
     - ``SIGNOFF FAIL``, 0 of 12 items
     - ``PASS bench 16 of 16 items passed``

On b5ef0c1 sign-off's lock, design, bench, coverage and mutant checks passed, with coverage at 100% of 1,372 lines and 99.38% of 487 branches and mutants at 29 of 30 and 20 of 20. The survivor was bit 1 of the unpacker's count of entering groups stuck at 1 on stream 2, which only moves where a cut lands among the groups in the symbol FIFO. The run ``cut_before_vbid`` was written for it: ACT loads cut stream 2 while its FIFO holds a burst, just ahead of the BS and VB-ID of its last blanking line, and the stream must start at the next frame. On the mutant it failed in each of its three rounds (``port 2 resumed with upstream frame 3, expected frame 2``).

Commit 55be7f8 then made every TABLE_LOAD cut every stream, in place of a compare of the pending and active tables (``run_o.rst`` gives the reason), and the ``lost_groups`` run now requires a stream whose same table is loaded again after the last VB-ID to start a frame later. That left bit 230 of the active-table member decode (stream 3) inverted as a survivor, because the TABLE_LOAD after each cfg reset now cut the streams by itself. A last round of ``lost_groups`` brings the table back by an ACT load alone after the cfg reset, and catches it.

On 77c843c sign-off's lock, design, bench (16 of 16), coverage (100% of 1,371 lines, 99.38% of 487 branches, the three misses ``else`` arms in ``srg_packet_stager.sv``) and mutant checks (30 of 30, 20 of 20) pass. The figures line reads ``bench_upstream_beats_per_cycle=1 bench_fifo_wait_max_cycles=11 bench_pin_to_write_max_cycles=19 bench_word_write_max_cycles=8``. The runs took 65 s together, over the 40 s that sign-off advises.

Word write bound
----------------

The bound counts from the edge that takes the completing beat at the west pins. A probe outside the bench (the demultiplexer, an unpacker and a line buffer with the kit's clock gate models) measured every word at 10 cycles less its FIFO wait on the RTL of 4bf6b56, at 1, 4, 8 and 15 slots, where the model had counted 11 because it took the demultiplexer's lookup register, which works a beat ahead of the data, for a stage. A group with nothing ahead of it in the symbol FIFO now goes to the read register straight from the demultiplexer's output register, and the same probe measured 8 cycles for every word. The model's stage counts follow, and the workload's figure went from 11 to 8.

Shift clocks
------------

``scripts/check_shift_clocks.tcl`` on the placed database (scan stage, RTL 4bf6b56) found 4,116 of 19,814 scan flip-flops clocked in shift mode with ``scan_en`` held at 1 (core_clk 4,040, cfg_clk 76), and all 19,814 clocked with a timed hold check at SI once ``scan_en`` was left free. At the clock tree stage, on placement estimates, shift mode then read setup +4,315.9 ps at SS, hold +2.33 ps at SS and -20.94 ps at FF (47 endpoints, all ``scan_en`` to an SE pin), which the global route stage's shift hold repair is to clear. That repair has not yet been seen to run on these constraints.

Not run on these sources: gate-level simulation, equivalence and every layout check.
