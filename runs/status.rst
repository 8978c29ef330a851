Status and known weaknesses
===========================

The RTL of both levels changed in the thirteenth pass (frames cut short on either pixel stream,
frame pairing, the partition's tile buffers). The partition is signed off on the current RTL:
core-19 is SIGNOFF PASS in its whole run recorded at 0798668, and core-21, the same inputs built
again from synthesis, is SIGNOFF PASS with the same recorded figures. The top on the current RTL
is not yet routed: top-36 (the flow of 831798e, on core-22's views) meets setup by +16.2 ps at SS
and hold by +5.1 ps at FF on its global routes after the two repair rounds, the first top on the
current RTL to do so, and top-37, the same inputs built again on core-23's views, misses setup
there by 2.1 ps at one endpoint and meets hold by +6.4 ps. The detailed route, ECO and sign-off
run of the top are still to come, and so is a sign-off verdict for core-23, whose final views the
top's ECO and sign-off read. Top-25b (routed, sign-off's timing
groups only) is of older RTL and lacks all five mends of the thirteenth pass. Each open item stands
in ``signoff/pending`` with its figure.

Runs and commits
----------------

The figures of the README come from the runs named in its table, whose records are in this folder.
Core-23 and top-37 are core-22 and top-36 built again from synthesis in a clean clone of 34ff984,
whose RTL, constraints and flow are those of 86a99a8 (``seventeenth_pass.rst``).
Core-21 and core-22 are core-19 built again from synthesis, in clean clones of a929d34 and
831798e, and top-36 is top-35 built again, with the top RTL of e583407, the flow of 831798e and
core-22's tree-stage views (``sixteenth_pass.rst``). Top-34 has the same RTL, the flow of a929d34
with the repair rounds of fc35b99, and core-21's tree-stage views.
Core-20 is core-19 built again from synthesis at eae826b, and top-33 has the flow of d22d1b4 and
core-20's tree-stage views (``fifteenth_pass.rst``).
Core-19 has the partition RTL of 6867d5e, the flow of 5abeb62 and the ECO of 589f27d, was continued
from core-18's placement, and its sign-off run was recorded at 0798668 (``fourteenth_pass.rst``).
Core-18 has the same RTL with the flow of 5a84a4e (sign-off recorded at 589f27d). Top-32 has the
top RTL of e583407, the floorplan of c6cf6de and the second repair round of 7924eaf, and was placed
and taken through the tree stage on core-18's tree-stage views (``fourteenth_pass.rst``). Top-31
has the same RTL and the flow of 5a84a4e, and was placed on the views of a partition run of 49968c3
(``thirteenth_pass.rst``).
Core-12 has the partition RTL of c679190, budget version 2 (fb20720), the scan enable split of
1f19e39 and 003838e, the ECO of 380e7af and the tree stage of 16158aa, and its sign-off run was
recorded at 9a27582 (``eleventh_pass.rst``).
Top-17 has the top RTL of eb8f02e, the floorplan of 7959402, the clock tree of 17ea2c4 and
core-9's views (``eighth_pass.rst``). Top-23 has the top RTL of 1d4d93d (each slot's own
configuration registers and port stages), the flow of 1d4d93d and core-11's views (from its tree
database for global placement, its own from the placement repair on), and is not routed.
Top-24 has top-23's RTL, the floorplan of 645af74 and core-12's views, and reached its first
global route in the eleventh pass. Older
runs: core-9, core-8, top-12, top-15 to top-22, with the commits that ``third_pass.rst`` to
``tenth_pass.rst`` name. The RTL of both levels is complete at full size, and the testbench passes
its twelve runs against the reference model at 128.88 candidates per kcycle, against 127.5 at three
lanes.

Partition
---------

The partition ports are budgeted by version 2 (``constraints/idf_core_budget_v2.sdc``), derived
in ``doc/spec.rst`` from the flat timing of top-17 with core-9 (``ports_budget_v1.rst``, the
"before" table). It keeps version 1's delays, states the boundary as a BUFx4 through 20 fF on
every input (85 ps at SS) and 15 fF on every output, carries both into the partition's views as
pin limits for the top, and makes the scan ports false paths in the functional mode. The top's
overruns in that table were fixed in the top's RTL: each slot has its own configuration registers,
and the candidate and inbound tile streams pass a two-entry port stage beside the slot, so that
the partition's readies end in a few registers there.

Core-11b, the partition on budget version 2, passed 27 of sign-off's checks in its whole run and
was SIGNOFF OPEN on one item: seven register clock pins under one fusion stage gate read 64.2 ps
of slew at TT against 60. The leaf's buffer stood west of a 256x64 macro and its registers east of
it, where the tree builder's H-tree point and the legalizer had put it. The tree stage of 16158aa
moves such a leaf buffer to the centre of its registers (34 leaves in core-12), and core-12's
whole run is SIGNOFF PASS with setup +5.3 ps at SS, hold +2.5 ps and 44.9 ps of clock slew at TT
(``eleventh_pass.rst``). A routing ECO that splits a leaf was tried outside the committed flow in
the tenth pass, and its incremental detailed route left 74 violations that its iterations did not
mend, so the flow still has no routing ECO. Core-11b's routed database was core-11's, whose scan
enable buffers were renamed in place; core-12 was placed again with the buffers named apart.

Top
---

Top-17 is still the routed top: its whole ``signoff`` run (22818f5) is SIGNOFF FAIL only on a
stale DRC row (removed since), with 23 checks passing and slack (setup -48.5 ps at SS, hold -24.2
ps at FF), clocks, electrical (565 pins at SS) and levels open. Top-21 (the root delay of adaa085
and the repair of 676cdbf on top-17's placement) read -22.4 ps and +4.5 ps at FF on its global
routes, but its detailed route stalled at 741 violations after ten iterations, and where the
markers lie has not been read: of three diagnostic routes with a limited iteration count in the
tenth pass, the memory guard ended two beside the partition's runs and one was stopped for the
partition's route. Top-22 (the first version of the port stages) placed at -194.5 ps, because a
region in the slot channel held the east slots' candidate stages far from the selector. Top-23
removes that region and keeps a relay on the outbound tiles, and placed at -56.4 ps (TNS -435 ps).
Its first global route read -149.7 ps of setup at SS and -36.3 ps of hold at FF before repair
(top-21: -68.4 and -3.9 ps), worst from the shared configuration register to slot 3's own, which
the placer left far from it, and in slot 3's outbound relay. Its repair after global routing then
started its setup repair at -399.0 ps and stopped in the router on GRT-0228 (an edge count below
zero), so top-23 has no saved global routes. Nothing at the top is signed off, and flat timing on
version 2 has not run.

In the eleventh pass a diagnostic route of top-21's global routes wrote its markers: 860 of 938
lie within 10 um of ``u_core0``'s north-west corner and 71 at ``u_core2``'s south-west corner, where
the regions of slot 1's outbound relay and of slot 1's inbound relay registers meet, the DMA pins
end and the margin's tile buses turn into the west region. That fix is not made yet. The repair
after global routing now keeps the resistance-aware layers (68557af), and top-24, with the 25.9 um
margins of 645af74, read -56.9 ps at its first global route against top-23's -149.7 ps, but its
repair's first full route read -362.3 ps on one reset net and its second round stopped on
GRT-0183 at its first net (``eleventh_pass.rst``).

In the twelfth pass (``twelfth_pass.rst``) the relay regions and DMA pins moved 25 um back from
the west slots' outer corners and the global router sees half the M2 to M5 capacity beside them;
the repair after global routing runs as two stages, and the full route sees the clock with a 100
ps setup margin, without which it laid the nets the repair had mended back on the low layers.
Top-25b's detailed route converged to 0 violations in 1 h 24 min (299 after its third iteration,
against top-21's 1,725), and after the ECO sign-off's timing groups read setup +5.2 ps at SS,
hold -2.0 ps at FF and -4.0 ps at SS in shift (one endpoint each), 27 slew pins at SS and 5
partition outputs over their 15 fF load, with the clocks passing. Its first round's full route was
a trial outside the flow, and no whole sign-off run has been made on it.

RTL freeze
----------

The RTL was frozen as of eb8f02e. The README lists every change since then with its reason: two
at the top for the flat timing of budget version 1 (e0391a5, 1d4d93d), two at the top for frames
cut short and frame pairing (4470b7e, e583407), and two in the partition for its tile buffers
(c651d74, 6867d5e). Each of the last four came with a bench run that fails without it. A later
RTL change needs a reason from a report, a review or a failing test.

Known weaknesses
----------------

- The tree builder's sink clusters do not hold their 20 um diameter on the word buffer's entry
  clocks; the tree stage splits a leaf whose registers span more than 40 um afterwards (23 leaves
  in core-19, largest 79.2 um). A split can leave a group of one register on its own buffer,
  which then sees its clock early; the repair after the tree and sign-off's hold check are the
  only checks of that (hold +3.3 ps on core-19).
- Top-32's repair at global routing turns a first route of -67.0 ps into -199.3 ps: the first
  round's slew step reads -255.2 ps, its setup step recovers to -190.9 ps only (top-31's reached
  -46.4 ps from -242.8 ps), and its full route lays the writer's write data to the far banks low
  again (-300.8 ps). The second round's setup step stopped on GRT-0228 with buffer removal in its
  moves and changed little without it. Its worst paths are nets that the incremental routes laid
  on the low layers (slot 1's configuration data into ``u_core1``, 223 and 160 ps on two wire
  buffers). Why the first round's setup step did less on top-32 has not been read. Top-31's worst
  path after repair, from slot 0's outbound repeater to the router's intake, is met on top-32's
  tree database with placement parasitics. Its placement's worst path stays inside slot 3's
  outbound relay (-91.9 ps on top-32).
- Both levels are far over their planned size; the specified units need more than the plan's
  budget even without their arithmetic (``doc/spec.rst``, measured sizes). Three reductions
  were tried. The chained gather select adds 3,072 kept buffers at the top.
- Throughput is 128.88 of the three-lane target of 127.5 candidates per kcycle, a margin of 1.1%.
  Above three lanes it does not follow the lane count (``doc/spec.rst``, Units). The lanes still wait for candidates
  about 14% of the time, most in slot 3, which the selector serves last in each row.
- Top-17 misses timing on sign-off's extraction by 48.5 ps of setup at SS and 24.2 ps of hold at
  FF. Its margin trees and partition clock pins were costed by a branch model that sign-off's
  extraction showed to be wrong by up to 168 ps, and the register tree's upper buffers read 80 to
  93 ps late because the repair after the tree buffers the root net. The north partitions' clock
  pins cannot be fed earlier than about 365 to 388 ps from the port with BUFx12 chains, so
  top-17's and top-18's north partitions see the clock 100 to 150 ps after the top's registers;
  from adaa085 the register tree's root is delayed to match (top-21), which makes the top's
  insertion about 140 ps longer at SS. Branches made of cells and a register tree whose path runs
  more through wire meet at SS and part at FF (a first version of that change put 122 ps between
  two registers of one relay at FF). The flow's own extraction cannot judge the top, so the ECO
  reads sign-off's. A detailed route of the top takes two hours at 12 threads and 34 GB, and the
  top's whole sign-off run took 2 h 22 min with its own process at up to 33.6 GB.
- Top-21's detailed route stalled at 741 violations, its markers lay at the west slots' outer
  corners, and the corner changes of 45717dc and bf40d68 were judged on one detailed route only
  (top-25b, 0 violations); the first route's margin of 1aece31 (top-26) and the flow's own
  first-round full route have not been through a detailed route.
- Flat timing of top-17 with core-9 reads -236.5 ps of setup at SS against sign-off's -48.5 ps on
  the partition views. On its worst path, into ``u_core1``'s configuration register, the flat
  timer puts 690 ps of wire between the top's last buffer and the partition's first hold buffer,
  on a 91 fF net across a macro that the repair held. The partition's views give input setup and
  hold as scalars with no input slew index. From budget version 2 they are written at the
  boundary's 85 ps transition and carry it as each input's limit, so the top is held to the edge
  that the scalars assume; flat timing on version 2 has not run yet.
- The top's DRC runs on 692 of the die's 3,456 windows, which sign-off draws; on top-17 its judged
  items passed and 874,483 markers lay in 18 rules that sign-off notes and does not judge (via
  arrays under the grid's straps, M4 spacing and others, which stock blocks break too).
- Until b28b754 the top's repair after global routing held the nets that span a macro, every cell
  on them and every other net on those cells, because the router's incremental route had stopped
  on such nets (GRT-0183). Top-17 was built so; its nets across the partitions run 250 to 330 um
  with long M2 and M3 spans. With nothing held the repair passed on top-17's routes, but that
  rests on one repair session (and top-20's and top-21's); the cause of the earlier GRT-0183 stops
  was not found, and the first route's resistance-aware session is where top-19 met it.
- The repair after global routing laid its new nets by the plain layer assignment until 68557af,
  because ``global_route`` sets the resistance-aware mode from its own flags at every call. On
  top-23 that put the slew step's buffers on M2 and M3 and took setup from -149.7 ps to -436.1 ps,
  and top-17's and top-21's repairs ran the same way. A resistance-aware incremental route stops on
  GRT-0183 at the first net, and so did an incremental route after a full route in the same session
  (top-24). From c0267ab the repair is two stages: the first round's steps, each in a plain
  incremental route, end with a full resistance-aware route, and the second round's steps run in a
  session that reads that database; on top-25 both ran through. The full route considers only nets
  of negative slack for the upper layers, so it laid the nets that the first round had just mended
  low again (top-25: -339.5 ps); from 1aece31 it sees the clock with 100 ps more setup uncertainty
  (top-25's first-round database: +20.7 ps, TNS 0). The second round's incremental routes are still
  plain: on top-25b its slew step buffered 334 nets and took setup from +20.7 to -49.4 ps (-40.5 ps
  after its setup step). The first route's margin (also 1aece31) took top-26's first route to
  -26.9 ps (top-25 without it: -46.2 ps); its repair stages have not run.
- From fc35b99 and 831798e each repair step at global routing raises the block's lowest signal
  layer to M4 before its incremental route starts and sets it back when the route ends, and the
  top's regions are released after use. On top-36 the first round's slew step cost 16.1 ps
  (top-34: 159.1 ps) and the rounds ended at +16.2 ps with TNS 0 and +5.1 ps of hold at FF on the
  flow's estimate. The slew step's wire buffers on nets that cross a partition still stand at the
  partition's west edge, up to 96 um off their nets (322 of 1,997 new cells more than 20 um off),
  because the partition's abstract offers them no site; their slew has not been judged on a
  routed and extracted top.
- The global router's region adjustments wrap an edge of no capacity in a box's first or last row
  or column to 65,535 tracks (GRT-0113 and GRT-0114, printed only with ``-verbose``); the first
  corner boxes (45717dc) did so over the partitions, and bf40d68 keeps them 1.5 um from the slots.
  The top's full routes now fail on those warnings (``check_route_capacity`` in
  ``flow/route_margin.tcl``, seen to fail on the two warning lines of top-24's log in a run of the
  procedure outside the router); the incremental routes of the repair print no such warning, so
  they are not watched.
- The margins past the west slots carry both tile buses of their row. At 21.6 um they took about
  80% of their derated tracks and 460 nets detoured by up to 470 um (top-23). The 25.9 um margins
  of 645af74 took the first global route of top-24 to -56.9 ps (top-23 -149.7 ps), but 421 nets
  still detour, and the narrower band gaps (31.4 um) have not been judged on a repaired or
  detailed route.
- Sign-off's routing check on top-12 found 74 markers in its first 12 tiles where the router had
  reported none. On top-17 the whole check passes (1 h 53 min), so those markers went with
  top-12's routes, and their cause was not read.
- The layout flow's SDC once timed the scan ports at the 480 ps functional budget, which sign-off
  does not (false paths in function, 2.5 ns of 10 ns in shift). The north slots' chains then missed
  it by up to 124 ps across the die (top-15), and their pins were moved to the north edge (632355a),
  against the specification's scan on the south, with the floorplan check eased to match. Now the
  flow times the scan ports on the shift budget, every chain leaves the south edge again and the
  check expects it. Top-31 is placed so and passes the check; no such top has been routed yet.
- The inbound port stages put a read-pointer select in front of every data bit that they send to a
  partition (``cand_data``, ``tile_in_data``), which lengthens those inputs' outside delay. The
  east slots' candidate stages have no region, since one in the slot channel held them too far
  from the selector (top-22), so their ``cand_ready`` reaches registers wherever the placer puts
  them. The outbound stream keeps its relay, and ``tile_out_valid`` of ``u_core1`` its 485.9 ps
  outside on version 1. No top with the port stages has been routed yet.
- The ECO stage swaps Vt only. Rebuffering on the routed database stopped in the resizer, and new
  delay cells stopped the incremental detailed route on pins that lost their access points. A hold
  stage with delay cells, incremental global and detailed routing and a retry on DRT-1231 was
  tried on a copy of core-9's routed database outside the flow: it inserted and legalized 25
  cells, and its detailed route was ended by the machine's memory at 30.6 GB beside other runs, so
  it is not in the flow. The ECO reads sign-off's extraction of the routed database, so ``make``
  runs ``signoff run --only parasitics`` inside the flow.
- The tree stage's branch model (27 ps a stage plus 0.0042 ps per um squared of its segment) is
  fitted to five branches of one routed top, and no tree from it has been routed and extracted
  yet.
- The banks' read data reach the gather's return registers through cells on nets across the
  macros, which top-17's repair held (-53.2 ps from bank 1 on its global routes), and the writer's
  one write data register feeds all eight banks, 550 um apart (top-17 with nothing held: -25.5 ps
  from bank 0's write data register to bank 7 on the global routes). On top-17, 322 of the 565
  pins over the slew limit at SS are on nets whose pins stand on both sides of a macro.
- The floorplan check's keep-out wire item has not been seen to fail on a bad input; the script
  has failed on real inputs before (a chain through a repair buffer tree, commit 9b74ff4).
- The flow's own drop estimate uses unannotated activity, which put the partition at 273 mW
  against sign-off's 55.4 mW, so its figures at the top are far too high and are not used.
- Four mutants of the 30 drawn over all modules survive in the top's last draw (the bar allows
  four). Three cannot change an output under legal traffic, and one only lowers throughput inside
  the target's margin (``doc/design_review.rst``). Of the partition draw's survivors, the bench
  now catches the second-best bit mutant on one event in ``reset_in``, and the dispatch's
  ``start_after`` mutant fails ``frames``, both seen on mutated copies. Several catches rest on
  few events (a reset window, slot 3's gather queue at four entries three times a band, one
  pixel's walk in lane 1), which a change of timing can lose without any run failing.
- Of the mapper's multiplier operand faults (a 1 below x or y in a pass's operand), the one for
  H10 is seen in ``steep`` alone, by 5 errors, since ``steep`` is the only case with H10 outside 0
  to 31 units (``seventeenth_pass.rst``).
- The RTL assertions are switched off by the testbench until the first reset has reached every
  register, because a random start state reads them before reset.
- Icarus cannot parse some of the RTL, so the four-state reset check runs on netlists only.
- The bench's twelve runs simulate 2.73 million cycles (``frames``, ``key_cut`` and ``new_cut``
  take 0.75, 0.64 and 0.72 million of them). In sign-off's bench check on the tree that gave
  ``diagonal`` its H01 and ``key_cut`` its scaled frame 2 (``seventeenth_pass.rst``), run beside
  the partition's flow, the check noted 127 s for all runs against its limit of 40 s for all runs
  together, which it notes as slowing gatesim and mutants.
- The placement stage splits every scan enable leaf of more than 24 pins by location (1f19e39),
  which mended core-9's 72-pin leaf (326 ps at FF) at no setup cost. Its first buffers carried the
  names of their nets (core-11, renamed in place); core-12 was placed again with the names of
  003838e, and sign-off's extraction and electrical check pass on it.
- The tree stage moves a tree builder's leaf buffer that stands more than 10 um from its
  registers' centre to that centre (16158aa). It leaves a leaf whose centre lies on a macro where
  it is, and sign-off's clock check is the only check of the result (44.9 ps on core-12).
- The top's own GDS stream (``flow/gds.sh``) reads the partition's stream into library cells that
  the kit's streams have already filled, so every library cell used at both levels is drawn twice
  in the top's ``6_final.gds`` (``INVx1_ASAP7_75t_R`` with 102 shapes against 51). The hand-off's
  assembled stream overwrites those cells, and sign-off's DRC and LVS of the top were not read for
  an effect of it.
- CI runs its independent parts side by side from acd9c18. Its only measurement since ran beside a
  partition sign-off run and a top floorplan (1,413 s, against 1,291 s for the serial run that
  landed at d52dda4), and again beside one top repair run (1,154 s on 8ff3c5e) and beside one top
  global route (888 s on 1680963). The landing CI of a2427c9 took 777 s; no pre-check was made with
  nothing else running.
