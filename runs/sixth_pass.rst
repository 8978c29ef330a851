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
