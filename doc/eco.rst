Revision 2: a metal-only ECO with the spare cells
===============================================

This page is the plan of a metal-only ECO that would have made revision 2 from release 1.1's routed block with the spare cells. Revision 2 is built by the flow from ``rtl/`` instead, so nothing here is part of the build, CI or sign-off. The patches in ``eco/``, the stages ``flow/stages/eco1*.tcl``, ``flow/srg/eco1_map.tcl`` and ``flow/srg/eco1_route.tcl``, ``scripts/cell_digest.tcl``, ``scripts/compare_wires.tcl`` and the configuration ``eco/srg_eco1.toml`` (``signoff/srg_eco1.toml`` at that commit) run at commit c6d4eb9, where ``rtl/`` is still revision 1 and make has the targets named below. The route probes behind the change-only route are in ``runs/route_probes.rst``.

In this plan, revision 2 of ``srg`` is release 1.1's routed block (revision 1) changed in its metal and via layers only, with the spare cells that the floorplan placed for this purpose (:doc:`floorplan`, Spare cells). Its function is given in :doc:`interface` (Sticky status bits, and the ID and SN_STATUS rows) and :doc:`plan` (SST reframer, and Registers, Revision 2). This page is the plan of the change: the logic, how it is mapped onto spares, how the spare flip-flops are clocked, how the changed nets are routed, and how the result is signed off.

Sources
-------

``rtl/``, ``tb/`` and ``model/`` stay revision 1, so that ``make`` rebuilds release 1.1's database unchanged. Revision 2's sources are patches:

* ``eco/rtl.patch``: the RTL change (``srg_regs``, ``srg_stream_unpacker``, ``srg_sst_reframer`` and ``srg``).
* ``eco/model.patch`` and ``eco/tb.patch``: the reference model and the bench for revision 2.

``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco1/`` and applies the three patches there, and ``eco/design.json`` names those copies. ``make eco-synth`` synthesizes the patched RTL with the release flow's own synthesis stage into ``build/srg_eco1/synth.v``, the netlist against which sign-off proves the ECO's netlist equal.

The logic
---------

The patch adds eight flip-flops, all on core_clk, and some gates. By stream N (0 to 3):

.. list-table::
   :header-rows: 1

   * - Function
     - Logic
     - Flip-flops
   * - RESTART event
     - ``running & halt & ~stop_request & enable`` in the reframer, where ``stop_request = flush | ~enable_q`` and ``enable`` is the SN_CTRL register bit itself. In the netlist ``halt`` is not a net of its own; while ``running`` is high the running flip-flop's D input is ``~rst & ~halt``, so the event is ``running & ~D & ~flush & enable_q & enable`` with the core reset taken by the sticky flip-flop's own reset term. Every input is an existing net: the running, flush, enable_q and ENABLE flip-flops' outputs and the running flip-flop's D net.
     - none
   * - RESTART clear
     - ``restart_clear[N] = status_write & (write_stream == N) & write_data[4]`` on the cfg side, from the cfg pin registers; a core copy ``restart_clear_q`` and the clear ``restart_clear_q & ~restart_clear & ~cfg_rst_logic``, masked like the toggles so that a write dropped by a cfg reset clears nothing
     - ``restart_clear_q``
   * - RESTART bit
     - ``restart <= ~rst & (event | (restart & ~clear))``
     - ``restart``
   * - Read
     - SN_STATUS bit 4 of the read multiplexer: ``restart[N]`` ANDed with the existing SN_STATUS address match of stream N, ORed into ``rdata[4]``'s read value inside the read register's reset gating (each ``s_axi_rdata`` D input is a NOR2 of the cfg reset and the inverted read value, and the term goes on the read value's side, so that a cfg reset still loads 0)
     - none
   * - cfg reset mask (R35)
     - each of the three toggle clears ``clear_toggle ^ clear_seen`` ANDed with ``~cfg_rst_logic``, 12 in all
     - none

and once for the block: the ID constant's bit 0 taken out of ``rdata[0]``'s read value and its address match ORed into ``rdata[1]``'s, both inside the reset gating. In revision 1 one inverted ID match net serves every set bit of the constant, and bit 0 takes it through a gate input of its own, so that input alone moves.

Mapping onto spares
-------------------

No tool computes a functional patch, so the ECO stage (``flow/stages/eco1.tcl``) writes each function out by hand in the spare kinds: NAND2, NOR2, AOI22, OAI22, INVx2, BUFx4f and DFFHQNx1, eleven cells a cluster with a tie-low cell, 76 clusters. The stage finds each existing net that the patch joins by query on the database (register outputs and D nets keep the RTL's register names; gate and net names of combinational logic are not relied on, and a query that finds no net, or more than one, stops the stage). For each function it takes the free spares of the cluster nearest to the pins that the function joins, and the next cluster out when that one has no free cell of the kind. The spares' own QN outputs give the inverted register values, so no inverter is spent on them. The clusters have no tie-high cell: a constant 1, where one is needed, is an inverter with its input on the cluster's tie-low net.

No cell is added, removed, moved or resized. The spares and their tie nets are dont_touch, so the stage lifts that mark on the cells it uses and on their clusters' tie nets for the edit, and sets it again on the tie nets and the unused spares afterwards. A used spare's pins leave the tie net and join the patch's nets, and unused spares stay on their cluster's tie-low net. A used cell's unused input stays tied low only where a 0 leaves its function (a NOR2 input, or one input of an OAI22 group whose other input is used); a NAND2 used as an inverter has both inputs on the one net, and an AOI22 group is either wholly used or wholly tied. The netlist changes only in the spares used and the nets that they join.

Clocking the spare flip-flops
-----------------------------

Each spare flip-flop used has its clock pin taken off the tie net and joined to a leaf net of core_clk's tree near it, driven by a clock buffer with no clock gate between it and the clock root. Such a branch is open in every cycle, so it is open in every cycle in which the patched RTL's register takes a new value (the eight registers are free-running in the RTL). The stage picks the nearest such leaf net by query, and fails if the nearest is farther than 30 um. A leaf that gains a sink moves the clock of its other sinks slightly, so timing is judged on every path afterwards, not on the new ones alone.

The start
---------

The ECO starts from release 1.1's final database as make rebuilds it (``build/srg/final.odb``). Before any edit the stage writes a digest of every cell's name, master, location and orientation and compares it with the digest recorded for release 1.1, ``eco/release_1_1.cells.sha1``, written by ``scripts/cell_digest.tcl`` from run N's rebuilt database. A mismatch stops the stage.

Routing the changed nets alone
------------------------------

A metal-only change adds no cell outside the spares, so the ECO cannot remove and route every signal wire again as the release flow's ECO round does (that route moved one hold slack by 11.6 ps). The stage removes the wires of the changed nets only and routes them, leaving every other wire as it was. On run M's block the router, started on a routed database, found about 2,400 M1 and M2 spacing markers in wires that nothing had touched (``runs/hold_round.rst``); the cause is found first by probes recorded in ``runs/``, and the method of the route follows from it. The routed database is saved before any extraction, because extraction rewrites every wire without the router's patch wires (R36). Extraction and timing run in a session of their own, in both modes at SS and FF, on every path. A hold miss is fixed with spare buffers or by routing, in a new session from the saved database with that parasitics file read in, never with a new cell.

The stage writes ``eco1_spares.csv`` (each spare used, by cluster and kind, and the function it serves) and ``eco1_nets.txt`` (the nets changed), and the run record quotes them.

Sign-off
--------

``signoff/srg_eco1.toml`` includes the same limits file as ``signoff/srg.toml`` and reads the ECO's database, GDS and netlist, the patched RTL and bench, and the synthesized patched RTL for equivalence. Its ``[frozen]`` table starts from release 1.1's final database and keeps the base layers (the same cells in the same places, fill too), ports, pins, pin order and outline. The route of the changed nets is confined to the fewest metal layers it needs, from M1 up, and ``layers`` names the layers above them, whose wires, vias and fill must be exactly as they were, so that only the masks of the layers used change. Its goals: no cell added, removed, moved or resized, and ``nets_rerouted`` at most the planned count plus a stated margin.

The project's own checks run on the ECO's database too: the clock tree check with the new sinks (core_clk's latest register at most 350 ps at SS, cfg_clk within 420 ps and within 30 ps of core_clk's mean), the Vt mix, the layers, the floorplan check (a used spare is known as used; every unused spare is still tied, and a spare whose tie was released with nothing connected fails), scan shift through the unchanged chains, and the four-state reset check on the patched netlist.

The spare flip-flops are plain DFFHQNx1 cells, so the eight new registers are not on any scan chain. The ECO leaves these eight flip-flops off the scan chains, and the chains of revision 1 are unchanged.

If the stage cannot be completed (a query that finds no net, no free spare of a kind or no ungated leaf in reach, a hold miss that no spare buffer reaches, or a route of the changed nets alone that cannot be made in three well-founded attempts), the miss stays in ``signoff/pending`` with its figure and cause, release 1.2 is cut from the best routed ECO database with its open rows listed, the README and release notes say that revision 2 is not signed off and why, and release 1.1 stays the signed-off state.

CI runs the ECO configuration's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` beside the base's (R39).
