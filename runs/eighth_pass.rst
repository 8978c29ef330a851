Eighth pass: top-17 routed and timed on sign-off's extraction
==============================================================

Top-17 (the top RTL of eb8f02e, the floorplan of 7959402, top-16's placement and the clock tree
of 17ea2c4, with core-9's views from its clock tree database) was routed this pass with the
machine to itself, then taken through the ECO, the final stage and the GDS, and timed by
sign-off. It is the first top routed since top-12, and the first with the margin clock trees,
the dispatch register stage, the eleventh top chain and a data register of the inbound relay
for each slot.

Detailed route
--------------

``make TOP=... 5_3_route.odb NUM_THREADS=6 ROUTE_THREADS=12`` started from the saved global
routes. The route ended with 0 violations after 2 h 05 min at 12 threads (33.8 GB peak):

.. code-block:: text

   iteration   0       1      2     3    4   5   6   stubborn
   violations  45,250  8,432  6,506 316  16  1   1   0

The first iteration took 42 minutes against 1 h 12 min for top-16's at 6 threads, so twice the
threads gave 1.7 times the speed. Wire is 1,890 mm with 994,928 vias, 44% of it on M2 and M3.

.. figure:: idf_top_routed.png

   Top-17 after the final stage (picture written by the final stage's reports).

ECO on the partition's own views (commit 7a18e9f)
-------------------------------------------------

The ECO stage reads sign-off's extraction of the routed database. Run first with the frozen
clock-tree views of core-9 that the earlier stages had read, it left -63.9 ps in the flow's
setup report and sign-off read -55.1 ps on the final views. The ECO and final stages now read
the partition's own views (``TOP_ECO_CORE_DIR``, the partition's build folder by default), as
sign-off does, and the ECO was repeated on a copy of the routed database:

.. list-table::
   :header-rows: 1

   * - ECO read
     - Setup at SS before / after (ps)
     - Hold at FF before / after (ps)
     - Swaps
     - Sign-off setup at SS (ps)
     - Sign-off hold at FF (ps)
   * - clock-tree views
     - -87.4 / -63.9 (TNS -6.3 / -1.5 ns)
     - -27.1 / -16.2
     - 626
     - -55.1 (64 endpoints)
     - -24.1 (164 endpoints)
   * - final views
     - -80.2 / -48.5 (TNS -3.0 / -1.1 ns)
     - -17.7 / -24.2
     - 658
     - -48.5 (64 endpoints)
     - -24.2 (164 endpoints)

In both, 331 of 350 drivers of the 912 pins over the slew limit went to SLVT. The second is
kept, and its database is the one described below. On it the flow's first setup path is slot 0's
scan output port, which only the flow's SDC times in the functional mode.

Sign-off checks
---------------

The whole run takes about five hours and the DRC alone about four, more than was left of this
pass after the route, so sign-off was run by groups (``--only``), each with its own output
folder, on the final database and GDS of each ECO. None of these runs is a sign-off record.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        32 of 36 items passed
         fail setup/func/SS: -0.048481 ns, g_slot[3].u_tile_in_repeater.in_data[90] to out_data[90]; 64 of 29861 endpoints miss, by 1.059 ns in all
         fail output_setup/func/SS: -0.015498 ns, u_core0/scan_out[11] to scan_out[11]; 3 of 192 endpoints miss
         fail hold/func/FF: -0.024227 ns, u_core2/tile_out_data[90] to g_slot[2].u_tile_out_repeater.spare_data[90]; 164 of 29861 endpoints miss, by 1.583 ns in all
         fail hold/shift/FF: (the same)
   OPEN  clocks       6 of 10 items passed
         fail port_skew/func/SS/clk: 0.057089 ns (at most 0.0463), g_slot[3].g_far.u_tile_out_relay.spare_data[26] at 0.7038, mean 0.6467; 21 of 675 port registers over
         fail port_skew/func/TT/clk: 0.048974 ns; 11 of 675 port registers over
         fail slew/func/TT: 80.994 ps (at most 60), slot_cfg_valid[2]/CLK; 1 of 12661 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 565 pins over; worst wire51009/A 0.6402 ns (at most 0.32)
         fail slew/func/TT: 381 pins over; fail slew/func/FF: 420 pins over (both modes alike)
   PASS  constrained, sdc, exceptions

On the first ECO's final database and GDS:

.. code-block:: text

   PASS  placement, grid, macros, power, ir; antenna N/A (the kit has no antenna rules)
   PASS  routing (every item; the run failed only on its stale pending row, now removed), 6805 s
   figures: die_area_um2=3.3913e+05 core_area_um2=3.3657e+05 wire_length_um=1.8899e+06 power_mw=376.33
   PASS  equiv, structure, crossings, rtl; frozen N/A
   OPEN  size         59913 cells (at most 45000), buffers and ties aside

The first LVS group was ended by the kernel for memory (its process at 23.4 GB beside the other
groups and two global routes). Run again on the second ECO's GDS with more room, it passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1477 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
         note: traced to their pins, and not checked inside: idf_core

Its process reached 24.5 GB. The function group on the second ECO's netlists passed too
(``--only function``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        13 of 13 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  gatesim      20 of 20 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 613 s

In the project group lock passed and levels is open (core-9's run is OPEN), while goals and
record stopped with errors because a partial run measures no bench figures, so they need the
whole run.

DRC was started on the second ECO's GDS in the last hour of this pass and ended with it. In its
first 30 of 692 windows (about 20 minutes) the deck's result files held these markers, counted
from the window databases; which of them the check judges is only known from its verdict:

.. code-block:: text

   20235 V7.M8.AUX.2    13096 V5.M6.AUX.2    10024 V4.M5.AUX.2     6803 V6.M7.AUX.2
    4983 V2.M3.AUX.2     2438 M4.S.5          1757 LIG.S.4-5        375 V1.S.4
     278 M5.S.5            98 GCUT.AUX.1        46 M4.S.3            44 M4.S.4

The via rules under the grid's straps are those that top-12's first window showed, which the
check noted there and did not judge.

Against top-12, setup at SS went from -225.9 to -48.5 ps, hold at FF from -143.1 to -24.2 ps,
the slew misses from 933 to 565 pins at SS, and the reset synchroniser's port register and the
clock slew of the gather's return registers are off the clocks list. Setup passes at TT and FF.

What is left
------------

Setup. The worst paths run from slot 3's inbound data register, which stands in the south margin
of slot 2 on that margin's tree, to slot 3's tile repeater, 350 um east. The launch clock arrives
at 701 ps and the capture clock at 451 ps, so the path loses 250 ps to skew. Clock arrivals at SS
on sign-off's extraction, read with a diagnostic script outside the flow, against what the tree
stage had costed:

.. list-table::
   :header-rows: 1

   * - Clock point
     - Tree stage estimate (ps)
     - Sign-off's extraction, SS (ps)
   * - register mean
     - 632.1
     - 646.7
   * - clkbuf_0_clk, clkbuf_1_0_0_clk (taps)
     - 210, 249
     - 288.7, 342.5
   * - slot 3's margin (13 buffers from the port buffer)
     - 618.6
     - 451
   * - slot 2's margin (5 buffers from clkbuf_1_0_0_clk)
     - 634.6
     - 701
   * - u_core0, u_core1, u_core2, u_core3 clock pins (target 235.5)
     - 338.1, 422.0, 247.4, 230.0
     - 407.2, 381.4, 210.4, 206.1

Two things were wrong in the tree stage's branch model. The upper buffers of the register tree
arrive 80 to 93 ps later than the tree stage read, because the repair after the tree buffers the
long root net from the port buffer (``wire52041`` alone adds 140 ps). And a branch stage took 27
ps plus about 0.0042 ps for each um squared of its segment, not 30 ps a buffer and 0.4 ps a um:
slot 3's 13 stages of 21 um took 26.9 ps each, and u_core1's 6 stages of 88 um 57 ps each.

Hold. The 164 misses at FF are the slot 2 margin's registers that capture partition 2's tile
outputs through one AO21 gate, 24 ps short. Partition 2's clock pin is early (210 ps at SS
against 235.5) and slot 2's margin late, which is the same model error. The Vt-only ECO cannot
add delay to such a path.

Slew. Of the 565 pins over the limit at SS, 322 lie on nets whose pins stand on both sides of a
macro (a diagnostic script over the final database), which the repair after global routing holds
because the incremental router cannot route round a macro (third pass). The other 243 have not
been sorted yet. The worst are two ``wire`` buffers' inputs at 640 and 623 ps.

Flat timing
-----------

``scripts/flat_timing.tcl`` ran on sign-off's extraction of both levels (top-17 after the second
ECO, core-9), the four partition copies by ``read_spef -path``, in each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -236.5
     - -6,985
     - +0.5
     - 0
   * - func, FF
     - +73.9
     - 0
     - -32.6
     - -3,220
   * - func, TT
     - -56.0
     - -98.9
     - -16.5
     - -38.4
   * - shift, SS / FF / TT
     - +5,798 / +6,476 / +6,242
     - 0
     - +0.5 / -32.6 / -16.5
     - 0 / -3,218 / -38.4

All six runs fail on these misses, as the script must. Flat setup at SS reads 188 ps worse than
sign-off on the partition views. Its worst path runs from the top's ``slot_cfg_data`` register to
``u_core1``'s configuration register, where the flat timer puts 690 ps of wire between the top's
last buffer (``wire53765``, 94 fF) and the partition's first hold buffer behind its pin. That net
(``net53764``) feeds ``cfg_data[2]`` of both ``u_core1`` and ``u_core2``, and sign-off's extraction
gives it 91 fF and 111 resistor segments of 9.7 kOhm summed. It spans a macro, so the repair after
global routing held it. The partition's views give each input's setup and hold as a scalar, with
no input slew index, so the hierarchical check cannot see what a slow edge at the pin costs the
partition's first gates, and the flat check does. The partition registers arrive at 791 ps (``u_core0``) and 766 ps (``u_core1``)
at SS against the top's mean of 647 ps, again the branch model. The port table against budget
version 1 is in ``build/flat/func/slow/ports.txt``, for example:

.. code-block:: text

   instance port                 dir      budget     setup      hold   outside    margin  worst bit
   u_core1  cfg_data             input       460    -236.5     404.9     666.9    -206.9  cfg_data[2]
   u_core1  tile_in_ready        output      430      46.5     482.7     629.8    -199.8  tile_in_ready
   u_core0  tile_in_ready        output      430      83.3     402.5     591.3    -161.3  tile_in_ready
   u_core2  cfg_data             input       460      60.0     410.2     607.0    -147.0  cfg_data[23]

Own checks
----------

On top-17's final database (second ECO), by ``make`` of the top's report targets with
``TOP`` set to its folder:

.. code-block:: text

   check_floorplan: all passed (0 routed shapes on M1-M5 in the keep-out over 84,279 nets)
   PASS scan_chains: 11 chains of at least 11, longest 1151 of at most 1200
   PASS scan_stitched: 12661 of 12661 scan flops on a chain

The scan shift simulation through all 59 chains (1,303 shift cycles) and the four-state reset
check (5 control outputs) passed on the netlists of both ECOs (``scan_shift_sim: PASS``,
``reset_xcheck: PASS``). The clock report on sign-off's extraction of the second (``scripts/clock_report.tcl`` with its SPEF)
passes at each corner:

.. code-block:: text

   sinks        count    min_ps   mean_ps    max_ps spread_ps  latest pin
   register     12661     352.1     495.6     544.9     192.8  g_slot[3].g_far.u_tile_out_relay.spare_data[102]$_DFF_P_/CLK
   sram            12     499.4     512.4     528.3      29.0  u_band.g_bank[7].u_bank.u_macro/clk
   partition        4     147.4     220.3     303.0     155.6  u_core0/clk
   cells        80972   55991   23700    1281       0  SLVT 1.6% (at most 25.0%)

These are the TT figures. The partition pins spread over 156 ps, the north ones late.

Partition fanout trial
----------------------

Core-9's electrical miss is one scan enable net of 71 loads driven by a BUFx10 within 14 um. The
global route estimate put its slew at 147 ps, and sign-off's extraction of the routed net at
326 ps at FF, with 107 ps of wire delay to the far pins. A trial with ``set_max_fanout 32`` in
the partition's flow SDC split every such net at placement (504 more cells), and the placed
setup slack fell from -7.6 ps (TNS -0.3 ns) to -61.2 ps (TNS -28.0 ns) on the mapper's high
divider. It was stopped at the clock tree and is not taken.

Top-18
------

The tree stage now models a branch stage as 27 ps plus 0.0042 ps for each um squared of its
segment, and starts branches at the port buffer wherever a clear run allows (commit ee5ed55).
Top-18 is top-17's placement with that tree. Every branch now starts at the port buffer:

.. code-block:: text

   Clock pin u_core0/clk: 6 buffers from clkbuf_port (30.8 ps), estimate 365.3 ps
   Clock pin u_core1/clk: 6 buffers from clkbuf_port (30.8 ps), estimate 387.9 ps
   Clock pin u_core2/clk: 7 buffers from clkbuf_port (30.8 ps), estimate 236.5 ps
   Clock pin u_core3/clk: 7 buffers from clkbuf_port (30.8 ps), estimate 243.3 ps
   Margin tile_slot0: 666 registers on 28 leaves and 5 mid buffers, 14 branch buffers from clkbuf_port (30.8 ps), estimate 631.5 ps against 632.1
   Margin tile_slot3: 537 registers on 23 leaves and 4 mid buffers, 18 branch buffers from clkbuf_port (30.8 ps), estimate 623.8 ps against 632.1

The two north partitions cannot be reached by their target of 235.5 ps. A chain of BUFx12 over
their 500 um or so takes at least 335 to 357 ps in the new model, whatever its stage count, so
their registers will still see the clock 100 to 150 ps after the top's. A stronger or wider
branch (larger buffers, upper layers only) or a later register mean is the next step there.
After the tree stage's repair top-18 reads -32.7 ps of setup (TNS -669 ps) and +8.3 ps of hold at
FF, against -58.2 ps (TNS -466 ps) and +8.3 ps for top-17. On its global routes before repair it
read -59.0 ps (TNS -4,216 ps) and -1.8 ps of hold at FF, against -53.2 ps (TNS -4,605 ps) and
-25.4 ps for top-17, with no overflow. The session then stopped on a Tcl error, because the
stage's script was edited for the next run while it ran and OpenROAD reads a script as it goes,
so top-18 has no saved global routes. Its summary before repair had been written.

Top-19: slew repair on the first global routes
----------------------------------------------

Top-19 is top-18's tree with a trial global route stage that, after the first route, repairs
slew on the routes' parasitics and then routes the whole top again, so that the nets across the
macros get buffers without the incremental route. The first route repeated top-18's exactly
(-59.0 ps, hold -1.8 ps at FF), which shows the stage repeats at a fixed thread count. The repair
then stopped before its first move:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     83473
   [ERROR GRT-0183] Net net53869: heap underflow during 3D maze routing.

With routes in place the resizer hands each changed net to the incremental router, which is
where GRT-0183 comes from, so the trial did not avoid it. The change was not committed. A repair
in a session without routes, told which nets the first route found too slow, is the next way to
try it.
