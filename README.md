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

Figures come from the runs named in the table (records in `runs/`). The partition runs are
core-6 (RTL 5e1d769, flow 5eec4fe), core-7 (the same RTL from its clock tree, flow 4b36b55) and
core-8 (RTL c679190 with the candidate queue, built by make from synthesis with the flow of
c679190, its ECO rerun with the script of 6115c7f). The top runs are top-7 to top-15 with the
commits that `runs/third_pass.rst` to `runs/sixth_pass.rst` name. Top-12 has the top RTL of
c9f0695, core-6's views, the flow of 5da38ae and the ECO script of b3e4897. Top-15 has the top RTL
of 114973b, the flow of 8e171c5 and core-8's views. The RTL of both levels is complete at full
size, and the testbench passes its ten runs against the reference model at 128.88 candidates per
kcycle (171.8 scaled to four lanes, against 170).

The partition is scan-stitched, clock-tree-built, routed with no router violations, mended by the
Vt-only ECO on sign-off's extraction, and written to a GDS with its LEF and its Liberty views
(one corner a session, on sign-off's extraction). Core-8's `signoff` run is SIGNOFF OPEN with 25
checks passing: size is open (95,344 cells against 78,000) and so is electrical, on two nets at
up to 541 ps of slew (a reset bypass net that the flow's SDC held constant, and 11 scan enable
pins). The flow now repairs the first kind (8147ef7), which no partition run has used yet.

The top was routed once, in top-12 (2 h 11 min at 6 threads, 31 GB), with the four partitions of
core-6. On sign-off's extraction it misses setup by 225.9 ps at SS and hold by 143.1 ps at FF, and
933 pins are over the slew limit. Its sign-off run never finished DRC (memory) or the routing
check. Since then the clock tree gives the tile margins trees of their own and the reset's first
register a leaf near the mean, and the top's RTL has a register stage in the selector's dispatch,
an eleventh scan chain of its own, faster selector and writer paths, copies of the last reset
register and an intake register in the outbound router. Top-14 (dispatch stage only) placed at
-119.7 ps and reached global routing with hold at -7.2 ps at FF, but its repair stopped three
times in the router (GRT-0228). Trial placements of the two later RTL changes read -46.1 and
-29.4 ps each. Top-15, which has both, placed at -22.5 ps and read -98.4 ps of setup and -13.8 ps
of hold at FF on its global routes after repair, and its detailed route is running. RTL freeze is not declared until a
routed top confirms these paths. Nothing is signed off. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +5.2 ps at SS (signoff); top: -225.9 ps at SS after the ECO (signoff, missed) | core-8, top-12 |
| Placement slack with scan | within about -46 ps | partition -7.6 ps; top -22.5 ps | core-8, top-15 |
| Sign-off of the partition | SIGNOFF PASS | OPEN: size (95,344 cells), and electrical on 16 pins of two nets at SS (541 ps against 320 ps); 25 checks pass | core-8 |
| Sign-off of the top | SIGNOFF PASS | FAIL: electrical (933 pins), clocks (reset port register, 12 clock pins at TT), open slack; 20 checks pass; DRC stopped for memory with only markers of rules that are not judged in its first window, and the routing check unfinished (74 markers in its first 12 tiles) | top-12 |
| Hold | SS, TT, FF | partition: +2.1 ps worst over SS, TT and FF (signoff); top: -143.1 ps at FF (signoff, missed) | core-8, top-12 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1: 112 port rows, the ready outputs of the tile and candidate ports up to 306 ps over (missed) | top-12 |
| Scan chains | at most 1,200 flops | partition 12 of up to 1,176, shifted through in simulation; top 11 of its own for 12,274 flops at synthesis (top-15), 10 of up to 1,200 and the 48 partition chains traced on top-12's final database | core-8, top-12, top-15 |
| SLVT share | at most 25% | partition 9.1% after the ECO, top 7.8% (own clock report) | core-8, top-12 |
| Clock slew | 60 ps at TT | partition within the limit (signoff clocks pass, after the ECO moved one leaf to LVT); top 71.7 ps at 12 of 11,991 pins (signoff, missed) | core-8, top-12 |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 54.3% at floorplan | core-8 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 43.6% at floorplan, 10.4 um between slots | top-7 to top-11 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes) | core-6, top-12 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 128.88 at three lanes, 171.8 scaled | bench (RTL 114973b) |
| Cells | about 120,000 in all | 102,418 per partition and 66,510 at the top synthesized (missed) | core-8, top-15 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | RTL of 114973b, bench of bae4a07 |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.72% of branches | RTL of 114973b, bench of bae4a07 |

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
  it by up to 124 ps. The floorplan now puts those chains' pins on the north edge (632355a), which
  no top run has used yet.
- The candidate repeaters keep the original relay stage (`idf_skid`), because the new one kept
  96 more flops whose inputs are constant.
- The ECO stage swaps Vt only. Rebuffering on the routed database stopped in the resizer, and
  new delay cells stopped the incremental detailed route on pins that lost their access points.
  It reads sign-off's extraction of the routed database, so `make` runs `signoff run --only
  parasitics` inside the flow. It could not mend the scan enable slew of core-6, nor the 70-load
  net of core-7; nothing in the flow limits fanout.
- The top's clock branches to the partitions and the margins are costed at 30 ps a buffer and
  0.4 ps a um, from the placement estimate of a diagnostic; nothing yet checks them after routing.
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
  sign-off's bench check took 57 s while two mutant runs shared the machine, against a limit of
  40 s for all runs together. The run of two whole frames alone needs 750,000 cycles.
