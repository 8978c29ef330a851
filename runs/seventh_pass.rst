Seventh pass: the rebuild, per-slot inbound data registers, core-9 and top-16
=============================================================================

The build folder of the sixth pass was gone at the start of this pass, with top-15's global
routes and core-8's views, so both levels were built again by make from synthesis. Core-9 has
the RTL of core-8 and the flow of b968ab6 (the slew repair with ``test_mode``'s case lifted and a
25% slew margin at global routing). Its placement and clock tree came out as in the sixth pass to
the tenth of a picosecond (-7.6 ps placed, +1.7 ps setup and +6.9 ps hold at FF after the tree),
so the flow repeats at a fixed thread count on this machine too.

Inbound relay data registers (commits eb8f02e and 7959402)
----------------------------------------------------------

On top-15's global routes the worst paths ran from the shared inbound relay's one data register,
held in the strip between the first two bank pairs, to the tile repeaters of the east slots:

.. code-block:: text

   -98.4  g_slot[0].u_tile_in_repeater.in_data*  -> g_slot[1].u_tile_in_repeater.*
   -89.2  g_slot[0].u_tile_in_repeater.in_data*  -> g_slot[3].u_tile_in_repeater.*

That way is about 520 um, most of it in the margins around slot 0 and slot 2, where repair can
place buffers. The relay now keeps a data register for each slot as well as a valid register. A
slot's data register loads whenever its valid is clear or its repeater takes the beat, so its
enable depends on that slot alone, and it holds what the shared register held whenever its valid
is set. The registers of slots 0 and 2 stay in the middle strip, and those of slots 1 and 3 stand
in the north and south margins of slots 0 and 2, west of their tile regions, which splits the way
to the east slots into about 220 um and 240 to 350 um.

The bench passes its ten runs at 128.88 candidates per kcycle as before, mutants read 26 of 30
(control 18 of 20) and coverage 99.55% of lines and 98.72% of branches (``signoff run
signoff/idf_top.toml --only design,bench`` and ``--only mutants,coverage``). Synthesis of the top
gives 67,519 cells and 12,661 flops (387 more), 1,151 on each of its 11 chains.

The first global placement with the new regions stopped:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:          583.929 um^2
   [INFO GPL-0019] Utilization:                   109.340 %
   [ERROR GPL-0301] Utilization 109.340 % exceeds 100%.

Global placement subtracts the area of every fixed cell of the die (12,327 taps and 3,504 end
caps) from each region's own area, so a 38 x 17 um strip read as full. The regions now span the
margin from the west slot's west edge to its tile region, 76 x 17 um.

Core-9
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - placed
     - -7.6
     - -292
     -
   * - clock tree, after repair
     - +1.7
     - 0
     - +6.9
   * - global route, after repair
     - -31.1
     - -530
     - +2.4
   * - routed, sign-off's extraction
     - -3.0
     - -3.9
     - +4.3
   * - after the ECO (28 Vt swaps)
     - +6.2
     - 0
     - +5.0

The global route has no overflow, and the detailed route ends with 0 violations after 1 h 25 min
at 8 threads (31.6 GB peak). The ECO moved one clock buffer and one slew driver to a faster
flavour and three cells to RVT for hold.

The own checks on core-9's final database all pass (``make`` of the partition's report targets,
clock reports on sign-off's extraction):

.. code-block:: text

   register     14110     253.4     297.4     314.2      60.7  active_config[455]$_SDFFE_PN0P_/CLK
   cells       111868   85975   15448   10445       0  SLVT 9.3% (at most 25.0%)
   PASS scan_chains: 12 chains of at least 12, longest 1176 of at most 1200
   check_floorplan: all passed
   scan_shift_sim: 12 chains, 1303 shift cycles, seed 1
   scan_shift_sim: PASS
   reset_xcheck: idf_core netlist, 7 control outputs, reset rst_n active low for 8 cycles, 64 cycles checked, memories fakeram_256x64
   reset_xcheck: PASS

The first line is the register clock latency at TT (mean 297.4 ps, spread 60.7 ps).

Core-9's first sign-off run failed bench and coverage on two runs that the partition's bench
list (``designs/idf_core.json``) still named after the bench had folded them into others
(``lengths`` and ``reset_random``), so it was stopped, and the list now holds the top bench's ten
runs (66eff65). The next two runs shared the machine with top-16's detailed route (31 GB), and a
memory guard ended each of them when less than 2.5 GB and then 1 GB were left. With the detailed
route stopped, ``signoff run signoff/idf_core.toml --record`` ran through in 37 minutes:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 381 s
         fail slew/func/FF: 11 pins over; worst u_mapper.u_divide_high.divisor[8]$_DFFE_PP_/SE 0.3262 ns (at most 0.32)
         fail slew/shift/FF: 11 pins over; worst u_mapper.u_divide_high.divisor[8]$_DFFE_PP_/SE 0.3262 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 391 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  clocks       10 of 10 items passed, 1979 s
   SIGNOFF OPEN idf_core (not signed off): 25 passed; open: size, electrical

Setup slack is +6.2 ps and hold slack +1.3 ps over the corners, at 57.7 mW (``runs/signoff.csv``).
The reset bypass net that core-8 drove at 541 ps is no longer over the limit, so lifting
``test_mode``'s case for the slew repair worked. What is left is one scan enable net of the
mapper's high divider, 6 ps over at FF in both modes, which the repairs left and the Vt-only ECO
cannot split.

Top-16
------

Top-16 has the RTL of eb8f02e, the floorplan of 7959402, the flow of b968ab6 and core-9's views
written from its clock tree database (``abstract.tcl`` with ``SOURCE_ODB`` on ``5_cts.odb``, one
corner a session), kept apart from the partition's build folder so that the routed partition's
views do not start the top again.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-15
     - top-16
   * - placed
     - -22.5 (TNS -89)
     - -39.9 (TNS -606)
   * - clock tree, after repair
     - -123.9, hold +9.0 FF
     - -48.5 (TNS -766), hold +8.5 FF
   * - global route, before repair
     - -135.4
     - -71.3 (TNS -6,975), hold -3.8 FF
   * - global route, after repair
     - -98.4 (TNS -4,302), hold -13.8 FF
     - -54.6 (TNS -1,166), hold -11.2 FF

.. figure:: idf_top16_place.png

   Top-16 placed (picture written by the placement stage's reports): the new regions of the
   east slots' inbound data registers lie in the north and south margins of slots 0 and 2, west
   of those slots' tile regions.

Both global routes have no overflow, and top-16's repair ran through without a stop (7,050 nets
across the macros and the 15,679 cells on them held). The placement is worse than top-15's
because slot 0's outbound tile data now meets the new region above slot 0, which keeps the
repair's buffers out of the margin on its way to the router (-39.9 ps, intake register of the
outbound router), but from the clock tree on every stage reads better. The worst paths on the
global routes after repair:

.. code-block:: text

   -54.6  g_slot[3].u_tile_in_repeater.in_data[43] -> g_slot[3].u_tile_in_repeater.out_data[43]
   -47.4  u_band.g_bank[0].u_bank.u_macro           -> u_band.u_gather.return_data[272]
   -11.2  u_band.g_bank[0].u_bank.write_data[138]   -> u_band.g_bank[0].u_bank.u_macro

The first is slot 3's new data register, and it is a clock skew: the register's clock
arrives at 734 ps and that of slot 3's tile repeaters at 466 ps (early, with the 5% derate),
while its data path takes 657 ps. Clock arrivals at
SS on the global routes, read from ``5_2_grt.odb`` with a diagnostic script outside the flow:

.. list-table::
   :header-rows: 1

   * - Registers
     - Median arrival (ps)
     - Tree estimate at the clock tree stage (ps)
   * - all 12,661
     - 687
     - mean 662
   * - tile margins of slots 0 and 2
     - 620, 630
     - 659, 662
   * - tile margins of slots 1 and 3
     - 529, 527
     - 676, 649
   * - relays_in1, relays_in3 (register tree)
     - 691, 742
     -

The margin trees of the east slots run 722 um and more from the clock port's buffer through 9
and 14 branch buffers, which the tree stage costs at 30 ps a buffer and 0.4 ps a um. On the global
routes they come out about 150 ps earlier than that, and the west margins about 35 ps earlier. The
new data registers hang on the register tree and are not on the margin trees of the margins they
stand in. The next top run should put them on those margin trees. Whether the branch costs are
wrong for sign-off's extraction too is to be read on the routed database before they are
changed, since in top-12 sign-off's extraction read the top's insertion delay at about 800 ps
where the flow's read 484.

The second path is a bank's read data into the gather's return registers through an AO221x1 at
296 ps of slew, a cell on a net across a macro that the repair holds. The third is the writer's
one write data register, which feeds all eight banks (synthesis names it after bank 0's port).

Top-16's detailed route was started at 6 threads from the repaired global routes. Its first pass
took 1 h 12 min and left 44,528 violations (31.3 GB peak), most of them end-of-line keep-outs
on M2 and shorts on M2 and M6:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1978      0    472      0    339      0     40      0    177      0     13
   Metal Spacing      163    721      0   2774      0    567      0    235      0    552      0     49
   Short                0   3305     97    917     26    642    106    543    324   3252    100    183
   eolKeepOut           0  10389      0   1524      0   1588      0    270      0    755      0     39

Its second pass went at about 10% in 10 minutes, so the route could not end within the
stage's 3 h limit nor before this pass had to close, and it was stopped to give core-9's
sign-off the machine. Its global routes are kept. Detailed routing now takes its own thread
count (``ROUTE_THREADS``) and a 6 h limit (a1c6979), so that the top's route can run with the
machine to itself at more threads.

Top-17: the data registers on the margin trees (commit 17ea2c4)
---------------------------------------------------------------

Top-17 is top-16's placement (its stage files copied, so make reran only the two scan stages,
which wrote the same databases) with the clock tree of 17ea2c4, which puts the east slots'
inbound data registers on the margin trees of slots 0 and 2 (666 registers on each of those
trees). It was taken through its global route and repair while core-9's sign-off ran:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-16
     - top-17
   * - clock tree, after repair
     - -48.5 (TNS -766), hold +8.5 FF
     - -58.2 (TNS -466), hold +8.3 FF
   * - global route, before repair
     - -71.3 (TNS -6,975), hold -3.8 FF
     - -53.2 (TNS -4,605), hold -25.4 FF
   * - global route, after repair
     - -54.6 (TNS -1,166), hold -11.2 FF
     - -53.2 (TNS -521), hold -8.8 FF

Slot 3's data register is no longer among the worst paths. What is left on top are the banks'
read data into the gather's return registers (-53.2 ps, from bank 1) and the write data register
into bank 0 for hold, both on nets across the macros that the repair holds. Top-17 has no
overflow and is the one to route next, with the machine to itself.
