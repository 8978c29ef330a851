Fifth pass: the top's first detailed routes, the margin clocks and the candidate queue
=====================================================================================

Throughput (commit c679190)
---------------------------

The sustained workload read 113.21 candidates per kcycle at three lanes, 151 when scaled to four
lanes against the specification's 170. A monitor bound into the testbench for one build (not
committed) counted each lane's state over the measured interval:

.. list-table::
   :header-rows: 1

   * - Lane state (mean of 12 lanes)
     - Before
     - After
   * - searching
     - 61.7%
     - 70.0%
   * - no segment, mapper empty and no candidate at its input
     - 9.5%
     - 5.6%
   * - no segment, mapper still working
     - 8.3%
     - 5.7%
   * - waiting for a gather word in flight
     - 7.6%
     - 3.9%
   * - word present, refill bus given to another lane
     - 5.6%
     - 7.7%

Each slot's queue in the selector was empty 59 to 63% of the cycles and full 22 to 25%, and the
dispatcher stood on one slot's full queue in 76% of its stalls, so a slot that had just taken a
row's burst left the others without candidates. The shared word buffer had at most one free entry
about 35% of the time. The partition now has a five-entry candidate queue at its candidate port,
ahead of the mapper register, with a registered ``cand_ready``, and the word buffer has seven
entries. The workload then reads 128.85 (171.8 scaled), and all eleven runs pass against the
model (``signoff run ... --only bench``). Synthesis of the partition gave 102,418 cells and
14,110 flops (core-8), against 98,656 and 13,365 before, so each of the 12 chains holds at most
1,176 flops.

Attempts on the way, at three lanes:

.. list-table::
   :header-rows: 1

   * - Change
     - Candidates per kcycle
     - Outcome
   * - selector queues of 8 or 16 at the top
     - 123.88, 130.19
     - not taken: the top's ten chains have 9 free places
   * - 6, 8 or 12 entries as chained skids at the partition port
     - 123.48, 125.37, 128.72
     - replaced by the queue
   * - refill bus priority for lanes whose load is due
     - 113.50
     - not taken
   * - word buffer of 7 or 8 entries alone
     - 116.40, 117.74
     - not enough alone
   * - queue of 4, 8 or 9 with six or seven words
     - 127.32 (4, 7), 127.98 (8, 6), 128.74 (9, 6)
     - (8, 6) is the fallback if the gather client misses timing
   * - queue of 5 with seven words
     - 128.85
     - taken

The gather client's allocation path (lane tag, match over the entries, grant, allocate, credit)
grows from 31 to 33 logic levels with the seventh entry. Synthesized alone without wires it was
estimated at 610 ps against 568 before. It is not one of the three single-cycle paths of the
specification, but the partition closed with only +6.2 ps, so core-8 has to show it.

The mutant draw changed with the RTL: 23 of 30 were caught (76.7%), the control draw passed. Two
survivors are new, bit 0 of the candidate queue's next count stuck at 1 (the queue then stops at
four entries, which costs throughput only) and the word buffer's tag match taking invalid
entries. Both need a better test.

Top-12 detailed route of the unrepaired global routes
-----------------------------------------------------

The diagnostic detailed route of top-12's unrepaired global routes, started in the last session,
finished with 0 violations after 2 h 01 min at 6 threads and a peak of 31.9 GB. The flow's own
final report on its own extraction read:

.. code-block:: text

   stage final   cells 105,784   utilization 44.4%   SLVT 2.4%
   setup WNS -5.5 ps SS (TNS -10 ps), +184.8 ps FF
   hold WNS -61.9 ps SS, -60.6 ps FF (TNS -58.1 ns)

Sign-off's extraction of the same database, timed by ``signoff run --only
parasitics,slack,clocks,electrical`` in a build folder of its own, is far from that:

.. code-block:: text

   fail setup/func/SS: -0.3362 ns, g_slot[2].u_tile_in_repeater.in_ready to
        g_slot[0].u_tile_in_repeater.in_data[38]; 1484 of 28522 endpoints miss, by 84.15 ns in all
   fail hold/func/FF: -0.16578 ns, u_core2/tile_out_data[104] to
        g_slot[2].u_tile_out_repeater.spare_data[104]; 817 of 28522 endpoints miss
   fail slew/func/SS: 1882 pins over; worst _102791_/A 0.9094 ns (at most 0.32)

So the flow's own final figures cannot judge the top, and the ECO stage rightly reads sign-off's
extraction. The clock arrivals at the registers on sign-off's SS extraction, grouped by region,
show where the setup and hold misses come from:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (ps)
     - Latest (ps)
   * - band, west region and relays
     - about 9,800
     - 840 to 880
     - 917
   * - slot 0 tile margin (north)
     - 537
     - 1,033
     - 1,116
   * - slot 1 tile margin (north)
     - 537
     - 1,042
     - 1,069
   * - slot 2 tile margin (south)
     - 537
     - 1,090
     - 1,204
   * - slot 3 tile margin (south)
     - 537
     - 927
     - 956

The tree builder gave the tile repeaters behind the partitions leaves fed across the partitions,
and those wires (up to 84 fF on one net into slot 2's margin) made the margins 50 to 330 ps late.
A margin register launching a path into the band then misses setup, and one capturing from its
own partition misses hold. The placement estimate after the tree had shown them only 60 to 80 ps
late.

The unrepaired routes also left 1,882 pins over the slew limit, since the repair after global
routing was not run on them, and the hold misses at the scan inputs of the partitions (-60 ps on
the flow's extraction) that the hold repair holds back because the nets cross a macro.

What was not run on this database: drc, lvs, ir, power and the checks after them. The run
showed that a sign-off session of the top must not overlap a detailed route of it: its grid check
ran two 8.4 GB sessions beside a 9.4 GB parent.

Top-12 through make
-------------------

``make top-final`` in the top-12 build started at detailed routing, since the stamps of the route
and repair sessions matched (commit 5da38ae, core-6's views). The detailed route took 2 h 11 min
at 6 threads with a peak of 31.0 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
   * - Violations after it
     - 44,172
     - 7,278
     - 5,800
     - 375
     - 46
     - 3, 3, 0
   * - Minutes
     - 49
     - 50
     - 19
     - 10
     - 2
     - 2

The ECO stage read sign-off's extraction of the routed database. Its first run stopped on its own
check that every change is a swap of Vt alone: the Vt-swap setup repair had taken a BUFx2 for a
faster HB2xp67, which changes the footprint. The delay cells are now held during that repair
(commit b3e4897), and the stage was run again with that script:

.. list-table::
   :header-rows: 1

   * - Sign-off's extraction
     - Before the ECO
     - After the ECO
   * - setup WNS at SS (ps)
     - -245.1
     - -225.9
   * - setup TNS (ns)
     - -69.5
     - -37.1
   * - hold WNS at SS and FF (ps)
     - -80.2, -142.9
     - -60.0, -143.1
   * - slew
     - 1,313 pins over the limit, 446 drivers
     - 366 drivers to SLVT

2,149 cells changed their Vt. The worst setup path is slot 0's inbound tile repeater, whose
enable comes from the shared relay between the bank pairs, and the worst hold paths end in the
tile repeaters of the margins: the margin clocks of top-12's tree. The flow's own final report,
on its own extraction of the same database, read +1.5 ps of setup and -62.6 ps of hold, and the
clock report on that extraction gave the registers a mean insertion of 484 ps against about 800
on sign-off's. The clock reports of ``make signoff`` therefore read sign-off's extraction now.

The own checks on top-12's final database: the floorplan check passed every item, among them 0
routed shapes on M1 to M5 in the keep-out over 83,512 routed nets (after a fix, since the wire's
bounding box reached Tcl as an unreadable type), and 10 top chains of up to 1,200 flops with
every one of the 11,991 scan flops on a chain. The chain report found all 58 chains (48 through
the partitions), and the four-state reset simulation of the top with the four partition
netlists passed on its 5 control outputs.

Partition core-8 (commit c679190)
---------------------------------

Run core-8 is the partition with the candidate queue, built by make from synthesis with the flow
of commit c679190 (the ECO stage with the script of b3e4897):

.. list-table::
   :header-rows: 1

   * - Stage
     - core-7
     - core-8
   * - synthesized cells, flops
     - 98,656, 13,365
     - 102,418, 14,110
   * - global route after repair, setup at SS
     - -20.4 ps (TNS -0.16 ns)
     - -27.6 ps (TNS -2.8 ns)
   * - detailed route
     - 49 min, 0 violations
     - 60 min, 0 violations, 31.4 GB
   * - sign-off's extraction before the ECO
     - 
     - -14.6 ps, hold +3.6 ps at FF, 20 pins over the slew limit
   * - after the ECO (95 Vt swaps)
     - +6.2 ps
     - +5.2 ps, hold +5.3 ps at FF

The worst paths at global routing were a lane's start register and fusion, not the gather
client's allocation path that the seventh word buffer entry lengthened. Core-8's sign-off run
(``signoff run signoff/idf_core.toml --record`` in its build, with the bench of 3d0f0f7) was
stopped once for memory beside the top's sign-off and started again; when the session ended it
had passed lock, placement, structure, design, grid, macros, crossings, lvs and equiv, with size
open at 95,344 cells (at most 78,000), and the rest had not reported.

Top-12 sign-off
---------------

The first ``signoff run signoff/idf_top.toml --record`` of top-12 (in its own build, 6 cores)
ran every check but did not finish: after 48 minutes the kernel stopped its parent process for
memory (34.5 GB resident) while the DRC deck worked through its windows beside the partition's
sign-off run. DRC had finished 97 of 692 windows in 35 minutes, and the first window alone held
2,549 results:

.. code-block:: text

   864 V5.M6.AUX.2   700 V7.M8.AUX.2   328 V4.M5.AUX.2   231 V6.M7.AUX.2
   180 M4.S.5        164 V2.M3.AUX.2    36 M5.S.5        18 LIG.S.4-5   (window 0)

Most of them are via rules between the grid's straps from M4 up to M8, so the top's grid needs
the cut pitches that the partition's grid already has before DRC can finish at the top. The
checks that had finished by then read:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 933 pins over; worst _102791_/A 0.8638 ns (at most 0.32)
                     capacitance/func/SS: 2 pins over; worst place41519/Y 98.01 fF (at most 92.16)
   OPEN  slack       setup/func/SS: -0.22591 ns, g_slot[2].u_tile_in_repeater.in_ready to
                     g_slot[0].u_tile_in_repeater.in_data[27]; 627 of 28522 endpoints miss, by 40.38 ns
                     hold/func/FF: -0.14309 ns, u_core1/tile_out_data[93] to
                     g_slot[1].u_tile_out_repeater.spare_data[93]; 614 of 28522 endpoints miss
   FAIL  clocks      port_skew/func/SS/clk: 0.16178 ns (at most 0.0463), u_reset.stage[1] at 1.005,
                     mean 0.843; slew/func/TT: 71.667 ps (at most 60), 12 of 11991 pins
   OPEN  mutants     25 of 30 (the RTL of top-12)
   PASS  lock, design, structure, equiv, bench, crossings, coverage, placement, gatesim (22 items),
         grid, power, macros, parasitics, corners, exceptions, constrained, sdc, rtl, ir

The run was repeated without DRC, alone on the machine but for the partition's sign-off and CI.
It had 20 checks passing, size, slack and mutants open, and electrical and clocks failing with
the figures above, and was in its routing check when the session ended: 74 results in its first
12 tiles (41 end-of-line keep-outs, 18 corner spacings, 8 minimum widths, 5 metal spacings, most
on M3), which the router's own count of 0 does not show. Levels, goals, faults and record were
not reached, so nothing of top-12 is in ``runs/signoff.csv``. The levels check would fail in any
case, since core-6's own run, whose views top-12 uses, was SIGNOFF FAIL (electrical).

Margin clock trees (commit 6b5ba17, diagnostic)
-----------------------------------------------

The clock tree script now holds the tile repeaters of the four margins off the tree builder and
gives each margin a tree of its own: leaves of at most 24 registers within 20 um, mid buffers of
up to six leaves, and a branch from the register tree that runs beside the slot's west edge and
then along the margin. A tap serves a branch only where its run across passes no partition. The
partition and margin branches take a buffer every 90 um at most and are costed at 30 ps a buffer
and 0.4 ps a um, fitted to two partition branches of the RVT tree on the placement estimate
(489 and 365 ps against 491 and 351 measured, where 50 ps a buffer had left branches 60 to 90 ps
late), and at 3 ps more for each buffer that the registers do not share. The model was not
fitted again for the LVT buffers. The tree is legalized before the branches are costed, which moved its mean arrival by
about 70 ps. The top's clock buffers are LVT, which took the mean late arrival at SS from about
880 to 720 ps, and a leaf that clocks a port register more than 15 ps before the mean gets delay
buffers (49 of 60 port leaves in the RVT tree, none in the LVT one).

The diagnostic took top-12's placement (4_place.odb) through the clock tree, its repair and the
global route session, at 3 threads beside the other runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-12 (tree builder)
     - diagnostic (margin trees, LVT)
   * - after the tree, placement estimate: margins' mean arrival
     - 880 to 928 ps, band about 860
     - 850 to 915 ps, band 850 to 900 (RVT run)
   * - after the tree's repair: setup, hold at FF
     - -99.8 ps, +7.5 ps
     - -145.1 ps, -9.4 ps
   * - global route before repair: setup, TNS
     - -123.2 ps, -37.8 ns
     - -196.7 ps, -93.8 ns
   * - global route before repair: hold at SS, FF
     - -49.9 ps, -74.2 ps
     - +17.2 ps, +1.2 ps

Hold at global routing is clean with the margin trees, where top-12 missed it by 74 ps. Setup
reads worse on the estimates: the worst paths are the inbound tile relay into slot 1's far
margin (745 ps of data over a weakly buffered wire across a partition), the DMA ports, the
selector's dispatch (940 ps of logic) and the reset synchroniser's fanout. The global route's
estimate of the clock wires had been far from sign-off's extraction on top-12 (771 ps at FF into a
margin), so the trees were taken on the strength of sign-off's measurement of top-12 and the hold
figures, and the setup paths are left to RTL changes and the repair. No top has been routed with
the new tree yet.

What was not run: the repair after global routing and everything after it on the diagnostic.

Flat timing of top-12 (``scripts/flat_timing.tcl``)
---------------------------------------------------

Flat timing read both levels' netlists and sign-off's extractions, the partition's (core-6) once
for each of the four copies by ``read_spef -path``, in sta at 6 threads. Every driver with loads
was annotated and no cell was left unlinked:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - func, SS
     - -225.9
     - -67.2
     - -74.5
     - -2.0
   * - func, FF
     - -41.4
     - -1.2
     - -151.2
     - -25.2
   * - func, TT
     - -93.1
     - -6.1
     - -129.1
     - -9.8
   * - shift, SS
     - +5,872.5
     - 0
     - -74.5
     - -2.0
   * - shift, FF
     - +6,492.8
     - 0
     - -151.2
     - -25.2

At SS the setup figure equals sign-off's, which times the partitions by their Liberty views
(-225.9 ps). At FF and TT flat setup reads 37 and 51 ps worse than there (-4.3 and -41.9), and
hold at FF 8 ps worse (-143.1), so the views hide part of the misses. The script fails every run, as it must with these
misses, and ``make`` now keeps its table when it does. The per-port table compares the delay
that each partition port sees outside the partition with the port's budget in version 1
(``constraints/idf_core_budget_v1.sdc``). Its largest overdrafts at SS, of 112 rows:

.. code-block:: text

   instance port            dir     budget   setup    hold  outside  margin
   u_core2  tile_in_ready   output     430   -78.5   150.6    736.3  -306.3
   u_core2  cand_ready      output     430    20.9   309.6    660.7  -230.7
   u_core1  scan_in         input      660  -220.0   220.2    883.4  -223.4
   u_core3  cfg_addr        input      460  -147.7   469.3    646.1  -186.1
   u_core0  cand_ready      output     430    78.3   274.1    602.9  -172.9
   u_core1  cfg_addr        input      460  -163.5   599.5    620.4  -160.4

The ready outputs of the tile and candidate ports run to relays across the band, the
configuration inputs of the east slots come from the router in the west region, and the scan
inputs cross the die from the south pins. This is the first half of the rebudget table; the
second half needs a top whose margin clocks are right.
