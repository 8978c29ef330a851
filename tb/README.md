# Top-level testbench

`idf_tb` drives `idf_top` through its pins only. It sends the keyframe and new-frame streams, a
script of DMA packets (configurations, tiles and bad packets), takes `dma_out` with random
backpressure, and compares every outbound beat with the reference model's result. Each run reads
one case from `tests/cases/<case>/`, which `model/make_cases.py` writes from `model/idf_model.py`.
The images and the tile priors are not stored. Both sides compute them from the seeded formulas in
`idf_tb_pkg.sv` and `idf_model.py`, and the case files hold only the scene parameters, the packet
script, the configuration words, the pacing of `dma_in` and the pixels that each tile changes.

Regenerate the cases with `python3 model/make_cases.py`, and check that the committed ones still
match the model with `python3 model/make_cases.py --check`. `python3 model/check_model.py` runs
hand-worked examples of the arithmetic.

## Runs

| plusargs | case | what it exercises |
|---|---|---|
| `+test=workload` | workload | sustained dense search over four bands, prints the throughput figures |
| `+test=frames` | frames | two whole frames with different poses, status packets, short and long tiles and configurations, unknown packet types, framing errors, configurations mid-frame, a keyframe held before band 34 of frame 1, a frame-start token that waits for a full slot queue at each frame change, then the first band of a third frame whose top is dark for slot 3, all with `test_mode` held high |
| `+test=adjacent` | adjacent | runs of neighbouring candidates with equal segments, so results of one tile word reach fusion together |
| `+test=steep` | steep | dense segments at about 88 degrees with no prior, all on one new-frame column, which load every bank from all slots at once while the writer fills the ring, with every searched candidate accepted |
| `+test=diagonal` | diagonal | 45 degree segments towards the top-left image corner, with H21 at -2^-20 and a minimum depth that rejects the band's last row alone, and H01 at -1/16 so that the segments of candidates without prior variance sample on sixteenths of a pixel (see Exact projection depth) |
| `+test=extremes` | extremes | epipole inside band 0, so alpha, X, the variance floor and the depth saturate |
| `+test=slow_tiles` | slow_tiles | two bands with candidates in window 4 only and segments along -x, so that each slot's first reads of band 1 repeat words of its last reads of band 0, with the tiles of band 1 windows 0 to 3 offered one beat in 24 cycles, so that the slots wait in window 4 of band 1 while those tiles come in |
| `+test=stalls` | stalls | keyframe and first configuration held after reset, then long idle periods on every stream and long `dma_out` backpressure |
| `+test=reset_in` | reconfig | reset at the header, middle and last beat of inbound tiles, and in each of six cycles after a configuration beat, on the keyframe and pose of `adjacent` with low noise and a higher gradient threshold, where a lane-1 match has its ratio test between two close minima |
| `+test=reset_out +verilator+rand+reset+2` | short | random start state, reset twice while slot 0 fetches the words of its first candidate, at the header, middle and last beat of outbound tiles, then four times at random cycles with heavier idle and backpressure |
| `+test=key_cut` | key_cut | keyframe 0 cut right after its sof and keyframe 1 in band 49 by the next sof, then two bands of frame 2, whose pose is scaled by 1/32 with H20 at -2^-20 (see Exact projection depth), with new frame 0 held after reset so that the selector must wait for it |
| `+test=new_cut` | new_cut | new frame 0 cut after row 135, new frame 1 inside row 799 and new frame 2 inside row 39 by the next sof, with every searched candidate accepted and keyframe 2 held at its sof so that the writer must wait for it in new frame 3 |

Every reset is `RESET_MIN_CYCLES` long except one of `reset_in` and two of the random resets of
`reset_out`. The configuration resets of `reset_in` land while the second configuration of
`reconfig` is written. Its first configuration is short, so depth_min_z must come back from each
of them at its reset value. The random start state needs a build with `--x-initial unique`, which
`signoff` uses. After each reset every stream offers its first beat in the first cycle, and the
run starts the case again from its first configuration packet.

## Held keyframe

Two runs hold the keyframe back while the new frame streams on, so that rule 1 of the processing
order is what stops the writer. In `stalls` the keyframe and the first configuration wait after
reset, and the writer must stop after row 47. In `frames` the keyframe of frame 1 waits before
band 34, and once band 33 has finished the writer must stop after row 16 x 33 + 55 = 583. Each
hold ends when pix_new has reached that row and its ready has been low for 2,000 cycles. A hold
that has not got there after 100,000 cycles fails.

## Stale words across a frame change

In `frames`, slot 3 ends frame 1 with reads of ring rows 10 to 13 of word 39. The top 17 rows of
frame 2's keyframe are flat in slot 3's tiles of windows 0 to 3, so the slot's next reads come in
window 4 of band 0 and hit the same ring rows and word. A word buffer that kept frame 1's entries
would serve them there. `make_cases.py` checks that this holds and that the tile would then differ
from the model's.

## Frame start behind a full slot queue

The selector sends the frame-start token to all four slot queues in one claim, so it waits until
every queue has room. In `frames` the last keyframe row of slot 2's tile in window 4 of band 49 is
textured throughout (the scene's `dense_rows` and `dense_tiles`), which gives that tile 83 more
candidates, most of them in its last three rows. Slot 2's queue is then still full when the
window-end token and the first beat of the next keyframe reach the dispatch, and the token waits 14
cycles for room at both frame changes. A monitor on a copy of the RTL outside the bench showed
this. A dispatch that moved on without the token would leave every partition on the configuration
of frame 0, and the run stops on its watchdog after 1,000 tiles. The wait rests on the partition
taking candidates more slowly than the burst arrives, so a much faster mapper would remove it.

## Deep gather queues

A slot's gather queue in the top grows only while its head loses arbitration and requests keep
arriving. Two things keep it short. A partition has seven word buffer entries and each is busy
for about ten cycles per word, so a slot asks for at most about one word every two cycles. The
round robin also favours slot 3, which loses a conflict only when it was granted the same bank
last. The pose of `steep` therefore puts every candidate of the band on one new-frame column, so
that all four slots read the same column at once and the three lanes of a slot, which start 16
cycles apart, often ask for one bank eight rows apart. Slot 3's queue then reaches four entries
three times in the band (near cycles 30,200 and 77,100), and a wrong bank in its fourth entry
changes beats 204 and 208 of its tile 4. A monitor on a copy of the RTL outside the bench showed
this. The run checks those words only through the tiles, so it rests on a few events, and a change
of timing in the gather or the client can move them away without any run failing.

## Close minima in lane 1

A lane keeps the best and second-best SSD as it walks its segment. When a lower best arrives at
least two steps after the old one, the old best becomes the second best. If the old best was at
most 256 under the second best, a compare that dropped bit 8 of the second best can keep the old
second best instead, and that matters only when the ratio test falls between the two values. This
needs an ambiguous match with small SSDs, which noisy images rarely give. `reconfig` therefore uses
the keyframe and pose of `adjacent` with noise of amplitude 2, and a gradient minimum of 12,000
that keeps the run short. Pixel (536, 9) has a best of 8,803 and a second best of 8,963 when a best
of 6,818 replaces them two steps later, and it ends with a best of 5,970. Its ratio test (24 x
5,970 = 143,280) lies between 16 x 8,803 and 16 x 8,963, so the match is rejected, and the other
second best would accept it and change beat 150 of slot 0's tile 2. `make_cases.py` checks this
walk. In `reset_in` the pixel is searched once, after the last reset, and the prior seed puts it in
lane 1, which a monitor on a copy of the RTL showed. The lane follows from the timing of the
earlier candidates alone, so a change in the mapper, the lanes or the reset cycles can move the
pixel to another lane without any run failing.

## Stale words after a band end or a reset

The word buffer is cleared at every band end, but its entries keep their row and word tags. In
`slow_tiles` the top 34 rows are flat in windows 0 to 3, so a slot fetches nothing between its
last candidate of band 0 and its first of band 1, both in window 4. Along -x the last segment of
band 0 ends on row 15 just left of the slot's tile, and the first segment of band 1 starts there.
Slot 0, for example, reads word 31 of row 15 in both. A buffer that matched a cleared entry would
book a word that is never fetched, and the run would stop on its watchdog after 300,000 cycles.
`make_cases.py` checks that windows 0 to 3 of band 1 stay empty and that the two candidates of
every slot share a word.

The first two resets of `reset_out` come 5,038 and 5,052 cycles after a reset ends, while slot 0
fetches the words of its first candidate. The restarted case asks for the same words again, so a
buffer entry that matched after reset without being valid would be hit there. The cycles were
found with a monitor on a copy of the RTL outside the bench, and a change of timing before the
first search can move them off those fetches.

## Slots ahead of their tiles

A partition holds two tiles, and the k-th tile since reset goes to buffer k mod 2. A slot whose
windows have no candidates needs nothing from their tiles, but its next candidates must still wait
for the tile of their own window, read their priors there and fuse into it, at any inbound rate.

In `slow_tiles` the 16 tiles of band 1 windows 0 to 3 (packets 21 to 36) are offered one beat in
every 24 cycles and held until they move. The case sets this pacing, and `+in_spacing=N` changes
the spacing. Every other stream runs at full rate with `dma_out` always ready. Each slot has
candidates in window 4 of band 0, none in windows 5 to 8 and candidates again in window 9 (window
4 of band 1), with priors on 6 pixels in 16. The window-end tokens of windows 5 to 8 reach every
slot long before their tiles, and the tiles of window 9 come near cycle 109,000.

A partition whose window-end tokens pass without their tile runs ahead of `dma_in`. If it finds
the buffer by window parity alone, all four slots reach window 9 near cycle 19,600, while slots 1
to 3 get their tile of window 5 only near cycles 22,300, 28,500 and 34,700 and slot 0 waits for
its tile of window 7. They then read the priors of tile 5 (slots 1 to 3) or tile 7 (slot 0) for
window 9 and fuse into that tile. One that counts windows modulo 4 takes tile 5 in slots 1 to 3.
Either way pixels of tile 9 leave unchanged or with other values and its beats fail. With the
RTL's assertions on, fusion's check that a match goes to the filled buffer of its window fails
first. A monitor on copies of such RTL outside the bench showed these cycles. `make_cases.py`
checks that some slot has candidates in one window, none in at least the next two and candidates
in the window after them, that every tile of the empty windows is paced, and that the candidates
after the gap would change the tile of two windows back and give other results with its priors.

The case rests on timing. For the parity-only partition, at one beat in 12 cycles only slot 3
still reaches window 9 before its tile of window 5, and at one beat in 8 cycles none does, so a
slower band 0 can remove the condition without any run failing. At full rate the tiles come long
before the slots need them and the run takes about 27,000 cycles instead of 116,600.

## Exact projection depth

The mapper forms each q_k = Hk0 u + Hk1 v + Hk2 in two multiplier passes: Hk1 v + Hk2 once per
keyframe row, and Hk0 u added for each pixel. Each product is scaled by 256 and cut back to 20
fraction bits, with x or y shifted up by 5 bits. A 1 in the lowest of those 5 bits adds
floor(H/32) units of 2^-20 to the term, which is nothing for H from 0 to 31 units and one unit
low for H from -32 to -1. The projection hides such errors in most poses: recip keeps the top 15
bits of q2, X and Y are kept to 1/256 pixel, and the sampler weights positions in sixteenths of a
pixel. Three runs place a result exactly on one of those edges.

- q2, row pass (H21): in frame 0 of `diagonal` H20 and E2 are 0 and H21 is -2^-20 (register
  value -1), so q2 = 1 - v 2^-20 in row v. The minimum depth is 1 - 14 x 2^-20, so row 15 alone
  is rejected, and each of its candidates counts 64 clipped steps in its tile's header. A row term
  one unit low rejects row 14 as well, and one unit high rejects no row.
- q0, row pass (H01): the same frame has H01 = -2^-4 (register value -65,536), a shear of 1/16
  pixel a row. With q2 between 1 - 32 x 2^-20 and 1, the projection gives X = q0 >> 12 (1/256
  pixel) exactly. For a candidate without prior variance the depth interval is the whole range,
  1/4 to 4, where E0 d is a whole number of sixteenths of a pixel, so q0 is a multiple of 2^16 at
  both ends of the segment, and each sample of its 45 degree walk lies on a sixteenth of a pixel.
  A q0 one unit low moves every sample of every such candidate to the previous sixteenth.
- q2, pixel pass (H20): frame 2 of `key_cut` scales its homography and translation by 1/32 and has
  H20 = -2^-20, so q2 = 2^-5 - u 2^-20 lies between 2^14 and 2^15 units. recip then takes all of
  q2's bits into its mantissa, one unit of q2 moves its quotient by about one, and X and Y move by
  several 1/256 pixel on the right half of the frame.

Each of the three faults was written into a copy of the RTL outside the repository (rtl/idf_mapper.sv,
bit 0 of the zero bits below y or x in the multiplier operand of the pass), and
`signoff run signoff/idf_top.toml --only bench` was run on that copy. The runs and their results
are in `runs/seventeenth_pass.rst`.

## Frames cut short

A sof in the middle of a frame ends that frame on either pixel stream. Both runs send every stream
at full rate with `dma_out` always ready, apart from one hold at a sof (see Frame pairing). A cut
frame that a run takes to its end must still give all 250 tiles of every slot and then its status
packet, and the next frame must run on its own configuration. A cut counts no framing error,
because it breaks neither eol rule.

`key_cut` sends only the sof beat of keyframe 0, the first after reset, and then the sof of
keyframe 1. Keyframe 1 stops after beat 23 of row 11 in window 2 of band 49, and frame 2 runs two
bands. New frames and tiles come whole. The windows that a cut keyframe did not bring must leave
unchanged with a clipped count of 0. A selector that leaves the cut frame open sends no tile of
the missing windows, and the run stops on its watchdog. The cut frame's tiles alone take about
258,000 cycles on `dma_out` and a whole keyframe about 330,000, so no keyframe after a cut comes
whole here, which keeps the run shorter than `frames`.

The interface does not say which pixels of the window in progress are still evaluated at a cut.
The model takes them in groups of eight columns, as the selector evaluates them. Columns 256w+8c
to 256w+8c+7 of line y count once beat c+1 of window row y-16b+4 is in, which is the beat that
brings column 256w+8c+11 of row y+2. In keyframe 1 the last beat before the cut completes a group
with three candidates in slot 2 (pixels 688, 690 and 691 of row 791), and the next beat would have
completed one with four. Two of those four are in the first two columns of their group, where the
gradient and references were already in. `make_cases.py` checks that such a slot exists and that
either group alone changes the tile or its clipped count.

`new_cut` sends new frame 0 up to row 135, new frame 1 up to beat 76 of row 799 and new frame 2 up
to beat 99 of row 39, each followed by the next frame's sof. Keyframes and tiles come whole. The
model counts a row as written when it ended (at its eol or at beat 159) before the sof, so the
interrupted rows 799 and 39 do not count, and band b has candidates only when row min(799, 16b+23)
was written. Bands 0 to 7 of frame 0, bands 0 to 48 of frame 1 and band 0 of frame 2 therefore run
as usual. Bands 8 to 49 of frame 0, band 49 of frame 1 and bands 1 and 2 of frame 2 must leave
their tiles unchanged with a clipped count of 0. Each cut lies at a band edge (row 135 is the last
row of band 7, and rows 799 and 39 are those of bands 49 and 1), and `make_cases.py` checks that
the last band with its rows changes its tiles and that the first band without them has candidates
in its keyframe. Every searched candidate is accepted (SSD maximum 2^27-1, ratio minimum 0), so a
band searched on ring rows that its frame never wrote changes its tiles. Frame 2 runs three bands,
and new frame 3 only brings the sof that ends new frame 2. Its row 0 then waits for band 49 of
frame 2, which this run never reaches.

## Frame pairing

Rules 4 and 5 of the processing order (specification, Processing order) pair the n-th keyframe since
reset with the n-th new frame. Every run checks both rules at the pins. Until pix_new has taken the
sof of new frame f, pix_key may take only the sof of keyframe f and one beat more, which wait in its
pin register. Until pix_key has taken the sof of keyframe f, pix_new may take only the sof of new
frame f+1 and two beats more, because the writer holds the sof and the pin register the other two. A
sof reaches its unit a few cycles after the pin takes it, so these checks can miss a start that
comes that early, but they never fail on a correct design.

With whole frames at full rate neither rule ever waits, because each stream is far behind the
other's next sof. Two runs therefore hold one stream at a sof.

In `key_cut`, new frame 0 waits at its sof after reset until pix_key has taken the sof of keyframe
0 and its ready has been low for 2,000 cycles. The first configuration is committed within 50
cycles of reset, so only the missing new frame keeps keyframe 0 from starting. pix_key stops with
the sofs of keyframes 0 and 1 in its pin register, since keyframe 0 is a single beat. A selector
that started keyframe 0 early would let pix_key take a third beat, and its writer would then wait
at new frame 0 for a selector in its own frame, so the run also stops on its watchdog.

In `new_cut`, keyframe 2 waits at its sof until pix_new has reached new frame 3 and its ready has
been low for 2,000 cycles. New frame 2 ends inside row 39, and its rows 0 to 47 replace rows of
frame 1 and wait for no band of frame 2, so the writer reaches the sof of new frame 3 while
keyframe 2 waits. pix_new must
stop after beat 2 of frame 3. A writer that started new frame 3 at once would take beats 3 to 5
into its word and run two frames ahead of the selector, which then never starts keyframe 2.

As with the held keyframe, a hold that has not ended after 100,000 cycles fails.

## Checks

- Every tile header (slot, band, window, frame number, clipped steps) and every tile beat.
- Every status packet, with the clipped-step sum taken over the tiles received before it.
- `last` on exactly the final beat, and a held `dma_out` beat stays unchanged until it is taken.
- No ready and no `dma_out_valid` from the second edge after the retimed reset reaches the top's
  port registers until that reset ends (without the retiming delay in `test_mode`).
- No packet after the last expected one, and a watchdog on the run and on a silent `dma_out`.
- The writer rule at the pins, in every run. Band b can only have finished once the keyframe is in
  up to row 16b+16 of window 4 (or was cut before it) and every tile of the band that has
  candidates has been taken on `dma_in`. From these two streams the bench works out which
  new-frame rows rule 1 frees, and fails when pix_new takes more than the first 6 beats of a row
  that is not free. The slack is one word of 4 beats in the writer and 2 beats in the pin
  register.
- Frame pairing at the pins, in every run (see Frame pairing).
- The sender rule for configurations, when the case is loaded. The k-th configuration packet of
  the script configures frame k. It must come before the first tile of frame k and after the last
  tile of frame k-2, or the run stops with BENCH FAIL. `make_cases.py` checks the same rule.

Tiles of one slot are expected in window order, and tiles of different slots may interleave in any
order, packet by packet. The band, window and frame number of an outbound tile follow from the
number of tiles that its slot has sent since reset.

## Throughput figures

The workload run prints `FIGURE lanes` (the `LANES` constant), `FIGURE candidates_per_kcycle` and
`FIGURE words_per_candidate`, and it fails when candidates_per_kcycle x 4 / lanes is below the
throughput target of the specification. The interval starts when the twentieth tile (the last of band 0) has
been sent and ends with the last tile, so the band changes from band 1 to band 4 fall inside it. Candidates are counted
from the tiles sent in that interval. The words per candidate are the model's count of distinct
256-bit words that the samples of a searched segment touch, before any sharing between lanes.
