Chip integration
================

The engine is handed to the chip as one hard block, ``idf_top``. It is a 713.664 x 475.200 um
rectangle that contains four placed copies of the partition ``idf_core`` (``u_core0`` to
``u_core3``), the top's own logic with its eight 256x256 banks and four 256x64 line buffers, and
the chip's supply grid on M8 and M9 over its whole area. It has one clock (``clk``), one
synchronous reset (``rst_n``), the two pixel streams from the image signal processor, the two DMA
streams and the scan ports. The ports and their protocols are given in Interfaces.

The block is not signed off (Status and known weaknesses in ``runs/``, and ``signoff/pending``).
Figures measured on a layout name the run that made them, with the run names of the run table in
``runs/``. A figure marked (est.) is an estimate, because it rests on the SRAM macros' typical-only
models or, at the top, on the partition's abstract and timing model instead of its layout.

Views
-----

Every view is built by ``make`` from this checkout, and none is committed. ``make handoff`` then
collects them from the final databases of one partition build and one top build (``CORE`` and
``TOP``) into one folder, ``build/handoff`` unless ``HANDOFF`` names another, checks them and lists
each file in ``manifest.json`` with its size, sha256, the run folders that it came from and the
commit that made it.

.. list-table::
   :header-rows: 1

   * - View
     - Files in the hand-off
     - Source
   * - assembled layout
     - ``gds/idf_top.gds``
     - the top's ``6_final.gds`` with the partition's own stream in place of its cell
   * - partition layout
     - ``gds/idf_core.gds``
     - ``make core-final``
   * - partition abstract and timing models
     - ``lef/idf_core.lef``, ``lib/idf_core_ss.lib``, ``lib/idf_core_tt.lib``, ``lib/idf_core_ff.lib``
     - ``make core-views``
   * - netlists
     - ``netlist/idf_top.v`` and ``netlist/idf_core.v`` without fill, tap and decap cells, and
       ``netlist/idf_top_physical.v`` and ``netlist/idf_core_physical.v`` with every cell and its
       supply pins
     - ``scripts/handoff_netlist.tcl`` on each level's ``6_final.odb``
   * - parasitics
     - ``spef/LEVEL_CORNER.spef`` for SS, TT and FF
     - sign-off's extraction: the partition's in ``$(CORE)/view_rc``, the top's in
       ``$(TOP)/final_rc``, which the first hand-off extracts
   * - constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc`` for both levels and modes, ``sdc/idf_core_budget_v1_CORNER.sdc``
       and ``sdc/idf_core_budget_v2_CORNER.sdc``
     - ``scripts/standalone_sdc.tcl`` on ``constraints/``

Each SDC stands alone. The files that it sources are inlined with their comments and its Tcl
values are resolved, so it holds plain SDC commands in the ASAP7 libraries' units (ps and fF). It
is written from the constraints of the commit that made its level, which are those of this
checkout unless ``CORE_COMMIT`` or ``TOP_COMMIT`` names another. The
port budgets count from the register that ``at_mean_arrival`` picks, and that register depends on
the layout and the corner, so each corner has its own file. It is taken from the SDC that sign-off
wrote as it read the mode at that corner (``timing/MODE/CORNER/effective.sdc`` in the
extraction's folder). Every standalone file of a mode is read back by OpenSTA on the level's
netlist and must give exactly the constraints that sign-off read. The budget files create no
clock and are read after the ``create_clock`` of a mode. The kit has one set of RC rules, so the
three SPEF files of a level hold the same extraction.

The hand-off fails and leaves ``HANDOFF`` as it was when a view is missing or empty, when the
assembled GDS lacks a placement of ``idf_core`` or of a macro that the netlists have, or when its
``idf_core`` differs from the partition's own stream. It also fails when a SPEF is not of the
level's final database (sign-off's export, ``layout/final.def``, differs from ``6_final.def``),
when the partition's views were not written from its final database and extraction
(``views.hash``), when a stream is older than its database, and when a standalone SDC reads
otherwise than sign-off's. The views and logs of a failed hand-off stay in ``HANDOFF.work``.
``make handoff-check`` runs the checker (``scripts/check_handoff.py``) on a folder as received,
and ``make handoff-test`` runs it on the small case in ``tests/cases/handoff_missing``.

Builds kept from an earlier commit are named with theirs, so that the manifest gives the right
commit and the SDC comes from the constraints that those builds read, for example::

   make handoff CORE=build/core11b TOP=build/top17b CORE_COMMIT=380e7af TOP_COMMIT=7a18e9f

The top's extraction takes over 20 GB. The partition's takes about 3 GB with ``NUM_THREADS=1``
and went past 5.8 GB with two sessions at a time. The flow's own top stream reads the partition's
stream into the cells that the kit's streams have already filled, so every library cell used at
both levels is drawn twice in ``$(TOP)/6_final.gds`` (``INVx1_ASAP7_75t_R`` with 102 shapes
against the kit's 51). The assembled stream of the hand-off overwrites those cells, so each is
drawn once.

Two things are missing for a hierarchical chip flow. The Makefile writes no abstract and no timing
model of ``idf_top`` itself, only of the partition, so the chip must read the top's DEF or GDS for
placement and time the block flat with the netlists and SPEF of both levels, as
``scripts/flat_timing.tcl`` does. The kit's SRAM models have no layout, so the twelve macro cells
of the top and the four of each partition are empty in the GDS stream and must be filled by the
chip's own SRAM views.

Placement and pins
------------------

The specification puts the pixel streams on the west edge, the DMA streams on the north and the
test and clock pins on the south, so the block is placed in R0. Its pins sit at the die edge, on
M4 on the west edge and on M5 on the north and south edges, placed by ``place_pins`` at least two
tracks apart near the cells that they serve, within the ranges that ``flow/floorplan_idf_top.tcl``
sets. The east edge has no pins. The ranges below are those of the script at this outline,
measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Range along the edge (um)
   * - west
     - M4
     - ``pix_key_*``, ``pix_new_*``
     - 136
     - y 177.6 to 297.6, by the line buffers
   * - north
     - M5
     - ``dma_in_*``, ``dma_out_*``
     - 262
     - x 0 to 232.5, above the router's corner
   * - south
     - M5
     - ``scan_in[11:0]``, ``scan_out[11:0]`` (``u_core0``)
     - 24
     - x 202.5 to 231.5
   * - south
     - M5
     - ``scan_in[35:24]``, ``scan_out[35:24]`` (``u_core2``)
     - 24
     - x 232.5 to 262.5
   * - south
     - M5
     - ``scan_in[23:12]``, ``scan_out[23:12]`` (``u_core1``)
     - 24
     - x 423.7 to 452.7
   * - south
     - M5
     - ``scan_in[47:36]``, ``scan_out[47:36]`` (``u_core3``)
     - 24
     - x 453.7 to 483.7
   * - south
     - M5
     - ``scan_in[58:48]``, ``scan_out[58:48]``, ``scan_en``, ``test_mode``
     - 24
     - x 0 to 187.5
   * - south
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x 352.8 to 360.8, the middle of the edge

Every scan pin is on the south edge. The chains of each column of slots stand just west of the
column, since a slot's scan pins are on its west side, those of the south slot nearest and those of
the north slot 30 um further west.

Inside the block the partitions are placed in two rows, slots 0 and 1 in R0 at the north and slots
2 and 3 in MX at the south, so that every slot's gather pins face the bank band between the rows.
The partition's own pins are set by ``flow/floorplan_idf_core.tcl``. The ranges are those of the
script at the partition's 210.816 x 138.240 um outline, in the partition's own coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Range along the edge (um)
   * - north
     - M5
     - ``tile_in_*``, ``tile_out_*``, ``tile_out_clipped``
     - 279
     - x 50.5 to 160.3, between the two macro pairs
   * - south
     - M5
     - ``gat_*``
     - 271
     - the whole edge
   * - west
     - M4
     - ``cand_*``, ``cfg_*``, ``scan_*``, ``clk``, ``rst_n``, ``test_mode``
     - 168
     - y 0 to 93.1, below the macros

Keep-out
~~~~~~~~

The chip's thermal sensor and process monitor take a 24 x 24 um box centred at a third of the width
and 0.4 of the height, which at this outline is x 225.9 to 249.9 um and y 178.1 to 202.1 um. No
cell, macro or M1 to M5 shape of the block enters it, the supply grid included. The rows are split
around it, the placer has a hard blockage there, and every layer from M1 to M5 has an obstruction
over it. M6 and M7 signal wires and the M6 to M9 straps may pass over it. On top-17's final database
the floorplan check found no routed shape on M1 to M5 in the box over 84,279 nets. The check's wire
item has not yet been seen to fail on a bad input.

Clock
-----

There is one clock. The chip drives ``clk`` at the south pin at 926 ps (1.08 GHz) in operation and
at 10 ns during scan shift. Inside, a BUFx12 beside the pin (``clkbuf_port``) drives a chain of
delay buffers at the root of the register tree (``clkbuf_root_delay_*``), then the register tree
itself, one buffered branch to each partition's ``clk`` pin, and one tree for each slot margin,
which holds the tile registers behind the partitions. Each SRAM clock pin hangs on the register
tree behind a buffer of its own. The top's clock buffers are LVT, and the partition's RVT. The
specification (Clock insertion and skew) derives the branches and the root delay, and gives the
measured insertion and skew.

The port budgets below count from the mean clock arrival at the top's registers
(``at_mean_arrival clk`` in ``constraints/idf_top_ports.sdc``), not from the ``clk`` pin. The
chip must therefore clock the registers that face the block's ports at that mean, so its own tree
must reach ``clk`` early by the top's insertion delay. That insertion is not settled, because no
top with the root delay has been routed and extracted, and the specification gives its estimates.

Port budgets
------------

A port's budget is the delay outside the block, from the mean clock arrival, that the chip may
spend on wire and on its own logic to or from its register. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, so the chip's driver at each
input must be at least as strong and its load at each output no larger.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input, func (ps)
     - Output, func (ps)
     - Input and output, shift (ps)
   * - ``pix_key_*``, ``pix_new_*``
     - west
     - 330
     - 330
     - 2,500
   * - ``dma_in_*``, ``dma_out_*``
     - north
     - 480
     - 480
     - 2,500
   * - ``rst_n``
     - south
     - 480
     -
     - 2,500
   * - ``scan_en``, ``test_mode``
     - south
     - held at 0
     -
     - 2,500
   * - ``scan_in``, ``scan_out``
     - south
     - false path
     - false path
     - 2,500

The pixel budget is for a neighbouring image signal processor and the DMA budget for a fabric across
the die. In the functional mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and
the scan ports are false paths, because no scan flop takes its scan input and the scan outputs are
read only while shifting. The layout flow gives ``scan_en`` and the scan ports a delay of 2,500 -
(10,000 - 926) = -6,574 ps instead, which is their shift budget moved onto the 926 ps clock, so that
the enable's tree to about 8,600 pins keeps the 7.5 ns that it has in shift and repair still sees
the scan ports' hold.

In top-17's whole sign-off run (22818f5) every output port met setup at SS except 3 scan outputs,
which that run still timed on the functional budget that is now a false path (the worst
``scan_out[11]``, driven from ``u_core0``, at -15.5 ps, est.). The run records give no slack of
the input ports apart from the other endpoints.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the M9 straps, and the
chip's bumps feed them directly. The grid is drawn by ``flow/pdn.tcl`` and the bumps by
``flow/bumps.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Part of
   * - M9 (vertical), M8 (horizontal)
     - 2 um wide every 6 um for each net, VSS and VDD 1 um apart, nothing else on these layers
     - chip grid, drawn in the block
   * - M7
     - 0.544 um VDD and VSS pairs every 10.8 um, on the west slots' centre line
     - top
   * - M5, M6
     - 0.12 um and 0.288 um, every 2.7 um
     - top and partition (partition M5 every 1.8 um)
   * - M1, M2
     - cell rails every 0.54 um
     - top and partition

The VDD bumps stand on a 50 um grid whose first bump is 25 um in from the die's lower left corner,
and the VSS bumps on the same grid offset by 25 um in x and in y, each with a 16 um pad. At this
outline that puts 140 VDD and 126 VSS bump centres on the die. The M8 and M9 offsets follow the
bump grid, and with 2 um straps every 6 um each pad covers at least two straps of its net on each
layer. A change of the chip's bump grid therefore needs the top rebuilt from its grid stage, and
``make power-sources`` run again, which writes the feed points that sign-off takes as its sources
(``signoff/idf_top_power.toml``, 888 points for each net, one at every crossing of the net's M8
and M9 straps under one of its pads). A bump whose pad reaches past the die edge still feeds the
block, because the grid is the chip's.

Each partition is joined on its M6 supply pins from the top's M7 straps. The M7 pattern is set on
the west slots' centre line. With the 221.184 um column pitch of this outline the east slots'
centre line lies 5.184 um off it, as the grid stage reports.

Static IR drop
~~~~~~~~~~~~~~

The drop limit is shared out between the block's two levels, and the specification (Supply drop)
derives the shares and gives the measured drops. The SRAM models give no power, so the power
figures below rest on the macro power that the specification assumes there.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - partition
     - 57.5 mW (est.)
     - core-19
   * - top, in sign-off's power check
     - 376.3 mW (est.)
     - top-17

The flow's own drop estimate uses unannotated activity and is not used for these figures.

Reset
-----

The chip must hold ``rst_n`` low for at least the minimum length that Interfaces gives (Clock and
reset, ``RESET_MIN_CYCLES`` in ``rtl/idf_pkg.sv``). The same reset must go to the block's stream
peers, the image signal processor and the DMA fabric, because after a reset the block expects a
packet header as the next beat on ``dma_in`` and a frame start on both pixel streams. The
specification (Clocks, reset and test) derives the minimum length and gives the retiming inside
the block, with the cycles from the pin to each register.

Scan and test
-------------

Scan is full scan with clock gating. The flow swaps every flop for an ``SDFHx1``, which has only
an inverted output, so a chain may invert, and stitches the chains by placement. Every clock gate
(``ICGx1_ASAP7_75t_R``) has its ``SE`` pin on ``scan_en``, so every gated clock runs while
shifting.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - operation
     - 0
     - 0
     - 926 ps
   * - shift
     - 1
     - 1
     - 10 ns (100 MHz)

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Logic
     - Pins
     - Longest chain (flops)
     - Run
   * - 0 to 11
     - ``u_core0``
     - south
     - 1,177
     - core-19
   * - 12 to 23
     - ``u_core1``
     - south
     - as above
     - core-19
   * - 24 to 35
     - ``u_core2``
     - south
     - as above
     - core-19
   * - 36 to 47
     - ``u_core3``
     - south
     - as above
     - core-19
   * - 48 to 58
     - the top's own
     - south
     - 1,171 (12,871 flops), placed
     - top-36

Every chain is within the specification's 1,200 flops. The specification (Clocks, reset and
test) derives the chain counts. Whether a chain inverts is given by its parity column in the chain
report (``build/<level>/reports/chains.txt``), which the tester needs to predict the scan outputs.

The shift simulation (``scripts/scan_shift_sim.py``) holds ``scan_en``, ``test_mode`` and ``rst_n``
at 1, shifts a random pattern through every chain at once and compares each output with its input a
chain length earlier, inverted where the chain's parity says so. On top-17's final netlists it
passed through all 59 chains in 1,303 shift cycles, and on core-19's through its 12 chains. Shift is
the only scan operation simulated. The repository produces no capture patterns, so capture with
``test_mode`` at 1 is not simulated here.

Partition budgets
-----------------

One constraint set holds in all four slots, and its port budgets are the part of the 898 ps (926 ps
less 28 ps of setup uncertainty) that the top may spend outside the partition's pins. The chip sees
none of these ports, but they show how the top meets the partition. Version 1
(``constraints/idf_core_budget_v1.sdc``) came from the floorplan, and version 2
(``constraints/idf_core_budget_v2.sdc``, fb20720), which the flow and sign-off read, from flat
timing of both routed levels on version 1. The specification (Partition port budgets) gives both
versions with the reason for every figure. Version 2 keeps version 1's delays, and the top's RTL
answers the overruns below (each slot's own configuration registers, and port stages beside every
slot on the candidate and inbound tile streams).

Before the rebudget
~~~~~~~~~~~~~~~~~~~

Flat timing of top-17 (after its ECO) with core-9 on version 1, in the functional mode on
sign-off's extraction of both levels, gave the run record Port table on budget version 1 in
``runs/``. The worst slot of each group:

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ps)
     - Worst outside at SS (ps)
     - Margin (ps)
     - Worst hold slack at FF (ps)
   * - ``cand_data``
     - 460
     - 429.7 (``u_core2``)
     - 30.3
     - -2.8 (``u_core1``)
   * - ``cand_valid``
     - 460
     - 399.8 (``u_core2``)
     - 60.2
     - 12.7 (``u_core1``)
   * - ``cand_ready``
     - 430
     - 585.4 (``u_core1``)
     - -155.4
     - 0.9 (``u_core2``)
   * - ``cfg_addr``
     - 460
     - 783.5 (``u_core3``)
     - -323.5
     - 77.4 (``u_core0``)
   * - ``cfg_data``
     - 460
     - 775.9 (``u_core3``)
     - -315.9
     - 56.5 (``u_core0``)
   * - ``cfg_valid``
     - 460
     - 250.5 (``u_core2``)
     - 209.5
     - 10.7 (``u_core1``)
   * - ``cfg_ack``
     - 430
     - 231.4 (``u_core1``)
     - 198.6
     - -12.7 (``u_core2``)
   * - ``gat_req_bank``, ``gat_req_addr``
     - 430
     - 366.9, 366.4 (``u_core1``)
     - 63.1, 63.6
     - -25.5, -23.8 (``u_core2``)
   * - ``gat_req_valid``, ``gat_req_end``
     - 430
     - 275.4, 305.6 (``u_core1``)
     - 154.6, 124.4
     - 16.5, -14.1 (``u_core2``)
   * - ``gat_rsp_data``
     - 460
     - 369.7 (``u_core3``)
     - 90.3
     - -23.4 (``u_core0``)
   * - ``gat_rsp_valid``, ``gat_credit``
     - 460
     - 329.6 (``u_core3``), 288.9 (``u_core2``)
     - 130.4, 171.1
     - 5.3, 0.9 (``u_core0``)
   * - ``tile_in_data``
     - 460
     - 323.6 (``u_core2``)
     - 136.4
     - 7.3 (``u_core1``)
   * - ``tile_in_valid``, ``tile_out_ready``
     - 460
     - 279.6, 283.4 (``u_core2``)
     - 180.4, 176.6
     - 15.7 (``u_core1``), 13.7 (``u_core0``)
   * - ``tile_in_ready``
     - 430
     - 629.8 (``u_core1``)
     - -199.8
     - 26.8 (``u_core2``)
   * - ``tile_out_data``
     - 430
     - 400.8 (``u_core1``)
     - 29.2
     - -32.6 (``u_core2``)
   * - ``tile_out_valid``
     - 430
     - 485.9 (``u_core1``)
     - -55.9
     - 7.0 (``u_core2``)
   * - ``tile_out_clipped``
     - 430
     - 292.6 (``u_core1``)
     - 137.4
     - -12.4 (``u_core2``)
   * - ``rst_n``
     - 580
     - 377.7 (``u_core2``)
     - 202.3
     - 58.4 (``u_core0``)
   * - ``scan_in``
     - 660
     - 685.1 (``u_core2``)
     - -25.1
     - 10.2 (``u_core0``)
   * - ``scan_out``
     - 660
     - 714.5 (``u_core0``)
     - -54.5
     - 36.0 (``u_core3``)

``scan_en``, ``test_mode``, ``tile_in_last`` and ``tile_out_last`` have no timed path in this
mode. The same flat run read -236.5 ps of setup at SS and -32.6 ps of hold at FF over the whole
design.

After the rebudget
~~~~~~~~~~~~~~~~~~

Flat timing on version 2 has not been run, so this table does not exist. No top on the current
RTL has been routed (top-36 is globally routed and repaired, and its detailed route has not finished), and the last routed top, top-25b, ran on
core-12's version 2 views but has had no flat run. The table comes from the first routed top on
version 2 views with its partition run, once sign-off has extracted both. ``make signoff`` runs
``scripts/flat_timing.tcl``, which reads version 2 by default and writes
``build/flat/func/slow/ports.txt`` and ``build/flat/func/fast/ports.txt``, and the table is
generated from them by ``scripts/port_table.py``::

   python3 scripts/port_table.py build/flat/func/slow/ports.txt build/flat/func/fast/ports.txt \
     --title "Port table on budget version 2" --run "<top run> with <partition run>" \
     > runs/ports_budget_v2.rst

Its worst slot of each group will go here, beside the table above.
