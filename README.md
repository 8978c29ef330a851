# Inverse-depth filter engine

The engine refines the semi-dense inverse-depth map of a keyframe against new frames from four
1280 x 800 tracking cameras at 90 frames per second, on one 1.08 GHz clock in ASAP7. The top level
`idf_top` selects high-gradient keyframe pixels, holds a 48-row band of the new frame in eight
256x256 banks, and gathers words from them for four copies of the hardened partition `idf_core`
(`u_core0` to `u_core3`). Each partition maps a candidate's inverse-depth interval to an epipolar
segment, searches it in three lanes (`LANES`), and fuses the match into the pixel's Gaussian estimate, which
moves in 64 x 16-pixel tiles over the DMA fabric. `doc/spec.rst` is the specification and
`doc/interface.rst` the port-level description.

![Routed partition idf_core, run core-4](runs/idf_core_routed.png)

## Status

The RTL of both levels is complete at full size, and the testbench passes all eleven runs against
the reference model. The partition `idf_core` is scan-stitched, clock-tree-built, routed to a GDS
with no router violations, and has had a full `signoff` run (run core-4, flow of commit f05c1a6,
final stage and GDS rerun with commit 7f322c1; records in `runs/first_pass.rst`). The top level is
placed with its scan chains and clock tree, but its global route does not converge yet, so it has
no GDS and no full sign-off run. RTL freeze is not declared: the top's timing still calls for RTL
changes. Nothing is signed off. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: setup -10.6 ps on 2 endpoints at SS after routing (signoff); top: -317 ps at placement | core-4, top-3c |
| Placement slack with scan | within about -46 ps | partition -10.5 ps; top -317 ps (missed) | core-4, top-3c |
| Sign-off of the partition | SIGNOFF PASS | FAIL on slack, clock-pin slew and scan-input buffers; routing, DRC, LVS, IR and power pass | core-4 |
| Hold | SS, TT, FF | partition: -51.7 ps SS, -24.6 ps FF on 3 to 8 scan-input endpoints (signoff) | core-4 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; the partition's budget v1 in its SDC; no flat timing yet | |
| Scan chains | at most 1,200 flops | partition 12 of 1,113 to 1,114, shifted through in simulation; top 10 of 1,186 (placed) | core-4, top-3c |
| SLVT share | at most 25% | 5.9% partition after routing | core-4 |
| Clock slew | 60 ps at TT | 88 ps on 9 of 13,365 pins (missed) | core-4 |
| Partition outline | near 3:2, 54% | 203.9 x 138.2 um die, 201.7 x 136.1 um core, 54.6% at floorplan | core-4 |
| Top outline | about 3:2, channels at most 12 um | 654.9 x 436.3 um die, 51.4% at floorplan | top-2 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.90% / 0.93% (own estimate); top 1.44% VDD on the placed top, VSS not rerun (estimate) | core-3, top grid runs |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 113.2 at three lanes, 151 scaled (missed) | bench |
| Cells | about 120,000 in all | 100,008 per partition and 48,947 at the top synthesized (missed) | core-4, top-2 |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (missed), 16 of 20 | CI |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | CI |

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
partition's abstract and its Liberty views (one corner a session), and `make signoff` rebuilds
both levels and runs `signoff` on each, then the own checks: flat timing per mode and corner
(`scripts/flat_timing.tcl`, with the per-port table against budget version 1), clock latency, skew
and Vt shares (`scripts/clock_report.tcl`), the floorplan check on the final databases, the chain
report, a scan shift simulation through every chain and a four-state reset simulation. Results go
to `build/`, which can be a link to a folder elsewhere. A stage is rebuilt when the content of its
inputs changes.

## Known weaknesses

- Both levels are about four times their planned size; the specified units need more than the
  plan's budget even without their arithmetic (doc/spec.rst, measured sizes). Three reductions
  were tried.
- Throughput is 151 of the 170 target. The lanes wait for candidates behind the four-entry slot
  queues and for gather refills.
- The top does not close: its selector paths run 25 to 30 levels deep, the tile and candidate
  streams cross up to 800 um, and the bank read data (8 x 256 bits) into the gather select
  congests the bank band so that global routing does not converge.
- The partition's sign-off run failed on routing rules and the kit's DRC (the router's patches were
  dropped by an extraction before writing, since fixed and rerun), on clock-pin slew, on hold at
  three scan inputs without a buffer (the stitch now adds one) and on 66 fusion registers that the
  RTL comparison finds different from the RTL. Those hang on reciprocal bits that are always 1 and
  that synthesis tied off, which differ only before their first write. The gate-level simulation
  that would confirm it has not run.
- The ECO stage for hold on the routed database is not in the default flow: its incremental
  detailed route failed on the partition.
- Five mutants of the 30 drawn over all modules survive (bar: four). Three cannot change an
  output under legal traffic, one only delays grants, and one needs a gather queue fuller than any
  legal run was found to make (doc/design_review.rst).
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The eleven bench runs take about 32 s on a quiet machine and 41 to 45 s under load, against a
  limit of 40 s for all of them together. The run of two whole frames alone needs 660,000 cycles.
