# Inverse-depth filter engine

The engine refines the semi-dense inverse-depth map of a keyframe against new frames from four
1280 x 800 tracking cameras at 90 frames per second, on one 1.08 GHz clock in ASAP7. The top level
`idf_top` selects high-gradient keyframe pixels, holds a 48-row band of the new frame in eight
256x256 banks, and gathers words from them for four copies of the hardened partition `idf_core`
(`u_core0` to `u_core3`). Each partition maps a candidate's inverse-depth interval to an epipolar
segment, searches it in three lanes (`LANES`), and fuses the match into the pixel's Gaussian estimate, which
moves in 64 x 16-pixel tiles over the DMA fabric. `doc/spec.rst` is the specification and
`doc/interface.rst` the port-level description.

![Routed top idf_top, run top-17](runs/idf_top_routed.png)

## Status

Figures come from the runs named in the table (records in `runs/`). Core-9 has the partition RTL
of c679190 and the flow of b968ab6. Top-17 has the top RTL of eb8f02e (a data register of the
inbound relay for each slot), the floorplan of 7959402, top-16's placement with the flow of
b968ab6, the clock tree of 17ea2c4, core-9's views written from its clock tree database for the
stages up to the route, and core-9's own views for its ECO (7a18e9f) and sign-off. Top-21 has
top-17's RTL, floorplan and placement, the clock tree of adaa085 and the repair after global
routing of 676cdbf (`runs/ninth_pass.rst`). Older runs: core-8, top-12 (top RTL c9f0695, core-6's
views, flow 5da38ae), top-15 to top-20, with the commits that `runs/third_pass.rst` to
`runs/ninth_pass.rst` name. The RTL of both levels is
complete at full size, and the testbench passes its ten runs against the reference model at
128.88 candidates per kcycle (171.8 scaled to four lanes, against 170).

The partition is scan-stitched, clock-tree-built, routed with no router violations, mended by the
Vt-only ECO on sign-off's extraction (core-9: -3.0 ps before, +6.2 ps after), and written to a GDS
with its LEF and its Liberty views (one corner a session, on sign-off's extraction). Core-9's
`signoff` run is SIGNOFF OPEN with 25 checks passing (setup +6.2 ps, hold +1.3 ps, DRC, LVS,
clocks and the rest). Size is open (95,344 cells against 78,000), and so is electrical, on one
scan enable net of 11 pins at 326 ps of slew at FF against 320. Core-9's own checks pass.

Top-17 is routed with no router violations (2 h 05 min at 12 threads, 33.8 GB), mended by the
Vt-only ECO on sign-off's extraction and written to a GDS. The top's whole `signoff` run on it
(22818f5) is SIGNOFF FAIL only because a pending row for DRC was stale: the DRC's judged items
passed on the 692 windows of 3,456 that it drew, and the row is now removed. 23 checks pass
(placement, grid, macros, routing, power, IR, LVS, equivalence, structure, crossings, RTL match,
parasitics, corners, SDC, constraints, exceptions, goals and the function checks on top-17's
netlists), and size, slack, clocks, electrical and levels are open. On sign-off's extraction it
misses setup by 48.5 ps at SS (64 endpoints, TNS -1.06 ns) and hold by 24.2 ps at FF (164
endpoints), 565 pins are over the slew limit at SS, 21 port registers are up to 57 ps from the
mean clock arrival at SS, and one clock pin has 81 ps of slew at TT. Setup passes at TT and FF.

Two flow changes follow from it and from top-18's tree. The repair after global routing holds no net across the macros
any more (b28b754): on top-17's routes it then read -25.5 ps of setup and +4.5 ps of hold at FF
against -53.2 and -8.8 ps, with 1,696 buffers for 1,222 slew misses and no GRT-0183. And the top's
clock tree delays its register tree's root so that the registers' mean arrival follows the
latest partition pin (adaa085), since the north partitions' pins cannot be fed earlier than about
385 ps from the south clock port. Top-21 (top-17's placement with both) reads -20.2 ps of setup and
+8.3 ps of hold at FF after its tree stage, against -32.7 ps for top-18 and -58.2 ps for top-17,
and, with a second repair round on the routes that the first round's end lays (676cdbf), -22.4
ps of setup (TNS -67 ps) and +4.5 ps of hold on its global routes, against -53.2 ps (TNS -521 ps)
and -8.8 ps for top-17. Its detailed route at 12 threads stalled at 741 violations after ten
iterations (top-17 had 316 after three and none after seven) and was stopped without a database;
where the markers lie has not been read. Flat timing of both levels reads -236.5 ps of setup
at SS on top-17, on a net across a macro that the old repair held. Nothing is signed off. Open
items stand in `signoff/pending`.

RTL freeze: the RTL of both levels is frozen as of eb8f02e, the last commit that changed `rtl/`,
from the commit that adds this paragraph on. None of the top's or the partition's sign-off runs
calls for an RTL change: the open timing items are clock tree and routing ones, and the open size
items are cell count estimates (the partition's after three reductions tried, the top's with the
required flops and the gather select counted in `doc/spec.rst`). A later RTL change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +6.2 ps at SS (signoff); top: -48.5 ps at SS after the ECO (signoff whole run, missed), -236.5 ps in flat timing of both levels (missed); top-21 -20.2 ps after its tree stage | core-9, top-17, top-21 |
| Placement slack with scan | within about -46 ps | partition -7.6 ps; top -22.5 ps (top-15), -39.9 ps (top-16) | core-9, top-15, top-16 |
| Sign-off of the partition | SIGNOFF PASS | OPEN: size (95,344 cells), and electrical on 11 pins of one scan enable net at FF (326 ps against 320 ps); 25 checks pass | core-9 |
| Sign-off of the top | SIGNOFF PASS | whole run on top-17: SIGNOFF FAIL only on a stale pending row for DRC (removed; DRC's items passed on 692 of 3,456 windows); open: slack, clocks (port skew 57 ps at SS, one clock pin at 81 ps at TT), electrical (565 pins at SS), size, levels (core-9 OPEN); 23 checks pass | top-17 (whole run at 22818f5) |
| Hold | SS, TT, FF | partition: +1.3 ps worst over SS, TT and FF (signoff); top: -24.2 ps at FF, 164 endpoints (signoff whole run, missed), -32.6 ps in flat timing | core-9, top-17 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1 (top-17 with core-9): the north partitions' configuration inputs up to 206.9 ps over, the tile and candidate ready outputs up to 199.8 ps over (missed) | top-17 |
| Scan chains | at most 1,200 flops | partition 12 of up to 1,176, shifted through in simulation; top 11 of its own of 1,151 flops each for 12,661 flops, with the 48 partition chains shifted through in simulation on top-17's final netlist | core-9, top-17 |
| SLVT share | at most 25% | partition 9.3% after the ECO, top 1.6% (own clock report on sign-off's extraction) | core-9, top-17 |
| Clock slew | 60 ps at TT | partition within the limit (signoff clocks pass); top 81.0 ps at 1 of 12,661 pins (signoff timing group, missed) | core-9, top-17 |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 208.7 x 136.1 um core, 54.3% at floorplan | core-9 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 44.9% at floorplan, 10.4 um between slots | top-16 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes, an estimate on the typical-only SRAM models) | core-6, top-17 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 128.88 at three lanes, 171.8 scaled | bench (RTL eb8f02e) |
| Cells | about 120,000 in all | 102,418 per partition and 67,519 at the top synthesized (missed) | core-8, top-16 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 (top's draw) | RTL of eb8f02e, bench of 9957ce5, CI on a clean clone of ee5ed55 |
| Coverage | 90% of lines and branches | 99.63% of lines, 98.80% of branches | RTL of eb8f02e, bench of 9957ce5, CI on a clean clone of ee5ed55 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `idf_pkg.sv` first |
| `tb/`, `tests/cases/` | top-level testbench and its cases |
| `model/` | bit-accurate reference model and the case generator |
| `constraints/` | SDC by level and mode, the partition's port budgets |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | our own checks (floorplan, scan chains, scan shift, reset four-state) |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interfaces, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools are the machine's: Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and
`signoff`, the sign-off command that this project needs and does not contain. Only SIGNOFF PASS
from `signoff` counts as signed off.

The test command is `make ci`, which `.ci/run` calls. It runs

- `signoff run signoff/idf_top.toml --only lock,design,bench,mutants,coverage`,
- the partition's flow through scan stitching and placement with `scripts/check_floorplan.tcl`,
  and the top's synthesis,
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

`make core-final` and `make top-final` build one level to its GDS, `make core-views` writes the
partition's abstract and its Liberty views (one corner a session, on sign-off's extraction), and `make signoff` rebuilds
both levels and runs `signoff` on each, then the own checks: flat timing per mode and corner
(`scripts/flat_timing.tcl`, with the per-port table against budget version 1), clock latency, skew
and Vt shares (`scripts/clock_report.tcl`), the floorplan check on the final databases, the chain
report, a scan shift simulation through every chain and a four-state reset simulation. Results go
to `build/`, which can be a link to a folder elsewhere. A stage is rebuilt when the content of its
inputs changes.

`make power-sources` writes `signoff/idf_top_power.toml`, the bump feed points that the top's
sign-off takes as its supply sources, from the placed top. The file is committed, because
sign-off reads it before the top is built, and is written again when the outline or the chip
grid changes.

## Known weaknesses

- Both levels are far over their planned size; the specified units need more than the plan's
  budget even without their arithmetic (doc/spec.rst, measured sizes). Three reductions were
  tried. The chained gather select adds 3,072 kept buffers at the top.
- Throughput is 171.8 of the 170 target, a margin of 1.1%. The lanes still wait for candidates
  about 14% of the time, most in slot 3, which the selector serves last in each row.
- Top-17 misses timing on sign-off's extraction by 48.5 ps of setup at SS and 24.2 ps of hold at
  FF. Its margin trees and partition clock pins were costed by a branch model that sign-off's
  extraction showed to be wrong by up to 168 ps, and the register tree's upper buffers read 80 to
  93 ps late because the repair after the tree buffers the root net. The north partitions' clock
  pins cannot be fed earlier than about 365 to 388 ps from the port with BUFx12 chains, so top-17's
  and top-18's north partitions see the clock 100 to 150 ps after the top's registers; from
  adaa085 the register tree's root is delayed to match (top-21), which makes the top's insertion
  about 140 ps longer at SS. Branches made of cells and a register tree whose path runs more
  through wire meet at SS and part at FF (a first version of that change put 122 ps between two
  registers of one relay at FF). The flow's own extraction cannot judge the top, so the ECO reads
  sign-off's. A detailed route of the top takes two hours at 12 threads and 34 GB, and the top's
  whole sign-off run took 2 h 22 min with its own process at up to 33.6 GB.
- The flow of 676cdbf (root delay, repair with nothing held, second repair round) has no routed
  top yet: top-21's detailed route stalled at 741 violations (mostly M2 to M5 shorts) after ten
  iterations and was stopped, and the markers' places were not read. The routed top and its
  figures remain top-17's, built with the older flow.
- Flat timing of top-17 with core-9 reads -236.5 ps of setup at SS against sign-off's -48.5 ps on
  the partition views. On its worst path, into `u_core1`'s configuration register, the flat
  timer puts 690 ps of wire between the top's last buffer and the partition's first hold buffer,
  on a 91 fF net across a macro that the repair held. The partition's views give input setup and
  hold as scalars with no input slew index. From budget version 2 they are written at the
  boundary's 85 ps transition and carry it as each input's limit, so the top is held to the edge
  that the scalars assume; flat timing on version 2 has not run yet.
- The top's DRC runs on 692 of the die's 3,456 windows, which sign-off draws; on top-17 its judged
  items passed and 874,483 markers lay in 18 rules that sign-off notes and does not judge (via
  arrays under the grid's straps, M4 spacing and others, which stock blocks break too).
- Until b28b754 the top's repair after global routing held the nets that span a macro, every
  cell on them and every other net on those cells, because the router's incremental route had
  stopped on such nets (GRT-0183). Top-17 was built so; its nets across the partitions run 250 to
  330 um with long M2 and M3 spans. With nothing held the repair passed on top-17's routes, but
  that rests on one repair session (and top-20's and top-21's); the cause of the earlier GRT-0183
  stops was not found, and the first route's resistance-aware session is where top-19 met it.
- Sign-off's routing check on top-12 found 74 markers in its first 12 tiles where the router had
  reported none. On top-17 the whole check passes (1 h 53 min), so those markers went with
  top-12's routes, and their cause was not read.
- In function mode the north slots' scan outputs and inputs crossed the die to the south scan pins
  within the 480 ps port budget that covers every port, and after top-15's clock tree they missed
  it by up to 124 ps. The floorplan now puts those chains' pins on the north edge (632355a). In
  top-16 slot 1's scan outputs still missed the budget by up to 48.5 ps after the clock tree,
  behind a partition output of 157 ps slew.
- The inbound port stages put a read-pointer select in front of every data bit that they send
  to a partition (`cand_data`, `tile_in_data`), which lengthens those inputs' outside delay.
  The east slots' candidate stages have no region, since one in the slot channel held them too far
  from the selector (top-22), so their `cand_ready` reaches registers wherever the placer puts
  them. The outbound stream keeps its relay, and `tile_out_valid` of `u_core1` its 485.9 ps
  outside on version 1. No top with the port stages has been routed yet.
- The ECO stage swaps Vt only. Rebuffering on the routed database stopped in the resizer, and
  new delay cells stopped the incremental detailed route on pins that lost their access points.
  A hold stage with delay cells, incremental global and detailed routing and a retry on DRT-1231
  was tried on a copy of core-9's routed database outside the flow: it inserted and legalized 25
  cells, and its detailed route was ended by the machine's memory at 30.6 GB beside other runs, so
  it is not in the flow. The ECO reads sign-off's extraction of the routed database, so `make` runs
  `signoff run --only parasitics` inside the flow.
- The tree stage's branch model (27 ps a stage plus 0.0042 ps per um squared of its segment) is
  fitted to five branches of one routed top, and no tree from it has been routed and extracted yet.
- The banks' read data reach the gather's return registers through cells on nets across the
  macros, which top-17's repair held (-53.2 ps from bank 1 on its global routes), and the writer's
  one write data register feeds all eight banks, 550 um apart (top-17 with nothing held: -25.5 ps
  from bank 0's write data register to bank 7 on the global routes). On top-17, 322 of the 565 pins
  over the slew limit at SS are on nets whose pins stand on both sides of a macro.
- The floorplan check's keep-out wire item has not been seen to fail on a bad input; the script
  has failed on real inputs before (a chain through a repair buffer tree, commit 9b74ff4).
- The flow's own drop estimate uses unannotated activity, which put the partition at 273 mW
  against sign-off's 55.4 mW, so its figures at the top are far too high and are not used.
- Four mutants of the 30 drawn over all modules survive in the top's last draw (the bar allows
  four). Three cannot change an output under legal traffic, and one only lowers throughput inside
  the target's margin (doc/design_review.rst). Of the partition draw's survivors, the bench now
  catches the second-best bit mutant on one event in `reset_in`, and the dispatch's
  `start_after` mutant fails `frames`, both seen on mutated copies. Several catches rest on
  few events (a reset window, slot 3's gather queue at four entries three times a band, one
  pixel's walk in lane 1), which a change of timing can lose without any run failing.
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The bench's ten runs simulate 1.29 million cycles, about 25 s of simulation summed, and
  sign-off's bench check read 42 s for all runs in a clean-clone CI run beside a detailed route
  and 58 and 59 s beside the top's sign-off groups and global routes, against a limit of 40 s for all runs together, which
  it notes as slowing gatesim and mutants. The run of two whole frames alone needs 750,000 cycles.
- The placement stage splits every scan enable leaf of more than 24 pins by location (1f19e39),
  which mended core-9's 72-pin leaf (326 ps at FF) at no setup cost, but 724 new buffers first
  carried the names of their nets, which clash in the exported netlist. Core-11's routed database
  was renamed in place to the fixed script's names (003838e) rather than routed again, so core-11
  and core-11b are not exactly what a rebuild writes until the next partition run confirms it.
