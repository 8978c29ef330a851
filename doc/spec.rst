Inverse-depth filter engine
===========================

The engine refines the semi-dense inverse-depth map of a keyframe against each new frame from one
of four 1280 x 800 tracking cameras at 90 frames per second. It runs on one clock of 1.08 GHz
(926 ps) in ASAP7. The top level ``idf_top`` picks candidate pixels in the keyframe, holds a band
of the new frame in eight banks, and gathers words from those banks for four copies of one
hardened partition, ``idf_core`` (instances ``u_core0`` to ``u_core3``, slots 0 to 3). A partition
maps each candidate's inverse-depth interval to a segment of its epipolar line in the new frame,
searches that segment in three lanes (``LANES``), computes the variance of the match, and fuses
the result into the pixel's Gaussian estimate. The estimates live in tiles of 64 x 16 pixels that
come from memory and go back to it over the DMA fabric.

The ports, packet formats and configuration registers are given in Interfaces. This page gives the
processing order, the units and their arithmetic, and the sizes and budgets that follow from them.
``model/idf_model.py`` is the executable form of the arithmetic below and generates the expected
outputs of the testbench.

Processing order
----------------

The depth map is processed in bands of 16 keyframe rows, 50 bands a frame. A band is cut into five
windows of 256 columns, and a window into four tiles side by side, one for each slot. Slot s owns
columns x0+64s to x0+64s+63 of the window that starts at column x0.

.. list-table::
   :header-rows: 1

   * - Stream
     - Order
     - What moves
   * - new frame (``pix_new``)
     - raster, once per frame
     - 1280-pixel rows, 8 pixels a beat, into the bank band
   * - keyframe (``pix_key``)
     - band by band, window by window
     - rows 16b-2 to 16b+17 of columns x0-4 to x0+259 (33 beats a row)
   * - tiles in (``dma_in``)
     - band, window, slot
     - 256 beats of 128 bits a tile
   * - tiles out (``dma_out``)
     - as each slot finishes
     - the updated tile, same format
   * - configuration (``dma_in``)
     - between tiles
     - pose, intrinsics and thresholds, applied at frame start

Band b searches new-frame rows max(0, 16b-8) to min(799, 16b+23), so a segment can reach 8 rows
above and below its band. Those 32 rows take 32 of the 48 rows of the bank ring (ring row = row
mod 48), and the writer fills the next 16 rows while the band is searched. A band change therefore
costs no time while the new-frame stream keeps up.

Five rules couple the streams. Apart from the close of a keyframe cut short, which waits for the
tiles of the windows that it closes (Interfaces, Pixel streams), no other wait depends on
them.

1. The writer writes a row only when every band that needs the row that it replaces has finished,
   whether that band was released or not. A band is finished when every slot has sent its band
   marker and the marker has left the slot's gather queue, so every read of the band has been
   made. Row y replaces row y-48 of its own frame when y >= 48. Below that it replaces a row of the
   previous frame: 768+y for y < 32 and 720+y for 32 <= y < 48. Row o is needed by bands 0 to
   min(49, (o+8)/16). The first frame after reset replaces nothing.
2. The selector releases the candidates of band b of frame f only when row min(799, 16b+23) of new
   frame f is written. If new frame f was cut short before that row, band b has no candidates.
3. The selector starts a frame only when a complete configuration for it is committed. The fabric
   sends a frame's configuration before that frame's first tile, and the configuration of frame
   n+1 only after the last tile of frame n-1.
4. The writer starts new frame f+1 only once the selector has started keyframe f. It takes a sof
   that comes earlier, and ``pix_new`` then waits until that start.
5. The selector starts keyframe f only once the writer has started new frame f.

Rule 1 is what keeps a late keyframe safe. If the new frame streams ahead while the keyframe or
the configuration is late, the writer stops after row 47 (or, in mid-frame, after the rows that
the unreleased band still needs) instead of overwriting rows that band 0 will search. Rule 2 and
rule 1 never wait on each other: releasing band b+1 needs row 16b+39, which replaces row 16b-9,
and that row is needed only up to band b-1. At a frame change, row 0 of frame f+1 replaces row 768
of frame f, which band 49 needs, so frame f+1 starts once frame f has finished.

Rules 4 and 5 keep the writer in the selector's frame or one frame ahead of it, whichever stream
cuts frames short. The writer never has to keep the row count of more than one finished frame for
rule 2, and two-bit frame numbers tell the two cases apart. The two rules never wait on each other,
because rule 4 waits only while the writer is ahead and rule 5 only while it is not. With the
writer ahead, every band of the selector's frame is released, and the keyframe runs to its end
or is closed, after which its successor's sof needs only a configuration. With the writer in the
selector's frame, the keyframe before the waiting sof is complete or closed and all its bands
finish. Rule 1 then lets the writer write the rest of its frame, and the next sof on ``pix_new``
starts the writer's next frame at once.

Rule 3 keeps configuration packets from blocking the tiles that they wait for. The router takes
a configuration packet only when every unit has taken the previous one, and a partition takes a
configuration only when the frame before it has left its lanes. With one configuration in
advance, the tiles of the running frame are never queued behind a configuration that needs them.

Every unit that uses configuration (the selector and the four partitions) holds a shadow and an
active copy. The router fills the shadow copies and commits them when the whole packet is in. The
selector swaps at the frame's first keyframe beat and sends a frame-start token down each slot's
candidate queue. A partition holds that token at its mapper until its lanes, variance and fusion
are empty, then swaps and pulses ``cfg_ack``. This costs at most one candidate time (about 100
cycles) per frame and keeps every candidate on the configuration of its own frame.

The stream peers are reset with ``rst_n``, and after a reset the engine starts at a frame start.
The router checks every packet's length against ``last``. A short tile is padded to 256 beats with
the no-prior value and a long one is cut, and either counts an error. A short configuration packet
is committed with the registers that it did not reach left unchanged, so the frame runs and its
status packet reports the error. After the last tile of each frame the router sends a status
packet with the error and clipped-step counts.

Every pixel is a candidate at most once per frame, but a tile word holds four pixels and the tile
macros have no bit mask. Fusion therefore reads, merges and writes a word in one step and forwards
its pending write to a following read of the same word. On the tile buffer's single port, fusion
wins over the mapper's prior read.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - pixel input
     - top
     - registers both pixel streams at the west pins
   * - candidate selector
     - top
     - five-row window from four 256x64 line buffers, central-difference gradient, threshold, five
       references along the quantized epipolar direction, dispatch by column to four slot queues
   * - new-frame writer
     - top
     - packs four beats into a 256-bit word and writes it to its bank
   * - bank array
     - top
     - eight 256x256 banks, bank = (word + row) mod 8, address = (row mod 48) x 5 + word / 8
   * - gather
     - top
     - per-bank arbiter over four slots and the writer, read, per-slot select mux, fixed-latency
       return
   * - DMA router
     - top
     - parses inbound packets into configuration writes and slot tiles, merges outbound tiles
       with a header beat, sends the status packet
   * - segment mapper
     - partition
     - prior interval through pose and intrinsics to a start point, a unit step and at most 64
       steps, clipped to the image and the band
   * - search lanes
     - partition
     - per step one bilinear sample, five-sample SSD, best and second match, parabolic subpixel
       step
   * - gather client
     - partition
     - one request a cycle for all lanes, credits, a shared word buffer tagged by row and word
   * - variance and fusion
     - partition
     - geometric and photometric disparity variance, Gaussian update, one shared pipelined
       reciprocal
   * - tile buffer
     - partition
     - four 256x64 macros, two ping-pong tiles, each a depth macro and a variance macro with four
       pixels a word

The number of lanes is ``LANES`` in ``rtl/idf_pkg.sv`` (3 to 6). The design has three, where the
throughput target is met (Size and throughput). Above three lanes the throughput no longer follows
the lane count, because a bound of about 0.18 candidates a cycle lies ahead of the lanes. Each
partition's mapper takes one candidate, or one change of keyframe row, every 16 cycles, which
allows about 0.22 a cycle for four partitions on the sustained workload. The selector dispatches in
raster order and stops at the first slot whose queue is full, and the other mappers then wait for
candidates, which costs them about a fifth of their cycles. On that workload four lanes give 152.5
and six give 176.0 candidates per kcycle, and segments of 6 to 13 steps on average give 179.5 at
three, four and six lanes alike.

Arithmetic
----------

All arithmetic is integer. A right shift of a signed value rounds toward minus infinity. A
truncated quotient rounds toward zero. A clamp saturates to the given range.

Reciprocal
~~~~~~~~~~

One reciprocal serves the mapper and another serves variance and fusion. For an unsigned X >= 1
of up to 48 bits, e = floor(log2 X) and m is X normalized to 16 bits (2^15 <= m < 2^16, shifted
right by e-15 or left by 15-e). The result is q = min(65535, floor(2^31 / m)) with e, so that 1/X
is about q x 2^-(16+e). The relative error is below 2^-15. A caller never passes 0.

Candidate selector
~~~~~~~~~~~~~~~~~~

For every keyframe pixel (x, y) of the band's 16 rows and the window's 256 columns:

- gx = I(x+1, y) - I(x-1, y) and gy = I(x, y+1) - I(x, y-1), 9 bits signed.
- The pixel is a candidate when gx^2 + gy^2 >= the gradient minimum.
- The epipolar direction comes from the keyframe epipole (Ex, Ey). With du = x - Ex, dv = y - Ey,
  a = abs(du) and c = abs(dv): if 169c < 70a the direction is code 0 (du >= 0) or 4; else if 169a <
  70c it is code 2 (dv >= 0) or 6; else it is the diagonal of the signs, code 1 (du >= 0, dv >= 0),
  3 (du < 0, dv >= 0), 5 (du < 0, dv < 0) or 7 (du >= 0, dv < 0). 70/169 is tan(22.5 degrees) to
  five digits. The pixel at the epipole gets code 1.
- Codes 0 to 7 stand for the unit vectors (1,0), (1,1), (0,1), (-1,1), (-1,0), (-1,-1), (0,-1) and
  (1,-1), written (lx, ly).
- The references are R_k = I(x + (k-2) lx, y + (k-2) ly) for k = 0 to 4.

The five rows come from four single-ported line buffers and the incoming row. A beat of the
incoming row is written in the cycle after the same beat of the four older rows is read, so the
selector takes a beat every two cycles at most. A frame is 165,000 keyframe beats, about 0.33 M
cycles of the 3 M that a frame may take (1.08 GHz over four cameras at 90 frames per second).

Segment mapper
~~~~~~~~~~~~~~

The mapper reads the prior (mean mu, variance v) of the candidate's pixel from its tile.

1. Interval. With no prior (v = 0) the interval is the configured range [dmin, dmax]. Otherwise
   s = floor(sqrt(v)) (8 bits, the standard deviation in 1/256 m), t = 32s (two standard
   deviations in the 4.12 format), d_lo = clamp(mu - t, dmin, dmax) and d_hi = clamp(mu + t, dmin,
   dmax). When dmin > dmax, d_hi is set to d_lo.
2. Projection. For the keyframe pixel (u, v), A_k = H_k0 u + H_k1 v + H_k2, and for each end d of
   the interval q_k = A_k + ((E_k d) >> 8), 48 bits signed with 20 fraction bits. If q_2 is at or
   below zero, or below the configured minimum depth, for either end, the candidate is rejected:
   it is not searched and counts 64 clipped steps. Otherwise (q, e) = recip(q_2), X = clamp((q_0 q)
   >> (8 + e), -2^19, 2^19 - 1) and Y likewise from q_1. X and Y are pixels with 8 fraction bits.
3. Segment. With P_lo from d_lo and P_hi from d_hi, dx = X_hi - X_lo, dy = Y_hi - Y_lo and M =
   max(abs(dx), abs(dy)). The major axis is x when abs(dx) >= abs(dy). The step moves exactly one
   pixel along the major axis (+256 or -256, + when its delta is >= 0) and minor = clamp((delta_minor
   q) >> (8 + e), -256, 256) along the other, with (q, e) = recip(M). alpha = min(2^24 - 1, ((d_hi -
   d_lo) q) >> e) is the inverse depth per step with 20 fraction bits. n = min(64, (M >> 8) + 1)
   steps start at P_lo. When M = 0 the step is (256, 0), alpha is 0 and n is 1. A clamp takes
   the lower bound first, max(lo, min(v, hi)).
4. Clipping. Sample j lies at P_lo + j x step. It is inside when its integer column (X >> 8) is 0
   to 1278 and its integer row (Y >> 8) is r_lo to r_hi - 1 for the band's rows r_lo to r_hi.
   Step i is valid when samples i-2 to i+2 are all inside, so that the sample, its bilinear
   neighbours and its SSD support stay in the image and the band. The valid steps form one
   interval [a, b]. The steps outside it are clipped and counted in the tile's clipped count. A
   candidate with no valid step is not searched.

Search lane
~~~~~~~~~~~

A lane walks samples j = a-2 to b+2. The bilinear sample at (X, Y) takes xi = X >> 8, fx = (X >> 4)
and 15, yi = Y >> 8 and fy = (Y >> 4) and 15, and is

  S = ((16-fx)(16-fy) I(xi, yi) + fx (16-fy) I(xi+1, yi) + (16-fx) fy I(xi, yi+1) + fx fy I(xi+1,
  yi+1)) >> 4

with 12 bits (4 fraction bits). For each step i = a to b the SSD is E_i = sum over k = 0 to 4 of
(16 R_k - S_{i-2+k})^2, 27 bits.

The best and second-best SSD start at 2^27 - 1 with the best index at a. In step order, if E_i is
below the best, the old best becomes a second-best candidate when i is at least two steps past
the old best index, and E_i becomes the best. Otherwise E_i becomes a second-best candidate when i
is at least two steps past the best index. A second-best candidate replaces the second best when
it is smaller. This keeps the immediate neighbour of the best out of the second best, as a
streaming rule that needs no look-back.

The match is accepted when best <= the SSD maximum and 16 x second >= best x the ratio minimum.
When a < best index < b, num = E_{best-1} - E_{best+1}, den = E_{best-1} + E_{best+1} - 2 best, and
the parabolic offset is off = trunc(8 num / den) clamped to -8 to 8 (0 when den = 0), in 1/16 of a
step. At an end of the interval the offset is 0. The match position is 16 x best index + off.

Variance and fusion
~~~~~~~~~~~~~~~~~~~

For an accepted match, with (lx, ly) from the direction code:

- gl = gx lx + gy ly, g2 = gx^2 + gy^2, l2 = lx^2 + ly^2 and dr = R_3 - R_1. With gl = 0 or dr = 0 the
  match gives no observation.
- Geometric disparity variance: (q1, e1) = recip(gl^2), geo = (line noise x g2 x l2 x q1) >> (16 +
  e1). This is the line noise over the squared cosine between gradient and epipolar direction.
- Photometric disparity variance: (q2, e2) = recip(dr^2), photo = (8 x intensity noise x q2) >> (16
  + e2). This is twice the intensity noise over the squared gradient along the line, which is
  dr/2 per step.
- lambda = min(2^24 - 1, geo + photo), in steps^2 with 8 fraction bits.
- a2 = (alpha^2) >> 16, v_o = clamp((a2 x lambda) >> 16, 1, 65535) and d_o = clamp(d_lo + ((alpha x
  position) >> 12), 0, 65535).

Fusion reads the pixel's prior (mu_p, v_p) from the tile word. With no prior the pixel takes (d_o,
v_o). Otherwise S = v_p + v_o, (q3, e3) = recip(S), mu = clamp(((v_o mu_p + v_p d_o) q3) >> (16 +
e3), 0, 65535) and v = clamp(((v_p v_o) q3) >> (16 + e3), 1, 65535). The other three pixels of the
word keep their values. Candidates that are rejected, clipped out, not accepted or without an
observation leave their pixel as it was.

Gather
------

A request carries the bank (3 bits) and address (8 bits), computed in the partition before its
request register. Returns come back in request order, so no tag is needed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - ``gat_req_*`` output register
     - partition, south pins
   * - 1
     - request repeater
     - top, beside the slot
   * - 2
     - slot queue head, arbiter input
     - top, gather
   * - 3
     - bank input (grant, address, enable)
     - bank macro
   * - 4
     - return register after the 8:1 select
     - top, gather
   * - 5
     - return repeater
     - top, beside the slot
   * - 6
     - ``gat_rsp_*`` input register
     - partition, south pins

The latency is six cycles for every slot, against a limit of seven. The word buffer is sized for
it, so the far slot never needs a stage of its own. Flow control is by credit: each slot holds as
many credits as its queue in the top has entries (8), and a grant returns one on ``gat_credit``.
A slot that loses arbitration waits in its queue. The arbiter is round robin for each bank, and
the writer wins a bank once it has waited 8 cycles. Each arbiter sees the writer's request and
priority in a register of its own, set from the writer's next state, so that no writer logic sits
in front of a grant. The request is raised from the registered row verdict, which is a cycle
behind, so a word held for a band to finish, and a word that completes in the cycle after its
row's first beat (an eol on that beat), ask one cycle later than the rule alone would allow.
Three paths close in one cycle with no exception: the bank read through the select mux into the
return register, the queue head through the grant into the bank inputs, and each lane's
best-match compare.

With four slots drawing random banks, a request meets no other at its bank with probability
(7/8)^3 = 0.67, and round robin grants one of two conflicting requests at once, so about 82% of
requests are granted in their first cycle. At four lanes a slot must finish a candidate every 19
cycles, so it can afford about 16 words a candidate after sharing. A near-horizontal 64-step
segment needs 4 to 6 words (two rows, two words each, shared between the lanes), a 10-degree one
about 16, and a 45-degree one about 90, which the 8-row reach clips.

Each edge of the latency table is one register-to-register path that must close in the 898 ps
left after the setup uncertainty, and no stage may be added on the far slot's way. The two edges
at the partition's pins are the partition's port budgets. The read edge carries the bank's
access and the slot's select chain, which collects the word from the end pairs to the pair
nearest the slot (pair 1 for slots 0 and 2, pair 2 for slots 1 and 3, counting from the west).
A request alone at its bank, with nothing older in its queue, reaches the return register four
cycles after it is presented to the request repeater, which an assertion in ``idf_gather``
checks in the bench.

.. list-table::
   :header-rows: 1

   * - Edge
     - Path
     - Bound
     - Measured
     - Run
   * - 0 to 1
     - partition request register to the request repeater
     - 430 ps outside the partition
     - worst outside 366.9 ps (``u_core1``, ``gat_req_bank``), hold -25.5 ps at FF (``u_core2``)
     - top-17 with core-9, flat
   * - 1 to 2
     - request repeater to the slot queue
     - one cycle
     - not reported apart
     -
   * - 2 to 3
     - queue head through the grant into the bank inputs
     - one cycle, no exception
     - not reported apart
     -
   * - 3 to 4
     - bank read through the select chain into the return register
     - one cycle, no exception
     - -53.2 ps from bank 1 on the global routes with the nets across the macros held (est.);
       the routed design's worst path lies elsewhere (-48.5 ps, est.)
     - top-17
   * - 4 to 5
     - return register to the return repeater
     - one cycle
     - not reported apart
     -
   * - 5 to 6
     - return repeater to the partition's response register
     - 460 ps outside the partition
     - worst outside 369.7 ps (``u_core3``, ``gat_rsp_data``), hold -23.4 ps at FF (``u_core0``)
     - top-17 with core-9, flat

Clocks, reset and test
----------------------

There is one clock, ``clk``. Mode ``func`` times it at 926 ps with 28 ps setup and 8 ps hold
uncertainty. Mode ``shift`` times it at 10 ns with ``scan_en`` at 1. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation. Each partition has its own tree
from its ``clk`` pin. The top's tree drives the partition pins early by the partition's insertion
delay, so that the registers on both sides of every partition port see the same clock, and the
SRAM clock pins hang on the register tree.

Port budgets count from the mean clock arrival at the level's registers, so the port registers
sit on balanced leaves of the tree near that mean.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

At every corner each register on a port path must lie within 46.3 ps (5% of the period) of the
mean arrival, and every clock pin must see at most 60 ps of slew at TT.

The top's tree feeds a partition's ``clk`` pin at the top's register mean less the partition's
insertion, which is the mean of the shortest and longest clock tree paths in the partition's slow
timing view. In top-18's tree stage, for example, the register mean was 632.1 ps and the partition's
insertion 350.0 to 443.3 ps, so the pins were aimed at 632.1 - 396.65 = 235.5 ps. A branch is a
chain of BUFx12 stages at most 90 um apart. It starts at the port buffer or at the end of the root
delay wherever its straight run across passes no partition, and at another buffer of the tree
otherwise. A stage takes 27 ps plus 0.0042 ps for each um squared of its segment (fitted to top-17's
extraction), so the 500 um from the clock port to a north partition take at least about 335 ps at
any stage count (six stages of 83 um take 6 x 56 = 337 ps). The north pins cannot meet 235.5 ps.
Without a root delay, flat timing of top-17 with core-9 put ``u_core0``'s and ``u_core1``'s
registers at 791 and 766 ps at SS against the top's mean of 647 ps. The tree stage therefore delays
the register tree's root by one BUFx12 for every 27 ps that the latest pin is late, until that pin's
earliest arrival is within 10 ps of its target. In top-21 this moved the register mean to 774.0 ps
and the pin target to 377.3 ps, so the top's insertion is about 140 ps longer at SS than top-17's.
No top with the root delay has been routed and extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (ps)
     - Tree stage estimate (ps)
     - Sign-off's extraction (ps)
     - Run
   * - top register mean
     -
     - 632.1
     - 646.7 at SS, 495.6 at TT with a spread of 192.8 (est.)
     - top-17
   * - top register mean with the root delay
     -
     - 774.0
     - not routed
     - top-21
   * - partition pins ``u_core0`` to ``u_core3``
     - 235.5
     - 338.1, 422.0, 247.4, 230.0
     - 407.2, 381.4, 210.4, 206.1 at SS (est.)
     - top-17
   * - partition pins with the fitted branch model
     - 235.5
     - 365.3, 387.9, 236.5, 243.3
     - not routed
     - top-18
   * - partition pins with the root delay
     - 377.3
     - 373.2, 384.9, 378.2, 382.8
     - not routed
     - top-21
   * - partition register arrival at TT
     -
     -
     - mean 297.4, spread 60.7
     - core-9
   * - port registers off the mean
     - 46.3
     -
     - 22.5 at SS (est.)
     - top-25b
   * - clock pin slew at TT
     - 60
     -
     - 44.4, no pin over 60; 45.5 (est.)
     - core-19; top-25b

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

One constraint set serves all four slots. A port's budget is its outside delay, the part of the 898
ps (926 ps less 28 ps of setup uncertainty) that the top may spend, and the partition has the rest.
Version 1 (``constraints/idf_core_budget_v1.sdc``) came from the floorplan, with a BUFx4 about 25 um
from every input and 5 fF on every output. Version 2 (``constraints/idf_core_budget_v2.sdc``), which
the flow and sign-off read, comes from flat timing of both routed levels on version 1 (runs top-17
and core-9, in the run record Port table on budget version 1), where the worst slot sets each group.
The partition's registers there arrived about 130 ps after the top's mean, which the top's tree must
correct, so the table counts only each side's own delay.

.. list-table::
   :header-rows: 1

   * - Port group
     - v1 (ps)
     - v2 (ps)
     - Reason
   * - gather inputs
     - 460
     - 460
     - worst outside 369.7 ps (``u_core3``, ``gat_rsp_data``), partition side at most 300 ps
   * - gather outputs
     - 430
     - 430
     - worst outside 366.9 ps (``u_core1``, ``gat_req_bank``)
   * - tile inputs
     - 460
     - 460
     - worst outside 323.6 ps (``u_core2``, ``tile_in_data``), which leaves room for the select
       of the top's port stage
   * - tile outputs
     - 430
     - 430
     - data 400.8 ps (``u_core1``); ``tile_in_ready`` at 629.8 ps and ``tile_out_valid`` at 485.9
       ps drove wide enables at the top, which captures both in registers beside the slot
   * - candidate inputs
     - 460
     - 460
     - worst outside 429.7 ps (``u_core2``, ``cand_data``)
   * - configuration inputs
     - 460
     - 460
     - 783.5 ps at ``u_core3`` came from one register that synthesis shared between slots, and
       each slot has its own beside its ``cfg_*`` pins (``cfg_valid``, one a slot in that run too,
       read 250.5 ps)
   * - west outputs
     - 430
     - 430
     - ``cand_ready`` at 585.4 ps (``u_core1``) is captured beside the slot as ``tile_in_ready``
       is; ``cfg_ack`` read 231.4 ps
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 580
     - 580
     - worst outside 377.7 ps (``u_core2``)
   * - ``scan_in``, ``scan_out``
     - 660
     - 660, shift only
     - 685.1 and 714.5 ps in the functional mode, where ``scan_en`` is low, so no scan flop takes
       its scan input and the tester reads the scan outputs only while shifting. Both modes keep
       the delays, and the functional mode declares these ports false paths
   * - input drive
     - BUFx4
     - BUFx4 and 20 fF, at most 85 ps
     - the flat run found 91 fF and 690 ps of top wire on ``u_core1/cfg_data[2]``, so the top must
       stay within a stated transition at every input pin (85 ps at SS is what a BUFx4 gives
       through 20 fF, about 100 um of top wire)
   * - output load (fF)
     - 5
     - 15
     - a capture register within about 50 um of the pin

The partition's timing views are written with the 85 ps transition at every input. They carry
it as each input pin's ``max_transition``, and the output load as each output pin's
``max_capacitance``, so that the top's repair and its sign-off check the same boundary as the
partition. The false path from ``scan_in`` in the functional mode rests on the equivalence check,
which holds ``scan_en`` low and finds the netlist equal to the RTL, where no register reads
``scan_in``. The one to ``scan_out`` rests on the interface, which lets the scan outputs be read
only while shifting.

The top retimes ``rst_n`` through two registers and each partition through one more. Every register
that holds state has a synchronous reset, so one cycle of reset at the last retiming register clears
the whole engine, and no handshake needs more (every ready is a register that reset clears, and the
stream peers are reset with the same pin). The minimum length at the pin is 8 cycles: 3 cycles for
the retiming pipeline to carry the assertion to every partition register, and the rest as margin for
the peers, whose own retiming is not known here.

The top's second retiming register is built as six copies, because a single register cannot
reach every corner of the 713 x 475 um top within a cycle (in the placement of run top-14 its
path to slot 1's tile repeaters arrived 120 ps late). All copies take the first register's
output, so they change in the same cycle and the reset timing above is unchanged. The
synthesized netlist must keep all six apart.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycles from the pin
     - Resets
   * - ``u_reset.stage[1]``
     - 1
     - the copies below (first stage, takes ``rst_n``)
   * - ``u_reset.stage[2]`` to ``u_reset.stage[5]``
     - 2
     - slot 0 to slot 3: their candidate and inbound tile port stages, the outbound tile
       repeater, the configuration registers and the partition's ``rst_n``
   * - ``u_reset.stage[6]``
     - 2
     - the west region: pixel and DMA ports, selector, router, the shared inbound relay and the
       outbound relays of slots 1 to 3
   * - ``u_reset.stage[7]``
     - 2
     - the band memory (writer and gather)
   * - ``u_core<s>/u_reset`` (one register)
     - 3
     - the whole partition

Only ``u_reset.stage[1]`` samples the pin, so it is the one register that a scan chain must not
end on.

Clock gates, SRAMs and the reset retiming stand behind wrappers in the RTL (``idf_clock_gate``
around ``ICGx1_ASAP7_75t_R`` with ``SE`` on ``scan_en``, ``idf_sram_256x256``, ``idf_sram_256x64``,
``idf_reset_sync``). Scan is inserted by the flow: an odb script swaps flops for ``SDFHx1`` (the
chains invert, and no scan flop has an asynchronous reset) and stitches them by placement, at most
1,200 flops a chain. The scan ports are declared in the RTL of both levels. A partition holds
14,110 flops (synthesis of core-8), so it has 12 chains of about 1,176 flops. The top's own logic
holds 12,871 flops (synthesis of e583407, run top-31), over 10 x 1,200, so it has 11 chains of
about 1,170 flops, and the top has 4 x 12 + 11 = 59 in all. In ``test_mode`` the reset retiming
is bypassed. The measured chain lengths are in Chip integration (Scan and test).

Floorplan
---------

The partition is near 3:2 at 54% starting utilization, with its four 256x64 macros (16.72 x 42 um)
in two mirrored pairs along the north edge by the tile pins, their pin edges facing a shared
channel. The lanes sit along the south edge by the gather pins, and the mapper in the west by the
candidate pins. Signals and the supply use M1 to M6, and the supply pins are M6 straps.

The top is a rectangle of about 3:2. Slots 0 and 1 form the north row (R0) and slots 2 and 3 the
south row (MX), so that every slot's gather pins face the middle band. The channel between the slots
of a row is at most 12 um. The north and south margins carry the tile buses of slots 1 and 3 (262
signals each) past slots 0 and 2, where the top can route only vertically on M7 over a partition.
The middle band holds the eight banks as four mirrored pairs with the gather logic in each pair's
channel. About 2,300 nets cross the band between pairs (the four slots' 256-bit select buses, the
writer's data, the candidate buses of the east slots and the south slots' tile relays), and over a
bank only M6 runs across, so the band leaves a routing gap above and below the banks. Outlines and
channels below derives the width of each margin, gap and channel. The keep-out for the chip's
thermal sensor and process monitor is a 24 x 24 um box centred at (W/3, 0.4 H) in the lower part of
the middle band, with one bank pair west of it and three east. No cell, macro or M1 to M5 shape
enters it, the grid included. The west region holds the pixel input registers, the selector with its
line buffers, the writer by the band, and the DMA router at the north-west corner by the DMA pins.
Top signals use M2 to M7, and M8 and M9 carry the chip's supply grid (Supply drop below, and Chip
integration, Power, for the straps and bumps).

Each slot has its own configuration registers and two port stages beside its pins, one on the
candidate stream and one on the inbound tile stream. A port stage (``idf_port_stage``) holds two
entries.
An entry loads the incoming data in every cycle in which it is free, and the output reads the entry
that a read pointer names, so neither the partition's ready nor its valid reaches a data enable.
Each of them ends in the stage's control registers beside the pins (the two entry valids, the
pointers, the output valid and the input ready). The input ready is set as if a beat arrived in
every cycle in which it is high, which keeps the incoming valid out of it. A beat takes one cycle
through the stage, and one passes every cycle while both sides are ready. While the output stalls
with one entry held, the input ready drops for a cycle even if no beat arrives. The outbound tile
stream keeps a relay (``idf_relay``) beside the slot, whose output is a register, because its data
run on to the router or to a relay, and a read-pointer select in front of that wire cost slot 0's
tiles 192 ps at placement (run top-22).

The configuration registers (``g_slot[s].config_valid``, ``config_address``, ``config_data`` and
``config_ack``, 42 flops a slot) are kept in synthesis. Every slot loads the same values, and
without the keep attribute synthesis merges the four copies into one register that drives all
four slots across the band.

The inbound stream and the outbound streams of slots 1 to 3 also pass a relay on the way to the
router. The inbound relay is shared by all slots, since the router sends one packet at a time, and
it keeps one valid register and one data register for each slot, so that a far slot's port stage
sees its valid and its data straight from a register. A slot's data register loads whenever its
valid is clear or its port stage takes the beat.

Placement regions hold these registers by name.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Place
   * - ``tile_slot0`` to ``tile_slot3``
     - the inbound port stage, the outbound relay and the clipped-count register
     - margin by the slot's tile pins, 30 um past them on either side
   * - ``west_slot0``, ``west_slot2``
     - candidate port stage and configuration registers
     - 29.5 um strip west of the slot, 5 um past its candidate and configuration pins
   * - ``relays_middle``
     - shared inbound relay
     - strip between the first two bank pairs
   * - ``relays_in1``, ``relays_in3``
     - inbound data registers of slots 1 and 3
     - margins of slots 0 and 2, west of their tile regions
   * - ``relays_north``, ``relays_south2``, ``relays_south3``
     - outbound relays of slots 1 to 3
     - by the router, and west of slot 2
   * - ``router_intake``
     - the router's outbound intake and skid registers with their input selects
     - 47 x 38 um below slot 1's outbound relay, west of slot 0's candidate region
   * - ``config_slot1``, ``config_slot3``
     - configuration valid, address and data registers, and the inverters behind them
     - the slot channel over the slot's height, 2.2 um clear of either slot, and a box of the
       margin at the channel's outer end

The east slots' candidate stages have no region. Their west pins face the slot channel, and a
region there (run top-22) held the candidate stage about 250 um from the selector's queue, whose
enables the stage's ready drives, so that slot 1 missed setup by 16.4 ns in all over 256 endpoints
at placement. The placer leaves them between the two. The east slots' configuration registers do
stand in the channel beside their ``cfg_*`` pins, so that their long wire lies on the whole cycle
before them and not on the partition's input budget after them. Each slot's ``config_ack``
register stays out of the region, because beside the ``cfg_ack`` pin its input needs hold
buffers, which the legalizer moves out of a region. The inbound data registers for slots 1 and 3
stand about halfway from the shared relay to those slots' tile pins.

The configuration regions are released after global placement, so that the tree's leaf buffers
and the repairs' buffers for those registers may enter the slot channel. Every other region is
released at the end of the tree stage, once the margin trees are built, because the legalizer
keeps every cell that joins no region out of a region, and the later repairs' buffers would
otherwise stand far from their drivers and loads.

The router ends every outbound wire in a register before it decides anything. Its round robin
grant reads each slot's valid one cycle late, from a register that holds the valids that were
not taken in the cycle before, and a tile beat goes into an intake register before the router's
output stage. A slot's ready is set only when the intake will be free for the beat that it lets
in, so the intake needs no spare register. An inbound beat passes two registers between the
router and a slot. An outbound beat passes two (slot 0) or three (slots 1 to 3) before the output
stage. The intake adds one cycle to every packet (258 instead of 257), which the outbound stream,
busy about 9% of a frame, easily absorbs. Slot 0's tiles reach the intake from the slot's
repeaters in the north margin without a relay, so the intake stands in its own region about
110 um nearer them than the placer would put it, clear of the way round ``u_core0``'s north-west
corner.

Outlines and channels
~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts compute every size from the synthesized netlist and the macro views, so
the outlines follow each synthesis. Each row gives the rule of ``flow/floorplan_idf_core.tcl`` or
``flow/floorplan_idf_top.tcl``, the figure that it gave, and the run that measured it.
Figures without a run are the scripts' own arithmetic at the outlines of core-9 and top-16.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Figure
     - Run
   * - partition core
     - cell area plus the four 256x64 macros (2,809 um2), over 0.54
     - 208.7 x 136.1 um (28,394 um2), 54.3% at floorplan with the taps
     - core-9
   * - partition die
     - height sqrt(core / 1.5) plus two 1.08 um margins, width core / core height plus the
       margins, snapped to the 4.32 um rows and 1.728 um columns of the 32-site by 16-row grid
     - 210.816 x 138.240 um, aspect 1.53
     - core-9 (and every run since core-8)
   * - top height
     - two 24 um edge margins, two slot heights and the band, where the band is the larger of
       the bank height with two 32 um gaps (148 um) and the height that keeps the keep-out 2 um
       clear of the south row (120.9 um), snapped up to 4.32 um: 48 + 276.48 + 148 = 472.48 um
     - 475.200 um
     - top-24
   * - top width
     - the larger of 1.5 times the height (712.8 um) and the west region (at least 150 um) with
       two slots, the slot channel and the east margin (602.0 um), snapped up to 1.728 um, so
       3:2 sets it
     - 713.664 um, 44.9% at floorplan
     - top-16
   * - edge margins
     - 24 um, then the slot rows snapped to the 4.32 um grid. A margin carries the tile buses of
       both slots of its row (262 signals each) past the west slot and the margin registers' own
       wiring, where the top can route only vertically on M7 over a partition. At 21.6 um (top-16
       to top-23) the margin offered about 790 derated tracks, and at top-23's first global route
       581 to 654 nets crossed it past the west slots while 460 nets elsewhere took detours of 150
       to 470 um. At 25.9 um it offers about 950
     - 25.9 um north and south, 24.2 um east; top-24's first global route: 506 to 627 crossing, 421
       detoured nets, setup -56.9 ps at SS against top-23's -149.7 ps
     - top-23, top-24
   * - slot channel
     - six steps of the 1.728 um column grid, so that both slots of a row stay on the grid,
       under the 12 um limit
     - 10.368 um
     - top-16 (10.4 um)
   * - band gaps
     - about 2,300 nets cross the band between bank pairs. Over a bank only M6 crosses, about 10
       tracks a micron once derated (840 over the 84 um bank), and a gap gives about 40 a
       micron on M2, M4 and M6 (1,260 for 31.4 um), so the band offers about 3,360 tracks and the
       crossing takes about two thirds of them. With 16 um gaps (top-6) global routing
       overflowed over the middle banks
     - 31.3 um below and 31.5 um above the banks, after the row grid
     - top-24 (no overflow at the first global route)
   * - bank pair channel
     - it takes both banks' data pins and the four slots' select taps, and at 12 um the global
       route's worst overflow lay in these channels
     - 30 um
     - top-17 (no overflow)
   * - bank pairs
     - one pair 6 um west of the keep-out, three spread evenly from 6 um east of it to the east
       margin, so 96.5 um pairs stand (693.7 - 255.9 - 3 x 96.5) / 3 = 49.4 um apart
     - 145.9 um between the east pairs
     -
   * - keep-out
     - 24 x 24 um centred at (W/3, 0.4 H)
     - centre (237.9, 190.1) um, 18.2 um above the south row
     - top-17 (no M1 to M5 shape inside)

Supply drop
~~~~~~~~~~~

The drop limit is 3% on each rail, 21 mV at the 0.70 V at which the drop is analysed. A
partition register sees the drop of the top's grid at the partition's M6 pins plus that of the
partition's own grid, so the limit is shared out between the levels: 2.0% (14 mV) for the top,
from the bumps to its cells and to the partition pins, and 1.0% (7 mV) for the partition, from
its pins. The top's grid carries the current of all four partitions besides its own logic and
twelve macros, so it takes the larger share. The macros count 8 x 8 + 4 x 3 = 76 mW at the top
and 4 x 3 = 12 mW in each partition, which are estimates, so every drop figure is one too.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Share
     - Measured
     - Run
   * - partition
     - M5 every 1.8 um and M6 every 2.7 um (the platform's 5.4 um pitches gave 1.6% to 1.9%)
     - 1.0%
     - 0.18% at 57.5 mW, fed at the M6 pins (est.)
     - core-19
   * - top
     - M5 and M6 every 2.7 um (5.4 um gave 2.3% in the west region), M7 pairs every 10.8 um,
       M8 and M9 2 um straps every 6 um, bumps every 50 um
     - 2.0%
     - within the share at the 888 feed points of each net (est.), the figure itself not kept
     - top-17

Size and throughput
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - partition cells
     - 26,000 each, 104,000 for four
   * - top cells
     - 15,000
   * - macros
     - 8 banks and 4 line buffers at the top, 4 in each partition, 28 in all
   * - engine throughput
     - 4 slots x 4 lanes / 76 cycles x 0.85 = 0.179 candidates a cycle (target 0.17)

A lane takes one step a cycle, and a 64-step candidate holds it for at most 76 cycles (64 steps,
4 priming samples, and the subpixel and hand-over cycles). With gather stalls under 15%, four
slots of four lanes would finish 0.179 candidates a cycle if the mappers kept up with them. The
testbench measures the rate over a sustained workload and prints ``FIGURE lanes``, ``FIGURE
candidates_per_kcycle`` (candidates finished per 1,000 cycles over the whole measured interval,
band changes included) and ``FIGURE words_per_candidate``. The throughput target is
candidates_per_kcycle x 4 / lanes >= 170, which is 127.5 at three lanes.

Measured sizes
~~~~~~~~~~~~~~

The trial synthesis at three lanes (run core-3 in ``runs/``) gave 100,004 cells and 13,365 flops
for a partition, about four times the estimate. The search unit takes about half of it: each lane
squares five 13-bit differences every cycle and holds a two-row pixel window, and the shared word
buffer takes 256 flops an entry (1,536 at the trial's six entries, seven in the design). The
mapper runs one candidate every 16 cycles on one 45 x 16 multiply-adder, and variance and fusion
one match every 16 cycles on shift-and-add multipliers. ``LANES`` is 3, the value in 3 to 6 that
is nearest the planned size.

The estimate cannot be reached with the units at their specified size. Each unit synthesized alone
(``scripts/size_unit_table.sh``) gives the search unit 56,589 cells (the score unit of one lane,
with its five squarers, 6,389), the tile unit with fusion 21,102, the mapper 17,217 and the
configuration copies 6,188. The flops alone, with one load-enable cell for each of the 9,912 that
hold their value, come to about 23,300 cells. The three score units (19,200) and the mapper bring
that to about 60,000 before the word buffer, the gather client and fusion are counted, so even the
52,000 limit is out of reach without cutting function. The design uses two reductions: three lanes
with narrower lane windows instead of four (144,805 cells at core-1, 102,271 at core-2) and the
booking queue in the search unit (core-3). Clock gates in place of the load-enable cells of wide
registers would give 94,839 cells instead of 100,008, but they are not used, because every gate
takes its clock about 200 ps ahead of the registers once the tree is built, and the fusion unit's
first stage gate missed its enable by 104 ps (core-4). At the top the required flops (gather return
registers and repeaters, the selector window and queues, candidate repeaters and port registers) are
6,236 and the 8:1 return select another 3,072 cells, so its 30,000 plan is also out of reach.

At the trial the partition outline at 54% came to 205.6 x 138.2 um (core-3) and the top to 642.8
x 427.7 um with 58,608 cells of its own (top-1), about 460,000 placed cells for the engine before
scan, clock trees and routing. The current outlines are in Outlines and channels. A routed
partition now holds 115,603 cells (102,961 synthesized, core-19) and the top's own logic 111,958
placed cells (68,917 synthesized, top-36).

The sustained workload of the testbench is four bands at 18% candidate density, every candidate with
direction code 0 and a 64-step segment at about 4.3 degrees along +x, with no prior. It needs 10.97
distinct gather words a candidate before sharing. At three lanes it completes 128.88 candidates per
1,000 cycles, which meets the target. This needs the queue of five candidates at each partition's
candidate port and the seventh word buffer entry. Without them the lanes searched 62% of the cycles
and waited 20% for a candidate and 15% for gather words.

