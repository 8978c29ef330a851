Eleventh pass: the partition's clock leaves, the top's repair routes and margins, core-12
========================================================================================

This pass closes the partition on budget version 2, finds why the top's repair after global
routing made setup worse, and tries wider margins at the top for the tile buses.

Partition clock leaves
----------------------

Core-11b's whole sign-off run failed clocks on one leaf of the fusion stage gate 3 tree. Its
BUFx12 stood at x = 159.8 um, west of the 256x64 macro ``u_tile.u_depth1`` (x 162.3 to 179.0 um),
and its seven registers stood east of the macro at x 182 to 188 um, so the leaf's wire ran round
the macro. A listing of every leaf of core-11's routed database found 36 tree builder leaves more
than 10 um from the centre of their registers and 11 more than 20 um, all of them on the small
trees of clock gates (fusion stages 3 to 5, the mapper's s1 and s2 clocks). The tree builder puts
those buffers at the points of its H-tree, and legalization moves one that falls on a macro to the
macro's nearer edge.

The tree stage (16158aa) now moves such a leaf buffer to the centre of its registers before the
tree is legalized, unless that centre lies on a macro. Its input net has buffer loads only and
runs on the tree's layers. Core-12 is core-11's global placement with this tree stage, placed
again with the scan enable buffers named apart (003838e), so its routed database needs no renaming.
The stage moved 34 leaves (10.5 to 24.1 um). Figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - core-11 / core-11b
     - core-12
   * - tree stage, setup at SS
     - -11.5 ps, TNS -335 ps
     - -3.1 ps, TNS -11 ps
   * - global route before repair
     - -85.1 ps, TNS -38.1 ns
     - -45.8 ps, TNS -31.4 ns
   * - global route after repair
     - -35.0 ps, TNS -13.7 ns
     - -25.2 ps, TNS -4.6 ns
   * - detailed route (12 threads)
     - 0 violations
     - 0 violations
   * - ECO on sign-off's extraction
     - -21.6 to +5.0 ps, hold +5.2 ps at FF
     - -23.0 to +5.3 ps, hold +3.6 ps at FF, 88 Vt swaps
   * - sign-off clock slew at TT
     - 64.2 ps, 7 of 14,110 pins over 60
     - 44.9 ps, 0 pins over
   * - sign-off setup and hold
     - +5.0 ps, +2.9 ps
     - +5.3 ps, +2.5 ps

The first whole sign-off run of core-12 (``--record``) passed 27 checks and failed clocks only on
its pending row:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 1194 s
         fail pending/*: nothing fails under the pending row idf_core:clocks: remove the row
   slew/func/TT pass 44.907 ps (at most 60), u_search.u_client.u_buffer.g_entry[0].entry_word[68]$_DFF_P_/CLK; 0 of 14110 pins over

The row was removed and the whole run repeated.

The top's repair after global routing
-------------------------------------

Top-23's repair stopped on GRT-0228 in its setup step after the slew step had taken setup from
-149.7 ps to -399.0 ps. To see why, the repair was run again outside the flow with each step in
an incremental route of its own and a listing, after each step, of every net on the worst paths
with its global route length against its pins' box. Setup read -436.1 ps after the slew step.
The slew step had split the nets that the first route had laid round slot 2 (592.8 um of route
for a 182.7 um box on the configuration path into ``g_slot[3].config_address``) into buffered
pieces of about 240 um, and those pieces lay on M2 and M3:

.. code-block:: text

   wire62266 {'M1': 1, 'M2': 201, 'M3': 43}
   wire62265 {'M1': 1, 'M2': 104, 'M3': 152}
   wire57781 {'M1': 1, 'M2': 1, 'M3': 1, 'M4': 1, 'M5': 1, 'M6': 97, 'M7': 85}

(um of route by layer; wire57781's net is from the first route). ``global_route`` sets the router's
resistance-aware mode from its own flags at every call (the command's Tcl body calls
``grt::set_resistance_aware`` with the flag's presence), so the incremental routes of the repair,
started and ended without ``-resistance_aware``, laid every new net by the plain layer assignment.
Top-17 and top-21 were repaired the same way.

Passing ``-resistance_aware`` to the incremental routes was tried next (top-23 again, in the
flow). It stopped at the slew step's first net:

.. code-block:: text

   [ERROR GRT-0183] Net net60145: heap underflow during 3D maze routing.

net60145 is one of the detoured nets (258 um to 382 um east of the die edge, north of slot 0).
The repair of 68557af routes each step
incrementally by the plain assignment, which gets past both stops, and ends each round with a
full resistance-aware route like the first. Top-23's first round read -436.1, -225.7 and -225.7
ps of setup after its slew, setup and hold steps (hold -41.6 ps at FF). Its full route then ran 42
of its 100 iterations for removing overflow in about 50 minutes (the first route took 25) and was
stopped as not converging. The repaired design is more congested than the placement's, and the
congestion sits where the detours are.

Margins for the tile buses
--------------------------

A listing of the first global routes of top-23 counted 460 nets whose route was more than 1.8
times their pins' box plus 50 um, 87,483 um of detour in all, and top-21 had 487 such nets. In
top-23 most of them run from the west region at slot 2's or slot 0's west edge into the margin,
and the router took them round the partition through the band. Horizontal routes crossing the
margins past the west slots:

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
     - Nets
   * - x = 300 um, south margin (y 0 to 21.6 um)
     - 257
     - 208
     - 128
     - 581 in all
   * - x = 400 um, south margin
     - 275
     - 242
     - 126
     - 612 in all
   * - x = 400 um, north margin (y 453.6 to 475.2 um)
     -
     -
     -
     - 654 in all

The margin's derated tracks are about 790 (M2 with its rails, M4, M6 with its straps every 2.7
um, all at the 25% adjustment), so the crossing takes about 80% of them. The plan sized the margins
for the tile buses of the east slots alone (262 signals), but the west slots' own tile buses and
the margin registers' wiring run there too. Top-24 widens the margins to 25.9 um (the next step of
the rows' 4.32 um grid) and narrows the band gaps from 35.7 to 31.4 um, which keeps the outline at
713.664 x 475.200 um. The floorplan check's margin window moves from 15 to 25 um to 20 to 27 um.

Top-24 has top-23's RTL, this floorplan (645af74) and core-12's views throughout:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-23 (21.6 um margins)
     - top-24 (25.9 um margins)
   * - placement, setup at SS
     - -56.4 ps, TNS -0.44 ns
     - -77.8 ps, TNS -3.72 ns
   * - tree stage after its repair, setup at SS
     -
     - -65.9 ps, TNS -0.22 ns, hold +1.2 ps at FF
   * - first global route, setup at SS
     - -149.7 ps, TNS -5.16 ns
     - -56.9 ps, TNS -1.49 ns
   * - first global route, hold at FF
     - -36.3 ps, TNS -2.95 ns
     - -8.8 ps, TNS -10.5 ps
   * - detoured nets (route over 1.8 times the box plus 50 um)
     - 460, 87,483 um
     - 421, 71,399 um
   * - horizontal routes across the margins at x = 300 and 400 um
     - 588 to 688
     - 506 to 627
   * - overflow, extra iterations of the first route
     - 0, 25
     - 0, 17

Top-24's placement is worse than top-23's on slot 3's inbound stage, whose valid register stands in
the relay region in slot 2's margin, about 300 um from the stage (``g_slot[3].u_tile_in_repeater.in_valid``
to ``entry_valid[0]``, -77.8 ps on the placement estimate). After the tree stage and on the global
routes that path no longer leads, and the worst setup is the selector's dispatch into slot 3's
candidate queue (-56.9 ps from ``u_selector.u_dispatch.staged_vertical_borrow``). The partition
views differ between the two (core-11's against core-12's), so not all of the difference is the
floorplan's. The placement picture is ``idf_top24_place.png``.

Top-24's repair after global routing (68557af) passed its first round's steps (setup -176.9,
-105.3 and -105.3 ps after the slew, setup and hold steps, hold +4.9 ps at FF), and its full
resistance-aware route then read -362.3 ps, worst on the reset path into ``u_core0/rst_n``
(a 74.8 fF net after ``wire60200`` with 584 ps of wire delay; TNS -22.3 ns). The second round's
slew step then stopped at its first net:

.. code-block:: text

   [ERROR GRT-0183] Net net61791: heap underflow during 3D maze routing.

So an incremental route by the plain assignment on top of a full resistance-aware route in the same
session stops as the resistance-aware incremental route did, and the stage of 68557af cannot run its
second round. Top-24 has no saved repaired routes. Only its first round's steps, on the routes read
from the first route's database, ran through.

Top-21's detailed route markers
-------------------------------

Top-21's detailed route had stalled at 741 violations after ten iterations without a marker
report. A diagnostic route of its global routes (``-droute_end_iter 5``, 10 threads, 2 h 17 min,
32.9 GB peak, outside the flow) repeated the full route's counts (52,739, 12,402, 9,981, 1,725,
1,081, 938) and wrote its 938 markers:

.. code-block:: text

   M3   Short              133        densest bins of 5.0 um:
   M4   Lef58EolKeepOut    127          x 255-260  y 450-455: 537
   M3   Lef58EolKeepOut     88          x 260-265  y 450-455: 164
   M2   Short               67          x 255-260  y 455-460:  90
   M4   Short               60          x 260-265  y  20-25:   60
   M2   Lef58EolKeepOut     57          x 260-265  y 455-460:  47

Of the 938 markers, 860 lie within 10 um of ``u_core0``'s north-west corner (260.9, 453.6) and 71
at ``u_core2``'s south-west corner (260.9, 21.6), on M2 to M5 (shorts, end-of-line keep-out and
cut spacing), so neither the channel buffers nor the clock root nor the partition pins in general
are the cause. The box from x 245 to 275 um and y 440 to 475 um holds 1,479 cells (230 of them
flops of slot 1's outbound relay, ``g_slot[1].g_far``, with their select gates), because the region
of that relay (``relays_north``, x 170.9 to 255.9 um) ends at the corner and the region of the
inbound relay's data registers for slot 1 (``relays_in1``, from x 262.9 um) starts there. The DMA
pins run along the north edge up to x 258.9 um, right above it, and the margin's tile buses turn
into the west region at the same corner. Top-24's floorplan has the same arrangement (corner at
257.5, 449.3 um, ``relays_north`` to 252.5 um, ``relays_in1`` from 259.5 um, DMA pins to 255.5 um).
The fix, not yet made, is to keep the relay regions and the DMA pins back from the west slots'
outer corners, so that the turn has its tracks and vias to itself, and to judge it on a detailed
route of a few iterations before the full one.

Hand-off and CI
---------------

``make handoff`` (acd9c18) wrote and checked 34 views on core-11b with top-17b and on core-12
with top-17b (HANDOFF PASS, about 3 min and 1.2 GB each). ``make handoff-test`` shows its checker
failing on a spoiled small case on exactly its three faults. While building it, the checker found
that the flow's own top stream draws every library cell used at both levels twice (``runs/status.rst``).
CI now runs the bench items, the partition's flow, the top's synthesis and ``handoff-test`` side by
side. A clean-clone run with an empty HOME passed on acd9c18 in 1,413 s, beside a partition
sign-off run and a top floorplan, so its time on a quiet machine was not measured (the serial run
that landed at d52dda4 took 1,291 s). The pre-check of 8ff3c5e, beside the top-24 repair only,
passed in 1,154 s. Where the time goes in the first run: the partition's flow took
about 21 minutes (global placement 7.6 and placement 7.3 of them), the mutants 459 s in parallel.

Not run or not finished
-----------------------

- Top-24's repair after global routing (stopped on GRT-0183 in its second round).
- No detailed route of any top with the slots' port stages; top-21's markers were read on a
  diagnostic route of six iterations (-droute_end_iter 5), not on the full route's last state.
- Flat timing on budget version 2 and the after table (no routed top with version 2 views).
- The hold ECO with delay cells on a routed database (not in the flow).
- The release run from a clean clone.
