Seventeenth pass: the multiplier operand faults of the mapper tested, the partition and the top rebuilt
======================================================================================================

Neither level's RTL changed. Two bench cases changed, and the build folder of the sixteenth pass
was lost, so the partition (core-23) and the top (top-37) were built again from synthesis in a
clean clone of the project.

The mapper's operand faults
---------------------------

Each multiplier pass of the mapper takes x or y shifted up by 5 bits. A 1 in the lowest of those
bits adds floor(H/32) units of 2^-20 to the term of that pass's coefficient H. Before this pass
the bench showed the fault for H21 (``diagonal``), H00 and H11 (most runs) and H10 (``steep``), and
not for H20 or H01, which were 0 or 1 unit in every case.

Two cases changed (``model/make_cases.py``; ``tb/README.md``, Exact projection depth):

- ``diagonal`` has H01 = -2^-4 (register value -65,536). Its q2 stays within 32 units of 1, where
  the projection gives X = q0 >> 12 exactly, and for every candidate without prior variance q0 is
  a multiple of 2^16 at both ends of its segment, so each sample of its walk lies on a sixteenth of
  a pixel. The model gives 702 searched and 455 accepted candidates (503 before).
- Frame 2 of ``key_cut`` has its homography and translation scaled by 1/32 and H20 = -2^-20, so q2
  lies between 2^14 and 2^15 units and recip reads all its bits. The model gives 11,817 accepted
  candidates in the case (12,070 before); the pose is no longer affine, so fewer of frame 2's
  matches pass the ratio test.

``python3 model/make_cases.py --check`` passes: the committed cases match the model.

Each fault was written into a copy of the working tree outside the repository, one line of
``rtl/idf_mapper.sv`` each, and ``signoff run signoff/idf_top.toml --only bench`` was run on that
copy and on an unchanged copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - Changed line
     - Bench
   * - unchanged
     - none
     - PASS, 15 of 15 items
   * - H20, pixel pass of q2
     - phase 2, ``{s1_x, 5'b00001}``
     - FAIL, 14 of 15: ``key_cut`` (62 errors, first at slot 0 tile 500, the first tile of frame 2)
   * - H01, row pass of q0
     - phase 5, ``{1'b0, s1_y, 5'b00001}``
     - FAIL, 14 of 15: ``diagonal`` (77 errors)
   * - H21, row pass of q2
     - phase 2, ``{1'b0, s1_y, 5'b00001}``
     - FAIL, 14 of 15: ``diagonal`` (50 errors, tile headers with higher clipped counts)
   * - H11, row pass of q1
     - phase 6, ``{1'b0, s1_y, 5'b00001}``
     - FAIL, every run (0 of 12 runs pass)
   * - H00, pixel pass of q0
     - phase 13, ``{s1_x, 5'b00001}``
     - FAIL, 4 of 15 items: 11 runs fail, ``steep`` passes
   * - H10, pixel pass of q1
     - phase 14, ``{s1_x, 5'b00001}``
     - FAIL, 14 of 15: ``steep`` alone (5 errors)

The unchanged copy's bench check noted 127 s for all runs (beside the partition's flow). The H10
fault is seen in one run by 5 errors only: ``steep`` is the one case with H10 outside 0 to 31
units (1/64), and its error of 512 units moves Y by 1/8 of its last bit.

CI on a clean clone of 86a99a8, with an empty home folder and 4 threads, passed in 30 min 5 s
beside the partition's flow: bench 15 of 15, coverage 99.64% of lines and 98.83% of branches,
mutants 26 of 30 and 19 of 20 with the same five survivors as before, the partition's flow to
placement with the floorplan check and its test, the hand-off test and the early checks of both
levels.

Core-23 and top-37
------------------

Both were built in a clean clone of 34ff984, whose RTL, constraints and flow are those of
86a99a8 (the two commits between them change cases and records only), with the flow's own
targets. The partition ran at 6 threads up to its tree stage, which repeated core-21 and core-22 to
the figure (110,697 cells placed at -28.0 ps, TNS -3,799 ps; 114,907 cells at -3.5 ps with +5.4 ps
of hold at FF after the tree's repair), and its tree-stage views were written from that database
for the top. Since a stage's stamp holds its thread count, the partition's run to its final stage
at 8 threads built it once more from the floorplan, with the same figures at placement, the tree
stage and its global routes (-68.2 ps before and -29.9 ps after their repair, +4.3 ps of hold at
FF, 0 overflow). A later run of either level must keep its thread count (6 for the top, 8 for the
partition) to go on from the saved stages.

Top-37 ran at 6 threads on core-23's tree-stage views. It repeats top-35 and top-36 through the
tree stage and differs from top-36 at its first global route:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Top-36
     - Top-37
   * - placement
     - -45.7 ps, TNS -0.77 ns, 111,958 cells
     - -45.7 ps, TNS -0.77 ns, 111,958 cells
   * - after the tree's repair
     - +2.5 ps, TNS 0, hold FF +4.8 ps, 114,238 cells
     - +2.5 ps, TNS 0, hold FF +4.8 ps, 114,238 cells
   * - first global route
     - -22.7 ps, TNS -0.62 ns, hold FF -16.3 ps, 0 overflow
     - -24.9 ps, TNS -0.65 ns, hold FF -15.6 ps, 0 overflow (77 min, M6 the fullest at 24.5%)
   * - first repair round: slew, setup, hold
     - -38.8, +2.9, +2.9 ps; hold FF +5.1 ps after the hold step
     - -70.0, -3.1, -3.1 ps; hold FF -27.6, -27.6, +6.4 ps; 116,978 cells
   * - second repair round: slew, setup, hold
     - +2.9, +16.2, +16.2 ps; hold FF +5.1 ps; 117,071 cells
     - -3.1, -2.1, -2.1 ps; hold FF +6.4 ps; TNS -2.1 ps; 117,001 cells

The floorplan check on top-37's placed database passes all 30 items (119 scan pins on the south
edge, 11 chains of up to 1,171 flops, all 12,871 scan flops on a chain, channels of 10.37 um).
After the second round one endpoint fails setup on the flow's estimate, the second register of
the reset synchronizer (``u_reset.stage[1]``, -2.1 ps), and hold at FF is met by +6.4 ps.

Core-23's detailed route (8 threads, beside top-37's global routes and repair rounds) ended with 0
violations in 1 h 39 min at a peak of 31.7 GB. On sign-off's extraction its ECO starts at -15.7 ps
and ends at +5.1 ps of setup at SS and +4.5 ps of hold at FF with 138 Vt swaps (115,671 cells),
the figures of core-22. Its final stage and GDS were written, and its views for the top's ECO and
sign-off from its final database.

Top-37's detailed route was not started: it needs about 34 GB and does not fit beside the
partition's detailed route, and once that route ended it could not have finished within the build
session. No whole sign-off run was made of core-23 or of the top in this pass.

Left open
---------

- A whole sign-off run of core-23 to its verdict (core-22's stopped after 16 passing checks).
- Top-37's detailed route from its saved second repair round, its ECO with the hold step at SS and
  FF, its final stage and GDS, the floorplan check on its final database, its whole sign-off run
  and flat timing across both levels on budget version 2, with the per-port table beside
  ``ports_budget_v1.rst``.
- The one setup miss of top-37 on the flow's estimate after its repair rounds (-2.1 ps into
  ``u_reset.stage[1]``), which the ECO on sign-off's extraction is to take up; why top-37's first
  round's slew step cost 70.0 ps where top-36's cost 38.8 ps has not been read.
