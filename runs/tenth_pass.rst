Tenth pass: budget version 2, the slot port stages, core-11 and top-23
======================================================================

This pass rebudgets the partition ports from the flat timing of top-17 with core-9, moves the
top's port registers beside the slots, splits the partition's scan enable leaves, and rebuilds
both levels on the new budget. The per-port table of version 1 is ``ports_budget_v1.rst``.

Budget version 2
----------------

The flat table shows the top over its share on the configuration inputs (783.5 ps at
``u_core3/cfg_addr``, 775.9 ps at ``u_core3/cfg_data``, against 460), the two ready outputs
(``tile_in_ready`` 629.8 ps and ``cand_ready`` 585.4 ps at ``u_core1``, against 430),
``tile_out_valid`` of ``u_core1`` (485.9 ps) and the scan ports (685.1 and 714.5 ps against 660).
Every other group fits its version 1 budget in the worst slot, with 30 to 90 ps to spare. The
causes were all on the top's side, so version 2 keeps the delays and fixes the top instead
(next section), except for the scan ports, which are false in the functional mode. The
derivation table is in the specification (Clocks, reset and test).

Version 1 also assumed a BUFx4 about 25 um from every input. The flat run found 91 fF and 690 ps
of top wire on ``u_core1/cfg_data[2]``. Version 2 states the boundary as a BUFx4 through 20 fF and
15 fF on every output. A first try with ``set_input_transition`` (150 ps) failed sign-off's port
check on core-9's database:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed
         fail driver/func: cand_data[0], cand_data[10], cand_data[11] and 529 more: no set_driving_cell for both edges, min and max

The first placement of core-11 on that version read -74.0 ps (TNS -26.3 ns), and the run was
stopped. With the driving cell and an input load, the check passes (20 of 20). On core-9's placement, a
BUFx4 through 0, 10, 20 and 30 fF gave the partition's first cells 43, 50, 85 and 120 ps of
transition at SS and the worst input path 59.8, 32.3, 9.1 and -11.9 ps of slack before any repair
(a diagnostic session, not a flow stage), so 20 fF and 85 ps were taken. The views written from
core-11 carry 85 ps as ``max_transition`` on 550 input pin and bus groups and 15 fF as
``max_capacitance`` on the outputs.

Scan enable leaves
------------------

Core-9's electrical miss was one scan enable leaf of 72 loads in 13 x 14 um (326 ps at FF on
sign-off's extraction, 147 ps on the flow's estimate). The placement stage now splits every scan
enable leaf with more than 24 scan enable pins by location, each group behind its own BUFx4 at
its centre. On core-11 it split 303 nets with 713 buffers. Placement read -7.7 ps (TNS -264 ps)
against core-9's -7.6 ps (TNS -292 ps), so the split costs no setup: the enable is constant in the
functional mode and has the whole cycle in the flow's SDC.

The slots' own port registers (e0391a5, 1d4d93d)
-------------------------------------------------

The table's other overruns came from the top's registers behind the pins. Synthesis had merged
the four slots' equal configuration registers into one set, so one flop drove ``cfg_data[2]`` of
``u_core1`` and ``u_core2`` across a bank. The slots' registers are now kept (42 flops a slot).
The partition's ``cand_ready`` and ``tile_in_ready`` drove the enables of the repeaters' 96 and
129 data registers, so each repeater on the way into a slot became a two-entry port stage whose
entries load while free and whose output follows a read pointer: the partition's ready now ends
in five control registers. The first version also used the port stage on the outbound tiles and
held the east slots' candidate stages in a region in the 10.4 um slot channel.

Top-22 (RTL e0391a5, core-11's views from its tree database) placed at -194.5 ps (TNS -38.0 ns)
against -39.9 ps for top-16's placement, although the repair had reached +0.05 ps before
legalization (max displacement 111.2 um, HPWL +7%). Failing endpoints by start and end (a
diagnostic session on top-22's placement):

.. code-block:: text

   endpoints   TNS (ps)  from -> to
       256   -16442.5  g_slot[1].u_cand_repeater -> u_selector.u_dispatch.g_slot[1]
       243    -6197.8  g_slot[3].u_cand_repeater -> u_selector.u_dispatch.g_slot[3]
        46    -4768.2  g_slot[1].u_cand_repeater -> u_core1
        84    -4115.2  g_slot[1].u_cand_repeater -> g_slot[1].u_cand_repeater.in_data
        42    -3203.0  g_slot[3].u_cand_repeater -> u_core3
        15    -1076.2  g_slot[0].u_tile_out_repeater -> u_router.u_outbound.intake_data

The channel region held the east slots' stages about 250 um from the selector's queue, whose
enables the stage's ready drives, and the read-pointer select of slot 0's outbound stage stood
before the 200 um wire to the router (-192 ps). In 1d4d93d the outbound repeater is an
``idf_relay`` again (its output is a register) and the east slots' candidate stages and
configuration registers are left to the placer. The outbound ``tile_out_valid`` of ``u_core1``
(485.9 ps outside) therefore keeps the relay's valid logic, and the east slots' ``cand_ready``
ends in the stage's control registers wherever the placer puts them. Both are partition register
outputs, with 193.1 and 54.1 ps of flat setup slack on version 1.

Core-11
-------

Core-11 has the partition RTL of c679190 (unchanged since core-9, whose synthesis it reuses) and
budget version 2 with the scan enable split (1f19e39). Its stages against core-9's, WNS at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - core-9 (ps)
     - core-11 (ps)
   * - placement
     - -7.6 (TNS -292)
     - -7.7 (TNS -264)
   * - clock tree
     - +1.7
     - -11.5 (TNS -335)
   * - global routes before repair
     - -55.8
     - -85.1
   * - global routing after repair
     - -31.1 (TNS -530), hold +2.4 FF
     - -35.0 (TNS -13,728), hold +5.1 FF

The failing endpoints after the repair are register paths in the lanes, the mapper and fusion
(1,077 endpoints, TNS -13.1 ns), and 77 from inputs (TNS -0.58 ns), read in a diagnostic session
on the saved global routes. The repair took about 3,500 moves against 6,200 on core-9 and left
2,046 endpoints failing against 766. Detailed routing at 12 threads ended with 0 violations after
its iterations (35,998, then down to 102, 1 and 0).

The first extraction of the routed database failed: sign-off found 724 of 112,413 nets without
parasitics, all of them scan enable leaves. The placement stage had given each new buffer the
name of the net that it drives, and in the exported Verilog netlist a cell and a net of one name
clash. The placement script now names the buffers ``scan_enable_buffer_N`` (003838e). Rather
than routing the partition again, a one-off session outside the flow renamed the 724 buffers in
core-11's routed database to the names that the fixed script gives, and the later stages ran on
it. Nothing else in the database changed, but core-11 is therefore not exactly what a rebuild
from the committed scripts writes until the next partition run confirms it.

Top-21's detailed route markers (not read)
-------------------------------------------

A detailed route of top-21's saved global routes with ``-droute_end_iter 4`` (a session outside
the flow, 12 threads) was started three times to write the marker report that the stalled route
never wrote. Its first iteration gave the same 52,739 violations as before. The first and the
third run were ended by the memory guard (at 1.8 and 1.3 GB available) when the partition's
placement and then its sign-off run started beside them, and the second was stopped to give the
partition's detailed route the machine. So where top-21's markers lie is still not known, and the candidate
causes (repair buffers in the channels, the root delay buffers beside the clock port, pin access
at the partition pins) are not checked. A top route and a partition route do not fit in memory
together (about 34 and 32 GB of the 47).

Core-11b and the clock leaf
---------------------------

The Vt-only ECO on sign-off's extraction of core-11's routed database took setup at SS from
-21.6 ps (TNS -1.14 ns) to +5.0 ps with 244 swaps, with hold +5.2 ps at FF and no pin over the
slew limit. Sign-off then passed everything but the clock slew at TT:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 64.185 ps (at most 60), u_tile.u_fusion.s3[31]$_DFF_P_/CLK; 7 of 14110 pins over
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row idf_core:electrical: remove the row

That run was stopped once the electrical row was removed. The seven pins hang on one BUFx12 leaf
of a fusion stage gate, whose registers spread over 29 um. The ECO's clock rule, which moved
drivers of pins over 66 ps at SS one flavour faster, had already moved it from RVT to LVT. With
the rule's threshold at 56 ps (380e7af, core-11b) it moved ten drivers instead of one, but this
leaf read the same 64.185 ps, and a diagnostic session on core-11b's final database read 63.2 ps
at TT with the driver in SLVT. The leaf is set by its wire, so a Vt swap cannot mend it, and the
threshold change mended nothing here. Core-11b's whole run (setup +5.0 ps, hold +2.9 ps, 27
checks passed) was SIGNOFF FAIL on that item alone, which now stands in ``signoff/pending``.

A new stage after the Vt swaps, ``flow/eco_route.tcl`` (``5_5_eco_route``), splits every clock
leaf that still reads over 56 ps at SS: the registers are parted by location, and the far half
gets a copy of the leaf buffer fed from the same net, so that the tree's depth stays. The new
cells are legalized with every other cell locked, the changed nets lose their wires, and the
incremental global route and a detailed route follow. On core-11b it split the one leaf (4 of 7
registers to the copy). Its first detailed route stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_search.g_lane\[1\].u_lane.queue_release\[23\]$_DFFE_PP_/SE does not have access point

The detailed route of this stage takes the whole partition's memory (35 GB at 12 threads).
The stage's retry took that net's wires away, and the route then ran, but it did not converge:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets without wires
     - Violations by iteration
   * - first
     - the 3 changed nets and every net within 2 um of the copy (169)
     - 482, 355, then 186 from the fifth to the 64th
   * - second
     - the 3 changed nets, and the stopped pin's net on the retry
     - 222, 160, 160, then 74 (M1 and M2 spacing 49, M6 spacing and shorts 19), stopped

The original route of the same database had ended with none, so the incremental route made
these. Where they lie was not read. The stage is therefore not in the flow, and core-11b's clock
leaf stays open in ``signoff/pending``. A split in the tree stage (leaves under clock gates held
to 20 um, which 86 of core-11b's leaves exceed while only this one breaks the limit) or a working
routing ECO are the two ways left. The routing ECO's detailed route needs the whole partition's
memory (35 GB at 12 threads), so it cannot run beside a top's global route.

With the clock leaf in ``signoff/pending``, core-11b's whole run was repeated
(``signoff run signoff/idf_core.toml -D core_build=<core-11b's folder> --record``, 20 min):

.. code-block:: text

   OPEN  clocks       8 of 10 items passed
   SIGNOFF OPEN idf_core (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (setup +5.02 ps, hold +2.87 ps, 57.7 mW, 102,414
synthesized cells, 95,344 by sign-off's count). The top has not been built on core-11b's views
beyond top-23's placement and global route, and flat timing on version 2 has not run.

Top-23
------

Top-23 has the RTL of 1d4d93d, core-11's tree views for its global placement and core-11's own
views from the placement repair on. It placed at -56.4 ps (TNS -435 ps), against -39.9 ps for
top-16's placement, worst from slot 3's inbound port stage to the router's ready register. Its
first global route read -149.7 ps of setup at SS and -36.3 ps of hold at FF before repair, against
-68.4 and -3.9 ps for top-21:

.. code-block:: text

   -149.73  part_cfg_addr[2] -> g_slot[3].config_address[2]
   -145.96  g_slot[3].g_far.u_tile_out_relay.in_data[101] -> out_data[101]

The east slots' configuration registers have no region, so slot 3's copy stands where the placer
left it between the shared register and the pins. The global route was stopped twice by the
memory guard beside the partition's detailed routes. On the third try the repair after global
routing mended 1,300 slew misses with 1,791 buffers (top-21: 1,250 and 1,719), then started its
setup repair at -399.0 ps (top-21: -134.0 ps) and stopped in the router:

.. code-block:: text

   0* ... -399.043 ... 430 | g_slot[3].g_far.u_tile_out_relay.out_data[101]$_DFFE_PP_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (697, 827) usage=65535 limit=3300

The same count below zero stopped top-14's repair after a load split. Here the sequence holds
no load split, so its cause was not found, and the worst path, slot 3's outbound wire from its
slot to its relay west of slot 2 (about 300 um), was not read further. Top-23 has no saved global
routes.
