A hold round after the ECO round, tried on run M's routed block
================================================================

Run M (``runs/run_m.rst``) missed hold by 0.056 ps at FF after its ECO round, at two endpoints:
``g_stream[1].u_line_buffer.g_bank_input[0].wdata[31]`` and ``wdata[30]``, in func and shift mode.
The ECO round repairs hold to a margin of 8 ps on parasitics that are partly placement estimates,
then removes every signal wire, clock nets included, and routes the whole block again. This record
is of a probe: a second round after the ECO round that repairs the last misses on the extracted
parasitics and routes only the nets that the repair changes. It ran on a copy of run M's
``eco.odb`` and ``eco_after.spef`` in a scratch build folder, with the flow of commits 16f3067
and 1cd9e3e. It did not reach a routed block, and it is not in the flow (commit ec140cb).

The repair
----------

The round loaded ``eco.odb`` at SS and FF, estimated every net on its placement, and read
``eco_after.spef`` (the ECO round's own extraction of that database, written after it was saved)
at both corners. Hold endpoints under each slack, in ps, before the repair:

.. list-table::
   :header-rows: 1

   * - Mode
     - under 0
     - under 1
     - under 2
     - under 5
   * - func
     - 2
     - 2
     - 7
     - 23
   * - shift
     - 2
     - 2
     - 7
     - 23

The two misses read -0.056 and -0.033 ps, as sign-off read them in run M (-0.056 ps).
``repair_timing -hold -hold_margin 2 -setup_margin 0`` in func inserted 7 BUFx2 hold buffers, which
took the worst hold slack to +2.058 ps on the timer's parasitics (placement estimates for the
changed nets); the same repair in shift found nothing left. The legalizer moved only the 7 new
cells, every other cell being locked. The 14 nets on them had no wire left after the repair, so the
round removed none; the global router's incremental mode gave them guides. The repair session took
316 s at 4 threads.

The route
---------

Every try ran ``detailed_route`` on that database with the other 83,632 nets' wires in place.

1. In the repair session itself (8 threads): the router's first pass read 863 markers at 30%,
   1,464 at 60% and 1,990 at 80%, then stopped with DRT-1231 (a pin without an access point) at
   ``u_demux.g_stream[1].copy_data[88]$_DFF_P_/SE``. That flip-flop stands at x = 10.7 um,
   y = 92.9 um; the new buffers stand between x = 165 and 178 um and y = 145 and 179 um, so the
   pin is about 150 um from every change, on a scan enable net (59 pins) that the round did not
   change. The same session then removed that net's wire and ran the router again: 8,101
   markers at 30% of its first pass, 14,411 at 60% and 18,876 at 80%, a full route's course (run
   M's full route read 5,949, 12,115 and 16,501). It was stopped there.
2. With the signal nets on the cells beside the new ones also taken up (6 cells within one site,
   13 nets), the try was stopped early in the first pass: the pin where the route had stopped was
   not beside any new cell, so the idea behind it did not fit.
3. In a session of its own on the saved edited database (4 threads, 1,327 s): the first pass
   read the same 863 markers at 30% and stopped at the same pin. The router's stop is
   reproducible.
4. In a new session with that net's wire also removed (4 threads, 2,336 s): the first pass
   ended with 2,390 markers (M1 metal spacing 746, M2 metal spacing 1,590, 54 others), the
   second pass with 2,336 (746 on M1, 1,588 on M2, 2 on M3), and the third stopped at 70% with
   DRT-1231 at two further pins of nets that the round did not change,
   ``g_stream[1].u_unpacker.u_fifo.g_bank[2].g_entry[2].entry[30]$_DFF_P_/D`` and
   ``g_stream[3].u_unpacker.u_msa.g_staged[4].value[26]$_SDFF_PN0_/D``. The wire length after
   the first pass was 744,675 um, against 744,670 um for run M's block: the router kept the route
   as it stood.
5. A third session was started on the same pattern and stopped with the change of plan below.

Reading
-------

Given the saved routed database, the router finds about 2,400 spacing markers in wires that the
repair did not touch, nearly all on M1 and M2, where the same database's own route had ended with
0 and sign-off's drc had passed in run M. It does not clear them (2,390 to 2,336 in a pass), and its
rip-ups reach pins of unchanged nets that then have no access point. The cause of the markers was
not found; the tries do not tell whether they are faults of the router's reading of its own saved
wires or faults that sign-off's drc windows did not draw. A route of only the changed nets is
therefore not something the flow can rely on here, and each try cost 20 to 40 minutes.

Outcome
-------

The round went out of the flow. The ECO round's hold margin went from 8 to 12 ps instead
(``flow/srg/eco.tcl``): run M's route moved a hold slack by at least 8.06 ps against the round's
timing, and 12 ps leaves a third more than that. The ECO round now also reports its hold endpoints
under 0, 1, 2 and 5 ps after its route, so that the next run shows how near the margin came. Run N
is the first run with it (``runs/run_n.rst``).
