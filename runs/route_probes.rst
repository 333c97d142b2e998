Routing probes: the router on a saved route, and a route of the changed nets alone
==================================================================================

Given a routed database that it saved itself, ``detailed_route`` finds markers in wires that
nothing touched, rips them up, and moves nets that the change never reached. On the block's ECO
database the hold round of ``hold_round.rst`` read about 2,400 of them (M1 metal spacing 746, M2
metal spacing 1,590) and stopped with DRT-1231 at pins of unchanged nets. This record is of the
probes that found why, first on a small repeatable case and then on the block, of the fix, and of
a small change routed with it. Every probe ran with OpenROAD 26Q2 at 4 threads, at commit 3fa6dd6
with the working tree's flow, in scratch folders outside the repository. The probe scripts are in
``runs/probes/``.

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

The marking that would hold the other nets exists in the router, but not where the flow set it.
The router treats a net as fixed when the paths of its wire are encoded as ``FIXED``; the wire
type on the net itself (``setWireType``) and ``dont_touch`` are not read. A fixed net is neither
routed nor checked against another fixed net, and its non-default rule is not applied.

The router's checker run alone (``drt::check_drc``) also reports a few markers on a saved route
that are not in the geometry. It works in windows of 7 gcells and takes a via whole when any of
its layers reaches into a window, but a wire only where the wire itself does; a via near a
window's edge then stands without the wire it sits on and is flagged against the next pad of the
same net. The router's own passes did not report these on the small case, and they are not the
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
random). Moving the same two vias and their wire 36 nm to the left, away from the edge, made the
marker go; a patch over the whole length did not.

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
