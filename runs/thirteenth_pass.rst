Thirteenth pass: frames cut short, scan pins south, the ECO's hold corners, the tile buffers
===========================================================================================

This pass mends four faults found on the laid-out design of the twelfth pass, two in the top's RTL
and two in the flow and its checks, then one in the partition's RTL, and lays out both levels
again on the mended sources. Core-13, top-27, core-15 and top-30 were lost with their machines
before they were routed or signed off, so core-18 and top-31 carry every mend.

Frames cut short
----------------

A keyframe cut short by an early sof hung the engine until reset. On the sof the selector cleared
its position counters and swapped its configuration, but sent no window-end, band-end or
frame-end token for the windows that had not come. The partitions never finished those windows,
their tiles never left, ``dma_in`` filled, and the writer's first coupling rule waited for band
markers that never came. The selector now closes a cut keyframe (4470b7e): every window that had
not ended sends its window-end token without candidates, paced by the inbound tiles of each slot
so that the slot queues never overrun, and the next frame starts once the close is done.

A new frame cut short released every remaining band of its frame as soon as the writer started
the next one, so those bands were searched on ring rows that the cut frame never wrote (4,189
pixels of frame 0 in the failing case, with no framing error counted). The selector now takes
the writer's row count of the frame it left (``rows_previous``), and a band whose last row
min(799, 16b+23) did not come gets no candidates.

Two more rules were needed once cuts could come on both streams (e583407). The writer starts new
frame f+1 only after the selector has started keyframe f, and the selector starts keyframe f only
after the writer has started new frame f. Without the first, a new frame cut within its first
rows let the writer run two frames ahead, and two-bit frame numbers could no longer tell the
frames apart. Without the second, repeated early keyframe cuts let the selector pair a keyframe
with the wrong new frame. ``doc/spec.rst`` (Processing order) states the five rules and why they
never wait on each other.

The bench has two new runs (8ccd4e4), with the model applying the same cuts:

.. list-table::
   :header-rows: 1

   * - Run
     - What it sends
     - RTL of 7fb35dc (before)
     - RTL of e583407 (after)
   * - ``key_cut``
     - keyframe 0 cut after its sof beat, keyframe 1 cut in window 2 of band 49
     - FAIL, watchdog: no tile of the missing windows leaves
     - PASS
   * - ``new_cut``
     - new frames cut after row 135, inside row 799 and inside row 39
     - FAIL, 4,730 tile mismatches
     - PASS

With the final RTL (416f37f) the top's bench passes all 12 runs and the partition's its list, in 64
to 71 s in all against the 40 s that the design file gives as a guide. Coverage was 99.64% of
lines and 98.83% of branches, and the mutants 26 of 30 and 19 of 20 (sign-off's coverage and
mutant checks on 4470b7e's RTL). Top synthesis grew from 68,461 cells (f0decaa) to 68,917
(12,871 flops).

Frame pairing in the bench
--------------------------

With whole frames at full rate neither pairing rule ever waits, so two hand-made mutants of the
RTL passed every run: a writer that takes the sof of new frame f+1 at once (rule 4) and a selector
that starts keyframe f before new frame f (rule 5). Every run now checks both rules at the pins
(49968c3): until pix_new has taken the sof of new frame f, pix_key may take only the sof of
keyframe f and one beat more, and until pix_key has taken the sof of keyframe f, pix_new may take
only the sof of new frame f+1 and two beats more. ``key_cut`` holds new frame 0 at its sof after
reset, and ``new_cut`` holds keyframe 2 at its sof until the writer waits in new frame 3. The
mutants were made in copies of ``rtl/`` outside the repository, with the RTL assertions that name
the two rules removed so that only the bench's checks could fail:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``key_cut``
     - ``new_cut``
     - other 10 runs
   * - e583407
     - PASS
     - PASS
     - PASS
   * - writer start without the selector's frame (rule 4)
     - PASS
     - FAIL, "pix_new took frame 3 beat 3, 3 beats after the sof of new frame 3, before pix_key took
       the sof of keyframe 2", then the watchdog
     - PASS
   * - selector start without the writer's frame (rule 5)
     - FAIL, "pix_key took frame 1 beat 1, 2 beats after the sof of keyframe 0, before pix_new took
       the sof of new frame 0", then the watchdog
     - PASS
     - PASS

Each mutant is caught by one run only, and both deadlock rather than give a wrong tile. The pin
checks cannot see a start in the few cycles between a pin taking a sof and its unit acting on it.
The holds add about 6,400 cycles to the two runs (635,903 and 722,175 cycles).

Scan pins and port timing in the flow
-------------------------------------

The chains of ``u_core0`` and ``u_core1`` had left the top's north edge, and the floorplan check
had been eased to accept it, because the layout flow's SDC timed ``scan_in`` and ``scan_out`` at
the functional port budget. Sign-off's functional mode makes them false paths. The flow SDCs now
time the scan ports on the shift budget moved onto the 926 ps clock (7fb35dc): a max delay of
2,500 - (10,000 - 926) = -6,574 ps at the top and 4,000 - 9,074 = -5,074 ps in the partition,
which holds each scan path to the shift mode's budget in a 926 ps session. Every top chain is on
the south edge again (f0decaa): the north slots' chains lie between 55 and 26 um west of each
slot's column (x 202.5 to 231.5 um for slot 0, 423.7 to 452.7 um for slot 1), and the floorplan
check expects every scan pin on the south edge.

The check was seen to fail on a bad input. ``make floorplan-check-test`` (in CI from this pass)
moves ``scan_in[0]`` of the placed partition to its north edge and requires exactly:

.. code-block:: text

   FAIL pins_scan_*: 25 on the west edge expected, 1 elsewhere {scan_in[0] north}

The same move on the placed top of the top-27 trial gave "FAIL pins_scan_*: 119 on the south edge
expected, 1 elsewhere {scan_in[0] north}".

The ECO's hold corners
----------------------

The ECO's hold step collected failing paths at the fast corner only, after its slew and setup
steps had sped paths up, and top-25b's routed sign-off then missed hold at SS in the shift mode
(-4.0 ps, ``scan_in[45]`` to ``u_core3/scan_in[9]``). The step now collects them at the slow and
the fast corner (7fb35dc). The flow SDC leaves ``scan_en`` free, so the paths of both modes are in
that set.

The partition's tile buffers
----------------------------

The partition told its two tile buffers apart by the parity of the window alone. A window-end
token passed the mapper without waiting for any tile, and a candidate's prior read waited only
until the buffer of its window's parity was filled, so a slot without candidates in two windows
running could reach a later window while that buffer still held the tile of the window before
last. It then read that tile's priors and fused into it. The bench sent tiles at full rate and
never met the case, and the status history listed it as a known weakness.

The new run ``slow_tiles`` (0429376) takes ``band_change``'s place, since sign-off allows twelve
bench runs, and keeps its keyframe, pose and band-end check. It adds priors on 6 pixels in 16 and
offers the 16 tiles of band 1 windows 0 to 3 at one ``dma_in`` beat in 24 cycles. Every slot has
candidates in window 4, none in windows 5 to 8 and candidates again in window 9.

The first mend (c651d74) counted each buffer's fills, so that a filled buffer names its window
mod 4, and held the prior read and fusion's window-end token to that. It passed the eleven other
runs but not ``slow_tiles``: with the window-end tokens still passing freely, slots 1 to 3 ran four
windows ahead and window 9 took tile 5. The mapper now also holds each window-end token until its
window's tile is in (6867d5e), so a slot is never more than one window ahead of its tiles, and
the window number mod 4 tells the two held tiles apart.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``slow_tiles``
     - other 11 runs
   * - 49968c3 (parity)
     - FAIL, fusion's assertion (``idf_fusion.sv:706``, ``u_core0``, near cycle 90,200); with
       assertions off tile 9 of all four slots is wrong (26 errors)
     - PASS
   * - c651d74 (window mod 4)
     - FAIL, fusion's assertion in ``u_core1`` near cycle 96,400; with assertions off slot 1 tile 9
       beat 1 at cycle 113,961, slots 1 to 3 wrong (17 errors)
     - PASS
   * - 6867d5e (window mod 4, window-end held)
     - PASS, 116,600 cycles
     - PASS

The failures with assertions on and the passes are from the bench check of ``signoff run --only
design,bench`` in clones of each RTL with the new run, the error counts with assertions off from
builds of the bench outside sign-off. The workload's throughput is 128.88 candidates per kcycle on all three.
Synthesis of the partition grew from 102,418 cells (core-15) to 102,598 (core-17, on c651d74).

On 5a84a4e ``slow_tiles`` also passes with its spacing changed by ``+in_spacing`` to 1, 2, 3, 4, 6,
8, 12, 16, 20, 28, 32, 48 and 64 cycles a beat, with the assertions on (27,327 cycles at full rate
to 281,327 at 64), in a Verilator build from sign-off's own command outside sign-off. Those
spacings are not in the bench.

A CI run on a clean clone of 5a84a4e with an empty HOME passed in 15 min 33 s beside the
partition's run: the bench 15 of 15 items, coverage 99.64% of lines and 98.83% of branches,
mutants 26 of 30 and 19 of 20 (survivors 10, 16, 17 and 22 of the whole draw and 93 of the
control draw, as in ``doc/design_review.rst``), the floorplan check and its test, and the early
checks of both levels.

Core-18
-------

Core-18 is the partition on the RTL of 6867d5e and the flow of 5a84a4e, from synthesis on
(core-17, started on c651d74, was stopped at its tree stage when ``slow_tiles`` failed that RTL).
Synthesis gave 102,961 cells. The detailed route took 1 h 09 min at 8 threads (peak 31.6 GB) and
ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing unless named)
     - Setup at SS
     - Hold
   * - placement
     - -28.0 ps, TNS -3.8 ns
     -
   * - tree stage after repair
     - -2.4 ps, TNS -6.6 ps
     - +5.4 ps at FF
   * - global route before and after repair
     - -76.8 ps (TNS -36.5 ns), -37.4 ps (TNS -18.5 ns)
     - +0.9 ps at FF after repair
   * - ECO on sign-off's extraction, before and after (500 Vt swaps)
     - -18.2 ps, +5.0 ps
     - +2.3 ps at FF, +18.3 ps at SS
   * - sign-off, whole run
     - +5.0 ps
     - +2.3 ps

Its first whole sign-off run (``--record``, in a clean clone of 5dd53c8) passed 26 checks and
failed clocks only: 10 register clock pins read 66.5 ps of slew at TT
against 60. They hang on leaves of word buffer entries' gated trees. The ECO's clock step had
moved those leaves from RVT to LVT in one pass, and the slew at SS after that swap was still over
its 56 ps threshold. The step now repeats on the new slews (589f27d), which took four of the
leaves on to SLVT. The second whole run (at 589f27d, recorded in ``runs/signoff.csv``) again
passed 26 checks and failed clocks on 6 pins at 63.9 ps:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1270 s
         fail slew/func/TT: 63.92 ps (at most 60), u_search.u_client.u_buffer.g_entry[4].entry_word[72]$_DFF_P_/CLK; 6 of 14114 pins over
   SIGNOFF FAIL idf_core (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The leaf is a BUFx8 over 24 registers of entry 4 that lie 27.4 to 105.5 um apart along one row
band, so its slew is set by 78 um of wire, and no faster flavour is left. The leaf has that span
already in the tree stage's database (``5_1_cts.odb``), and so do leaf 4 of entries 2, 3 and 5
(66 to 76 um), although the tree is built with a sink cluster diameter of 20 um, so that limit
did not hold on these gated nets. Its cluster has to be cut at the tree stage. That needs the partition rebuilt from its tree stage, which did not fit in
this pass, so ``idf_core:clocks`` stands in ``signoff/pending``. Both runs ran in a clone outside
the project's folder, where the lock check had nothing to compare. ``signoff run --only lock`` in
the project passed.

The project's own checks on core-18's final database and netlist (at 589f27d, and before on the
first ECO's, with the same results): the floorplan check passed its 23 items, the 12 chains of up
to 1,177 flops shifted through in simulation (1,304 shift cycles), the four-state reset check
found no unknown control output, and the SLVT share is 8.8% (register clock latency 364.8 to
421.6 ps at SS on sign-off's extraction).

Top-31
------

Top-31 is the top on the RTL of e583407 (68,917 cells, 12,871 flops synthesized) and the flow of
5a84a4e. It was placed on the views of a partition run of 49968c3's RTL stopped after its scan
placement (the same outline and pins as core-18) and continued from its tree stage on core-18's
tree-stage views. The floorplan check of the placed top passed every item, with all 119 scan pins
on the south edge.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Setup at SS
     - Hold at FF
     - Time
   * - placement
     - -130.8 ps, TNS -15.8 ns
     -
     - 14 min
   * - tree stage after repair
     - -58.1 ps, TNS -2.1 ns
     - +6.8 ps
     - 29 min
   * - first global route (100 ps routing margin), 0 overflow
     - -114.9 ps, TNS -2.3 ns
     - -15.1 ps
     - 62 min
   * - first repair round and its full route, 0 overflow
     - -302.9 ps, TNS -20.1 ns
     - +5.5 ps
     - 78 min
   * - second repair round
     - -108.0 ps, TNS -1.7 ns
     - -0.5 ps
     - 18 min

The worst path after the second round runs from slot 0's outbound repeater to the router's intake,
with the capture clock about 120 ps earlier than the launch. The first round's full route laid
the writer's write data nets to the far banks on low layers (-302.9 ps, from bank 0's write data
register to bank 7, about 540 ps of wire and a hold buffer), which the second round recovered.
Top-31 was not routed: a detailed route of the top takes 1.5 to 2 hours, and its timing at global
route is far from met (top-25b read -40.5 ps there). Its databases up to ``5_2_grt.odb`` are kept
in the build folder of this pass.

What was not run: the top's detailed route, ECO, final stage and sign-off, flat timing across both
levels, and the release run.
