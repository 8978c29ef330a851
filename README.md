# Inverse-depth filter engine

The engine refines the semi-dense inverse-depth map of a keyframe against new frames from four
1280 x 800 tracking cameras at 90 frames per second, on one 1.08 GHz clock in ASAP7. The top level
`idf_top` selects high-gradient keyframe pixels, holds a 48-row band of the new frame in eight
256x256 banks, and gathers words from them for four copies of the hardened partition `idf_core`
(`u_core0` to `u_core3`). Each partition maps a candidate's inverse-depth interval to an epipolar
segment, searches it in three lanes (`LANES`), and fuses the match into the pixel's Gaussian
estimate, which moves in 64 x 16-pixel tiles over the DMA fabric. `doc/spec.rst` is the
specification, `doc/interface.rst` the port-level description and `doc/integration.rst` what the
chip needs to place and connect the block.

<img src="runs/idf_top25b_routed.png" alt="Routed top idf_top, run top-25b" width="480">

*Top-25b after its final stage (0 router violations), the newest routed top; top-17's picture is
`runs/idf_top_routed.png`.*

The partition `idf_core` is signed off: core-12's whole `signoff` run gives SIGNOFF PASS
(recorded at 9a27582). The top `idf_top`, and so the design, is not signed off. Its history, the reasons behind each open item and the known
weaknesses are in [runs/status.rst](runs/status.rst), and every run in
[runs/README.rst](runs/README.rst).

## Targets and results

The figures come mainly from three builds. Core-12 has the partition RTL of c679190, budget
version 2 (fb20720), the scan enable split of 1f19e39 and 003838e, the ECO of 380e7af and the
tree stage of 16158aa, and its sign-off run was recorded at 9a27582 (`runs/eleventh_pass.rst`).
Top-25b has the top RTL of 1d4d93d, the floorplan of 45717dc, the routing layers of bf40d68, the
repair stages of c0267ab with its first round's full route made by the trial of
`runs/twelfth_pass.rst` (the 100 ps routing margin that 1aece31 puts in the flow), core-12's
views, and sign-off's timing groups (not the whole run, not recorded) on its final database. Top-17 has the top RTL of eb8f02e, the
floorplan of 7959402, the clock tree of 17ea2c4 and core-9's views (`runs/eighth_pass.rst`), and
its whole sign-off run was recorded at 22818f5. Top-23 has the top RTL and flow of 1d4d93d and
core-11's views, and is not routed. Older runs (core-9, core-8, top-12, top-15 to top-22) carry
the commits that `runs/third_pass.rst` to `runs/tenth_pass.rst` name. The Commit column names the
commits behind each figure. The top's sign-off figures rest on the partition's abstract and timing
views, and the IR figures on the typical-only SRAM models and their power estimates, so those are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +5.3 ps at SS on budget version 2 (signoff); top: +5.2 ps at SS after the ECO (signoff timing groups on top-25b); -48.5 ps on top-17 (signoff whole run, missed); -236.5 ps in flat timing of top-17 with core-9 (missed) | core-12, top-25b, top-17 | 16158aa (recorded at 9a27582); 45717dc, bf40d68, c0267ab with the trial of 1aece31; eb8f02e and 17ea2c4 (recorded at 22818f5) |
| Placement slack with scan | within about -46 ps | partition -7.7 ps; top -22.5 ps (top-15), -39.9 ps (top-16), -56.4 ps (top-23, missed), -77.8 ps (top-24, missed) | core-12, top-15, top-16, top-23, top-24 | 16158aa; 114973b with the flow of 8e171c5; eb8f02e with the floorplan of 7959402; 1d4d93d; 645af74 |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS on budget version 2, 28 checks (core-11b was OPEN on 7 clock pins at 64.2 ps at TT) | core-12 | 16158aa (recorded at 9a27582) |
| Sign-off of the top | SIGNOFF PASS | whole run on top-17: SIGNOFF FAIL only on a stale pending row for DRC (removed; DRC's items passed on 692 of 3,456 windows); open: slack, clocks (port skew 57 ps at SS, one clock pin at 81 ps at TT), electrical (565 pins at SS), size, levels (core-9 OPEN); 23 checks pass | top-17 (whole run at 22818f5) | eb8f02e and 17ea2c4 (recorded at 22818f5) |
| Hold | SS, TT, FF | partition: +2.5 ps worst over SS, TT and FF (signoff); top: -4.0 ps at SS in shift and -2.0 ps at FF, one endpoint each (signoff timing groups on top-25b, missed); top-17 -24.2 ps at FF on 164 endpoints | core-12, top-25b, top-17 | 16158aa; 45717dc to 1aece31 as above; eb8f02e and 17ea2c4 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1 (top-17 with core-9, `runs/ports_budget_v1.rst`): the configuration inputs up to 323.5 ps over and the ready outputs up to 199.8 ps over, fixed in the top's RTL; budget v2 derived, flat timing on it not run (open) | top-17, core-12 | b25d772 (table); fb20720 (v2); e0391a5, 1d4d93d (top RTL) |
| Scan chains | at most 1,200 flops | partition 12 of up to 1,176, shifted through in simulation; top 11 of its own of 1,151 flops each for 12,661 flops, with the 48 partition chains shifted through in simulation on top-17's final netlist | core-9, top-17 | c679190 with the flow of b968ab6; eb8f02e |
| SLVT share | at most 25% | partition 9.8% after the ECO (the ECO stage's own count, core-12), top 1.6% (own clock report on sign-off's extraction of top-17) | core-12, top-17 | 16158aa; eb8f02e |
| Clock slew | 60 ps at TT | partition 44.9 ps, 0 of 14,110 pins over (signoff); top 45.5 ps, 0 of 12,807 pins over, port register skew 22.5 ps at SS against 46.3 (signoff timing groups on top-25b; top-17: 81.0 ps, missed) | core-12, top-25b | 16158aa; 45717dc to 1aece31 as above |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 208.7 x 136.1 um core, 54.3% at floorplan | core-9 | c679190 with the flow of b968ab6 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 44.9% at floorplan, 10.4 um between slots; margins 25.9 um from 645af74 (top-24) | top-16, top-24 | 7959402, 645af74 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes, an estimate on the typical-only SRAM models) | core-6, top-17 | 5e1d769 with the flow of 5eec4fe; eb8f02e |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench | eb8f02e |
| Throughput | 127.5 candidates per kcycle at three lanes (170 x 3/4) | 128.88 | bench, workload run (signoff's bench check on the RTL of 1d4d93d and the bench of 9957ce5) | f0decaa |
| Cells | about 120,000 in all | 102,414 per partition and 69,574 at the top synthesized, an estimate that the corrected plan (200,000 and 135,000) allows; 115,283 placed and routed in the partition | core-12, top-23 | c679190; 1d4d93d |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 (top's draw) | RTL of eb8f02e, bench of 9957ce5, CI on a clean clone of ee5ed55 | ee5ed55 |
| Coverage | 90% of lines and branches | 99.63% of lines, 98.80% of branches | RTL of eb8f02e, bench of 9957ce5, CI on a clean clone of ee5ed55 | ee5ed55 |

## Closed and open

Closed, on the runs above:

- the partition's sign-off: SIGNOFF PASS in core-12's whole run, 28 checks, among them slack
  (setup +5.3 ps at SS, hold +2.5 ps), clocks (44.9 ps of slew at TT), electrical, size, DRC,
  LVS, equivalence, the bench, mutants and coverage;
- 23 of the top's checks in top-17's whole sign-off run, among them routing, LVS, IR drop,
  equivalence, the bench, gate simulation, mutants and coverage, with DRC's judged items passing
  on the 692 windows that it drew;
- the scan shift and four-state reset simulations and the floorplan check on both levels' final
  netlists and databases (core-9, top-17);
- the throughput target at three lanes (128.88 against 127.5 candidates per kcycle) and the gather
  latency (6 cycles against 7).

Open, each with its row in `signoff/pending`:

- `idf_top:slack`: hold -4.0 ps at SS in shift and -2.0 ps at FF, one endpoint each; setup passes
  at +5.2 ps (top-25b, sign-off's timing groups);
- `idf_top:electrical`: 27 pins over the slew limit at SS and 5 partition outputs over their 15 fF
  load (top-25b);
- `idf_top:levels`: no whole sign-off run yet on a top built on core-12's views.

The clocks row is gone: on top-25b the port register skew (22.5 ps at SS) and the clock slew (45.5
ps at TT) pass, and sign-off asked for the row's removal.

Also open, outside sign-off: top-25b is routed (0 router violations) but has had only sign-off's
timing groups, not the whole run, and its first repair round's full route was a trial outside the
flow; the flow of 1aece31 has not been run end to end. Flat timing on budget version 2 has not run,
so the after table of the rebudget does not exist. The release run (`make signoff` from a clean
clone) has not been made. The RTL was frozen as of eb8f02e. Since then the top's RTL changed twice
(e0391a5, 1d4d93d) for the flat timing of budget version 1, and the partition's RTL is unchanged
since c679190.

## Building and testing

The tools are the machine's: Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and
`signoff`. `signoff` is the installed sign-off command that this project needs and does not
contain, and only SIGNOFF PASS from it counts as signed off. A row of `signoff/pending` whose
reason starts with `tool:` would mark a fault of `signoff` itself, and there is none now.

| Command | What it does |
|---|---|
| `make ci` | the CI run that `.ci/run` calls: side by side, `signoff run signoff/idf_top.toml --only lock,design,bench,mutants,coverage`, the partition's flow through scan stitching and placement with `scripts/check_floorplan.tcl`, the top's synthesis and `make handoff-test`; then `signoff run --early` on the placed partition and on the top's synthesized netlist |
| `make core-final`, `make top-final` | one level to its GDS |
| `make core-views` | the partition's abstract and its Liberty views (one corner a session, on sign-off's extraction) |
| `make signoff` | both levels rebuilt, `signoff` on each, then the own checks: flat timing per mode and corner (`scripts/flat_timing.tcl`, with the per-port table against budget version 2), clock latency, skew and Vt shares (`scripts/clock_report.tcl`), the floorplan check on the final databases, the chain report, a scan shift simulation through every chain and a four-state reset simulation |
| `make handoff` | the views for chip integration from one partition build and one top build (`CORE`, `TOP`) in `build/handoff`, checked, with `manifest.json` (`doc/integration.rst`); `make handoff-test` shows its checker failing on a spoiled small case |
| `make power-sources` | writes `signoff/idf_top_power.toml`, the bump feed points that the top's sign-off takes as its supply sources, from the placed top |
| `python3 model/make_cases.py` | regenerates the testbench cases from the reference model (`--check` compares the committed ones) |

Results go to `build/`, which can be a link to a folder elsewhere. A stage is rebuilt when the
content of its inputs changes. `signoff/idf_top_power.toml` is committed, because sign-off reads
it before the top is built, and is written again when the outline or the chip grid changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `idf_pkg.sv` first |
| `tb/`, `tests/cases/` | top-level testbench and its cases |
| `model/` | bit-accurate reference model and the case generator |
| `constraints/` | SDC by level and mode, the partition's port budgets |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | our own checks (floorplan, scan chains, scan shift, reset four-state, flat timing, port table) |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interfaces, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, and the status history |
