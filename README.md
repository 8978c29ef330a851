# Inverse-depth filter engine

The engine refines the semi-dense inverse-depth map of a keyframe against new frames from four
1280 x 800 tracking cameras at 90 frames per second, on one 1.08 GHz clock in ASAP7. The top level
`idf_top` selects high-gradient keyframe pixels, holds a 48-row band of the new frame in eight
256x256 banks, and gathers words from them for four copies of the hardened partition `idf_core`
(`u_core0` to `u_core3`). Each partition maps a candidate's inverse-depth interval to an epipolar
segment, searches it in three lanes (`LANES`), and fuses the match into the pixel's Gaussian estimate, which
moves in 64 x 16-pixel tiles over the DMA fabric. `doc/spec.rst` is the specification and
`doc/interface.rst` the port-level description.

![Routed top idf_top, run top-12](runs/idf_top_routed.png)

## Status

Figures come from the runs named in the table (records in `runs/`). The build folder of the
sixth pass was lost before this pass, so both levels were built again from synthesis by make.
Core-9 has the partition RTL of c679190 and the flow of b968ab6, and its placement and tree
came out as before to the tenth of a picosecond. Top-16 has the top RTL of eb8f02e (a data
register of the inbound relay for each slot), the floorplan of 7959402, the flow of b968ab6 and
core-9's views written from its clock tree database. Older runs: core-8 (RTL c679190, its ECO
rerun with the script of 6115c7f), top-12 (top RTL c9f0695, core-6's views, flow 5da38ae, ECO
b3e4897), and top-15 (top RTL 114973b, flow 8e171c5, core-8's views), with the commits that
`runs/third_pass.rst` to `runs/seventh_pass.rst` name. The RTL of both levels is complete at full
size, and the testbench passes its ten runs against the reference model at 128.88 candidates per
kcycle (171.8 scaled to four lanes, against 170).

The partition is scan-stitched, clock-tree-built, routed with no router violations, mended by the
Vt-only ECO on sign-off's extraction (core-9: -3.0 ps before, +6.2 ps after), and written to a GDS
with its LEF and its Liberty views (one corner a session, on sign-off's extraction). Core-9's
`signoff` run is SIGNOFF OPEN with 25 checks passing (setup +6.2 ps, hold +1.3 ps, DRC, LVS,
clocks and the rest). Size is open (95,344 cells against 78,000), and so is electrical, on one
scan enable net of 11 pins at 326 ps of slew at FF against 320. Core-9's own checks pass.

The top was routed once, in top-12 (2 h 11 min at 6 threads, 31 GB), with the four partitions of
core-6. On sign-off's extraction it misses setup by 225.9 ps at SS and hold by 143.1 ps at FF, and
933 pins are over the slew limit. Its sign-off run never finished DRC (memory) or the routing
check. Since then the clock tree gives the tile margins trees of their own, and the top's RTL has
a register stage in the selector's dispatch, an eleventh scan chain of its own, faster selector
and writer paths, copies of the last reset register, an intake register in the outbound router
and a data register of the inbound relay for each slot. Top-16 reads -54.6 ps of setup (TNS
-1.2 ns) and -11.2 ps of hold at FF on its global routes after repair, against -98.4 ps and
-13.8 ps for top-15, with no overflow. Its detailed route was stopped after its first pass
(44,528 violations after 1 h 12 min at 6 threads), and its global routes are kept. Its worst path is a
clock skew between slot 3's new data register on the register tree and slot 3's margin tree,
which the global routes read about 150 ps earlier than the tree stage costed it. Top-17, the
same placement with those registers on the margin trees (17ea2c4), reads -53.2 ps (TNS -0.5 ns)
and -8.8 ps of hold at FF after the repair, its worst paths the banks' read data into the
gather, and it is the next top to route. RTL freeze is
not declared until a routed top confirms these paths. Nothing is signed off. Open items stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +6.2 ps at SS (signoff); top: -225.9 ps at SS after the ECO (signoff, missed), -54.6 ps on top-16's global routes | core-9, top-12, top-16 |
| Placement slack with scan | within about -46 ps | partition -7.6 ps; top -22.5 ps (top-15), -39.9 ps (top-16) | core-9, top-15, top-16 |
| Sign-off of the partition | SIGNOFF PASS | OPEN: size (95,344 cells), and electrical on 11 pins of one scan enable net at FF (326 ps against 320 ps); 25 checks pass | core-9 |
| Sign-off of the top | SIGNOFF PASS | FAIL: electrical (933 pins), clocks (reset port register, 12 clock pins at TT), open slack; 20 checks pass; DRC stopped for memory with only markers of rules that are not judged in its first window, and the routing check unfinished (74 markers in its first 12 tiles) | top-12 |
| Hold | SS, TT, FF | partition: +1.3 ps worst over SS, TT and FF (signoff); top: -143.1 ps at FF (signoff, missed) | core-9, top-12 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1: 112 port rows, the ready outputs of the tile and candidate ports up to 306 ps over (missed) | top-12 |
| Scan chains | at most 1,200 flops | partition 12 of up to 1,176, shifted through in simulation; top 11 of its own of 1,151 flops each for 12,661 flops (top-16), 10 of up to 1,200 and the 48 partition chains traced on top-12's final database | core-8, top-12, top-16 |
| SLVT share | at most 25% | partition 9.3% after the ECO, top 7.8% (own clock report) | core-9, top-12 |
| Clock slew | 60 ps at TT | partition within the limit (signoff clocks pass); top 71.7 ps at 12 of 11,991 pins (signoff, missed) | core-9, top-12 |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 208.7 x 136.1 um core, 54.3% at floorplan | core-9 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 44.9% at floorplan, 10.4 um between slots | top-16 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes) | core-6, top-12 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 128.88 at three lanes, 171.8 scaled | bench (RTL eb8f02e) |
| Cells | about 120,000 in all | 102,418 per partition and 67,519 at the top synthesized (missed) | core-8, top-16 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | RTL of eb8f02e, bench of bae4a07 |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.72% of branches | RTL of eb8f02e, bench of bae4a07 |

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
- The top's first routed run (top-12) misses timing on sign-off's extraction by 225.9 ps of setup
  and 143.1 ps of hold. Its tree fed the tile repeaters behind the partitions across them, and
  its repair after global routing holds the 6,937 nets that span a macro, since the router's
  incremental route cannot take such a net (GRT-0183), so those keep only the repair of the
  placement estimate. The flow's own extraction read +1.5 ps on the same database and cannot
  judge the top. A detailed route of the top takes over two hours and 31 GB, and its sign-off
  run needs the machine to itself (its parent process reached 34.5 GB with the DRC results).
- The top's DRC has not run through. Its first window held 2,549 markers, all in rules that
  stock blocks break too (via arrays under the grid's straps, M4 spacing), which sign-off notes
  and does not judge, and the run was stopped for memory beside another run.
- The top's repair after global routing holds the nets that span a macro, every cell on them and,
  since top-14, every other net on those cells, because the router's incremental route stops on
  such nets (GRT-0183) and a stopped move left its state broken (GRT-0228). Those nets keep only
  the repairs of placement and the tree stage.
- Sign-off's routing check on top-12 found 74 markers in its first 12 tiles (end-of-line
  keep-outs and corner spacings, mostly on M3) where the router had reported none. Their cause
  is not known yet.
- In function mode the north slots' scan outputs and inputs crossed the die to the south scan pins
  within the 480 ps port budget that covers every port, and after top-15's clock tree they missed
  it by up to 124 ps. The floorplan now puts those chains' pins on the north edge (632355a). In
  top-16 slot 1's scan outputs still missed the budget by up to 48.5 ps after the clock tree,
  behind a partition output of 157 ps slew.
- The candidate repeaters keep the original relay stage (`idf_skid`), because the new one kept
  96 more flops whose inputs are constant.
- The ECO stage swaps Vt only. Rebuffering on the routed database stopped in the resizer, and
  new delay cells stopped the incremental detailed route on pins that lost their access points.
  It reads sign-off's extraction of the routed database, so `make` runs `signoff run --only
  parasitics` inside the flow. It could not mend the scan enable slew of core-6, nor the 70-load
  net of core-7; nothing in the flow limits fanout.
- The top's clock branches to the partitions and the margins are costed at 30 ps a buffer and
  0.4 ps a um, from the placement estimate of a diagnostic. On top-16's global routes the east
  margins' trees came out about 150 ps earlier than that cost and the west margins' about 35 ps,
  and the partitions' clock pins 60 ps early to 65 ps late. Sign-off's extraction of a routed
  top has not yet been read for them.
- The banks' read data reach the gather's return registers through cells on nets across the
  macros, which the repair after global routing holds (top-17: -53.2 ps from bank 1), and the
  writer's one write data register feeds all eight banks (hold at bank 0, -8.8 ps at FF).
- The floorplan check's keep-out wire item has not been seen to fail on a bad input; the script
  has failed on real inputs before (a chain through a repair buffer tree, commit 9b74ff4).
- The flow's own drop estimate uses unannotated activity, which put the partition at 273 mW
  against sign-off's 55.4 mW, so its figures at the top are far too high and are not used.
- Four mutants of the 30 drawn over all modules survive (the bar allows four). Three cannot
  change an output under legal traffic, and one only lowers throughput inside the target's
  margin (doc/design_review.rst). Two catches rest on few events (a reset window, and slot 3's
  gather queue at four entries three times a band), which a change of timing can lose without
  any run failing, as the dispatch stage did once.
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The bench's ten runs simulate 1.29 million cycles, about 25 s of simulation summed, and
  sign-off's bench check read 42 s for all runs in a clean-clone CI run beside a detailed route
  (57 s beside two mutant runs before), against a limit of 40 s for all runs together, which it
  notes as slowing gatesim and mutants. The run of two whole frames alone needs 750,000 cycles.
- A top detailed route at 6 threads did not end within 3 h (top-16: 1 h 12 min for its first
  pass, 44,528 violations left), so no top has been routed since top-12. The route now has its
  own thread count and a 6 h limit, and it needs the machine to itself, since nothing else of
  size fits beside its 31 GB.
