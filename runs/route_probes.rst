Routing probes: the router on a saved route, and a route of the changed nets alone
==================================================================================

Given a routed database that it saved itself, ``detailed_route`` finds markers in wires that
nothing touched, rips them up, and moves nets that the change never reached. On the block's ECO
database the hold round of ``hold_round.rst`` read about 2,400 of them (M1 metal spacing 746, M2
metal spacing 1,590) and stopped with DRT-1231 at pins of unchanged nets. This record is of the
probes that found why, first on a small repeatable case and then on the block, of the fix, and of
a small change routed with it. Every probe ran with OpenROAD 26Q2 at 4 threads, in scratch folders
outside the repository, on databases of a base build that began at commit 3fa6dd6. The probe
scripts are in ``runs/probes/``.

Cause
-----

The router writes a wire of a net with a non-default rule (the clock tree's nets, with double
spacing) in two kinds of path: with the rule, and tapered to the default rule where it reaches a
pin (``TAPER`` in the DEF). When it reads a saved wire back it skips the rule operands, so every
shape of such a net comes back untapered, and the rule's doubled spacing is then applied at the
net's own pin vias on M1 and M2. Those are the markers. They are not in the geometry: the same
shapes passed the router's own last pass in the session that wrote them. The router then rips up
the clock nets and whatever stands beside them, and a net so ripped up can lose its pin access
(DRT-1231).

The router can hold a net as it stands, but not by the marks tried before. It treats a net as fixed when the paths of its wire are encoded as ``FIXED``; the wire
type on the net itself (``setWireType``) and ``dont_touch`` are not read. A fixed net is neither
routed nor checked against another fixed net, and its non-default rule is not applied.

The router's checker run alone (``drt::check_drc``) also reports a few markers on a saved route
that are not in the geometry. It works in windows (7 gcells a side on the small case) and takes a
via whole when any of its layers reaches into a window, but a wire only where the wire itself
does. A via near a window's edge then stands without the wire it sits on, and is flagged against
the next pad of the same net. The router's own passes did not report these on the small case, and they are not the
cause above, but they make the checker alone a poor judge of a saved route.

Fix
---

``flow/srg/eco1_route.tcl`` (``eco1_detailed_route``) removes the wires of the named nets, writes
every other signal wire again with its paths as ``FIXED`` and the same shapes, routes, and writes
those wires back with their own type. It compares each held wire's encoding before and after,
operand by operand, and fails if one changed; it also fails if a named net has no guide, or if the
router stops. The rewrite is checked when it is made: a wire that does not come out with the same
operands (one with junctions, as ``extract_parasitics`` leaves them) stops the route.

``scripts/compare_wires.tcl`` compares two databases net by net, with a digest of each wire's
segments, vias and patches, and fails on any net outside a given list whose wire differs. Its
failing case is ``tests/cases/compare_wires_moved.tcl`` (one unlisted net's via moved by one
track)::

   WIRES_BEFORE=build/checks/cases/compare_wires_before.odb \
   WIRES_AFTER=build/checks/cases/compare_wires_after.odb \
   WIRES_CHANGED=build/checks/cases/compare_wires_changed.txt \
       sh tests/cases/expect_fail.sh compare_wires openroad -exit scripts/compare_wires.tcl

   compare_wires: 10 nets before, 10 after, 0 new; 8 the same, 1 of 1 listed nets changed, 1 other nets changed (0 s)
   compare_wires: changed n3 (3 shapes, now 3)
   FAIL compare_wires: 1 nets outside the list have a different wire, first n3 (3 shapes, now 3)
   expected failure seen: compare_wires

The small case
--------------

ORFS's ``gcd`` for ASAP7 (430 components, 441 nets, two clock nets with the rule ``CTS_NDR_0``)
was built with the ORFS flow at 4 cores. Its route ended with 0 violations. Each probe below read
``5_2_route.odb`` (or a variant of it made by the script named) in a new session and ran
``detailed_route`` with nothing changed (``route_again.tcl``); ``compare_wires.tcl`` then compared
the result with its input.

.. list-table::
   :header-rows: 1

   * - Database
     - Checker alone
     - Router, first pass
     - Wires changed
   * - as saved
     - 5
     - 4
     - 5 nets
   * - as saved, checker in the routing session itself (``route_then_check.tcl``)
     - 5
     -
     -
   * - routed with ``-save_guide_updates``, then routed again
     - 5
     - 4
     - 5 nets
   * - routed again with the ORFS settings (``-droute_end_iter 64 -drc_report_iter_step 5``)
     - 5
     - 4
     - 5 nets
   * - filler cells placed (``variant_filled.tcl``)
     - 5
     - 4
     - 5 nets
   * - ``extract_parasitics`` and ``write_db`` (``variant_extracted.tcl``)
     - 5,843
     - stopped, DRT-0206
     -
   * - guides taken off (``variant_without_guides.tcl``)
     - 5
     - stopped, DRT-0626
     -
   * - non-default rules taken off the 2 clock nets (``variant_without_ndr.tcl``)
     - 5
     - 0
     - the 2 clock nets
   * - the 2 clock nets' wires as ``FIXED`` (``variant_ndr_fixed.tcl``)
     -
     - 0
     - none
   * - every wire as ``FIXED`` (``route_held.tcl``)
     - 5
     - 0
     - none
   * - ``setWireType FIXED`` on every net (``variant_net_wire_type.tcl``)
     -
     - 4
     - 5 nets
   * - ``dont_touch`` on every net (``variant_dont_touch.tcl``)
     -
     - 4
     - 5 nets

The router's first pass on the saved route found exactly these four, all on the rule's net::

   violation type: Metal Spacing
           srcs: net:clknet_0_clk
           bbox = (2.8260, 4.9520) - (2.8620, 4.9860) on Layer M1
   violation type: Metal Spacing
           srcs: inst:clkbuf_2_1__f_clk net:clknet_0_clk
           bbox = (2.8480, 4.9050) - (2.8620, 4.9230) on Layer M1

Each lies at a via that the DEF writes as ``NEW M1 TAPER ( ... ) VIA12``, and each marker is 36 nm
across, the rule's M1 spacing. The checker's own five (three end-of-line keep-outs and one spacing
on M3 of ``net124``, one corner spacing on M2 between ``_126_`` and ``_128_``) all lie within
50 nm of a 7-gcell window edge (``marker_grid.py``: 5 of 5, against 4.9% for markers placed at
random). With every other wire taken off, ``net124``'s two vias and the M3 wire between them kept
the marker; moved 36 nm to the left, away from the edge, they lost it, and a patch over the gap
did not help.

Extraction is the other hazard: ``extract_parasitics`` rewrote every wire (507 patches before, 0
after), the checker then read 5,843 markers, and the router stopped. The flow already saves each
routed database before it extracts.

A change of four nets (two input pins moved to other nets, ``small_change.tcl``) showed the fix:

.. list-table::
   :header-rows: 1

   * - Route
     - Router passes
     - Time
     - Other nets' wires changed
   * - plain ``detailed_route``
     - 12, 4, 4, 0 markers
     - 58 s
     - 4 (``_009_``, ``net84``, ``clknet_0_clk``, ``clknet_2_1__leaf_clk``)
   * - ``eco1_detailed_route``
     - 8, 0 markers
     - 42 s
     - 0 of 439

The same change with a new buffer in front of one pin (the case of a hold buffer) routed the same
way: 2 nets routed, 430 wires held, 0 violations, no other wire changed. With ``-no_pin_access``
the router reuses the access points saved in the database and saves the pin access step, but on
the new buffer, which has none, it aborted in its guide processing; that option is only for a
change that adds no cell.

The block
---------

The base build of this working tree (``make gds`` at 8 threads, build folder ``build/srg``) saved
``detail_route.odb`` at 09:15 UTC (its route: 30,530, 4,344, 3,127, 175, 4 and 0 markers, 5,703 s
for the stage) and ``eco.odb`` and ``final.odb`` at 11:16 and 11:26. Copies were probed, one big
probe at a time while the base build's own routes ran and two at a time afterwards. The block has
82,390 nets, 828 of them clock nets with a non-default rule (406 rules ``CTS_NDR_*``, double
spacing).

.. list-table::
   :header-rows: 1

   * - Probe (script, database)
     - Router passes
     - Time
     - Wires changed
   * - nothing changed (``route_again.tcl``, ``detail_route.odb``, two passes)
     - 2,321 and 2,321 markers
     - 4,263 s (pin access 12 min, passes 29 min each)
     - 628 nets, all with a non-default rule
   * - rule nets' wires as ``FIXED`` (``variant_ndr_fixed.tcl``, then ``route_again.tcl``)
     - 0 markers, route ended
     - 2,678 s
     - none of 82,390
   * - every wire held (``route_held.tcl``, ``detail_route.odb``)
     - 0 markers, route ended
     - 3,552 s (pin access 16 min, pass 37 min, beside the base build's ECO round)
     - none of 82,390
   * - checker alone (``checker_only.tcl``, ``final.odb``)
     - 331 markers
     - 293 s, 20 GB
     -

The first pass of the plain route read the hold round's markers again (there 746 on M1 and 1,590
on M2, on ``eco.odb``)::

   Viol/Layer          M1     M2     M3
   Metal Spacing      741   1578      2

All 2,321 have a clock net with a non-default rule among their sources, and most are against the
rails (VSS in 1,040, VDD in 919). They do not gather at the worker windows' edges (158 within
50 nm, about what chance gives). None was cleared in the second pass. Of the 628 wires that the
two passes changed, each is a rule net's wire with the same shapes whose pin ends lost their
taper. ``clknet_0_g_stream[1].u_reframer.u_queue.line_clk``, for example, came back with its two
M2 segments at the pin written with the rule (``segment M2 18 ...``) where the saved wire had them
tapered. A longer route then rips these up, and their neighbours with them, as the hold round
saw.

The checker alone on ``final.odb`` read 331 markers (130 M3 end-of-line keep-outs, 33 M3 spacings,
38 M2 keep-outs and smaller counts up to M5). 297 of them have one net as their only source. The
one examined (``net8001``, M4) is a 2 nm gap between two via pads with the net's M4 wire lying
over it, the same pattern as the small case; these did not gather at 7-gcell edges here, so the
checker's windows on the block are of another size, which was not found. The router's own pass on
``detail_route.odb`` reported none of this kind. The checker was not run on ``detail_route.odb``
or ``eco.odb``.

``compare_wires.tcl`` failed on the plain route, as it must::

   compare_wires: 82390 nets before, 82390 after, 0 new; 81762 the same, 0 of 0 listed nets changed, 628 other nets changed (275 s)
   FAIL compare_wires: 628 nets outside the list have a different wire, first clknet_0_g_stream\[1\].u_line_buffer.g_bank_input\[1\].u_wdata_gate.gclk (85 shapes, now 85)

and passed on both held routes::

   compare_wires: 82390 nets before, 82390 after, 0 new; 82390 the same, 0 of 0 listed nets changed, 0 other nets changed (283 s)
   compare_wires: every other net has the same wire

A small change on the block
---------------------------

On a copy of ``final.odb``, ``spare_change.tcl`` took two spare NAND2 cells and, for each, the
nearest signal net of up to 8 pins driven by another cell, and ``small_change.tcl`` moved their A
inputs from the tie nets to those nets. The spares and their tie nets are ``dont_touch``, which the
probe cleared first. The global router's incremental mode gave the four changed nets guides (9 s),
and ``eco1_detailed_route`` routed them:

::

   probe: spare_0_nand2_0/A from spare_0_low to g_stream\[1\].u_unpacker.u_fifo.bank_group\[46\]
   probe: spare_40_nand2_0/A from spare_40_low to _037417_
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   flow: eco1 route: 4 nets routed, 86237 wires held unchanged, 0 violations, 4622.0 s

The first pass left six markers on M2 (2 shorts, 1 spacing and 3 end-of-line keep-outs), and the
second pass cleared them. The held wires cannot move, so the new wires did. Neither held route
stopped with DRT-1231.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final.odb``
     - after the change
   * - nets
     - 86,307
     - 86,307
   * - wires the same, net by net (``compare_wires.tcl``)
     -
     - 86,303
   * - wires changed
     -
     - the 4 listed nets, no other
   * - checker alone
     - 331 markers
     - the same 331, marker for marker
   * - router violations
     - 0 (ECO round)
     - 0

The route took 77 minutes at 4 threads: pin access 15 min, track assignment 1 min, the first pass
32 min, the second 25 min, and about 3 min to write the 86,237 held wires as ``FIXED`` and back and
compare them. Each pass covers the whole die whether or not there is anything to route near a
window, so the time hardly depends on the size of the change. The plain route with nothing
changed took 71 minutes for its two passes and left 2,321 markers.

Reading and what was not done
-----------------------------

The markers of the hold round come from the router's reading of its own saved wires: the taper of
the clock nets with a non-default rule is lost, and their pin ends are then held to the rule's
spacing. Filler cells, the router's settings, saved guides and the checker's window artifacts do
not cause them. ``extract_parasitics`` does corrupt a saved route, which the flow already avoids by
saving first. Writing every other wire as ``FIXED`` for the route keeps each of them exactly as it
was and lets the router route only the changed nets, on the small case and on the block.

``flow/srg/eco1_route.tcl`` is not called by the flow yet, and no ECO round was run with it. The
following were not tried: the held route at 8 threads, ``-no_pin_access`` on the block, and the
DEF method with held nets made special, which might be faster since the router treats special
wires as plain obstacles. The checker's markers on the block were not explained beyond the one
examined, and the checker was not compared with sign-off's drc on the same windows. No sign-off
group was run on the changed database.
