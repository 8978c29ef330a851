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
