Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete
cases through it. A second set of cases came from a later reading of the plan. Each finding below
gives its failing case, its severity, the fix that the specification now carries, and the test or
run that covers it. A check that has not run on the design yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Band 49 waited for rows 800 to 815, which never come, and rows 0 to 15 of the next frame
       overwrote ring rows that band 49 still used.
     - serious
     - Rows are clamped to 0 to 799. A row is written only when no band that needs the old row
       of its ring row is unfinished, and a band is finished when every slot's band marker has
       left its gather queue.
     - bench run of two whole frames back to back, checked against the model
   * - R2
     - A step at x = 1285 in row 100 read pixels of row 101, and row -5 read row 763 of the last
       frame.
     - serious
     - The mapper clips every segment so that each sample, its bilinear neighbours and its SSD
       support lie in columns 0 to 1279 and in the band's rows. Clipped steps are counted.
     - bench run with segments across every image and band edge; assertion in the gather client
       on word < 40 and an in-band row at every request
   * - R3
     - Candidates still queued were mapped with the next frame's pose after a single swap, and a
       configuration packet queued behind tiles deadlocked the selector.
     - serious
     - Shadow and active copies in each unit. The selector swaps at the keyframe sof and sends a
       frame-start token to each slot, which swaps at its mapper. The router commits a packet
       only when complete and takes the next only after every unit swapped.
     - bench runs of two frames with different poses and of a configuration packet arriving
       mid-frame
   * - R4
     - A reset in mid-tile made the next beat a header, and a tile with last at beat 200 stopped
       the engine.
     - serious
     - The stream peers are reset with ``rst_n`` and the engine restarts at a frame start. The
       router checks every length against ``last``, pads short tiles, cuts long ones and counts
       the errors in the status packet.
     - bench runs of resets at tile beat positions in both directions and of short and long
       tiles
   * - R5
     - One scan chain per partition broke the 1,200-flop limit.
     - serious
     - 12 chains in a partition and 11 of the top's own, 59 in all, from the synthesized flop
       counts (specification, Clocks, reset and test).
     - chain report and scan shift simulation (top-17's 59 chains, core-19's 12)
   * - R6
     - Two candidates of one tile word, fused one after the other, restored the old value of the
       first pixel.
     - serious
     - Fusion reads, merges and writes a word in one step and forwards its pending write to a
       following read of the same word. Fusion wins the tile port over the mapper.
     - bench run with adjacent candidates of one word finishing one cycle apart
   * - R7
     - One gather word a cycle fed four lanes on steep segments at a fifth of the target rate.
     - serious
     - A shared word buffer in the gather client serves every lane, neighbouring candidates are
       issued together, and the reach is 8 rows beyond the band. The specification states the
       workload's direction mix.
     - sustained workload (candidates_per_kcycle, words_per_candidate) and a steep-direction
       run
   * - R8
     - With the band on all 48 ring rows every band change stopped all four slots for about 2,800
       cycles.
     - serious
     - A band uses 32 ring rows, the writer fills the next 16 during the search, and release
       follows the band markers, not the tile return.
     - sustained workload with band changes inside the measured interval
   * - R9
     - Per-lane prefetch of seven 256-bit words left no area for the other cells of the partition.
     - serious
     - The shared word buffer replaces per-lane prefetch, and the outline is recomputed from the
       trial synthesis.
     - trial synthesis area report and the floorplan utilization figure
   * - R10
     - The DMA output budget was said to leave no room for clock insertion delay.
     - none as stated
     - Port budgets count from the mean clock arrival at the level's registers, so insertion
       delay is not charged. Port registers sit within 5% of the period of that mean.
     - sign-off clocks check at both levels and flat timing
   * - R11
     - The north strip past slot 0 carried 524 tile signals on about 586 tracks.
     - serious
     - North and south margins of 25.9 um (specification, Outlines and channels).
     - the top's global-route congestion map and overflow figure (top-24)
   * - C1
     - With the keyframe or the configuration late, the writer overwrote rows 0 to 23 with rows
       48 to 71 before band 0 was released.
     - serious
     - The writer's rule counts every band that needs the old row, released or not, across frame
       boundaries too.
     - bench runs stalls and frames, which hold the keyframe (once with the configuration) while
       the new frame streams on, with a pin check on the rows that pix_new may take
   * - C2
     - A single swap at the frame-start token changed the configuration under candidates still in
       the lanes and fusion.
     - serious
     - The mapper holds the frame-start token until lanes, variance and fusion are empty, then
       swaps and pulses ``cfg_ack``.
     - bench run of frames back to back with different poses and no pause
   * - C3
     - A word-buffer entry from band 49 of one frame served band 0 of the next with old pixels.
     - serious
     - The gather client clears its whole word buffer at every band end, so a word is never
       served in a later band.
     - bench run frames, in which slot 3 reads one ring row and word at the end of a frame and,
       after a dark top of the next frame, again with other pixels
   * - C4
     - Configurations sent two frames ahead blocked the tiles that the running frame needed.
     - serious
     - The interface rule now says that the configuration of frame n+1 may be sent only after
       the last tile of frame n-1. The bench keeps it.
     - the bench and the case generator refuse a packet order that breaks the rule
   * - C5
     - A truncated configuration packet was never committed and hung the engine without a status
       report.
     - serious
     - A short configuration packet is committed with the missing registers unchanged, and the
       error is counted and reported at the end of the frame.
     - bench runs lengths and reset_in (a short configuration followed by a full one)

Surviving mutants
-----------------

The mutant check draws 30 mutants over all modules and 20 more in control logic, at each level.
The top's draw on the current RTL (sign-off's RTL groups in CI on a clean clone of 86a99a8, with
the same five survivors as the CI of 5a84a4e) catches 26 of 30 and 19 of 20, and the
partition's draw in core-19's sign-off 29 of 30 and 15 of 20. The survivors were traced by hand
and by monitors bound to a copy of the RTL outside the bench, and the table gives each finding.
Where legal traffic can expose a survivor, a case does, and the mutated copy was seen to fail
that run, on hand-mutated copies or on sign-off's partition mutant netlist.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Finding
     - Test
   * - ``inflight_empty`` stuck at 1 in the drain condition of the search unit (``u_core3``)
     - Every gather request is booked by a lane, and a lane goes idle only after it has loaded
       every word it booked, so idle lanes already imply nothing in flight.
     - none possible under legal traffic
   * - commit decode inverted in the partition configuration (``u_core0``)
     - The router writes a packet's registers and then always commits, and takes a configuration
       only after every unit has swapped to the previous one, so no swap falls between them. A
       header-only packet commits without writes, but its shadow copy then equals the active one.
     - none possible under legal traffic
   * - bit 0 of the candidate queue's next count stuck at 1 (``u_core0``)
     - The queue then stops at four entries, which only lowers throughput. The workload run fails
       below the target, but with the RTL of c679190 the mutant read 128.29 candidates per kcycle
       against 128.85, still above the three-lane target of 127.5.
     - open, inside the target's margin
   * - bit 2 of ``markers_ahead`` stuck at 0
     - A slot holds two tiles and inbound tiles come in band, window and slot order, so no slot
       runs more than one band ahead. The monitor saw at most 1.
     - none possible under the processing order
   * - bank bit 0 of slot 3's fourth gather queue entry inverted
     - The bit is read only when the queue is four deep as an entry moves up. A slot asks for at
       most about one word every two cycles, because each of its seven word buffer entries is
       busy for about ten cycles, and slot 3 loses a conflict only right after its own grant at
       the same bank, so four entries are rare. The ``steep`` pose puts every candidate on one
       new-frame column, and slot 3's queue reaches four entries three times in the band. The
       wrong bank changes two beats of slot 3's tile 4.
     - ``steep``, on a few events
   * - slot-3 priority at bank 1 stuck at 0
     - It only delays slot 3's grants at one bank. The order between slots shows only at the
       partition gather ports, which the bench does not drive, and the specification bounds the
       latency only without conflicts. With the RTL of c679190 the workload read 128.95 with the
       mutant.
     - open, a delay only
   * - ``load_half`` of lane 0 stuck at 0 in the gather client's bypass grant (``u_core2``, control
       draw)
     - The bypass takes the lowest lane that waits for the returning word, so whenever lane 0 waits
       it is the one picked and the bus reads lane 0's own half. With the mutant lane 0 is then
       refused its bypass grant for an upper half and takes the word later through the planned
       path, and it can never be granted the wrong half. This was read from the RTL, and its
       effect on throughput was not measured.
     - open, a delay only
   * - ``!start_after`` stuck at 1 in the dispatch's ``done_next`` (control draw)
     - The window moves on while a frame-start token still waits for room, so every slot misses its
       token and keeps the old configuration. It needs the keyframe's first beat of a frame while
       one slot queue is full. In ``frames`` the last row of slot 2's tile in window 4 of band 49 is
       textured throughout, and the burst of candidates keeps slot 2's queue full at both frame
       changes, where the token waits 14 cycles for room. With the mutant the partitions stay on
       the configuration of frame 0 and the run stops on its watchdog.
     - ``frames``
   * - bit 8 of lane 1's second best stuck at 0 in its compare with the best (partition draw)
     - When a lower best replaces a best at most 256 under the second best, the second best keeps
       its old value instead of the old best. That changes a result only when the ratio test falls
       between the two values and the match has an observation, and only in lane 1. The
       ``reconfig`` case now has the scene and pose of ``adjacent`` with noise of amplitude 2 and a
       gradient minimum of 12,000, and pixel (536, 9) walks past such a pair (8,803 and 8,963,
       final best 5,970). A monitor on a copy of the RTL showed it searched in lane 1 after the
       last reset of ``reset_in``. The mutant accepts the match and changes beat 150 of slot 0's
       tile 2. The same change in ``adjacent`` itself lost that run's catch of a subpixel divider
       mutant of the top draw.
     - ``reset_in``, on one event
   * - ``pop`` stuck at 1 in the count of the fusion unit's sum FIFO (partition draw)
     - The count then drops in every cycle without a push, so the FIFO reads as empty one cycle in
       four. The sum reciprocal is issued in slot 10 of stage 3 and returns ten cycles later, in
       slot 5 of the next period, so it is always there when stage 4 ends. The mutant can only hold
       a period at slot 15 for one more cycle, and the data still come from the true pointers. In
       the sign-off's mutant netlist the workload read 128.61 candidates per kcycle against 128.88,
       above the three-lane target of 127.5.
     - open, a delay only
   * - ``phase == 4'd15`` stuck at 1 in the load of the mapper's ``delta_y`` (partition draw)
     - ``delta_y`` is then loaded at every advance, but station 3 reads it only in phase 0, and the
       cycle before phase 0 is always an advancing phase 15, so the value read is the same.
     - none possible, equivalent
   * - ``entry_booked[e][l] != 2'd0`` inverted in the gather client's ``lane_unbooked`` (partition
       draw, two mutants)
     - A lane without bookings is then treated as one that holds bookings, so no lane takes the
       last free word buffer entry. A lane that holds bookings loads them in sample order and frees
       them, so nothing stalls for good, and only the timing of gather requests changes. In the
       sign-off's mutant netlist the workload read 129.04 and 129.03 candidates per kcycle against
       128.88.
     - open, a delay only
   * - ``start`` inverted in the load of lane 0's ``tile`` (partition draw)
     - The register then follows the tile bit of the search unit's segment register, and the rank
       stage takes it at the segment's first score. Until then the lane is busy, and a window-end
       token leaves the segment register only when every lane is idle, so the register holds a
       segment or the token of the same window, with the same tile bit.
     - none possible under legal traffic
   * - bit 0 of the five zero bits below y in the mapper's row pass for q2 set to 1 (phase 2,
       reported at the top's ports, not from a draw)
     - The row term H21 v + H22 then comes out floor(H21/32) units of 2^-20 too large. No case
       had H21 below 0 or at 32 or more, so the term was exact in every run. recip keeps the top
       15 bits of q2, so only the minimum-depth compare shows an error of one unit. ``diagonal``
       now has H21 at -2^-20 and a minimum depth that rejects row 15 alone; with the mutant row 14
       is rejected too, and the run failed with 55 errors on a hand-mutated copy.
     - ``diagonal``
   * - bit 0 of the five zero bits below y in the mapper's row pass for q0 set to 1 (phase 5,
       reported at the top's ports, not from a draw)
     - The row term H01 v + H02 then comes out floor(H01/32) units of 2^-20 too large. Every case
       had H01 at 0, so the term was exact. An error of one unit moves X by 1/4096 of its last bit,
       so only a q0 that lies on a sixteenth of a pixel shows it. ``diagonal`` now has H01 at -1/16,
       where every sample of a candidate without prior variance lies on a sixteenth, and the
       mutant fails it (``runs/seventeenth_pass.rst``).
     - ``diagonal``
   * - bit 0 of the five zero bits below x in the mapper's pixel pass for q2 set to 1 (phase 2,
       reported at the top's ports, not from a draw)
     - The pixel term H20 u then comes out floor(H20/32) units of 2^-20 too large. Every case had
       H20 at 0 or 1. With q2 near 1, recip drops the last 4 or 5 bits of q2. Frame 2 of ``key_cut``
       now scales its pose by 1/32 with H20 at -2^-20, so that recip reads q2 to its last bit, and
       the mutant fails it (``runs/seventeenth_pass.rst``).
     - ``key_cut``
   * - ``FRAME_SWAP`` case match stuck at 0 in the mapper's ``frame_state`` (partition draw)
     - The mapper then returns to idle after the swap and never sends the frame-start segment. The
       swap and ``cfg_ack`` come from the swap state, which is kept. The segment itself only passes
       empty lanes, and fusion drops it, so a few cycles of timing change.
     - none possible under legal traffic
