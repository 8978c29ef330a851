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

<img src="runs/idf_core19_routed.png" alt="Routed partition idf_core, run core-19" width="480">

*Core-19, the partition on the current RTL, after its final stage (0 router violations, SIGNOFF
PASS). The top on the current RTL is placed (top-36, `runs/idf_top36_place.png`; top-37 repeats
its placement) and globally routed, and not yet detail-routed. The last finished top layout,
top-25b, has older RTL (`runs/idf_top25b_routed.png`).*

The partition `idf_core` is signed off on the current RTL. Core-19's whole sign-off run, recorded
at 0798668, is SIGNOFF PASS, and core-21, the same inputs built again from synthesis, is SIGNOFF
PASS in a whole run from a clean clone of fc35b99 with the same 16 recorded figures. Core-22, the
same inputs built once more (831798e), has core-20's detailed route rather than core-21's (+5.1 ps
of setup and +4.5 ps of hold at FF after its ECO, flow), and its views are the ones that the top
uses; its sign-off run passed its first 16 checks and did not finish. Core-23 (`runs/seventeenth_pass.rst`),
the same inputs built once more from synthesis in a clean clone of 34ff984, repeats core-22 to the
figure (0 router violations, +5.1 ps of setup at SS and +4.5 ps of hold at FF after its ECO on
sign-off's extraction); it has its final stage and no sign-off run yet.

The top `idf_top`, and so the design, is not signed off. Top-36 and top-37, the top on the
current RTL with the flow of 831798e (unchanged in function since), are placed with every scan pin
on the south edge (the floorplan check passes all 30 items on each placed database). After the two
repair rounds at global routing, with 0 overflow, top-36 meets setup by +16.2 ps at SS and hold by
+5.1 ps at FF on the flow's own estimate, and top-37, built again at 6 threads on core-23's
tree-stage views, misses setup at one endpoint by 2.1 ps (the reset synchronizer) and meets hold
by +6.4 ps. Neither has been detail-routed, so neither has an ECO, a sign-off run or flat timing
yet. The last finished top
layout is top-25b (top RTL of 1d4d93d, floorplan and ECO of c0267ab and earlier, core-12's views),
and it lacks all five mends made since: the keyframe cut short (4470b7e, e583407), the new frame
cut short (4470b7e, e583407), the partition's tiles at any rate (c651d74, 6867d5e), every scan pin
on the south edge (7fb35dc, f0decaa, 2a14766) and the ECO's hold step at SS and FF (7fb35dc).
Flat timing across both levels has not run on budget version 2. The reasons behind each open item
are in [runs/status.rst](runs/status.rst), and every run in [runs/README.rst](runs/README.rst).

## Targets and results

Core-19, core-21 and core-22 have the partition RTL of 6867d5e, the partition's flow of 5abeb62
and the ECO of 589f27d; core-19's sign-off was recorded at 0798668 and core-21's whole run was made
from a clean clone of fc35b99. Top-36 has the top RTL of e583407 and the flow of 831798e (the flow
at 64840ea differs from it in comments only), and was placed and taken through the tree stage on
core-22's tree-stage views (`runs/sixteenth_pass.rst`). Core-23 and top-37 are the same inputs
built again in a clean clone of 34ff984, whose RTL, constraints and flow are those of 86a99a8
(`runs/seventeenth_pass.rst`). The older top figures come from top-25b
(top RTL of 1d4d93d, core-12's views, routed, sign-off's timing groups only) and top-17 (top RTL
of eb8f02e, core-9's views, whole sign-off run recorded at 22818f5). The top's sign-off figures
rest on the partition's abstract and timing views, and the IR figures on the typical-only SRAM
models and their power estimates, so those are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition +5.1 ps at SS (signoff); top on the current RTL +16.2 ps (top-36) and -2.1 ps at one endpoint (top-37, built again) at SS on the flow's global-route estimate after repair, neither detail-routed; older top +5.2 ps at SS after the ECO (sign-off's timing groups, top-25b) | core-19, core-21, top-36, top-37, top-25b | 0798668, fc35b99; e583407 with 831798e (top-37: clone of 34ff984); 1d4d93d with c0267ab |
| Placement slack with scan | within about -46 ps | partition -28.0 ps; top -45.7 ps, TNS -0.77 ns (flow) | core-22, top-36 | 6867d5e with 5abeb62; e583407 with 831798e |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (core-19) and 28 (core-21, the same 16 figures) | core-19, core-21 | 0798668; fc35b99 |
| Sign-off of the top | SIGNOFF PASS | not run on the current RTL; the last whole run, on top-17, was SIGNOFF FAIL | top-17 | eb8f02e, recorded at 22818f5 |
| Hold | SS, TT, FF | partition +3.3 ps worst over SS, TT and FF (signoff); top on the current RTL +5.1 ps (top-36) and +6.4 ps (top-37) at FF on the flow's global-route estimate, neither detail-routed; top-25b -4.0 ps at SS in shift and -2.0 ps at FF (sign-off's timing groups, missed, before the ECO's hold step took SS) | core-19, top-36, top-37, top-25b | 0798668; e583407 with 831798e; 1d4d93d |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels on the partition's budget v1 (top-17 with core-9, `runs/ports_budget_v1.rst`); budget v2 derived, flat timing on it not run | top-17 | b25d772 (table); fb20720 (v2) |
| Scan chains | at most 1,200 flops, scan on the south edge | partition 12 of up to 1,177, shifted through in simulation on core-19's final netlist; top 11 of its own of up to 1,171 flops for 12,871 flops, all 119 scan pins on the south edge (floorplan check of the placed top-36) | core-19, top-36 | 5abeb62; e583407 with 831798e |
| SLVT share | at most 25% | partition 10.0% (core-19, own clock report on sign-off's extraction), top 1.6% (top-17) | core-19, top-17 | 5abeb62; eb8f02e |
| Clock slew | 60 ps at TT | partition 44.4 ps, 0 of 14,114 pins over (signoff, core-19); top 45.5 ps (sign-off's timing groups, top-25b) | core-19, top-25b | 0798668; 1d4d93d |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 208.7 x 136.1 um core, 61.6% of the core in cells after routing | core-19 | 6867d5e, 5abeb62 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 44.9% at floorplan, 10.4 um between slots (floorplan check) | top-36 | e583407 with 831798e |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff, core-19); top within its limit at the 888 bump points (top-17, an estimate on the typical-only SRAM models) | core-19, top-17 | 0798668; eb8f02e |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench | eb8f02e |
| Throughput | 127.5 candidates per kcycle at three lanes (170 x 3/4) | 128.88 | bench (workload run) | 6867d5e |
| Cells | about 120,000 in all | 102,961 per partition and 68,917 at the top synthesized, an estimate that the corrected plan (200,000 and 135,000) allows; 115,603 routed in the partition, 117,071 after repair at global routing at the top | core-22, core-19, top-36 | 6867d5e; e583407 |
| Mutants | 85% of 30, 70% of 20 | top's draw 26 of 30, 19 of 20 (`signoff --only lock,design,bench,mutants,coverage` in CI on a clean clone of 86a99a8, the same five survivors as the CI of 5a84a4e); partition's draw 29 of 30, 15 of 20 (core-19's sign-off run) | signoff's RTL groups, core-19 | 86a99a8; 0798668 |
| Coverage | 90% of lines and branches | 99.64% of lines, 98.83% of branches | signoff's RTL groups in CI on a clean clone of 86a99a8 | 86a99a8 |

## Closed and open

Closed on the current RTL:

- the partition's sign-off (core-19, 0798668, and core-21, fc35b99: SIGNOFF PASS), with the lock
  passing in the project's folder;
- the floorplan checks of the final partition and of the placed top, with every top scan pin on the
  south edge, and the partition's scan shift and four-state reset simulations (core-19);
- the bench's frame cuts on both pixel streams (`key_cut`, `new_cut`) and tiles at any inbound rate
  (`slow_tiles`), each of which fails without its mend, the terms of H21 and H01 (`diagonal`) and
  of H20 (frame 2 of `key_cut`) checked to their last bit, each seen to fail on a mapper whose
  pass is one unit off,
  the throughput target at three lanes and the gather latency.

Open, each with its row in `signoff/pending` where sign-off judges it:

- the top on the current RTL: top-37 is globally routed (-2.1 ps of setup at SS at one endpoint
  and +6.4 ps of hold at FF, flow estimate) and has not been detail-routed, taken through its ECO
  with the hold step at SS and FF, or signed off (rows `idf_top:slack`, `idf_top:electrical` and
  `idf_top:levels`); core-23, whose final views the top's ECO and sign-off read, has the inputs of
  core-21 (SIGNOFF PASS) and no sign-off verdict of its own, and neither had core-22;
- the repair's buffers on nets that cross a partition stand at the partition's west edge, up to 96
  um off their nets (322 of top-36's first round's 1,997 new cells stand more than 20 um off; not
  measured on top-37), and
  sign-off has not yet judged their slew;
- the five mends are in the sources and pass the project's own tests, and none is yet met in a
  finished top layout;
- flat timing across both levels on budget version 2, with each port's worst slack per instance
  beside `runs/ports_budget_v1.rst`, and the release run (`make signoff` from a clean clone) have
  not been made.

No ECO or metal-change script has been set aside: the ECO stage (`flow/eco.tcl`,
`flow/eco_apply.tcl`) is part of the build, and no other ECO script or patch exists in the history.

## RTL since the freeze

The RTL was frozen as of eb8f02e. Every change since then, with its reason:

| Commit | Level | Change | Reason |
|---|---|---|---|
| e0391a5 | top | each slot's own configuration registers and two-entry port stages | flat timing on budget version 1: the configuration inputs and the ready outputs missed it |
| 1d4d93d | top | outbound tile repeater back to a relay, and the east slots' candidate stages and configuration registers out of the channel region | placement timing of top-22: the repeater's select cost slot 0's tiles 192 ps, and the region held slot 1's stages 250 um from the selector |
| 4470b7e | top | a keyframe cut short by a sof is closed window by window, paced by the inbound tiles; a band whose last row the cut new frame did not bring gets no candidates | a cut keyframe hung the engine, and a cut new frame let bands be searched on rows it never wrote |
| e583407 | top | the writer and the selector each wait for the other's frame start | a new frame cut in its first rows let the writer run two frames ahead, and repeated keyframe cuts paired the wrong frames |
| c651d74 | partition | the tile unit marks which window mod 4 each filled buffer holds, and the mapper and fusion use a buffer only for that window | candidates read priors from and fused into the tile of an earlier window when inbound tiles came slowly |
| 6867d5e | partition | the mapper holds a window-end token until its window's tile is in | with the first change alone, slots still ran four windows ahead and took the tile of the same window mod 4 (`slow_tiles`) |

## Building and testing

The tools are the machine's: Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and
`signoff`. `signoff` is the installed sign-off command that this project needs and does not
contain, and only SIGNOFF PASS from it counts as signed off. A row of `signoff/pending` whose
reason starts with `tool:` would mark a fault of `signoff` itself, and there is none now.

| Command | What it does |
|---|---|
| `make ci` | the CI run that `.ci/run` calls: side by side, `signoff run signoff/idf_top.toml --only lock,design,bench,mutants,coverage`, the partition's flow through scan stitching and placement with `scripts/check_floorplan.tcl` and `make floorplan-check-test`, the top's synthesis and `make handoff-test`; then `signoff run --early` on the placed partition and on the top's synthesized netlist |
| `make core-final`, `make top-final` | one level to its GDS |
| `make floorplan-check-test` | moves `scan_in[0]` of the placed partition to its north edge and requires `scripts/check_floorplan.tcl` to fail on that pin alone (`tests/cases/floorplan_bad_pin`) |
| `make core-views` | the partition's abstract and its Liberty views (one corner a session, on sign-off's extraction) |
| `make signoff` | both levels rebuilt, `signoff` on each, then the own checks: flat timing per mode and corner (`scripts/flat_timing.tcl`, with the per-port table against budget version 2), clock latency, skew and Vt shares (`scripts/clock_report.tcl`), the floorplan check on the final databases, the chain report, a scan shift simulation through every chain and a four-state reset simulation |
| `make handoff` | the views for chip integration from one partition build and one top build (`CORE`, `TOP`) in `build/handoff`, checked, with `manifest.json` (`doc/integration.rst`); `make handoff-test` shows its checker failing on a spoiled small case |
| `make power-sources` | writes `signoff/idf_top_power.toml`, the bump feed points that the top's sign-off takes as its supply sources, from the placed top |
| `python3 model/make_cases.py` | regenerates the testbench cases from the reference model (`--check` compares the committed ones) |

Results go to `build/`, which can be a link to a folder elsewhere. A stage is rebuilt when the
content of its inputs or its thread count (`NUM_THREADS`, `ROUTE_THREADS` for detailed routing)
changes, since a run repeats exactly only at a fixed thread count. `signoff/idf_top_power.toml` is committed, because sign-off reads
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
