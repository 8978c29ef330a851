First pass to GDS
=================

Partition (core-4)
------------------

Run core-4 took ``idf_core`` from synthesis to a routed GDS with the flow of commit f05c1a6: scan
swap after the floorplan, stitching by placement after global placement, the clock tree with the
SRAM clock pins on buffers of their own, repair at the slow and fast corners, global and detailed
routing, fill and the GDS. All 13,365 flops became ``SDFHx1`` and went into 12 chains of 1,113 to
1,114. The die is 203.9 x 138.2 um (core 201.7 x 136.1 um), 54.6% used at the floorplan and 61.3%
after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - 106,470
     - -10.5 (TNS -246)
     - not timed
     - ideal clock, scan flops in
   * - clock tree and repair
     - 110,654
     - 0.1
     - -42.2 SS, -16.1 FF
     - 485 buffers and 356 hold cells
   * - global routing and repair
     - 111,084
     - -18.9
     - -52.3 SS, -21.1 FF
     - no overflow, 631,790 um
   * - detailed routing
     - 111,084
     - 64.5 (extracted)
     - -55.0 SS, -31.1 FF
     - 0 router violations after 4 passes, 54 min, 30 GB

Three findings changed the flow on the way. The first placement timed ``scan_en`` at the
functional clock and spent its repair on the enable's fanout (-96 ps, TNS -700 ns), so the flow
SDC now gives ``scan_en`` the whole cycle. The first clock tree left the fusion unit's stage-0
clock gate 104 ps short on its enable, because each gate takes its clock about 200 ps ahead of the
registers; stage 0 now loads on every advance. Hold repair with the large delay cells put 240 ps
on a path that was also setup-critical (-138 ps), so only ``HB1xp67`` and ``HB2xp67`` serve hold
now, and hold repair may no longer cost setup.

::

  Clock pin u_tile.u_depth1.u_macro/clk on its own buffer fed from clknet_6_62_0_clk_regs
  Register latency at SS: 385 to 457 ps, SRAM pins 474 ps on a BUFx4, about 425 ps on a BUFx12

The ECO stage for the last hold misses was stopped: it extracted the routed parasitics first,
which drops the router's patches, and its incremental detailed route then counted 1,088,588
violations halfway through its first pass at 35 GB. The final stage had the same order, so the
sign-off run below read thousands of minimum-area and corner-spacing faults and 16 wires missing
from the GDS. Both scripts now write before they extract (commit 7f322c1); the final stage and the GDS were rerun
on the routed database of core-4 with that change.

Sign-off of core-4
~~~~~~~~~~~~~~~~~~

``signoff run signoff/idf_core.toml`` on the first final database (before the fix above):
SIGNOFF FAIL. Passed: lock, placement, grid, design, equiv, macros, crossings, parasitics,
corners, exceptions, constrained, sdc. The failures, with the tool's own lines:

::

  fail setup/func/SS: -0.010608 ns, u_mapper.phase[1]$_SDFFE_PN0N_/QN to u_mapper.u_multiply.c_reg[2]$_SDFFCE_PN0P_/D; 2 of 27041 endpoints miss
  fail hold/func/SS: -0.051692 ns, scan_in[7] to u_search.u_client.u_buffer.g_entry[1].entry_word[162]$_DFF_P_/SI; 3 of 27041 endpoints miss
  fail hold/func/FF: -0.024618 ns, scan_in[7] to ...entry_word[162]$_DFF_P_/SI; 8 of 27041 endpoints miss
  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[7], scan_in[8], scan_in[9]
  fail slew/func/TT: 88.111 ps (at most 60), u_mapper.u_multiply.c_reg[8]$_SDFFCE_PN0P_/CLK; 9 of 13365 pins over
  fail rules/Min_Area/M2: 22009, rules/Corner_Spacing/M3: 7265 (routing), rule/V1.M2.EN.2: 18336 (drc)
  fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS
  fail registers: 66 of 13520 registers' next states differ from the RTL: u_tile.u_fusion.geometric_product[0] ...
  fail unread_input: 8 unread inputs not listed under [[allow]]
  error run: the bench does not build: ... Cannot find file containing module: 'fakeram7_256x256'

The scan inputs that miss hold are the three chains whose pin drove the first flop straight,
leaving hold repair no cell to delay; the stitch now puts a buffer on every chain input. The
bench, coverage, mutants, gate simulation, power and drop checks did not run, because the
partition's configuration lacked the top's bank macro that its bench needs (now added). The
unread inputs are now listed with their reasons. The RTL comparison of the fusion multipliers'
registers lies between the RTL and synthesis, since ``equiv`` proves the final netlist equal to
the synthesized one. Every register named is fed by the fusion reciprocal, whose quotient has a
constant top bit of 1. Synthesis removed the FIFO lanes and the ``gradient_hold`` bit that only
ever store that bit (``removing const-1 lane 21`` and ``43`` in the synthesis log), so the netlist
holds 1 where the RTL register is free until its first write. The gate simulation that would
confirm that outputs agree has not run.

A second run on the rerun final database and GDS (``--only routing,drc,lvs,structure,bench,power,
ir,slack,clocks,electrical``, since the first had run every check) passed routing, drc, lvs,
structure, bench, power (55.2 mW on the workload) and ir. Slack, clocks and electrical fail as
before, with the same figures. The rtl and gatesim checks were not run again.

::

  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  clocks       8 of 10 items passed
  SIGNOFF FAIL idf_core (not signed off): 7 passed; failed: slack, clocks, electrical

The own checks on the final database passed: the floorplan check (61.3% placed, every pin side,
layer and macro item), the chain report (12 chains, each ending on its scan_out), SLVT 5.9% at
each corner, the scan shift simulation (12 chains in 1,241 shift cycles, Icarus on the final
netlist) and the four-state reset simulation (7 control outputs known after an 8-cycle reset).

Top level (top-2)
-----------------

Run top-2 used the same flow with the partition's views from core-4's clock-tree stage. The top
synthesized to 48,947 cells (8,627 flops), the die is 654.9 x 436.3 um at 51.4%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ns)
     - Note
   * - placement
     - 80,258
     - -498.8
     - -779
     - over 3,000 failing endpoints, scan_en among them
   * - clock tree and repair
     - 88,782
     - -439.9
     - -1,121
     - hold -165 ps at FF
   * - global routing
     -
     -
     -
     - did not converge; stopped after 21 of 100 extra passes

The worst paths cross the die: the router's slot select drives all four slots' ``tile_out_data``
into ``outbound_data`` (-499 ps), the inbound tile stream runs from the router to the slots with
no register near them (-350 ps), and the selector's dispatch masks reach the slot queues over
40 fF nets (-382 ps). A global route with ten passes and congestion allowed left over 20,000
congested cells, 57% of them horizontal, in the bank band between x = 300 and 450 um and
y = 150 and 300 um. The bank read data (8 x 256 bits) and the gather select's merged buses meet
there: 23,076 of the listed net entries are ``u_band.g_bank[].u_bank.read_data``.

Runs top-3a to top-3c (placement only, 3 threads) added a repeater beside each slot on both tile
streams, relays between the router and the far slots, registered direction codes in the selector's
dispatch, placement regions for the repeaters, a top-only placement density of 0.8, and gave
``scan_en`` the time it has in the shift mode. The last of them read WNS -317.1 ps and TNS -168 ns
on 2,486 failing endpoints. The bench still passes with the same 113.21 candidates per kcycle. The
worst paths left are the scan chains' last flops to ``scan_out`` (-317 ps), the selector's gradient
test and direction margins (-293 and -248 ps), and the tile crossings (-178 ps on slot 3, about
800 um of wire from the router). The top's chains grew to 1,186 flops of the 1,200 allowed.

Not run
-------

The top was not routed, so it has no GDS, partition-level views from the routed partition, full
sign-off run, flat timing or per-port slack table. The own checks ran on the partition only.
