Fourth pass
===========

Partition (core-7)
------------------

Run core-7 repeated ``idf_core`` with make from the clock tree on (the flow of commit 4b36b55,
whose global route stage repairs slew 15% under the limit since aa4cd0b). Synthesis, floorplan
and placement are core-6's, whose stamps still matched. The views were written from sign-off's
extraction as before. Commit 3a5285b later changed ``flow/global_route.tcl`` only in branches
that the partition does not enter, but its stamp no longer matches core-7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree and repair
     - 109,586
     - -18.7
     - 29.7 SS, 4.2 FF
     - as core-6
   * - global routing, before repair
     - 109,586
     - -118.8 (TNS -28.9 ns)
     - 28.1 SS, 1.6 FF
     - estimated parasitics
   * - global routing and repair
     - 110,366
     - -20.4
     - 26.5 SS, 6.6 FF
     - slew repaired to 272 ps on the estimate
   * - routed, sign-off extraction
     - 110,366
     - -10.7
     - 25.0 SS, 3.4 FF
     - detailed routing 49 min, 29.9 GB peak at 8 threads, 0 violations
   * - ECO (Vt swaps)
     - 110,366
     - 6.2
     - 25.0 SS, 5.2 FF
     - 5 swaps

``signoff run signoff/idf_core.toml --record`` on core-7, in the main checkout (runs/signoff.csv):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 34 s
   OPEN  electrical   11 of 13 items passed, 169 s
           fail slew/func/FF: 28 pins over; worst _100604_/A2 0.334 ns (at most 0.32), _100601_/A2 0.3339 ns (at most 0.32)
           fail slew/shift/FF: 28 pins over; worst _100604_/A2 0.334 ns (at most 0.32), _100601_/A2 0.3339 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  clocks       10 of 10 items passed, 870 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  power        3 of 3 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1252 s
   SIGNOFF OPEN idf_core (not signed off): 25 passed; open: size, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.2 ps, hold +4.2 ps, 55.4 mW. The slew margin cleared the scan enable pins of core-6 and
every miss at SS: what is left are 28 pins at the fast corner, up to 334 ps against 320 ps, all
on one net. A BUFx10 (SLVT since the ECO), made by the placement stage's repair, drives 70 AO21
and OA21 inputs over 34 x 10 um of the word buffer. The global route estimate had it under
272 ps. Nothing in the flow limits fanout, and the ECO can only swap Vt on the routed database.
A fanout limit of 32 for the repair after global routing was tried on core-7's clock tree
database (route and repair sessions of commit 5da38ae, diagnostic, 8 threads): the route read
the same -118.8 ps as core-7 before repair, and after the repair setup was -62.6 ps (TNS
-27.8 ns) against core-7's -20.4 ps (TNS -0.16 ns), so it was not taken. A larger slew margin for
the fast corner's estimate, or a split of that one net, is left to try. The own checks on core-7's
final database pass: the floorplan check (23 items), the chain report (12 chains of 1,113 to
1,114 flops), the scan shift simulation, the four-state reset simulation and the clock report
(SLVT 8.1%; hold skew 108.9 ps at SS, 77.7 ps at TT, as the report defines it).

The top runs below still use core-6's views (LEF, Liberty and GDS frozen in a copy), because
core-7 came out during them; its LEF is the same, since floorplan and pins did not change.

Top level: the global route repair and GRT-0183
-----------------------------------------------

Top-10 and top-11 had stopped in the global route stage's repair with GRT-0183 (heap underflow
in the router's 3D maze routing). Six diagnostic routes of top-11's clock tree database ran
this session, each with the stage's repair after it:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup / hold before repair
     - Outcome
   * - the router's second engine (``-use_cugr``)
     - -732.0 ps / -148.0 ps
     - 21,058 units of overflow after 46 s; stopped
   * - no resistance-aware layers, M2 and M3 derated to 45% of their tracks
     - -573.9 ps / -237.6 ps
     - the repair's first iteration was still running after 60 minutes; stopped
   * - resistance-aware, slew repaired before routing with 250 um long-wire splits
     - -121.7 ps / -75.0 ps
     - GRT-0183 on a net just made by repair_design
   * - as the last, with ``buffer_ports`` before routing (which left test_mode as it was)
     - -121.7 ps / -75.0 ps
     - GRT-0183; the new net runs from a buffer at (285.2, 162.3) um to one at (370.5, 1.1) um
   * - as the last, test_mode buffered (its case analysis lifted for the repair)
     - -123.2 ps / -74.2 ps
     - GRT-0183; buffer at (466.6, 165.5) to one at (424.1, 3.0)
   * - as the last, 30% critical nets
     - -121.8 ps / -75.0 ps
     - GRT-0183; buffer at (468.8, 165.5) to one at (414.6, 2.2)

Each failing net was made by the repair's long-wire split of a net from the band down to a tile
repeater in the south margin, and runs from a buffer just above slot 2 (whose box spans y 21.6 to
159.9 um) to one under it. The partition's abstract blocks M1 to M6, so such a net can only cross
the slot on M7 or run round it, and the incremental route, confined near the net's box, finds no
way. The full route of the same nets works.

Commit 3a5285b holds every net whose pins span a partition (1,020 nets, 2,154 cells on top-11's
database) during the stage's repair: no buffer, size or move, so the incremental route never
takes one up again. Those nets keep the repair on the placement estimate, which now runs before
the route with the long-wire split at 250 um. The same step repairs test_mode with its case
analysis lifted: it is constant in both modes, so the repairs had skipped it, and its
unbuffered net from the south edge to six loads across slot 2 read 1,530 ps of slew on the
global routes.

Top level (top-12)
------------------

Run top-12 took top-11's clock tree database (RTL c9f0695, core-6's views) into the global route
stage of commit 4bbb97c, whose route is the one that ``flow/global_route.tcl`` keeps since the
stage was split. Before routing, the placement-estimate repair found 348 slew violations and 68
long wires and inserted 582 buffers (test_mode among them). The resistance-aware route converged
with 0 overflow after 17 extra passes in about 31 minutes, and read -123.2 ps of setup (TNS
-37.8 ns) and -74.2 ps of hold at FF before repair.

The repair in the same session held 6,887 nets across the macros and 15,336 cells on them, and
then stopped in its first step with RSZ-3006: the resizer tried to put a buffer before the loads
of a net that was not held, one of which was a held cell's pin, and stops instead of passing
over it. (With the partitions' nets alone held, the run before had stopped on GRT-0183 on a bank's
write data net across bank 4, whose driver the repair had resized.)

The global routes are kept in the database as guides: a new session that reads it has routes
(``grt::have_routes``) and read the same -123.2 ps on them. So the stage is now split in two
sessions, the route (``flow/global_route.tcl``, 5_2_1_grt) and the repair
(``flow/global_route_repair.tcl``, 5_2_grt), and a change to the repair no longer costs a
31 minute route. The repair's steps now start again, with the named net or the named cell's nets
held as well, when the resizer stops on a held object (RSZ-3006, ODB-0370 and RSZ-3009), and pin
swaps and gate clones stay off at the top, since both reconnect held pins (ODB-0370 and ODB-0373
in a diagnostic repair). The committed repair script (commit 5da38ae) then ran through on top-12's saved routes in a
session of its own at 6 threads: repair_design needed 17 holds, the setup step 7 and the hold
step 26 (RSZ-3009: hold buffers for nets whose loads were all held), 6,937 nets held in the end.
Inside the setup step the worst slack went from -123.2 to -52.6 ps and TNS from -37.8 to
-9.0 ns, the worst left on a held path (u_band.u_gather.return_data[848], across a bank). After
the hold step, the legalization and the closing reroute the stage's report reads:

.. code-block:: text

   stage global_route   cells 107,091   utilization 44.5%   SLVT 4.0%
   setup WNS -137.3 ps SS (TNS -31.3 ns), +72.4 ps FF
   hold WNS -17.6 ps SS, -98.9 ps FF (TNS -13.7 ns)

The worst setup path is slot 1's outbound tile relay, from its input register beside the slot's
tile pins in the north margin to its output register near the router: the launching clock
arrives at 1,150 ps and the capturing one at 767 ps. The clock tree reaches the margins behind
the partitions across them, and on the global routes those clock wires cost far more than on the
tree's own estimate (about 850 ps at SS). The tree's branches into the margins are the next thing
to change at the top, together with the DMA port path of top-11.

The route of the make run at 4bbb97c (the same script) read the same before-repair figures as
the route session, byte for byte in its report. The route session's database and the repair
session's database were put into the top-12 build as ``5_2_1_grt`` and ``5_2_grt``, with the
stamps that make writes for the commit 5da38ae, so that the next ``make top-final`` there starts
at detailed routing.

A diagnostic detailed route of top-12's unrepaired global routes (``flow/detail_route.tcl`` at 6
threads) ran beside the repair to learn the cost at the top: its first iteration took 42 minutes
and 29.5 GB and left 40,372 violations (core-7: 32,400), and its second took 47 minutes and left
6,632 (core-7: 4,917) at 30.1 GB, and the third left 4,989 (core-7: 3,340); the fourth was
running when this was written. A detailed route of the top takes
hours, so it must start early in a session and may not overlap the partition's (29.9 GB).

What was not run: no top run reached detailed routing through make, so the top still has no GDS,
no sign-off run, no flat timing, no per-port table against budget version 1 and none of its own
checks on a final database.
