Fourteenth pass: the partition's long clock leaves, the router's intake
=======================================================================

This pass closes the partition's last sign-off item on the current RTL and moves the top's worst
path of top-31. Neither the partition's RTL nor the top's changed: core-19 has the partition RTL of
6867d5e and top-32 the top RTL of e583407 (the same synthesized netlist as top-31, 68,917 cells).

Long clock leaves (core-19)
---------------------------

Core-18 missed sign-off's clock slew limit on 6 register clock pins of one leaf of the word
buffer's entry 4 clock (63.9 ps at TT against 60), a BUFx8 over 24 registers spread 78 um along
x. The leaf was that long already in the tree stage's database, although the tree stage asks the
tree builder for sink clusters of at most 20 um: on each of the seven entry clocks (clock gates of
256 registers) the builder reports a clustering solution of 11 clusters of 24 at 20 um, but its
clusters do not hold the diameter. On core-18's tree database 23 leaves spanned more than 40 um
(x plus y of their registers' clock pins), 19 of them on entry clocks, the others under fusion
stage gates and the mapper's first stage gate.

The tree stage of 5abeb62 cuts each such leaf along its longer side into groups of at most 24 um.
The leaf's buffer keeps the first group, and a buffer of its own kind, fed from the leaf's input
net, takes each other group, so every register keeps its depth in the tree; each buffer stands on
the register of its group nearest the group's centre and is legalized with the rest of the tree.
On core-19 it split the same 23 leaves with 25 buffers (the longest, 79.2 um, into groups of 7, 1
and 16 registers).

Core-19 was continued from core-18's placement (same inputs, so make rebuilt only from the tree
stage), with the flow of 5abeb62 and 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Core-18
     - Core-19
   * - after the tree's repair
     - -2.4 ps, hold FF +5.4 ps
     - -3.5 ps, hold FF +5.4 ps
   * - first global route
     - -76.8 ps
     - -68.2 ps (TNS -38.7 ns)
   * - after the repair at global routing
     - -37.4 ps, TNS -18.5 ns
     - -29.9 ps, TNS -3.75 ns, hold FF +4.3 ps, 0 overflow
   * - detailed route
     - 0 violations, 1 h 09 min, 31.6 GB
     - 0 violations, 1 h 03 min, 31.3 GB
   * - ECO (Vt swaps, clock slew step)
     - -18.2 to +5.0 ps
     - -10.3 to +5.1 ps, hold FF +3.3 ps; one clock driver over 56 ps at SS moved to a faster flavour

Sign-off's whole run on core-19 at 0798668 (clean clone, ``--record``) is
SIGNOFF PASS with 27 checks: setup +5.1 ps and hold +3.3 ps, clock slew 44.4 ps at TT (0 of
14,114 pins over 60), port register skew at most 12.5 ps, IR drop 0.18%, DRC and LVS, equivalence,
the bench (15 runs, 128.88 candidates per kcycle), gate simulation, mutants 29 of 30 and 15 of 20,
and coverage. A first whole run in a clean clone of c6cf6de failed only on the pending row
``idf_core:clocks``, since nothing failed under it any more, and its record was not kept; 0798668
removes the row. ``signoff run --only lock`` in the project folder passes. The
project's own checks on core-19's final database pass: the floorplan check (12 chains of at most
1,177 flops, every scan flop on a chain), the scan shift simulation through all 12 chains, the
four-state reset simulation, and the SLVT share of 10.0% (``scripts/clock_report.tcl`` on
sign-off's extraction).

The router's intake (top-32)
----------------------------

Top-31's repair at global routing ended at -108.0 ps, and 45 of its 77 failing endpoints ran from
slot 0's outbound tile repeaters in the north margin to the router's outbound intake registers
(1.34 ns of the 1.66 ns total). The placer had put the intake and skid registers at the height of
the band (x 217 to 225 um, y 253 to 286 um), between the north relay of slot 1 and the south
relays of slots 2 and 3, so slot 0's tiles, which have no relay, ran about 360 um of wire round
``u_core0``'s north-west corner. The launch clock read 849 ps and the capture clock 747 ps on that
path, but the registers' own arrivals (late) differ by a few ps: the margin tree of slot 0 leaves
the register tree at its root delay, so the derates act on about 550 ps of clock path that the
two do not share, and only 27 ps come back as common path pessimism. The relays of slots 1 to 3
reached the same intake with 265 to 350 ps to spare.

The floorplan of c6cf6de holds the intake and skid registers (259 flops, and 641 gates of their
input selects) in a region of 47 x 38 um below slot 1's relay, west of slot 0's candidate region
(x 175.5 to 222.5 um, y 390.2 to 428.2 um), about 110 um nearer slot 0's repeaters. Top-32 was
built from its synthesis in a clean clone of c6cf6de, at 6 threads, placed and taken through the
tree stage on core-18's tree-stage views (the partition's outline and pins are core-19's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-31
     - Top-32
     - Worst path of top-32
   * - placement
     - -130.8 ps, TNS -15.8 ns
     - -91.9 ps, TNS -9.0 ns
     - slot 3's outbound relay, its ready register to its data registers, as in top-31
   * - after the tree's repair
     - -58.1 ps, TNS -2.1 ns
     - -22.8 ps, TNS -1.0 ns, hold FF +5.0 ps
     - ``dma_out_ready`` to the output data registers through a hold buffer of the tree stage's repair
   * - first global route
     - -114.9 ps, hold FF -15.1 ps
     - -67.0 ps, TNS -6.1 ns, hold FF -15.4 ps
     - slot 1's inbound repeater, its valid register
   * - first repair round: slew, setup, hold
     - -242.8, -46.4, -72.0 ps
     - -255.2, -190.9, -190.9 ps
     -
   * - first round's full route
     - -302.9 ps
     - -300.8 ps, TNS -17.3 ns, hold FF +6.2 ps, 0 overflow
     - bank 0's write data register to the macros of banks 6 and 7
   * - second repair round: slew, setup, hold
     - -140.0, -106.8, -108.0 ps (TNS -1.66 ns, hold FF -0.5 ps)
     - -199.9, -199.3, -199.3 ps (hold FF +5.1 ps; flow of 7924eaf)
     - slot 1's configuration data register to ``u_core1``'s ``cfg_data[0]``, two wire buffers of 223 and 160 ps

On the tree database, with placement parasitics, slot 0's paths to the intake no longer fail
(110 failing endpoints, the worst -22.8 ps); on the first global route top-32 is 47.9 ps better
than top-31. The repair rounds then lose that and more. The first round's slew step took setup from
-67.0 to -255.2 ps, as top-31's did (-242.8 ps), but its setup step recovered only to -190.9 ps,
where top-31's reached -46.4 ps, and its full route laid the writer's write data nets to the far
banks low again, as in top-31. Why the setup step did so much less on top-32 has not been read.

The second round's setup step stopped at its first pass on GRT-0228 (an edge usage of 65535
against 3300 in the incremental router), as top-23's did in one session. Two sessions of the
second round on copies of the first round's database, outside the flow, ran through: without the
buffer removal move (-199.3 ps after the setup step) and without buffer removal and insertion
(-199.9 ps, the step changed nothing). The flow of 7924eaf leaves buffer removal out of the second
round only, and the second round in the flow then gave the same figures (4 threads). At -199.3 ps
top-32 is not routed: the worst paths are nets that the repair's incremental routes laid on the
low layers (the configuration data of slot 1 into ``u_core1``, slot 1's inbound valid), not the
intake.

Top-32's global routes after the second round, read in an OpenROAD session of its own on the
flow's SDC and global-route parasitics (not a flow stage), fail at 186 endpoints (TNS -6.93 ns):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - slot 1's configuration data registers to ``u_core1``'s ``cfg_data``
     - 2
     - -199.3
   * - slot 1's inbound repeater, its valid register to its own registers
     - 41
     - -94.8
   * - ``dma_out_ready`` to the output data registers
     - 120
     - -73.8
   * - slot 0's inbound repeater, read pointer to ``u_core0``'s ``tile_in_data``
     - 3
     - -51.1
   * - ``dma_in_data`` to the inbound port's registers
     - 7
     - -39.2
   * - others (slot 3's configuration data, bank read data, slot 3's outbound relay)
     - 13
     - -12.5 and better

The first round's setup step had already stopped on ``u_core1/cfg_data[0]`` (-188.1 ps, 2
endpoints left), whereas top-31's ended on 35 endpoints at -46.2 ps. The ready path of
``dma_out_ready`` runs through a hold buffer that the tree stage's repair put on its enable net
(120 ps on a fanout of 8 at the tree stage), which top-31 did not have.

Left open
---------

- Top-32 at global routing (-199.3 ps) is worse than top-31 (-108.0 ps), although its first route
  is better (-67.0 against -114.9 ps); the loss comes in the repair rounds' incremental routes and
  the first round's full route, which have not been changed in this pass.
- No top on the current RTL is routed or signed off, and flat timing across both levels has not
  run on budget version 2.
- The partition views that top-32's tree stage read are core-18's tree-stage views; core-19's
  final views differ from them in the split leaves only, and are what the top's ECO and final
  stages read.
