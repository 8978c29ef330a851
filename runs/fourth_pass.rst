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
A fanout limit for the repairs is the next change for the partition. The own checks on core-7's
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
