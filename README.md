# Inverse-depth filter engine

The engine refines the semi-dense inverse-depth map of a keyframe against new frames from four
1280 x 800 tracking cameras at 90 frames per second, on one 1.08 GHz clock in ASAP7. The top level
`idf_top` selects high-gradient keyframe pixels, holds a 48-row band of the new frame in eight
256x256 banks, and gathers words from them for four copies of the hardened partition `idf_core`
(`u_core0` to `u_core3`). Each partition maps a candidate's inverse-depth interval to an epipolar
segment, searches it in three lanes (`LANES`), and fuses the match into the pixel's Gaussian estimate, which
moves in 64 x 16-pixel tiles over the DMA fabric. `doc/spec.rst` is the specification and
`doc/interface.rst` the port-level description.

![Routed partition idf_core, run core-6](runs/idf_core_routed.png)

## Status

Figures come from the runs named in the table (records in `runs/`): core-6, built by make from
synthesis with the partition RTL of commit 5e1d769 and the flow of commit 5eec4fe; core-7, the
same partition repeated from its clock tree with the flow of commit 4b36b55; and the top runs
top-7 to top-12 with the commits that `runs/third_pass.rst` and `runs/fourth_pass.rst` name
(top-10 to top-12 with the top RTL of commit c9f0695). The RTL of both levels is complete at full
size, and the testbench passes all twelve runs against the reference model.

The partition `idf_core` is scan-stitched from pin to pin, clock-tree-built, routed with no router
violations, mended by the Vt-only ECO on sign-off's extraction, and written to a GDS with its LEF
and its Liberty views, which come from sign-off's extraction. Its latest full `signoff` run
(core-7, recorded in `runs/signoff.csv`) is SIGNOFF OPEN: 25 checks pass, size stays open, and
electrical is open on 28 pins of one 70-load net at the FF corner (334 ps of slew against 320 ps).
The slew margin of the global route repair cleared core-6's 44 scan enable pins. The flow has
changed since in files that the partition's stamps cover, so `make` repeats it from its global
route.

The top level routes globally with no overflow (runs top-8 to top-12), after the band was given
36 um routing gaps above and below the banks. The repair after global routing stopped on a router
error (GRT-0183) for nets that cross a partition or a bank; the stage is now split into the route
and a repair that holds those nets and starts again when the resizer stops on a held one. A
diagnostic repair of top-12's saved routes with that script ran through: setup went from
-123.2 to -52.6 ps inside the repair and read -137.3 ps after its closing reroute, on a relay
path whose launching clock crosses a partition into the north margin (1,150 ps against 767 ps).
The top has not been detail-routed: a diagnostic detailed route of the unrepaired routes needed
42 minutes and 29.5 GB for its first iteration (40,372 violations) and 47 minutes for its second
(6,632), and had not converged when this was written. So
the top has no GDS, no sign-off run and no flat timing. RTL freeze is not declared.
Nothing is signed off. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +6.2 ps at SS after the Vt-only ECO (signoff); top: -99.8 ps after the clock tree, -137.3 ps on global routes after the repair (missed) | core-7, top-11, top-12 |
| Placement slack with scan | within about -46 ps | partition -7.4 ps; top -149.6 ps (missed) | core-6, top-10 |
| Sign-off of the partition | SIGNOFF PASS | OPEN: size, and electrical on 28 pins at FF (334 ps against 320 ps); 25 checks pass | core-7 |
| Hold | SS, TT, FF | partition: +4.2 ps worst over SS, TT and FF (signoff); top: +7.5 ps at FF after the clock tree, -98.9 ps at FF on global routes after the repair (missed) | core-7, top-11, top-12 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; the partition's budget v1 in its SDC; no flat timing yet | |
| Scan chains | at most 1,200 flops | partition 12 of 1,113 to 1,114, shifted through in simulation; top 10 of up to 1,200 (11,991 flops) | core-6, top-10 |
| SLVT share | at most 25% | partition 8.1% after the ECO (own clock report) | core-7 |
| Clock slew | 60 ps at TT | partition 43.2 ps at TT (signoff) | core-6 |
| Partition outline | near 3:2, 54% | 203.9 x 138.2 um die, 201.7 x 136.1 um core, 54.4% at floorplan | core-6 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 43.6% at floorplan, 10.4 um between slots | top-7 to top-11 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top not yet signed off (the flow's own estimate on placed top-9, with the partitions at an unannotated 273 mW each, read 4.7%) | core-6, top-9 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 113.2 at three lanes, 151 scaled (missed) | bench |
| Cells | about 120,000 in all | 98,656 per partition and 65,291 at the top synthesized (missed) | core-6, top-10 |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (missed), 16 of 20 | CI |
| Coverage | 90% of lines and branches | 99.45% of lines, 98.66% of branches | CI |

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
- Throughput is 151 of the 170 target. The lanes wait for candidates behind the four-entry slot
  queues and for gather refills.
- The top is not detail-routed yet. Its global route converges since the band has routing gaps,
  but the die grew from 654.9 x 436.3 um to 713.7 x 475.2 um for them (runs/third_pass.rst).
  The router's incremental route cannot take a net across a partition or a bank after a repair
  (GRT-0183, heap underflow in its maze routing), so the repair after global routing holds the
  6,887 nets whose pins span a macro and the 15,336 cells on them (top-12): those keep only the
  repair of the placement estimate, and the worst setup path left on the saved routes (-52.6 ps)
  is one of them. The resizer stops, instead of passing over, where a move needs a held net or
  cell, so each repair step starts again with one more net held (50 times on top-12's routes).
  The first iteration of a detailed route at the top took 42 minutes at 6 threads.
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
- The partition's clock branches at the top are costed at 50 ps a buffer. On top-11 they arrived
  25 to 37 ps later than the target on the placement estimate, and nothing yet checks them after
  routing.
- The flow's own drop estimate uses unannotated activity, which put the partition at 273 mW
  against sign-off's 55.4 mW, so its figures at the top are far too high and are not used.
- Five mutants of the 30 drawn over all modules survive (bar: four). Three cannot change an
  output under legal traffic, one only delays grants, and one needs a gather queue fuller than any
  legal run was found to make (doc/design_review.rst).
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The twelve bench runs take about 32 s on a quiet machine and 41 to 45 s under load, against a
  limit of 40 s for all of them together. The run of two whole frames alone needs 660,000 cycles.
