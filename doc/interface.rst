Interfaces
==========

This page gives what is seen at the ports of ``idf_top`` and ``idf_core``: the signals, the
packet and token formats, the configuration registers, and the outcome wherever two requests can
meet on one address or resource. The arithmetic behind the outputs is in the specification
(Inverse-depth filter engine, Arithmetic), and ``model/idf_model.py`` computes it bit for bit.

Every port of both levels is registered at the pin. Streams use valid/ready: a beat moves in a
cycle where both are 1 at the rising edge of ``clk``. A valid beat is held, unchanged, until it
moves. Bits that the tables do not name are 0 on output and ignored on input.

Clock and reset
---------------

There is one clock, ``clk``, at 926 ps in mode ``func`` and 10 ns in mode ``shift``.

``rst_n`` is active low and synchronous to ``clk``. It must be held low for at least 8 cycles of
``clk``. The top retimes it through two registers and each partition through one more, so the
partition leaves reset one cycle after the top. While the logic behind a port is in reset its
ready output is 0 and its valid outputs are 0, so no transfer happens in either direction. The
stream peers (the image signal processor and the DMA fabric) are reset with the same ``rst_n``.
After reset the engine waits for a configuration packet and then for the start of a frame on both
pixel streams. A reset in the middle of a packet or a frame ends it: the next beat after reset
must be a packet header on ``dma_in`` and a frame start on both pixel streams.

With ``test_mode`` at 1 the reset retiming is bypassed, so that scan capture can control the
reset from the pin. ``test_mode`` is 0 in functional operation.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low
   * - ``pix_key_valid``, ``pix_key_ready``
     - in, out
     - 1
     - west
     - keyframe stream handshake
   * - ``pix_key_data``
     - in
     - 64
     - west
     - 8 keyframe pixels, pixel i in bits 8i+7 to 8i
   * - ``pix_key_sof``, ``pix_key_eol``
     - in
     - 1
     - west
     - first beat of a frame, last beat of a window row
   * - ``pix_new_valid``, ``pix_new_ready``
     - in, out
     - 1
     - west
     - new-frame stream handshake
   * - ``pix_new_data``
     - in
     - 64
     - west
     - 8 new-frame pixels, pixel i in bits 8i+7 to 8i
   * - ``pix_new_sof``, ``pix_new_eol``
     - in
     - 1
     - west
     - first beat of a frame, last beat of a row
   * - ``dma_in_valid``, ``dma_in_ready``
     - in, out
     - 1
     - north
     - inbound DMA handshake
   * - ``dma_in_data``, ``dma_in_last``
     - in
     - 128, 1
     - north
     - inbound packet beat, final beat of a packet
   * - ``dma_out_valid``, ``dma_out_ready``
     - out, in
     - 1
     - north
     - outbound DMA handshake
   * - ``dma_out_data``, ``dma_out_last``
     - out
     - 128, 1
     - north
     - outbound packet beat, final beat of a packet
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59
     - south
     - scan chains

Chains 12s to 12s+11 of the top's scan ports are the chains of partition ``u_core<s>``. Chains 48
to 58 are the top's own. Every chain leaves the south edge.

The scan ports carry data only while ``scan_en`` is high, and they are timed at the shift period.
In operation the registers ignore ``scan_in``, and ``scan_out`` must not be read.

Partition ports
---------------

The four partitions ``u_core0`` to ``u_core3`` are copies of ``idf_core``. Slot s is ``u_core<s>``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - west
     - scan chains
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1
     - west
     - candidate stream handshake
   * - ``cand_data``
     - in
     - 96
     - west
     - candidate or token
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - west
     - configuration register write
   * - ``cfg_ack``
     - out
     - 1
     - west
     - one-cycle pulse when the partition takes its new configuration
   * - ``gat_req_valid``, ``gat_req_end``
     - out
     - 1
     - south
     - gather request, band marker
   * - ``gat_req_bank``, ``gat_req_addr``
     - out
     - 3, 8
     - south
     - bank and address of the requested word
   * - ``gat_credit``
     - in
     - 1
     - south
     - one pulse returns one request credit
   * - ``gat_rsp_valid``, ``gat_rsp_data``
     - in
     - 1, 256
     - south
     - returned word, pixel i in bits 8i+7 to 8i
   * - ``tile_in_valid``, ``tile_in_ready``, ``tile_in_data``, ``tile_in_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - north
     - tile stream into the partition
   * - ``tile_out_valid``, ``tile_out_ready``, ``tile_out_data``, ``tile_out_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - north
     - tile stream out of the partition
   * - ``tile_out_clipped``
     - out
     - 17
     - north
     - clipped steps of the tile being sent, stable from its first beat to its last

Pixel streams
-------------

A new frame on ``pix_new`` is 800 rows of 160 beats in raster order. ``pix_new_sof`` is 1 on the
first beat of a frame and ``pix_new_eol`` on the last beat of every row. The writer keeps its own
row and beat counters. A beat with sof restarts them at row 0, beat 0, so a frame cut short ends
there, and a row that the sof interrupts does not count as written. Band b of the paired keyframe
gets no candidates when row min(799, 16b+23) of the cut frame was not written, so its tiles leave
unchanged with a clipped count of 0. An eol on another beat than 159, or a missing eol on beat
159, counts one pixel framing error, and the row ends at the eol (or at beat 159 when eol is
missing). A row cut short by an early eol is written with zero beats in the rest of its last
word and counts as written. Its later words are not written and keep the ring row's earlier
contents. Beats before the first sof after reset are dropped without an error, and beats after
row 799 are dropped up to the next sof, with one framing error for the run of them.

A keyframe on ``pix_key`` comes band by band and window by window. For band b (0 to 49) and window
w (0 to 4) it carries rows 16b-2 to 16b+17, each as 33 beats covering columns 256w-4 to 256w+259.
Rows and columns outside the frame are sent as copies of the nearest edge pixel (row -1 carries
row 0 and column -3 carries column 0). ``pix_key_sof`` marks the first beat of the frame and
``pix_key_eol`` the last beat of each window row. The selector counts positions itself. A sof
restarts the count, and a sof in the middle of a keyframe ends that frame there. The beats already
taken are searched as usual. Every window that had not ended is then closed without further
candidates, each once the router has sent that window's tiles to all four slots. Every slot thus
sends all 250 tiles of the frame, and the status packet follows. A window that the cut keyframe
did not reach leaves unchanged, with a clipped count of 0. The next frame starts once the cut
frame is closed. An eol on another beat than 32 counts one pixel framing error.

A missing eol on beat 32 of a keyframe row counts no error, because the selector ends the row on
its own count. After a keyframe's last beat, the next beat on ``pix_key`` must be a sof.

The two streams pair frame by frame since reset: the n-th keyframe is searched in the n-th new
frame. The selector accepts the sof beat of keyframe n only when a committed configuration waits for
it and the writer has started new frame n. The writer takes the sof of new frame n+1 like any other
beat, but if keyframe n has not started yet, ``pix_new`` then waits until it starts. The selector
takes at most one keyframe beat every two cycles.

Each pixel port has a register of two beats at the pin, so the pins run ahead of the units behind
them. ``pix_key`` takes the sof and the beat after it while the selector waits for a
configuration or for the new frame's sof, and two beats while it waits for the rows of a band.
After a pause it takes three beats in consecutive cycles before it falls back to the selector's
pace. ``pix_new`` takes up to six beats of a row that the writer may not write yet, four into the
writer's word and two at the pin. While the writer waits for the selector's frame start, it takes
the sof and the two beats after it.

Candidate stream
----------------

The top sends each partition its candidates and tokens on ``cand_data``. Bits 1 to 0 give the
kind.

.. list-table:: Candidate (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 12:2
     - x
     - column in the frame
   * - 22:13
     - y
     - row in the frame
   * - 31:23
     - gradient x
     - signed, I(x+1, y) - I(x-1, y)
   * - 40:32
     - gradient y
     - signed, I(x, y+1) - I(x, y-1)
   * - 43:41
     - direction
     - epipolar direction code 0 to 7
   * - 83:44
     - references
     - R0 to R4, R_k in bits 44+8k+7 to 44+8k
   * - 89:84
     - band
     - 0 to 49

.. list-table:: Window-end token (kind 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 2
     - band end (window 4 of its band)
   * - 3
     - frame end (band 49, window 4)
   * - 9:4
     - band
   * - 12:10
     - window

A frame-start token is kind 2 with every other bit 0.

Each slot receives, per frame, a frame-start token and then, window by window, the candidates of
its own tile in raster order followed by that window's window-end token. Slot s owns columns
256w+64s to 256w+64s+63 of window w, so a candidate at column x goes to slot (x mod 256) / 64.

Gather
------

A partition reads new-frame pixels from the top's eight banks. For row y and word w = x / 32
(0 to 39) the request carries ``gat_req_bank`` = (w + y) mod 8 and ``gat_req_addr`` = (y mod 48) x 5
+ w / 8. Each request takes one credit. A partition holds 8 credits after reset, and each
``gat_credit`` pulse returns one. Returns come in request order, one ``gat_rsp_valid`` beat for each
read request, with pixel 32w + i of the row in bits 8i+7 to 8i of ``gat_rsp_data``. Without a
conflict a request that leaves the partition's output register at edge 0 is in its input register
at edge 6.

A band marker is a request with ``gat_req_end`` at 1 (bank and address 0). It takes a credit, gives
no return, and gets its credit back when it leaves the slot's queue in the top. A partition sends
exactly one marker per band, after its last read request of that band. A band is finished when
the markers of all four slots have left their queues.

Tile streams
------------

A tile is 64 x 16 pixels, 1024 pixels with index p = (y mod 16) x 64 + (x mod 64). Each pixel has a
16-bit inverse depth (4 integer and 12 fraction bits, in 1/m) and a 16-bit variance (16 fraction
bits, in 1/m^2). A variance of 0 means the pixel has no prior. A tile is 256 beats of 128 bits.

.. list-table:: Tile beat k
   :header-rows: 1

   * - Bits
     - Field
   * - 16j+15 : 16j (j = 0 to 3)
     - inverse depth of pixel 4k+j
   * - 64+16j+15 : 64+16j (j = 0 to 3)
     - variance of pixel 4k+j

``tile_in_last`` and ``tile_out_last`` are 1 on beat 255. The partition holds two tiles. It takes
the next tile while it searches the current one, and sends a tile once every candidate of its
window has been fused. Tiles may arrive at any rate. Every candidate reads its prior from, and is
fused into, the tile of its own window, so a slot whose windows have no candidates waits for the
next tile rather than work on the one it still holds.

DMA packets
-----------

Both DMA streams carry packets of a header beat and its payload, with ``last`` on the final beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 1 tile, 2 configuration, 3 status (outbound only)
   * - 5:4
     - slot
   * - 11:6
     - band
   * - 14:12
     - window
   * - 31:16
     - frame number
   * - 48:32
     - clipped steps of the tile (outbound tiles only)

An inbound tile packet is the header and 256 tile beats. The router forwards the beats to the
slot that the header names. Band, window and frame number are not checked. A tile whose last
comes before beat 256 is padded to 256 beats with zero beats (no prior). A longer one is cut after
beat 256 and the rest is dropped up to its last. Either case counts one tile length error.

An inbound configuration packet is the header and 8 beats. Beat k holds registers 4k to 4k+3,
register 4k+j in bits 32j+31 to 32j. The router writes every register to the selector and to each
partition, then commits them. A short packet commits too, and the registers that it did not reach
keep their previous values. A long one is cut after beat 8. Either counts one configuration
error. A packet of another type is dropped up to its last and counts one configuration error.

The fabric sends a frame's configuration packet before that frame's first tile, and the
configuration of frame n+1 only after the last tile of frame n-1. The router takes the header of
a configuration packet only once the selector and all four partitions have taken the previous
configuration. Until then ``dma_in`` takes only the header and the two beats after it, which wait
in its pin register and the router's spare register.

Outbound tiles leave as each slot finishes one, one whole packet at a time, round robin over the
slots that have a tile ready. The router numbers each slot's tiles since reset: the k-th tile of a
slot has window k mod 5, band (k / 5) mod 50 and frame number k / 250 (mod 65536), so the first
frame after reset is frame 0. The header gives type 1, the slot, that band, window and frame
number, and the tile's clipped steps. When all four slots have sent their 250 tiles of a frame,
the router sends a status packet: a header of type 3 with that frame's number, and one beat of
counters. Tiles of the next frame from a faster slot may leave before it, but a slot's last tile
of the next frame waits for the status packet of the frame before.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Counter
   * - 31:0
     - tile length errors
   * - 63:32
     - configuration and unknown-packet errors
   * - 95:64
     - clipped steps of every tile sent so far
   * - 111:96
     - pixel framing errors
   * - 127:112
     - frame number

Every counter counts since reset and wraps.

The status packet follows the last tile of its frame at once. Its counters are read as its counter
beat enters the router's output stage, which is one cycle before that beat shows on ``dma_out``
when the stream is not stalled. An error counts in the next status when the beat that shows it is
taken at its pin fewer than N cycles before that read.

.. list-table::
   :header-rows: 1

   * - Beat that shows the error
     - N (cycles)
   * - a header of unknown type, or a tile or configuration header with last
     - 3
   * - a tile beat with last before the 256th, or the 256th without last
     - 3
   * - a configuration beat with last before the eighth, or the eighth without last
     - 6
   * - a pixel beat with a framing error, or the first new-frame beat after row 799
     - 4

N holds for a beat that goes straight through its port. A beat that waits there counts
correspondingly later. Configuration beats, for example, leave the router one every four cycles,
so the last beat of a configuration packet sent at full rate needs 12 cycles.

Configuration registers
-----------------------

Registers are 32 bits. Their reset value is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Format
     - Used by
   * - 0 to 8
     - H00, H01, H02, H10, H11, H12, H20, H21, H22
     - signed, 20 fraction bits
     - mapper
   * - 9 to 11
     - E0, E1, E2
     - signed, 16 fraction bits
     - mapper
   * - 12
     - depth range
     - bits 15:0 minimum, 31:16 maximum inverse depth (4.12)
     - mapper
   * - 13, 14
     - epipole x, epipole y
     - signed pixels in the keyframe
     - selector
   * - 15
     - gradient minimum
     - bits 17:0, against gx^2 + gy^2
     - selector
   * - 16
     - SSD maximum
     - bits 26:0
     - lanes
   * - 17
     - ratio minimum
     - bits 7:0, 4.4, second-best over best
     - lanes
   * - 18
     - line noise
     - bits 15:0, 8.8, pixel^2
     - variance
   * - 19
     - intensity noise
     - bits 15:0, 8.8, intensity^2
     - variance
   * - 20
     - minimum depth
     - signed, 20 fraction bits, least q2 of a projection
     - mapper
   * - 21 to 31
     - reserved
     - ignored
     -

H maps a keyframe pixel to the new frame at infinite depth (the intrinsics times the rotation
times the inverse intrinsics) and E is the intrinsics times the translation, both computed by the
host from the pose. The writer uses no configuration.

Each unit keeps a shadow copy, which the router fills, and an active copy. A partition receives
every register as a ``cfg_valid`` write and then a write to address 255, which commits its shadow
copy. The selector takes its committed copy at the frame's sof and sends a frame-start token to
every slot. A partition takes its committed copy when that token reaches its mapper and the
lanes, variance and fusion hold nothing of the previous frame, and then pulses ``cfg_ack``. Every
candidate is therefore processed with the configuration of its own frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - Two or more slots ask for one bank in one cycle
     - One is granted, round robin per bank (the slot granted last comes last next time). The
       others wait at the head of their queues, so their returns come later but still in
       request order per slot.
   * - The writer and a slot ask for one bank
     - The slot wins until the writer has waited 8 cycles, then the writer wins once.
   * - A gather read of a ring row that the writer will replace
     - Never happens. The writer writes a row only when every band that needs the old row of
       that ring row, released or not, has finished, and the candidates of a band are released
       only when its last row is written.
   * - A word that one lane of a partition has fetched or has in flight, wanted by another lane
     - The partition sends no second request. The word buffer is tagged by frame row and word
       (within a band that is the same as bank and address) and is cleared at every band end, so
       a word is never served in a later band.
   * - Two candidates of one tile word fused one cycle apart
     - Both updates land. Fusion reads, merges and writes a word in one step and forwards its
       pending write to a following read of the same word.
   * - Fusion and the mapper's prior read on one tile buffer
     - Fusion wins, and the mapper reads in a later cycle.
   * - A slot without candidates in a window, ahead of its inbound tiles
     - The mapper holds each window-end token until the tile of that window is in, so a slot runs
       at most one window ahead of its tiles. The buffer of the next window's parity may then
       still hold the tile of the window before last. Each buffer counts its fills, and tile k is
       fill k / 2 of buffer k mod 2, so the mapper's prior read and fusion's window-end token wait
       until the buffer holds the tile of their own window (k mod 4).
   * - Results of one window reaching fusion in another order than their candidates
     - The order is free. A pixel is a candidate at most once per frame, so the tile is the same
       in any order.
   * - A configuration packet while a frame is in flight
     - It fills the shadow copies and is committed. The current frame keeps its active copy. The
       next packet waits on ``dma_in`` until every unit has taken this one.
   * - Tiles of different slots on ``dma_out``
     - Whole packets, in the order the slots finish. The order between slots is free.
