Runs
====

Each row is one build of a level up to the stage it reached. Timing is at the SS corner (0.63 V,
100 C) with 5% derates and 28 ps setup uncertainty. Placement rows have ideal clocks and
placement parasitics; routed rows give signoff's figures on extracted parasitics. Runs before
core-4 and top-2 have no scan flops. A short record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - core-1
     - idf_core
     - four lanes, first search unit
     - synthesis
     - 144,805 (17,367 flops)
     -
     -
     - not run
     - not run
     - not run
     - 19,776 um2 of cells
   * - core-2
     - idf_core
     - three lanes, narrow lane windows (2701696)
     - global placement and repair
     - 102,271 placed
     - -27.2
     - -938
     - not run
     - not run
     - not run
     - 202.2 x 133.9 um die, 56.0%
   * - core-3
     - idf_core
     - booking queue in the search unit (c0e27c3)
     - global placement and repair
     - 105,543 placed (100,004 synthesized, 13,365 flops)
     - -7.7
     - -140
     - not run
     - not run
     - not run
     - 205.6 x 138.2 um die, 54.4% at floorplan, 55.4% placed
   * - top-1
     - idf_top
     - 2701696, partition as its placed abstract
     - global placement and repair
     - 79,616 placed (58,608 synthesized, 10,843 flops)
     - -5,172 (see record)
     - -10,342,002
     - not run
     - not run
     - not run
     - 642.8 x 427.7 um die, 51.9%

   * - core-4
     - idf_core
     - f05c1a6 (final and GDS rerun with 7f322c1)
     - routed, GDS, signoff
     - 111,084 placed (100,008 synthesized, 13,365 scan flops)
     - -10.6 (signoff, SS)
     - -0.015
     - -51.7 SS, -24.6 FF (signoff)
     - 0
     - 0 router; kit deck see record
     - 203.9 x 138.2 um die, 54.6% at floorplan, 61.3% routed
   * - top-2
     - idf_top
     - f05c1a6, partition views from core-4's clock tree
     - clock tree; global route stopped
     - 88,782 (48,947 synthesized, 8,627 scan flops)
     - -439.9 (clock tree)
     - -1,120,944
     - -165 FF
     - over 20,000 congested cells at 10 passes
     - not run
     - 654.9 x 436.3 um die, 51.4%
   * - top-3c
     - idf_top
     - tile repeaters and relays, selector dispatch, regions
     - placement
     - 99,086 placed (11,855 scan flops)
     - -317.1
     - -168,400
     - not run
     - not run
     - not run
     - 654.9 x 436.3 um die, 53.0% placed

   * - core-5
     - idf_core
     - 62f3c38; ECO, final and views with 2454822 and later
     - routed, Vt ECO, GDS, signoff
     - 110,276 placed (98,656 synthesized, 13,365 scan flops)
     - 5.2 (signoff, SS)
     - 0
     - 2.9 worst (signoff)
     - 0
     - 0 router; kit deck see record
     - 203.9 x 138.2 um die, 59.4% placed, 61.1% routed
   * - top-4
     - idf_top
     - c6371eb, partition views from core-4
     - placement; global route stopped
     - 102,854 placed (68,770 synthesized)
     - -299.1
     - -225,440
     - not run
     - 132,013 after 3 passes
     - not run
     - 654.9 x 436.3 um die, 52.8% placed
   * - top-5
     - idf_top
     - 129519c, partition views from core-4
     - clock tree; global route stopped
     - 106,260 (68,770 synthesized)
     - -199.4 (clock tree)
     - -166,241
     - -25.7 FF
     - 152,856 after 3 passes
     - not run
     - 654.9 x 436.3 um die, 52.9%
   * - top-6
     - idf_top
     - b11b952, partition views from core-4
     - clock tree; global route stopped
     - 104,545 (67,852 synthesized, 11,987 scan flops)
     - -88.1 (clock tree); -145.0 placed
     - -10,690
     - -40.3 FF
     - not converged after 14 passes
     - not run
     - 654.9 x 436.3 um die, 52.8%
   * - core-6
     - idf_core
     - 5e1d769, flow of 5eec4fe, built by make from synthesis
     - routed, ECO, GDS, views; signoff
     - 110,358 (98,656 synthesized, 13,365 scan flops)
     - +5.7 (signoff); -7.4 placed
     - 0
     - +3.1 FF (signoff)
     - 0
     - 0 router violations; signoff DRC pass
     - 203.9 x 138.2 um die, 54.4% at floorplan, 61.1% routed
   * - core-7
     - idf_core
     - 5e1d769, flow of 4b36b55, core-6's placement
     - routed, ECO, GDS, views; signoff
     - 110,366
     - +6.2 (signoff); -20.4 on global routing after repair
     - 0
     - +4.2 FF (signoff)
     - 0
     - 0 router violations; signoff DRC pass
     - as core-6
   * - core-8
     - idf_core
     - c679190 (candidate queue), flow of c679190, ECO of b3e4897, then of 6115c7f
     - routed, ECO, GDS, views; signoff OPEN (size, electrical)
     - 115,118 placed (102,418 synthesized, 14,110 flops)
     - +5.2 (signoff); -27.6 on global routing after repair
     - 0
     - +2.1 (signoff)
     - 0
     - 0 router violations (60 min, 31.4 GB); signoff DRC pass
     - 210.8 x 138.2 um die, 61.3% routed
   * - core-9
     - idf_core
     - c679190 as core-8, flow of b968ab6 (slew repair with test_mode's case lifted, 25% slew margin at global routing)
     - routed, ECO, GDS, views; signoff OPEN (size, electrical)
     - 110,038 placed
     - +6.2 after the ECO on sign-off's extraction (-3.0 before); -31.1 on global routing after repair
     - 0 after the ECO; -530 on global routing
     - +5.0 FF after the ECO; +2.4 FF on global routing
     - 0
     - 0 router violations (1 h 25 min at 8 threads, 31.6 GB)
     - as core-8, 59.6% placed
   * - top-7
     - idf_top
     - 3b11f8f, views of core-5 from signoff's extraction
     - clock tree; global route stopped
     - 112,799 (65,208 synthesized, 11,991 scan flops)
     - -275.2 (clock tree); -260.5 placed
     - -224,473
     - -160.9 FF
     - stopped after 34 passes
     - not run
     - 713.7 x 475.2 um die, 43.6% at floorplan
   * - top-8
     - idf_top
     - 5eec4fe, top-7's placement
     - global route; repair stopped
     - 107,861
     - -232.8 (clock tree); -772.6 on global routing before repair
     - -207,157
     - -55.0 FF (clock tree); -458.5 on global routing
     - 0 after 19 passes
     - not run
     - as top-7
   * - top-9
     - idf_top
     - 9a4fecb and d1b264d
     - global route; repair ended by the machine's memory limit
     - 106,254
     - -231.2 (clock tree); -204.0 placed; -972.9 on global routing before repair
     - -88,375
     - -22.7 FF (clock tree)
     - 0 after 19 passes
     - not run
     - as top-7
   * - top-10
     - idf_top
     - c9f0695, views of core-6, flow to f9efa2b
     - global route; repair stopped on GRT-0183
     - 106,744 (65,291 synthesized, 11,991 scan flops)
     - -239.8 (clock tree); -149.6 placed; -160.4 on global routing before repair
     - -20,022
     - +7.1 FF (clock tree); -71.3 on global routing
     - 0 after 31 min (resistance-aware)
     - not run
     - as top-7
   * - top-11
     - idf_top
     - c9f0695, flow of ecce0af, top-10's placement
     - global route; repair stopped on GRT-0183
     - 105,202
     - -99.8 (clock tree); -114.2 on global routing before repair
     - -27,205 (clock tree); -38,280 on global routing
     - +7.5 FF (clock tree); -71.8 on global routing
     - 0 after 32 min (resistance-aware)
     - not run
     - as top-7
   * - top-12
     - idf_top
     - c9f0695, flow of 4bbb97c (route) and 5da38ae (repair and detailed route), ECO of b3e4897, top-11's clock tree, core-6's views
     - routed, ECO, GDS; signoff without DRC (a full run was stopped for memory in DRC)
     - 107,091
     - -225.9 (signoff); -137.3 on global routing after repair
     - -40,380 (signoff)
     - -143.1 FF (signoff)
     - 0 after 17 passes (31 min, resistance-aware)
     - 0 router violations (2 h 11 min, 31 GB); DRC unfinished, 2,549 markers of rules not judged in its first of 692 windows
     - as top-7
   * - top-14
     - idf_top
     - 973e5f9 (dispatch stage), flow of 6115c7f to ceec459, core-8's views
     - global route; repair stopped on GRT-0228 (three tries)
     - 104,769 (64,244 synthesized, 12,071 scan flops)
     - -119.7 placed; -159.6 (clock tree); -191.8 on global routing before repair
     - -38,720 placed; -41,097 on global routing
     - +35.1 SS, -0.5 FF (clock tree); -7.2 FF on global routing
     - 0 (31 min, resistance-aware)
     - not run
     - as top-7, 45.6%
   * - top-15
     - idf_top
     - 114973b (selector, writer, reset copies, outbound intake), flow of 8e171c5, core-8's views
     - global route and repair; its detailed route ended with the session, and the build folder was lost before it restarted
     - 105,737 (66,510 synthesized, 12,274 scan flops)
     - -22.5 placed; -123.9 (clock tree); -98.4 on global routing after repair
     - -89 placed; -4,302 on global routing
     - +9.0 FF (clock tree); -13.8 FF on global routing
     - 0 (resistance-aware)
     - not run
     - as top-7
   * - top-16
     - idf_top
     - eb8f02e (a data register of the inbound relay for each slot), floorplan of 7959402, flow of b968ab6, core-9's views from its clock tree
     - global route and repair; detailed route stopped after its first pass (44,528 violations, 1 h 12 min at 6 threads)
     - 104,448 placed (67,519 synthesized, 12,661 scan flops)
     - -39.9 placed; -48.5 (clock tree); -71.3 on global routing before repair, -54.6 after
     - -606 placed; -1,166 on global routing after repair
     - +8.5 FF (clock tree); -11.2 FF on global routing
     - 0 (resistance-aware)
     - not run
     - as top-7, 45.6%
   * - top-17
     - idf_top
     - eb8f02e, top-16's placement, clock tree of 17ea2c4 (the inbound data registers on the margin trees), core-9's views from its clock tree up to the route and its own views for the ECO (7a18e9f) and sign-off
     - routed (0 violations, 2 h 05 min at 12 threads), ECO, final, GDS; sign-off by groups, then sign-off's whole run (SIGNOFF FAIL only on a stale DRC row; DRC's items pass)
     - 107,807 placed and routed (67,503 synthesized)
     - -58.2 (clock tree); -53.2 on global routing; -48.5 routed after the ECO (signoff); -236.5 flat
     - -466 (clock tree); -521 on global routing; -1,059 after the ECO (signoff)
     - -24.2 FF after the ECO (signoff), 164 endpoints
     - 0 (resistance-aware)
     - judged items pass on 692 of 3,456 windows (signoff)
     - as top-16, 45.7%
   * - top-18
     - idf_top
     - as top-17, clock tree of ee5ed55 (calibrated branch model, branches from the port buffer)
     - global route; its session stopped before writing the database (script edited while it ran)
     - as top-17
     - -32.7 (clock tree); -59.0 on global routing before repair
     - -669 (clock tree); -4,216 on global routing before repair
     - +8.3 FF (clock tree); -1.8 FF on global routing before repair
     - 0 (resistance-aware)
     - not run
     - as top-17
   * - top-19
     - idf_top
     - as top-18, with a trial global route stage that repairs slew on the first routes and routes again (not committed)
     - global route; stopped in that repair on GRT-0183
     - as top-17
     - -59.0 on the first global routes (as top-18)
     - -4,216 on the first global routes
     - -1.8 FF on the first global routes
     - 0 (resistance-aware)
     - not run
     - as top-17
   * - top-20
     - idf_top
     - as top-18, with the repair of b28b754 on the global routes (nothing held)
     - global route and repair; not routed further (top-21 has both changes)
     - 108,723 after the repair
     - -32.7 (clock tree, as top-18); -52.6 on global routing after repair
     - -348 on global routing after repair
     - -1.0 FF on global routing after repair
     - 0 (resistance-aware)
     - not run
     - as top-17, 45.8%
   * - top-21
     - idf_top
     - as top-17, clock tree of adaa085 (delay at the register tree's root, branches from its end) and the repair of b28b754
     - global route and repair in two rounds (676cdbf); detailed route at 12 threads stopped after 10 iterations at 741 violations (not converging), no database
     - 106,220 after the tree, 108,691 after the repair
     - -20.2 (clock tree); -68.4 on the first global routes; -22.4 on global routing after repair
     - -355 (clock tree); -5,306 on the first global routes; -67 on global routing after repair
     - +8.3 FF (clock tree); +4.5 FF on global routing after repair
     - 0 (resistance-aware)
     - 741 router violations when stopped
     - as top-17
   * - core-11
     - idf_core
     - c679190 as core-9, budget version 2 (fb20720), scan enable leaves split (1f19e39)
     - routed (0 router violations, 12 threads); first extraction failed on 724 leaf nets whose buffers had their names; buffers renamed in the database (003838e's names)
     - 110,817 placed, 115,006 routed
     - +5.0 after the ECO on sign-off's extraction (-21.6 before); -35.0 on global routing after repair; -7.7 placed
     - 0 after the ECO; -13,728 on global routing
     - +5.2 FF after the ECO; +5.1 FF on global routing
     - 0
     - 0 router violations
     - 210.8 x 138.2 um, 59.9% placed
   * - core-11b
     - idf_core
     - core-11's routed database, ECO clock threshold of 380e7af
     - ECO, GDS, views; signoff OPEN on clocks (7 clock pins at 64.2 ps at TT), 27 checks pass
     - 115,006
     - +5.0 (signoff)
     - 0
     - +2.9 (signoff, worst of SS, TT and FF)
     - 0
     - 0 (signoff DRC passes)
     - as core-11
   * - top-22
     - idf_top
     - e0391a5 (port stages on all three slot streams, east slots' candidate stages in the channel), core-11's tree views
     - placement
     - 112,130
     - -194.5 placed
     - -37,963 placed
     -
     -
     -
     - 46.0% placed
   * - top-23
     - idf_top
     - 1d4d93d (outbound relay kept, no channel regions), core-11's own views from its tree stage on
     - placement, clock tree, first global route; repair after global routing stopped on GRT-0228 (twice stopped earlier by the memory guard); in the eleventh pass stopped on GRT-0183 with resistance-aware incremental routes, then with the repair of 68557af its first round's steps passed (setup -436.1, -225.7, -225.7 ps, hold -41.6 ps at FF) and its full route was stopped after 42 of 100 overflow iterations
     - 108,788 placed
     - -56.4 placed; +5.1 after the tree's repair; -149.7 on the first global routes
     - -435 placed
     - -8.5 FF before the tree's repair; -36.3 FF on the first global routes
     -
     -
     - 45.8% placed
   * - core-12
     - idf_core
     - c679190 as core-11, core-11's global placement, scan enable buffers named apart (003838e), leaf buffers beside their registers (16158aa)
     - routed (0 router violations, 12 threads), ECO, GDS, views; signoff PASS (28 checks, recorded at 9a27582)
     - 110,817 placed, 115,283 routed
     - +5.3 (signoff); -23.0 before the ECO; -25.2 on global routing after repair; -3.1 after the tree; -7.7 placed
     - 0 (signoff); -4,622 on global routing after repair
     - +2.5 (signoff, worst of SS, TT and FF)
     - 0
     - 0 (signoff DRC passes)
     - 210.8 x 138.2 um, 61.5% routed
   * - top-24
     - idf_top
     - top-23's RTL (1d4d93d), margins of 25.9 um and band gaps of 31.4 um (645af74), core-12's views, repair of 68557af
     - placement, clock tree, first global route; repair after global routing stopped on GRT-0183 at the first net of its second round, after its first round's full route
     - 108,533 placed, 111,534 on the first global route
     - -77.8 placed; -65.9 after the tree's repair; -56.9 on the first global routes; -105.3 after the first round's steps, -362.3 after its full route
     - -3,718 placed; -1,493 on the first global routes
     - +1.2 FF after the tree's repair; -8.8 FF on the first global routes; +1.3 after the first round's full route
     - 0 (resistance-aware, 17 extra iterations)
     - not run
     - 45.7% placed
   * - top-21 diagnostic
     - idf_top
     - top-21's global routes, detailed route with -droute_end_iter 5 at 10 threads (outside the flow)
     - six iterations, marker report written: 938 markers, 860 of them within 10 um of u_core0's north-west corner
     - as top-21
     -
     -
     -
     -
     - 938 (52,739, 12,402, 9,981, 1,725, 1,081, 938 by iteration)
     - as top-21
   * - top-25
     - idf_top
     - top-24's synthesis (1d4d93d), corners kept clear (45717dc, bf40d68), repair in two stages (c0267ab), core-12's views
     - placement, clock tree, first global route, both repair stages; detailed route stopped after its first iteration (48,022) for top-25b's
     - 108,334 placed, 113,846 after repair
     - -87.5 placed; -21.7 after the tree's repair; -46.2 on the first global routes; -339.5 after the first round's full route; -103.0 after the second round
     - -6,769 placed; -3,167 on the first global routes; -369 after repair
     - +9.0 FF after the tree's repair; -1.6 FF on the first global routes; +5.1 after repair
     - 0 (16 extra iterations on the first route)
     - not run
     - 45.7% placed
   * - top-25b
     - idf_top
     - top-25's first-round database routed again with a 100 ps setup margin (trial outside the flow, the margin of 1aece31), then the second round and the detailed route of bf40d68
     - routed (0 router violations, 12 threads, 1 h 24 min), ECO, final, GDS; sign-off's timing groups (parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions) without --record: clocks pass, slack and electrical open
     - 113,555 routed
     - +5.2 (signoff); +20.7 after the full route with the margin; -40.5 after the second round; -123.0 on sign-off's extraction before the ECO
     - 0 (signoff); -96 after repair; -3,882 before the ECO
     - -4.0 at SS in shift and -2.0 at FF, one endpoint each (signoff); +5.0 FF after repair
     - 0 (15 extra iterations on the full route)
     - 0 router violations (47,696, 8,455, 6,855, 299, 43, 7, 7, 0 by iteration)
     - 46.0% routed
   * - top-26
     - idf_top
     - top-25's tree database, first global route of 415f899 (100 ps routing margin)
     - first global route
     - 111,022
     - -26.9 on the first global routes
     - -294 on the first global routes
     - -1.2 FF on the first global routes
     - 0 (16 extra iterations)
     - not run
     - 45.8%

   * - core-13
     - idf_core
     - c679190, flow with the ECO's hold step at SS and FF; its build folder was lost with the machine before sign-off
     - routed, ECO
     - as core-15
     - -55.3 placed; -18.8 after the tree's repair; -87.5 on the first global routes, -50.0 after repair; -22.6 before the ECO and +5.5 after it (the ECO stage's own timing on sign-off's extraction)
     - -3,500 after the repair at global routing
     - +5.1 FF and +20.6 SS after the ECO (the ECO stage's own timing)
     - 0
     - 0 router violations (1 h 03 min)
     -
   * - top-27
     - idf_top
     - trial on the top RTL of 1d4d93d with the south scan pins of f0decaa; its build folder was lost with the machine
     - placement, clock tree
     -
     - -72.3 placed; -126.1 after the tree's repair, with 82 ps of skew at g_slot[3].u_tile_in_repeater
     -
     -
     -
     - not run
     -
   * - core-15
     - idf_core
     - c679190, flow of 2a14766; its build folder was lost with the machine during detailed routing
     - synthesis to detailed routing (first iteration: 36,081 violations in 33 min at 8 threads, about 30 GB)
     - 102,418 synthesized
     - -55.3 placed; -18.5 after the tree's repair; -87.5 on the first global routes, -26.9 after repair
     - -11,870 placed; -200 after the tree's repair; -44,100 on the first global routes, -3,550 after repair
     - -1.9 FF on the first global routes, -0.1 FF after repair
     - 0
     - not finished
     -
   * - top-30
     - idf_top
     - e583407 (68,917 cells, 12,871 flops synthesized), flow of 2a14766, core-15's views from its scan placement and its tree stage; its build folder was lost with the machine during its first global route
     - placement, clock tree, first global route unfinished after 77 min
     - 68,917 synthesized
     - -130.8 placed (slot 3's outbound relay, in_ready to in_data, about 310 ps of buffered wire); -60.4 after the tree's repair (slot 0's outbound repeater to the router's intake)
     - -15,800 placed; -1,970 after the tree's repair
     - +6.8 FF after the tree's repair
     - not run
     - not run
     -
   * - core-17
     - idf_core
     - c651d74 (tile buffers told apart by window mod 4), flow of 5a84a4e's parent
     - stopped in its tree stage when ``slow_tiles`` failed its RTL
     - 102,598 synthesized
     - -61.1 placed
     - -16,743 placed
     -
     -
     - not run
     - 59.6% placed
   * - core-18
     - idf_core
     - 6867d5e (window-end held for its tile), flow of 5a84a4e, ECO of 589f27d
     - routed, ECO, final, GDS; whole sign-off run recorded at 589f27d: 26 checks pass, clocks fail (63.9 ps at TT on 6 pins of one word buffer leaf)
     - 102,961 synthesized, 115,130 routed
     - +5.0 (signoff); -28.0 placed; -2.4 after the tree's repair; -76.8 on the first global routes, -37.4 after repair; -18.2 before the ECO
     - 0 (signoff); -3,799 placed; -18,464 after repair
     - +2.3 (signoff); +5.4 FF after the tree's repair
     - 0
     - 0 router violations (1 h 09 min at 8 threads, 31.6 GB); signoff DRC pass
     - 61.4% routed
   * - top-31
     - idf_top
     - e583407 (68,917 cells, 12,871 flops synthesized), flow of 5a84a4e; placed on the views of a partition run of 49968c3 stopped after its scan placement, from the tree on core-18's tree-stage views
     - placement, clock tree, first global route, both repair stages
     - 109,922 placed, 116,911 after repair
     - -130.8 placed; -58.1 after the tree's repair; -114.9 on the first global routes; -302.9 after the first round's full route; -108.0 after the second round
     - -15,782 placed; -2,141 after the tree's repair; -1,664 after repair
     - +6.8 FF after the tree's repair; -15.1 FF on the first global routes; -0.5 FF after repair
     - 0 on both full routes
     - not run
     - 45.9% placed
   * - core-19
     - idf_core
     - 6867d5e, flow of 5abeb62 (long clock leaves split at the tree stage), ECO of 589f27d; continued from core-18's placement
     - routed, ECO, final, GDS; whole sign-off run recorded at 0798668: SIGNOFF PASS, 27 checks
     - 102,961 synthesized, 115,603 routed
     - +5.1 (signoff); -3.5 after the tree's repair; -68.2 on the first global routes, -29.9 after repair; -10.3 before the ECO
     - 0 (signoff); -3,754 after repair
     - +3.3 (signoff); +5.4 FF after the tree's repair
     - 0
     - 0 router violations (1 h 03 min at 8 threads, 31.3 GB); signoff DRC pass
     - 61.6% routed
   * - top-32
     - idf_top
     - e583407 (top-31's netlist), floorplan of c6cf6de (router intake region), second repair round of 7924eaf; placement and tree on core-18's tree-stage views
     - placement, clock tree, first global route, both repair stages
     - 109,768 placed, 113,171 at the first global route
     - -91.9 placed; -22.8 after the tree's repair; -67.0 on the first global routes; -300.8 after the first round's full route; -199.3 after the second round
     - -9,011 placed; -996 after the tree's repair; -6,119 on the first global routes; -17,259 after the first round
     - +5.0 FF after the tree's repair; -15.4 FF on the first global routes; +5.1 FF after repair
     - 0 on both full routes
     - not run
     - 45.9% placed
   * - core-20
     - idf_core
     - 6867d5e, flow of eae826b (the partition's flow of 5abeb62, ECO of 589f27d), from synthesis
     - placement, clock tree, global route and repair, detailed route, ECO, final, views
     - 114,907 at the tree stage and the first global route, as core-19
     - -28.0 placed; -3.5 after the tree's repair; -68.2 on the first global routes; -29.9 after their repair (each as core-19); -15.7 before and +5.1 after the ECO on sign-off's extraction (core-19: -10.3 and +5.1)
     - -3,799 placed; -38,394 on the first global routes
     - +5.4 FF after the tree's repair; +4.5 FF after the ECO
     - 0
     - 0 router violations (2 h 22 min at 8 threads beside the top's stages, 31.6 GB); no sign-off run
     - 61.3% at the tree stage
   * - top-33
     - idf_top
     - e583407 (top-31's netlist), flow of d22d1b4 (east slots' configuration region, hold repair with setup margin, repair rounds without a full route); placement and tree on core-20's tree-stage views
     - placement, clock tree, first global route, both repair rounds at global routing
     - 111,714 placed, 115,254 at the first global route
     - -70.6 placed; -63.3 after the tree's repair; -58.0 on the first global routes; -162.6 ps of setup (TNS -6.28 ns) and +5.3 ps of hold at FF after its second repair round
     - -442 placed; -221 after the tree's repair; -788 on the first global routes
     - -11.5 FF after the tree's repair; -7.9 FF on the first global routes
     - 0 on the first global route
     - not run
     - 46.0% placed
   * - core-21
     - idf_core
     - 6867d5e, built from synthesis in a clean clone of a929d34 (the partition's flow of 5abeb62, ECO of 589f27d)
     - placement, clock tree, global route and repair, detailed route, ECO, final, views; whole sign-off run from a clean clone of fc35b99
     - 114,907 at the tree stage, as core-19
     - +5.1 (signoff); -28.0 placed; -3.5 after the tree's repair; -68.2 on the first global routes; -29.9 after their repair; -10.3 before the ECO (each as core-19)
     - 0 (signoff); -38,394 on the first global routes
     - +3.3 (signoff); +5.4 FF after the tree's repair; +4.3 FF after repair at global routing
     - 0
     - 0 router violations (56 min at 8 threads, 31.8 GB); SIGNOFF PASS, 28 checks, its 16 recorded figures equal to core-19's
     - 61.6% routed
   * - top-34
     - idf_top
     - e583407, flow of a929d34 to the first global route (ack registers out of the configuration region), repair rounds of fc35b99 (repair layer raised before each incremental route ends); placement and tree on core-21's tree-stage views, 6 threads
     - placement, clock tree, first global route, both repair rounds at global routing
     - 111,676 placed, 115,246 at the first global route, 118,822 after repair
     - -46.1 placed; -108.0 after the tree's repair; -37.8 on the first global routes; -196.9 after the first round's slew step, -118.0 after its setup step; -83.2 after the second round
     - -2,900 placed; -4,420 after the tree's repair; -1,050 on the first global routes; -2,810 after the first round; -1,380 after the second
     - +3.4 FF after the tree's repair; -23.6 FF on the first global routes; +5.3 FF after repair
     - 0 on the first global route
     - not run
     - not recorded
   * - top-35
     - idf_top
     - e583407, flow of 831798e (configuration regions with the gates behind their registers, regions released after use, repair layers set before each incremental route starts); placement and tree on core-21's tree-stage views, 12 threads
     - placement, clock tree; lost with its build folder during the first global route
     - 111,958 placed, 114,238 after the tree's repair
     - -45.7 placed; +2.5 after the tree's repair
     - -768 placed; 0 after the tree's repair
     - +4.8 FF after the tree's repair
     - not reached
     - not run
     - 46.0% placed
   * - core-22
     - idf_core
     - 6867d5e, built from synthesis in a clean clone of 831798e (the partition's flow as core-21's)
     - placement, clock tree, global route and repair, detailed route, ECO, final, views
     - 110,697 placed, 114,907 at the tree stage, as core-21
     - -28.0 placed; -3.5 after the tree's repair; -68.2 on the first global routes (each as core-21); -29.9 after their repair; -15.7 before and +5.1 after the ECO on sign-off's extraction (as core-20, where core-21 read -10.3 and +5.1)
     - -3,799 placed; -38,394 on the first global routes
     - +5.4 FF after the tree's repair; +4.3 FF after repair at global routing; +4.5 FF after the ECO
     - 0
     - 0 router violations (2 h 20 min at 8 threads beside top-36's stages, 31.9 GB)
     - 61.3% at the tree stage
   * - top-36
     - idf_top
     - top-35 built again (e583407, flow of 831798e) on core-22's tree-stage views, 12 threads
     - placement, clock tree, first global route, both repair rounds at global routing; detailed route started and stopped in its first optimization pass
     - 111,958 placed, 115,057 at the first global route, 117,071 after repair
     - -45.7 placed; +2.5 after the tree's repair; -22.7 on the first global routes; -38.8 after the first round's slew step, +2.9 after its setup step; +16.2 after the second round (flow)
     - -768 placed; 0 after the tree's repair; -620 on the first global routes; 0 after each repair round
     - +4.8 FF after the tree's repair; -16.3 FF on the first global routes; +5.1 FF after repair
     - 0 on the first global route and its repair routes
     - not finished (31,527 violations at half of the detailed route's first optimization pass, when it was stopped)
     - 46.3% after repair

Records: ``core_trial.rst`` (core-1 to core-3), ``top_trial.rst`` (top-1), ``first_pass.rst``
(core-4, top-2, top-3), ``second_pass.rst`` (core-5, top-4 to top-6), ``third_pass.rst`` (core-6, top-7 to top-11), ``fourth_pass.rst`` (core-7, top-12 and the
global route diagnostics), ``fifth_pass.rst`` (the candidate queue, core-8, top-12 routed and
signed off, the margin clock trees), ``sixth_pass.rst`` (the dispatch stage, core-8 signed off to
OPEN, top-14), ``seventh_pass.rst`` (the rebuild, the inbound relay's data registers, core-9,
top-16, top-17), ``eighth_pass.rst`` (top-17 routed and timed, the clock branch model, top-18, top-19),
``ninth_pass.rst`` (the top's whole sign-off run, the repair with nothing held, the register
tree's root delay, top-20, top-21), ``tenth_pass.rst`` (budget version 2, the slot port
registers, core-11, core-11b, top-22, top-23), ``eleventh_pass.rst`` (the partition's clock
leaves and core-12 signed off, the top's repair routes, the margins of top-24, top-21's markers),
``twelfth_pass.rst`` (the west slots' corners, the repair in two stages, the routing margin,
top-25, top-25b routed), ``thirteenth_pass.rst`` (frames cut short, scan pins south, the ECO's
hold corners, the partition's tile buffers, core-13 to core-18, top-27 to top-31),
``fourteenth_pass.rst`` (the partition's long clock leaves, core-19 signed off, the router's intake,
top-32), ``fifteenth_pass.rst`` (core-20 rebuilt, the east slots' configuration registers, the
repair rounds without a full route, top-33), ``sixteenth_pass.rst`` (core-21 rebuilt and signed off,
the repair layers, the regions released, top-34 to top-36, core-22), ``seventeenth_pass.rst``
(the mapper's operand faults tested, core-23 and top-37 rebuilt) and ``yosys_reading.rst`` (a mismatch between two readings of the RTL).
