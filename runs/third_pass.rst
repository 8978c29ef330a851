Third pass
==========

Partition (core-6)
------------------

Run core-6 rebuilt ``idf_core`` from synthesis with make, with the partition RTL of commit
5e1d769 (unchanged since core-5) and the flow of commit 5eec4fe. It is the first partition built
by the flow alone from synthesis to the Liberty views: the chains are stitched from pin to pin,
the ECO stage runs inside make, and a clock buffer stands beside the clock port. The views were
then written from sign-off's extraction of the final database (``signoff run --only
parasitics``), one corner a session, with the commands that the Makefile gives. The later commit
d1b264d changed ``flow/cts.tcl`` only in the branch that feeds partition clock pins, which the
partition does not enter, but its stamp no longer matches core-6, so the next ``make`` repeats the
partition from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - synthesis
     - 98,656 (13,365 flops)
     -
     -
     - same netlist as core-5
   * - placement
     - 105,644
     - -7.4 (TNS -303)
     - not timed
     - 59.4% of the core
   * - clock tree and repair
     - 109,586
     - -18.7
     - 29.7 SS, 4.2 FF
     -
   * - global routing and repair
     - 110,406
     - -8.0
     - 29.2 SS, 6.7 FF
     - estimated parasitics
   * - routed, sign-off extraction
     - 110,358
     - -0.9
     - 25.1 SS, 3.1 FF
     - detailed routing 47 min, 30.4 GB peak at 8 threads, 0 violations
   * - ECO (Vt swaps)
     - 110,358
     - 5.7
     - 25.1 SS, 3.1 FF
     - 6 swaps

``signoff run signoff/idf_core.toml --record`` on core-6 (runs/signoff.csv):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 332 s
           fail slew/func/SS: 44 pins over; worst u_search.u_client.u_buffer.g_entry[2].entry_word[215]$_DFF_P_/SE 0.3601 ns (at most 0.32)
           fail slew/func/FF: 72 pins over; worst ... 0.3698 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 1290 s
   PASS  power        3 of 3 items passed, 1494 s
   PASS  ir           2 of 2 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 2391 s
   PASS  mutants      2 of 2 items passed, 2725 s
   SIGNOFF FAIL idf_core (not signed off): 25 passed; failed: electrical; open: size

Setup +5.7 ps, hold +3.1 ps, 55.4 mW, 0.18% drop, 43.2 ps of clock slew at TT and 62 ps of
skew. The slew misses are on the scan enable pins of the gather client's word buffer and the
response register, the same drivers that the ECO stage found (4 drivers of 77 pins on its own
reading of sign-off's SPEF). It moved 3 of them to SLVT, which was not enough, and it cannot
upsize a cell on the routed database. Commit aa4cd0b makes the repair after global routing aim
15% under the slew limit, for the next build. The own checks on the final database all pass:
the floorplan check (23 items), the chain report, the scan shift simulation (12 chains, 1,241
cycles), the four-state reset simulation (7 control outputs) and the clock report (SLVT 8.2%).

Chains: 12 of 1,113 to 1,114 flops, 1,355 to 1,638 um of scan wire each. The LEF abstract is
byte for byte the one of core-5, because the floorplan and its pins did not change.

Sign-off's extraction changes the views a great deal. Core-5's views from the flow's own
extraction gave the clock pin 2.2 fF and an insertion delay of 203 to 319 ps at SS. From
sign-off's extraction of the same database the pin had 17.5 fF (the wire from the pin to the
tree's roots, about 100 um) and 297 to 348 ps, and output arcs such as ``tile_out_data`` grew by
up to 157 ps. With the port buffer, core-6 has 1.3 fF on its clock pin and 325 to 398 ps of
insertion at SS.

Top level (top-7 to top-10)
---------------------------

The top-6 record found the global route blocked over the middle banks, where four slots'
256-bit select buses, the writer's data, the east slots' candidate buses and the south slots'
tile relays cross the band, and where only M6 runs across a bank. Counting the nets whose pins
lie on both sides of a vertical line through the band gave 1,768 to 2,302 of them between the
bank pairs. Over a bank the derated M6 offers about 10 tracks a micron, and a gap free of macros
about 40 (M2, M4 and M6), so the 16 um gaps of top-6 gave at most 2,160 tracks. Commit 3b11f8f
makes the gaps 36 um, which takes the die to 713.7 x 475.2 um (3:2, 43.6% at floorplan, from
654.9 x 436.3 um), and gives each constant load its own tie cell (one tie had fed candidate pins
of all four slots across the die).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS
     - After the clock tree (SS setup, FF hold)
     - Global route
   * - top-7
     - 36 um gaps, relay stages, outbound one-hot select (3b11f8f)
     - -260.5 ps / -277.6 ns
     - -275.2 ps, -160.9 ps
     - stopped after 34 passes, superseded
   * - top-8
     - buffers at the clock port and the partitions' clock pins (5eec4fe), top-7's placement
     - as top-7
     - -232.8 ps, -55.0 ps
     - 0 overflow after 19 passes (17 min); -772.6 ps and hold -458.5 ps before repair
   * - top-9
     - region fan-in cones, south relays moved (9a4fecb); partition clock branches (d1b264d)
     - -204.0 ps / -41.6 ns
     - -231.2 ps, -22.7 ps
     - 0 overflow after 19 passes; -972.9 ps and hold -130.7 ps before repair; the repair was
       killed by the kernel when the machine ran out of memory
   * - top-10
     - kept buffer on every relay stage's incoming valid (c9f0695), core-6's views, slew margin
       and resistance-aware layers in the global route stage (aa4cd0b, f9efa2b)
     - -149.6 ps / -76.2 ns
     - -239.8 ps, +7.1 ps
     - 0 overflow (31 min); -160.4 ps and hold -71.3 ps before repair; repair stopped on GRT-0183
   * - top-11
     - partition branches costed at 50 ps a buffer, east taps in the band (ecce0af), top-10's
       placement
     - as top-10
     - -99.8 ps, +7.5 ps (TNS -27.2 ns)
     - 0 overflow (32 min); -114.2 ps and hold -71.8 ps before repair; repair stopped on GRT-0183

The global route now converges. A ten-pass diagnostic route of top-8 left 41 units of real
overflow, all in one spot of the north margin, and about 29,000 units on M3 and M5 over the
partitions, where those layers have no capacity; the full route removed both.

Two faults of the clock tree came out of these runs. The tree builder put the four partitions'
clock pins on one leaf net of its macro tree, about 545 um of unbuffered wire to each pin: on
the placement estimate the pins saw 450 to 580 ps of slew, and on global routing they were
clocked 730 ps later than estimated (u_core0/clk at 1,295 ps against 566 ps), which gave hold
misses of up to 462 ps on the partition inputs. Since d1b264d the partition pins are held off the
tree like the SRAMs and each gets a buffered branch of its own, tapped from the register tree
where its arrival plus 30 ps for each 60 um of branch meets the registers' mean arrival less the
partition's insertion delay. In top-9 the branches were estimated 5 to 106 ps from that target
(the east slots' taps must lie in the slot channel).

The other faults are long wires. The inbound relay's ready is an AND-OR of the four repeaters'
ready flops, and synthesis shared each AND with the repeater's own transfer term, so the gate
stood beside the far repeater and the path crossed the top twice (top-9: relay_in_slot[3] to
the relay's output register, -209 ps after the tree). Commit c9f0695 puts the incoming valid of
every relay stage through a kept buffer. After global routing, long nets that the router laid on
M2 and M3 (46 and 36 ohm per um) read 515 ps on a single 65 fF net, for example in the reset
fanout of top-9.

Commit f9efa2b routes the top with the router's resistance-aware layer assignment. On top-9's
clock tree database it took setup before repair from -972.9 to -202.9 ps and TNS from -869 to
-95 ns, with 0 overflow, in 31.6 minutes of routing instead of 12.7. On top-10 it gave -160.4 ps
before repair. The repair that follows then stopped in the incremental router:

.. code-block:: text

   [ERROR GRT-0183] Net net54163: heap underflow during 3D maze routing.
   Error: global_route.tcl, 32 GRT-0183

The net was made by ``repair_design`` and is not in the clock tree database. Two diagnostic
routes of top-10's database stopped the same way: one with the non-default rules of the ten
clock nets that had them taken off before routing (GRT-0183 on net54150), and one that repairs
without incremental routing (net54163), because the resizer still reroutes each net it changes
on the global routing parasitics. A third one that repairs on placement parasitics and then
routes again from the start was still running when this record was written. Until one of them
works, the committed global route stage stops at the top in its repair.

The placement of top-10 misses by 149.6 ps inside the selector (the dispatch's column index to
the slot queues), so the relays and repeaters no longer lead the list. After the clock tree the
partition branches of top-11 arrived within 25 to 37 ps of their target, and the worst paths
were the DMA outbound port (-99.8 ps) and slot 1's scan outputs (-99.7 ps, through the
partition's 589 ps clock-to-scan_out arc and 400 um of wire to the south edge). The DMA port's
registers are not early: on the placement estimate their clocks arrive at 852 to 860 ps against
the registers' mean of 863 ps. The path loses its time to the depth of the top's tree instead.
The port's input is timed from the mean arrival, while the capturing register takes the early
arrival of a 13 to 14 buffer tree (about 850 ps at SS) with the 5% derate, which the report shows
as 752 ps, and hold repair had put a 158 ps delay cell into the ready's enable tree. The tree's
buffers are RVT (``clock_buffers`` in flow/platform.tcl). A shallower or faster tree is the next
change to try; a chain of delay buffers for early port registers was written and dropped, since
it found one register more than 20 ps early.

What was not run: no top run reached detailed routing, so the top has no GDS, no sign-off run,
no flat timing and no per-port table against budget version 1. The top's own checks (floorplan,
chains, scan shift, reset, clock report) were not run on these runs.

