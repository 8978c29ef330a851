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
c679190 and the ECO script of b3e4897). The top runs are top-7 to top-12 with the commits that
`runs/third_pass.rst`, `runs/fourth_pass.rst` and `runs/fifth_pass.rst` name. Top-12 has the top
RTL of c9f0695, core-6's views, the flow of 5da38ae and the ECO script of b3e4897. The RTL of both
levels is complete at full size, and the testbench passes all twelve runs against the reference
model at 128.85 candidates per kcycle (171.8 scaled to four lanes, against 170).

The partition is scan-stitched, clock-tree-built, routed with no router violations, mended by the
Vt-only ECO on sign-off's extraction, and written to a GDS with its LEF and its Liberty views
(one corner a session, on sign-off's extraction). Core-7's `signoff` run is SIGNOFF OPEN (size,
and 28 pins of one 70-load net at FF). Core-8, with the new RTL, reached +5.2 ps at SS and +5.3 ps
of hold at FF after its ECO on sign-off's extraction. Its own sign-off run had passed lock,
placement, structure, design, grid, macros, crossings, lvs and equiv, with size open, when the
session ended, so it is not recorded.

The top is routed with no router violations (top-12: 2 h 11 min at 6 threads, 31 GB) and
written to a GDS with the four partitions of core-6. Its first full `signoff` run was stopped
for memory in DRC, and the repeat without DRC had not finished its routing check when this was
written. The checks that finished fail: setup misses by 225.9 ps at SS and hold by 143.1 ps at FF, 933 pins are over the
slew limit, and the clock reaches the tile repeaters in the margins behind the partitions 50 to
330 ps late (on a diagnostic of the same tree) and the reset synchroniser's port register 162 ps
late. The flow's own extraction had read +1.5 ps of setup on the same database, so the top is
judged on sign-off's extraction only. The clock tree script now gives each margin a tree of its
own (commit 6b5ba17), which cleared hold at global routing on a diagnostic of top-12's
placement, but no top has been routed with it yet. RTL freeze is not declared, since the
selector's dispatch path needs a register stage that costs the top 80 flops and so an eleventh
scan chain. Nothing is signed off. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +6.2 ps at SS after the Vt-only ECO (signoff), +5.2 ps on sign-off's extraction with the candidate queue; top: -225.9 ps at SS after the ECO (signoff, missed) | core-7, core-8, top-12 |
| Placement slack with scan | within about -46 ps | partition -7.4 ps; top -149.6 ps (missed) | core-6, top-10 |
| Sign-off of the partition | SIGNOFF PASS | OPEN: size, and electrical on 28 pins at FF (334 ps against 320 ps); 25 checks pass | core-7 |
| Sign-off of the top | SIGNOFF PASS | FAIL: electrical (933 pins), clocks (reset port register, 12 clock pins at TT), open slack; 20 checks pass; DRC stopped on grid via rules, and the routing check was unfinished (74 results in its first 12 tiles) when the session ended | top-12 |
| Hold | SS, TT, FF | partition: +4.2 ps worst over SS, TT and FF (signoff); top: -143.1 ps at FF (signoff, missed) | core-7, top-12 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1: 112 port rows, the ready outputs of the tile and candidate ports up to 306 ps over (missed) | top-12 |
| Scan chains | at most 1,200 flops | partition 12 of 1,113 to 1,114, shifted through in simulation; top 10 of up to 1,200 (11,991 flops) and the 48 partition chains, traced on the final database | core-6, top-12 |
| SLVT share | at most 25% | partition 8.1% after the ECO, top 7.8% (own clock report) | core-7, top-12 |
| Clock slew | 60 ps at TT | partition 43.2 ps at TT (signoff); top 71.7 ps at 12 of 11,991 pins (signoff, missed) | core-6, top-12 |
| Partition outline | near 3:2, 54% | 203.9 x 138.2 um die, 201.7 x 136.1 um core, 54.4% at floorplan | core-6 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 43.6% at floorplan, 10.4 um between slots | top-7 to top-11 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes) | core-6, top-12 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 128.85 at three lanes, 171.8 scaled | bench (RTL c679190) |
| Cells | about 120,000 in all | 102,418 per partition and 65,291 at the top synthesized (missed) | core-8, top-10 |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (missed), 17 of 20 | CI (RTL c679190) |
| Coverage | 90% of lines and branches | 99.54% of lines, 98.77% of branches | CI (RTL c679190) |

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
- The top's DRC has not run through: its first window held 2,549 results, most of them via rules
  between the grid's straps from M4 to M8.
- The selector's dispatch path has about 940 ps of logic after repair. A register stage that
  keeps the order and the throughput (128.88) adds 80 flops to the top, whose ten own chains have
  9 free places, so it waits for an eleventh scan chain.
- In function mode the north slots' scan outputs and inputs cross the die to the south scan pins
  within the 480 ps port budget that covers every port. The partition's clock-to-scan_out arc is
  589 ps at SS (core-6 views), so slot 1's scan outputs missed by 240 ps after the clock tree in top-10 and by 100 ps in top-11. A
  register beside the pins, or scan pins nearer the north slots, is the likely fix.
- The top's flops fill its ten own chains to 11,991 of 12,000 places. One more chain needs a
  new scan port pair in the RTL. The candidate repeaters keep the original relay stage
  (`idf_skid`), because the new one kept 96 more flops whose inputs are constant.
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
- Five mutants of the 30 drawn over all modules survive (bar: four). Three cannot change an
  output under legal traffic, one only delays grants, and one only lowers throughput inside the
  target's margin (doc/design_review.rst). Two catches rest on single events (a reset window and
  one four-deep gather queue), which a change of timing can lose without any run failing.
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The twelve bench runs take about 32 s on a quiet machine and 41 to 45 s under load, against a
  limit of 40 s for all of them together. The run of two whole frames alone needs 660,000 cycles.
