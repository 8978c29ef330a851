Sixteenth pass: the partition rebuilt and signed off again, the repair layers, the regions released
====================================================================================================

Neither level's RTL changed. The build folder of the fifteenth pass was lost, so the partition
was built again from synthesis (core-21) and the top from its synthesis (top-34, then top-35),
each in a clean clone of the project. That folder was lost once more after top-35's tree stage,
and core-22 and top-36 are the same builds made again.

Core-21
-------

Core-21 is the partition (RTL of 6867d5e) built from synthesis in a clean clone of a929d34, whose
partition flow is that of 5abeb62 with the ECO of 589f27d, at 8 threads. It repeats core-19 stage
for stage: placement -28.0 ps, -3.5 ps after the tree's repair (+5.4 ps of hold at FF), -68.2 ps
on the first global routes and -29.9 ps after their repair (+4.3 ps at FF), a detailed route with
0 violations (56 min, peak 31.8 GB), and on sign-off's extraction -10.3 ps before the ECO and
+5.1 ps of setup at SS and +3.3 ps of hold at FF after it. Its views for the top were written one
corner a session, from the tree database first (``CORE_VIEW_SOURCE=5_cts``) and from the final
database after it.

Its whole sign-off run (``signoff run signoff/idf_core.toml -D core_build=... --record -j 8``, from
a clean clone of fc35b99 beside the project, so that the lock was compared) is SIGNOFF PASS: 28
checks pass, and frozen, antenna, rebuilt, levels, faults and record are not applicable. The 16
recorded figures equal core-19's to the last digit (setup +5.057 ps, hold +3.334 ps, 514,407 um of
wire, 102,957 cells synthesized, 57,406 timed endpoints), so ``runs/signoff.csv`` is unchanged.
The partition's flow files that it ran are unchanged at fc35b99.

Top-34: the repair layers set at the end of each incremental route
-------------------------------------------------------------------

Top-34 has the top RTL of e583407, the flow of a929d34 (the ack registers out of the configuration
region, 2e8fe7f) for placement, the tree stage and the first global route, and the repair rounds
of fc35b99, which raises the block's lowest signal layer to M4 just before each repair step's
incremental route ends and sets it back after it. It was placed and taken through the tree stage
on core-21's tree-stage views, at 6 threads.

The floorplan check on its placed database passes every item: all 119 scan pins on the south
edge, 11 top chains of up to 1,171 flops, every one of the 12,871 scan flops on a chain.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Top-33
     - Top-34
   * - placement
     - -70.6 ps, TNS -0.44 ns
     - -46.1 ps, TNS -2.90 ns, 111,676 cells
   * - after the tree's repair
     - -63.3 ps, hold FF -11.5 ps
     - -108.0 ps, TNS -4.42 ns, hold FF +3.4 ps
   * - first global route
     - -58.0 ps, TNS -0.79 ns, hold FF -7.9 ps
     - -37.8 ps, TNS -1.05 ns, hold FF -23.6 ps, 0 overflow
   * - first repair round: slew, setup, hold
     - -229.5, -187.0, -187.0 ps
     - -196.9, -118.0, -118.0 ps; hold FF -53.1, -53.8, +5.0 ps
   * - second repair round: slew, setup, hold
     - -297.8, -162.6, -162.6 ps
     - -184.9, -83.2, -83.2 ps; hold FF +5.3 ps; TNS -1.38 ns; 118,822 cells

The ack register change worked: the tree stage's hold at FF is +3.4 ps, and no ack path fails. Its
worst path is new: slot 3's ``config_valid`` register to ``u_core3/cfg_valid`` (-108.0 ps), over
the inverter behind the register and a chain of wire buffers in the south margin.

Its first global routes, read in an OpenROAD session of their own on the flow's SDC and
global-route parasitics (an analysis, not a flow stage), fail at 122 endpoints: slot 0's inbound
read pointer to ``u_core0/tile_in_data`` (-37.8 ps, 7), slot 3's candidate read pointer to
``u_core3/cand_data`` (-36.7 ps, 2), the router's outbound band registers (-29.1 ps, 57 in four
groups), ``rst_n`` to the reset synchronizer (-14.0 ps), slot 1's inbound valid to its data
registers (-13.0 ps, 48), the dispatch mask to a line buffer's enable (-12.1 ps) and slot 3's
``config_valid`` (-10.6 ps). Hold at FF fails at 35 endpoints, the worst ``u_core0/gat_req_valid``
to the gather queue (-23.6 ps); the repair's hold steps mend them all.

After the second round 35 endpoints fail, 27 of them on slot 3's configuration registers:
``config_data`` to ``u_core3/cfg_data`` (-83.3 ps, 19), ``config_address`` to ``cfg_addr``
(-67.3 ps, 7) and ``config_valid`` (-14.7 ps); then slot 3's candidate read pointer (-21.8 ps),
slot 3's outbound relay (-10.7 ps) and slot 1's clipped repeater to its relay (-9.7 ps).

Two causes were read on top-34's databases:

- **The regions keep every later cell out.** The east slots' configuration registers stood where
  their region put them, in the channel beside the ``cfg`` pins (slot 3's at y = 75 to 85 um, the
  pins at 73.6 um). The legalizer keeps every cell that joins no region out of a region, so the
  inverter behind each register (the scan flop has only QN), the tree's leaf buffer and every
  repair buffer on those paths stood outside it: ``config_data[19]``'s inverter at (455.9, 1.5)
  um below the region's margin box, 12 buffers between x = 455 and 508 um in the south margin, and
  the last one 72 um from the pin. The register's clock pin read 117 ps of slew at SS and its clock
  arrived at 927 ps. The first repair round's slew step put 613 of its 2,399 buffers more than 20
  um off the box of their driver and loads (32 mm in all), the 16 farthest at x = 240 to 267 um,
  the west edge of ``u_core0`` and ``u_core2``. One of them lies on the path from slot 1's
  inbound valid register: a net from a buffer at (344, 308) um, just below ``u_core0``, to two
  loads north of it at (344, 451) and (377, 473) um, laid on M6 and M7 by the first route (371
  um, 385 ps of slew at its far load). The step's buffer for it stood at (254, 365) um, 90 um west
  of the net; the two new nets took 29.1 and 43.8 fF where the one had taken 64.4 fF, and the
  path went from -13.0 to -196.9 ps. North of ``u_core0`` lie the margin's region, east of it the
  channel's region and south of it the banks. That the
  regions alone sent the buffers west was not tested apart from the change below.
- **The repair layer reached part of the nets.** Raised only before the incremental route's end,
  the block's lowest signal layer did not hold for every net that the route laid: the new net of
  that buffer had 155 um of guides on M2 and 84 on M3. On core-21's first global routes, a forced
  slew repair (``repair_design -slew_margin 60 -max_wire_length 60``, in a session of its own)
  laid its new nets on M2 to M6 with the setting raised before the end, and on M4 to M6 alone with
  the setting raised before ``global_route -start_incremental``.

What changed for top-35 (831798e):

- The configuration regions take the gates behind their registers (41 inverters in each), so
  global placement puts those beside the registers, and the configuration regions are released
  after global placement (``flow/place.tcl``).
- Every region is released at the end of the tree stage (``flow/cts.tcl``), once it has served
  placement and the margins' own clock trees, so the repairs' buffers may stand in the margins
  and channels.
- Each repair step at global routing raises the lowest signal layer to M4 before its incremental
  route starts and sets it back when the route ends.

Top-35 and top-36
-----------------

Top-35 has the top RTL of e583407 and the flow of 831798e, and was placed and taken through the
tree stage on core-21's tree-stage views at 12 threads. Its build folder was lost during its first
global route. Top-36 is the same build made again in a clean clone of 831798e, on the tree-stage
views of core-22 (core-21 built again from synthesis in the same clone, at 8 threads, which
repeats it: 110,697 cells placed at -28.0 ps, 114,907 cells and -3.5 ps after the tree's repair,
+5.4 ps of hold at FF, -68.2 ps and TNS -38,394 ps on the first global routes, -29.9 ps and +4.3
ps of hold at FF after their repair). Core-22's detailed route (0 violations, 2 h 20 min at 8
threads beside top-36's stages, 31.9 GB) is not core-21's but core-20's: on sign-off's extraction
its ECO starts from -15.7 ps against core-21's -10.3 ps and ends at +5.1 ps of setup at SS and
+4.5 ps of hold at FF (138 Vt swaps). Its final views are the ones that top-36's ECO and sign-off
read. Its whole sign-off run (``signoff run signoff/idf_core.toml -D core_build=... --record -j
14``, from a clean clone of d0cae45) was started after top-36's detailed route was stopped, and
had passed 16 checks when the build session ended (lock, size, placement, structure, design, grid,
bench 15 of 15, crossings, equiv, coverage, macros, lvs, electrical, parasitics, slack 36 of 36
items, corners; rebuilt, frozen and antenna not applicable). DRC, routing, clocks, power, IR,
gate simulation, mutants, the constraint checks and the record had not reported, so core-22 has no
verdict. Top-36 repeats top-35 to the last figure through the tree stage.

The floorplan check on top-36's placed database passes all 30 items: the 119 scan pins on the
south edge, 11 chains of up to 1,171 flops, all 12,871 scan flops on a chain, channels of
10.37 um.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Top-34
     - Top-35 and top-36
   * - placement
     - -46.1 ps, TNS -2.90 ns, 111,676 cells
     - -45.7 ps, TNS -0.77 ns, 111,958 cells
   * - after the tree's repair
     - -108.0 ps, TNS -4.42 ns, hold FF +3.4 ps
     - +2.5 ps, TNS 0, hold FF +4.8 ps, 114,238 cells
   * - first global route
     - -37.8 ps, TNS -1.05 ns, hold FF -23.6 ps, 0 overflow
     - -22.7 ps, TNS -0.62 ns, hold FF -16.3 ps, 0 overflow, 115,057 cells
   * - first repair round: slew, setup, hold
     - -196.9, -118.0, -118.0 ps; hold FF -53.1, -53.8, +5.0 ps
     - -38.8, +2.9, +2.9 ps; hold FF -23.8, -23.8, +5.1 ps; TNS 0; 117,054 cells
   * - second repair round: slew, setup, hold
     - -184.9, -83.2, -83.2 ps; hold FF +5.3 ps; TNS -1.38 ns; 118,822 cells
     - +2.9, +16.2, +16.2 ps; hold FF +5.1 ps; TNS 0; 117,071 cells

Top-35 and top-36 are the first tops on the current RTL to meet setup at the tree stage. The configuration registers of slot 3,
whose inverters and tree leaf had stood outside their region in top-34, no longer limit it.

Top-36's first global route took 94 minutes beside core-22's detailed route, including the
router's extra iterations to remove overflow, and ended with 0 overflow on every layer (M6
the fullest at 24.4%). Its 63 failing endpoints, read in a session of their own on the flow's SDC
and global-route parasitics, are small: the router's outbound band registers (-22.7 ps, 52 in
four groups), ``rst_n`` to the reset synchronizer (-21.8 ps), a line buffer's write register to
the dispatch stage (-15.5 ps) and the selector's ``key_valid`` (-1.3 ps). Hold at FF fails at 12
endpoints, the worst ``u_core0/gat_req_addr`` to the gather queue (-16.3 ps).

The repair rounds keep what the first route won. The first round's slew step (1,459 slew and 2
capacitance misses, 1,943 buffers on 1,361 nets, 132 cells resized) costs 16.1 ps where top-34's
cost 159.1 ps, the setup step brings setup to +2.9 ps with TNS 0, and the hold step mends hold at
FF with 39 buffers and no loss of setup. The second round's setup step adds 13.3 ps of setup with 17 cells, and its
slew and hold steps change nothing. Each step's incremental route, on M4 and above, prints no overflow and writes no
congestion report file.

Of the 1,997 cells that the first round added, 322 stand more than 20 um from the box of the pins
that they connect (11.7 mm in all, against 613 and 32 mm in top-34's first slew step). The 16
farthest are slew step wire buffers (``BUFx16f``) at x = 249 to 268 um, the west edge of
``u_core0`` and ``u_core2``, 72 to 96 um from their nets. They are the buffers of nets that cross
a partition, whose abstract has no site for them, so the legalizer puts them at the partition's
nearest edge. The paths through them meet timing after the rounds, so they are left as they are
and listed below.

The database after the second round (``5_2_grt``) meets setup by +16.2 ps at SS and hold by
+5.1 ps at FF on the flow's own timing, with 0 overflow, so top-36 went on to detailed routing.
Its detailed route (the flow's stage, at 14 threads) was started once core-22's detailed route
had ended, since the two do not fit in memory side by side. Beside core-22's final stages it
reached half of its first optimization pass in 38 minutes (31,527 violations at 50%), too slow to
end within the build session, so it was stopped to make room for core-22's sign-off run. Top-36
has no routed database, no ECO and no sign-off run.

Left open
---------

- Top-36's detailed route, its ECO with the hold step at SS and FF, its final stage and GDS, the
  floorplan check on its final database, its whole sign-off run and flat timing across both levels
  on budget version 2, with the per-port table beside ``ports_budget_v1.rst``.
- A whole sign-off run of core-22 to its verdict, whose final views the top's ECO and sign-off
  read (its inputs are core-21's, which is SIGNOFF PASS, but its detailed route is core-20's); the
  run that was started passed its first 16 checks and did not finish.
- The repair's wire buffers on nets that cross a partition stand at the partition's west edge, up
  to 96 um off their nets, because the abstract offers no site over the partition. Their slew has
  not been judged on a routed, extracted top.
- The first global route took 94 minutes beside core-22's detailed route, with the router's
  extra iterations for overflow, and its congestion before those iterations was not read.
