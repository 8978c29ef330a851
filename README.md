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

Figures come from the runs named in the table (records in `runs/`). Core-11b has the partition
RTL of c679190, budget version 2 (fb20720), the scan enable split of 1f19e39 and 003838e, and the
ECO of 380e7af, on core-11's routed database (`runs/tenth_pass.rst`). Top-17 has the top RTL of
eb8f02e, the floorplan of 7959402, the clock tree of 17ea2c4 and core-9's views
(`runs/eighth_pass.rst`). Top-23 has the top RTL of 1d4d93d (each slot's own configuration
registers and port stages), the flow of 1d4d93d and core-11's views (from its tree database for
global placement, its own from the placement repair on), and is not routed. Older
runs: core-9, core-8, top-12, top-15 to top-22, with the commits that `runs/third_pass.rst` to
`runs/tenth_pass.rst` name. The RTL of both levels is complete at full size, and the testbench
passes its ten runs against the reference model at 128.88 candidates per kcycle (171.8 scaled to
four lanes, against 170).

The partition ports are budgeted by version 2 (`constraints/idf_core_budget_v2.sdc`), derived in
`doc/spec.rst` from the flat timing of top-17 with core-9 (`runs/ports_budget_v1.rst`, the
"before" table). It keeps version 1's delays, states the boundary as a BUFx4 through 20 fF on
every input (85 ps at SS) and 15 fF on every output, carries both into the partition's views as
pin limits for the top, and makes the scan ports false paths in the functional mode. The top's
overruns in that table were fixed in the top's RTL: each slot has its own configuration
registers, and the candidate and inbound tile streams pass a two-entry port stage beside the
slot, so that the partition's readies end in a few registers there.

Core-11b, the partition on budget version 2, passes 27 of sign-off's checks in its whole run
(setup +5.0 ps at SS, hold +2.9 ps, electrical with no pin over the slew limit now that the scan
enable leaves are split, size, DRC, LVS, equivalence, the bench, mutants and coverage). It is
SIGNOFF OPEN on one item: seven register clock pins under one fusion stage gate read 64.2 ps of slew at TT
against 60, on a leaf whose 29 um of wire sets the slew, so the Vt-only ECO cannot mend it (SLVT
reads 63.2 ps). A routing ECO that splits such a leaf was tried outside the committed flow, and
its incremental detailed route left 74 violations that its iterations did not mend, so it is not
in the flow. Core-11b's routed database is core-11's, whose scan enable buffers were renamed in
place after the first extraction found their names clashing with their nets'.

Top-17 is still the routed top: its whole `signoff` run (22818f5) is SIGNOFF FAIL only on a stale
DRC row (removed since), with 23 checks passing and slack (setup -48.5 ps at SS, hold -24.2 ps at
FF), clocks, electrical (565 pins at SS) and levels open. Top-21 (the root delay of adaa085 and
the repair of 676cdbf on top-17's placement) read -22.4 ps and +4.5 ps at FF on its global routes,
but its detailed route stalled at 741 violations after ten iterations, and where the markers lie
has not been read: of three diagnostic routes with a limited iteration count this pass, the memory
guard ended two beside the partition's runs and one was stopped for the partition's route.
Top-22 (the first version of the port stages) placed at -194.5 ps, because a region in the slot
channel held the east slots' candidate stages far from the selector. Top-23 removes that region
and keeps a relay on the outbound tiles, and placed at -56.4 ps (TNS -435 ps). Its first global
route read -149.7 ps of setup at SS and -36.3 ps of hold at FF before repair (top-21: -68.4 and
-3.9 ps), worst from the shared configuration register to slot 3's own, which the placer left far
from it, and in slot 3's outbound relay. Its repair after global routing then started its setup
repair at -399.0 ps and stopped in the router on GRT-0228 (an edge count below zero), so top-23
has no saved global routes. Nothing at the top is signed off, and flat timing on version 2 has not
run.
Open items stand in `signoff/pending`.

RTL freeze: the RTL was frozen as of eb8f02e. The flat timing of both levels on budget version 1
called for two changes at the top (e0391a5, 1d4d93d): the slots' own configuration registers,
which synthesis had merged into one set across the band, and the port stages that capture the
partitions' ready outputs beside the slots. The partition's RTL is unchanged since c679190. A
later RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 926 ps (1.08 GHz) | partition: +5.0 ps at SS on budget version 2 (signoff); top: -48.5 ps at SS after the ECO (signoff whole run, missed), -236.5 ps in flat timing of both levels (missed); top-21 -20.2 ps after its tree stage | core-11b, top-17, top-21 |
| Placement slack with scan | within about -46 ps | partition -7.7 ps; top -22.5 ps (top-15), -39.9 ps (top-16), -56.4 ps (top-23, missed) | core-11, top-15, top-16, top-23 |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF OPEN on budget version 2: clocks, 7 clock pins of one wire-bound leaf at 64.2 ps at TT against 60 (missed); 27 checks pass, size and electrical now among them | core-11b |
| Sign-off of the top | SIGNOFF PASS | whole run on top-17: SIGNOFF FAIL only on a stale pending row for DRC (removed; DRC's items passed on 692 of 3,456 windows); open: slack, clocks (port skew 57 ps at SS, one clock pin at 81 ps at TT), electrical (565 pins at SS), size, levels (core-9 OPEN); 23 checks pass | top-17 (whole run at 22818f5) |
| Hold | SS, TT, FF | partition: +2.9 ps worst over SS, TT and FF (signoff); top: -24.2 ps at FF, 164 endpoints (signoff whole run, missed), -32.6 ps in flat timing | core-11b, top-17 |
| Port budgets | pix 330 ps, dma 480 ps | in the SDC; flat timing of both levels against the partition's budget v1 (top-17 with core-9, `runs/ports_budget_v1.rst`): the configuration inputs up to 323.5 ps over and the ready outputs up to 199.8 ps over, fixed in the top's RTL; budget v2 derived, flat timing on it not run (open) | top-17, core-11b |
| Scan chains | at most 1,200 flops | partition 12 of up to 1,176, shifted through in simulation; top 11 of its own of 1,151 flops each for 12,661 flops, with the 48 partition chains shifted through in simulation on top-17's final netlist | core-9, top-17 |
| SLVT share | at most 25% | partition 8.7% after the ECO (the ECO stage's own count, core-11b), top 1.6% (own clock report on sign-off's extraction of top-17) | core-11b, top-17 |
| Clock slew | 60 ps at TT | partition 64.2 ps at 7 of 14,110 pins (signoff, missed); top 81.0 ps at 1 of 12,661 pins (signoff timing group, missed) | core-11b, top-17 |
| Partition outline | near 3:2, 54% | 210.8 x 138.2 um die, 208.7 x 136.1 um core, 54.3% at floorplan | core-9 |
| Top outline | about 3:2, channels at most 12 um | 713.7 x 475.2 um die, 711.5 x 473.0 um core, 44.9% at floorplan, 10.4 um between slots | top-16 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.18% fed at its M6 pins (signoff); top within its limit at the 888 bump points (signoff ir check passes, an estimate on the typical-only SRAM models) | core-6, top-17 |
| Gather latency | at most 7 cycles | 6 by construction, RTL assertion on the top's 4 internal stages | bench |
| Throughput | 170 candidates per kcycle at four lanes | 128.88 at three lanes, 171.8 scaled | bench (RTL eb8f02e) |
| Cells | about 120,000 in all | 102,414 per partition and 69,574 at the top synthesized, an estimate that the corrected plan (200,000 and 135,000) allows | core-11b, top-23 |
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
(`scripts/flat_timing.tcl`, with the per-port table against budget version 2), clock latency, skew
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
- Top-23's repair after global routing stopped on GRT-0228 (an edge usage of 65535, a count run
  below zero) at the start of its setup repair, with nothing held and no load split in the
  sequence, so its cause is not known. Whether the partition's 85 ps input transition limit adds
  to the top's slew repair was not read (1,300 misses against top-21's 1,250).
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
