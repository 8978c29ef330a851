Sixth pass: the dispatch stage, core-8 signed off to OPEN, and top-14
=====================================================================

Selector dispatch stage (commit 973e5f9)
----------------------------------------

The dispatch picked a pixel, muxed its references along the direction code, built the record and
wrote it into a slot queue in one cycle, about 940 ps of logic after repair in top-12. The pick's
muxes are now an and-or over the decoded pick, and the references, the gradients' low halves and
the item's fields are registered. The record is put together and written in the next cycle, and
a claim holds its queue entry meanwhile, so the queue never overfills. The pixel and inbound DMA
ports take relays instead of skid stages. The bench passes all twelve runs at 128.88 candidates
per kcycle (``signoff run signoff/idf_top.toml --only lock,design,bench``).

The stage adds 80 flops to the top, whose synthesis (top-14) gave 64,244 cells and 12,071 flops.
Ten chains of at most 1,200 no longer hold them, so the top has an eleventh chain of its own
(``TOP_OWN_SCAN_CHAINS``, 59 scan port pairs in all).

The mutant draw follows the RTL. CI on a clean clone of 6115c7f read 24 of 30 (80%, bar 85%):
the bank bit of slot 3's fourth gather queue entry survives again, since the steep case filled
that queue to four entries on one event only, and the new timing lost it.

Core-8 sign-off
---------------

Core-8's first sign-off run (ECO of b3e4897) failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 61.824 ps (at most 60),
              u_search.u_client.u_buffer.g_entry[2].entry_word[34]$_DFF_P_/CLK; 1 of 14110 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 16 pins over; worst _186946_/B1 0.5409 ns (at most 0.32)
   SIGNOFF FAIL idf_core (not signed off): 24 passed; failed: clocks; open: size, electrical

The late pin hangs on a BUFx8 leaf of a clock gate's small tree, which drives 24 word buffer
registers up to 59 um away (78.4 ps at SS). The ECO stage now moves the driver of every clock pin
over 66 ps at the slow corner to the next faster flavour before its setup and hold steps
(6115c7f). On core-8 it moved that one buffer to LVT. Setup (+5.2 ps) and hold (+5.3 ps at FF) on
the ECO's reading stayed as they were, and the repeat of sign-off on the new GDS and views reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  size         1 of 2 items passed
         fail cells: 95344 cells (at most 78000), buffers and ties aside; 52000 planned
   SIGNOFF OPEN idf_core (not signed off): 25 passed; open: size, electrical

with setup slack +5.2 ps and hold slack +2.1 ps over the corners, 57.7 mW at TT, and a die of
210.8 x 138.2 um. Its figures are in ``runs/signoff.csv``.

The electrical misses are two nets. Five loads of a NAND2x1 of the reset bypass, which drives
200 um from the west edge, read 541 ps at SS. The flow never repaired that net, because its SDC
holds ``test_mode`` at 0, so the NAND's output is constant there, while sign-off times the net.
The placement, tree and global route repairs now lift that case for the slew repair (8147ef7).
The other 11 pins are scan enables in the mapper at up to 329 ps. The Vt-only ECO cannot split
either net, so they wait for the next partition run.

Top-14
------

Top-14 is the RTL of 973e5f9 with the flow of 6115c7f and core-8's views (from its first ECO),
built by make from synthesis at 6 threads. The clock tree now gives the reset's first retiming
register a leaf of its own near the mean arrival (it was 162 ps late in top-12's sign-off), and
moves late port registers likewise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS SS / FF (ps)
   * - placement (ideal clocks)
     - -119.7
     - -38.7
     - not timed
   * - clock tree, after repair
     - -159.6
     - -28.0
     - +35.1 / -0.5
   * - global route, before repair
     - -191.8
     - -41.1
     - +31.9 / -7.2

Top-12 read -123.2 ps of setup and -49.9 / -74.2 ps of hold at the same point, so the margin
trees and port leaves took the hold misses away, as the diagnostic on top-12's placement had
shown. Global routing had no overflow. Placed setup is still far from -46 ps. The 933 violating
endpoints at placement fall into a few groups, all RTL paths:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - the reset's last retiming register
     - tile relays and repeaters in the margins
     - 9
     - -119.7
   * - far slots' outbound tile relays
     - the router's outbound packet logic and the DMA outputs
     - 132
     - -116.9
   * - selector window test
     - gradient magnitudes and the dispatch mask
     - 64
     - -116.9
   * - new-frame writer
     - gather queues, arbiters and bank inputs
     - 423
     - -107.3
   * - inbound tile repeaters
     - themselves
     - 134
     - -43.9

The global route repair of top-14 never finished. The slew step stopped 40 times on loads that
the repair holds (RSZ-3006 on cells of nets across the macros), and each time the step started
again with one more net held, as it had in top-12. The setup step then stopped in the router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (805, 814) usage=65535 limit=3300

The edge usage had run below zero. Rebuilding the incremental routes between the steps
(9ff54d1) and leaving out load splitting (ceec459) each met the same error on the same edge, the
first followed by a crash in the router's congestion report. So the state had broken in the
slew step's stopped moves. The repair now also holds every net on a held cell (8e171c5), so no
move can stop on a held load. Top-14 was left at its global routes, since top-15 has the RTL
below and needs the machine for its own detailed route.

Top RTL paths
-------------

The groups of top-14's placement were taken in two changes, each placed once on its own with the
flow of 6115c7f and core-8's views (placement only, so their figures are trials, not runs):

.. list-table::
   :header-rows: 1

   * - Placement at SS, ideal clocks
     - WNS (ps)
     - TNS (ns)
     - Violating endpoints
   * - top-14 (dispatch stage)
     - -119.7
     - -38.7
     - 933
   * - selector and writer change alone (c47d6cf)
     - -46.1
     - -0.14
     - 32
   * - reset and tile change alone (114973b without c47d6cf)
     - -29.4
     - -0.62
     - 100

The selector computes both halves' gradient differences every cycle and lets the phase choose at
the register, its window threshold follows the half under test, the dispatch builds the whole
record ahead of its stage, and the direction unit registers its margin steps, which is safe
because advances are at least two cycles apart (an assertion checks it). The writer's request
and priority are one register per bank, set from its next state. The top's last reset register
has six kept copies (one for each slot, one for the west logic, one for the band memory), the
shared inbound relay keeps a valid register for each slot, and the outbound router takes each
beat through an intake register before it decides on it. Each group also improved in the trial
of the other change, so part of each gain is placement variation. What was left in each trial:

.. code-block:: text

   selector and writer alone            reset and tile alone
   -46.1   1  -> u_reset                -29.4  23  -> (scan ports in function mode)
   -43.2  12  -> (ports)                -25.3  32  u_selector.u_dispatch -> its slot queues
   -42.8   3  tile_in_repeater          -24.9  13  u_selector.u_dispatch -> cand repeaters
   -10.6   1  cand_repeater -> queue    -10.2   2  tile_in_repeater -> tile_in_repeater

Top-15 has both changes (66,510 cells and 12,274 flops at synthesis, about 1,116 flops on each
of the top's 11 chains) and is built by make from synthesis with the flow of 8e171c5.
Its placement, with scan flops in, reads:

.. code-block:: text

   design idf_top   cells 102,422   utilization 45.5%   SLVT 0.1%
   wns_ps -22.5     tns_ps -89.1

   -22.52  g_slot[0].u_tile_in_repeater.in_data[6]  -> g_slot[3].u_tile_in_repeater.out_data[6]
   -16.06  u_core0 -> scan_out[9]
   -11.01  g_slot[0].u_tile_in_repeater.in_data[11] -> g_slot[3].u_tile_in_repeater.out_data[11]

The worst path is the shared inbound relay's data register (named after slot 0's repeater input)
reaching slot 3's repeater across the die: 611 ps of wire and buffers after 109 ps of
clock-to-output. The second is the north slots' scan outputs in function mode, against the
480 ps port budget. Both levels are now placed within about -46 ps: core-8 at -7.6 ps (its
placement, and -7.6 ps again in CI's build of the partition on a clean clone of bae4a07) and
top-15 at -22.5 ps.

.. figure:: idf_top_place.png

   Top-15 placed: the four partitions, the eight banks in the middle band with the keep-out (dark red)
   between the first and second bank pairs, the line buffers at the west edge, and the placement regions of the
   relays and margins (grey).

Top-15 then went through its clock tree and global routing with no overflow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS SS / FF (ps)
   * - placement (ideal clocks)
     - -22.5
     - -0.09
     - not timed
   * - clock tree, after repair
     - -123.9
     - -3.05
     - +36.9 / +9.0
   * - global route, before repair
     - -135.4
     - -19.5
     - +30.6 / -16.5
   * - global route, after repair
     - -98.4
     - -4.30
     - +31.1 / -13.8

The repair held the 6,990 nets across the macros, the 15,314 cells on them and 17,508 more nets
on those cells, and it ran through without a single stop (top-14: 40). After the tree the worst
paths were the north slots' scan outputs in function mode (-124 ps), which cross the die to the
south scan pins; the floorplan now puts those pins on the north edge (632355a) for the next run.
After the repair the worst are the shared inbound relay's data register to the repeaters of
slots 1 and 3 (-98.4 and -89.2 ps), which a relay register for each slot would shorten, then
the scan outputs (-69.3 ps) and the writer's data into the banks (-13.8 ps). Its detailed route
was started at 6 threads.

Testbench and mutants
---------------------

With the RTL of 114973b the mutant draw caught 25 of 30 with the twelve-run bench. The bench now
has ten runs: the lengths packets run inside ``frames`` (which holds ``test_mode`` high) and the
random resets inside ``reset_out``. A new steep pose puts every candidate of the band on one
new-frame column, which fills slot 3's gather queue to four entries three times a band, and the
bank bit of its fourth entry is caught again (two beats of slot 3's tile 4 change). The draw then
reads 26 of 30 (the bar), the control draw 18 of 20, and coverage 99.55% of lines and 98.72% of
branches. The four survivors are the search drain condition, the partition's commit decode, bit
2 of ``markers_ahead`` (none can change an output under legal traffic) and bit 0 of the candidate
queue's count (a four-entry queue, 171.05 scaled against 170). The control survivor in the
dispatch's ``done_next`` needs a frame start while one slot queue is full, which no case has yet.

The ten runs simulate 1.29 million cycles against 1.32 million before. The bench check took 57 s
while two mutant runs shared the machine, so the 40 s limit for all runs is still not shown to be
met.

Core-8's own checks
-------------------

On core-8's final database (after the second ECO) the chain report gives 12 chains of up to
1,176 flops, the scan shift simulation passes through all 12 (1,303 shift cycles), the
four-state reset simulation passes (7 control outputs), the floorplan check passes all 23 items
(54.3% at floorplan, 61.3% placed), and the clock report on sign-off's extraction gives a
register insertion of 303.9 ps mean at TT (59.2 ps spread) and 9.1% SLVT cells.
