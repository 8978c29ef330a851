Ninth pass: the top's whole sign-off run, the repair with nothing held, the register tree's root delay
=======================================================================================================

This pass ran the top's whole sign-off on top-17's final database, found that the repair after
global routing no longer needs to hold the nets across the macros, and moved the top's register
tree later so that the north partitions' clock pins can be fed in time. Top-20 and top-21 take
top-17's placement through the new stages.

The top's whole sign-off run on top-17
--------------------------------------

``signoff run signoff/idf_top.toml -D top_build=<top-17's folder> --record`` on the final
database and GDS of top-17's second ECO (the one that the eighth pass describes), beside the
global route runs of top-20 and top-21 and two repair trials: 2 h 22 min, its own process up to 33.6 GB while the layout checks
read the design. It writes the top's figures to ``runs/signoff.csv``. Its lines, the pending
reasons cut off:

.. code-block:: text

   PASS  lock, design, bench, equiv, structure, crossings, placement, coverage, gatesim, rtl,
         grid, mutants, power, macros, parasitics, corners, exceptions, constrained, sdc, ir, lvs,
         routing (8073 s), goals
   N/A   frozen, rebuilt, antenna, faults, record (17 figures written)
   OPEN  size         59913 cells (at most 45000), buffers and ties aside; 30000 planned
   OPEN  electrical   slew/func/SS: 565 pins over; worst wire51009/A 0.6402 ns (at most 0.32)
                      (TT 381 pins, FF 420 pins; shift alike)
   OPEN  slack        setup/func/SS: -0.048481 ns, g_slot[3].u_tile_in_repeater.in_data[90] to
                      out_data[90]; 64 of 29861 endpoints miss, by 1.059 ns in all
                      output_setup/func/SS: -0.015498 ns, u_core0/scan_out[11] to scan_out[11]
                      hold/func/FF and hold/shift/FF: -0.024227 ns, u_core2/tile_out_data[90] to
                      g_slot[2].u_tile_out_repeater.spare_data[90]; 164 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.057089 ns (at most 0.0463), 21 of 675 port registers
                      port_skew/func/TT/clk: 0.048974 ns, 11 registers
                      slew/func/TT: 80.994 ps (at most 60), slot_cfg_valid[2]/CLK; 1 of 12661 pins
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row idf_top:drc: remove the row
         note: the deck ran on 692 of the die's 3456 windows; --seed draws others
         note: 874483 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       idf_core: build/signoff/idf_core/report.json says OPEN
   SIGNOFF FAIL idf_top (not signed off): 23 passed; failed: drc; open: size, slack, clocks,
         electrical, levels

The DRC's judged items all passed on the 692 windows that it drew, and it failed only on its
stale pending row, which is now removed. The figures repeat those of the groups run in the
eighth pass.

Repair after global routing with nothing held (b28b754)
-------------------------------------------------------

Sign-off's worst slew pins lie on nets that cross the partitions. On top-17's final database
(read with a diagnostic script outside the flow), the net into ``wire51009/A`` runs 320 um for a
straight distance of 190 um, 69 um of it on M2 and 65 um on M3; of 75 nets whose pins lie above
and below a partition, 31 run round it rather than over it on M7, and 38 nets at each of u_core0
and u_core2 span it side to side, which the abstract lets them pass only round it. The repair on the global routes had held
every net whose pins span a macro, and the cells and nets on them (7,042, 15,655 and 17,653 in
top-17), because the incremental route of such nets had stopped earlier runs on GRT-0183.

On a copy of top-17's saved global routes, the repair stage was run again in a session of its
own with nothing held (worktree trial, not a build folder):

.. list-table::
   :header-rows: 1

   * - Repair on top-17's global routes
     - Slew repair
     - Setup at SS after (ps)
     - Setup TNS (ps)
     - Hold at FF after (ps)
   * - nets across macros held (top-17's stage)
     - (held nets left out)
     - -53.2
     - -521
     - -8.8
   * - nothing held
     - 1,222 misses, 1,696 buffers on 1,077 nets
     - -25.5
     - -98.5
     - +4.5
   * - nothing held, the resizer's default setup sequence
     - the same
     - -25.5
     - -101.3
     - +4.5

No GRT-0183 came in either trial. In top-19 it had stopped a repair in the session of the
first route, whose router runs resistance-aware; the repair stage reads the routes in a session
of its own, whose router does not. After the repair's end_incremental, 20 pins were still over
the slew limit on the new routes (worst 408.9 ps). The shorter setup sequence stays, since the
default one gained nothing.

The register tree's root delay (adaa085)
----------------------------------------

The north partitions' clock pins lie about 500 um from the clock port at the south edge. On
top-18's tree stage a branch of BUFx12 stages from the port buffer reached them at 365.3 and
387.9 ps at the earliest, against a target of 235.5 ps (register mean 632.1 ps less the
partition's insertion of 350.0 to 443.3 ps), so their registers were clocked 130 to 150 ps after
the top's, and u_core0's scan output port was the worst flow path after the tree. The port budgets
count from the registers' mean arrival, so the register tree can start later instead. The tree
stage now puts delay buffers between the port buffer and the register tree's root until the
latest partition pin's earliest arrival is within 10 ps of the target, and the south partitions
and the margin trees branch from the end of that delay.

First version, all branches from the port buffer (top-21's first tree stage): 6 delay buffers
took the mean from 632.1 to 774.0 ps, the target to 377.3 ps, and the four pins were estimated
at 373.2, 384.9, 387.8 and 365.6 ps. After the tree's repair, setup read -79.6 ps at SS. The
worst path was slot 3's far relay, whose spare data register stands on slot 2's margin tree (24
BUFx12 stages from the port buffer) and whose output register on the register tree: at FF the
first arrived at 427.5 ps and the second at 549.7 ps, because the branch's delay is nearly all
cell and the register tree's path runs more through wire. The hold repair met the 58 ps hold
miss with four HB2 cells, which cost 270 ps at SS.

Second version, committed: the south partitions and the margins branch from the end of the root
delay, so they share it with the registers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Partition pins estimated (ps)
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
   * - top-18 (ee5ed55)
     - 365.3, 387.9, 236.5, 243.3 (target 235.5)
     - -32.7
     - -669
     - +8.3
     - 106,408
   * - top-21 (adaa085)
     - 373.2, 384.9, 378.2, 382.8 (target 377.3)
     - -20.2
     - -355
     - +8.3
     - 106,220

The margins are estimated at 774.3, 774.2, 759.4 and 763.9 ps against the mean of 774.0 ps.

Top-20 and top-21 on global routing
-----------------------------------

Top-20 is top-18 (top-17's placement, the tree of ee5ed55) with the repair of b28b754. After the
repair on its global routes: setup -52.6 ps at SS (slot_cfg_addr[4] into u_core3), TNS -348
ps, hold -1.0 ps at FF; 1,257 slew misses took 1,724 buffers on 1,123 nets. It is not routed
further, since top-21 has both changes.

Top-21 (top-17's placement, the tree of adaa085, the repair of b28b754) read -68.4 ps of setup at
SS (TNS -5,306 ps) and -3.9 ps of hold at FF on its first global routes, before any repair. Its
repair found 1,250 slew misses and put 1,719 buffers on 1,122 nets, and ended at -6.2 ps of setup
at SS, but the routes that the end of the incremental route then laid read -69.6 ps (TNS -358
ps): the partition configuration net into ``u_core3/cfg_addr[4]``, 34 fF, reached its pin at 341
ps of slew. The end of the incremental route reroutes each changed net against the whole
congestion map, which the resizer's own updates do not. The stage now repairs a second time on
those routes (676cdbf); run again from the saved first routes:

.. list-table::
   :header-rows: 1

   * - Top-21 on global routing
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - Pins over the slew limit
   * - first routes, before repair
     - -68.4
     - -5,306
     - -3.9
     - 106,790
     - (1,250 found by the repair)
   * - after the first round
     - -69.6
     - -358
     - +0.8
     - 108,560
     - 100 found by the second round
   * - after the second round
     - -22.4
     - -67
     - +4.5
     - 108,691
     - 4 (worst 366.7 ps)

The second round put 87 buffers on 100 nets and ended setup at +11.4 ps before its own end of
the incremental route. No GRT-0183 came, and the router reported no overflow. The worst paths
after it run from bank 0's write data registers to bank 7 (-22.4 and -13.4 ps) and from
``slot_cfg_data[16]`` into a partition (-10.6 ps). Its detailed route was started at 12 threads
with no other run beside it but a short database query (peak 33.7 GB):

.. code-block:: text

   iteration   0       1       2      3      4      5    6    7    8    9
   violations  52,739  12,402  9,981  1,725  1,081  938  850  818  745  741

Top-17 had reached 316 after its third iteration and 0 after its seventh. After its tenth
iteration top-21 still had 741 (M3 shorts 109, M2 59, M4 50, M5 36, spacing 75 over M1 to M6),
falling by 4 in the last one, so the route was stopped there for the pass's end; it wrote no
database and no marker report, and where the markers lie has not been read. The first route and
the repaired global routes are saved. Candidates, none checked: the buffers that the repair now
puts on the nets across the partitions standing in the 10.4 um channels between the slots, and the
branches that now start together at the end of the root delay beside the clock port.
