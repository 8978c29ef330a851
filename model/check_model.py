#!/usr/bin/env python3
"""Hand-worked examples of the engine's arithmetic, checked against the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import idf_model as m  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got}, expected {wanted}")


# Reciprocal: X = 3 has e = 1 and m = 3 << 14 = 49152, so q = 2^31 / 49152 = 43690
expect("recip(3)", m.recip(3), (43690, 1))
# A power of two gives m = 2^15 and q = 2^16, saturated to 65535
expect("recip(1)", m.recip(1), (65535, 0))
expect("recip(2^20)", m.recip(1 << 20), (65535, 20))
# Wide operands are cut down to 16 bits: X = 3 * 2^40 behaves as 3 with e = 41
expect("recip(3 << 40)", m.recip(3 << 40), (43690, 41))

# Square root of the prior variance
expect("isqrt(65535)", m.isqrt(65535), 255)
expect("isqrt(99)", m.isqrt(99), 9)

# Direction codes: the origin is code 1, 22.5 degrees sits between codes 0 and 1
expect("direction at the epipole", m.direction_code(10, 20, 10, 20), 1)
expect("direction east", m.direction_code(100, 0, 0, 0), 0)
expect("direction west", m.direction_code(-100, 0, 0, 0), 4)
expect("direction south", m.direction_code(0, 100, 0, 0), 2)
expect("direction north", m.direction_code(0, -100, 0, 0), 6)
expect("direction 169*c < 70*a", m.direction_code(169, 69, 0, 0), 0)
expect("direction 169*c = 70*a", m.direction_code(169, 70, 0, 0), 1)
expect("direction north-west", m.direction_code(-50, -50, 0, 0), 5)
expect("direction north-east", m.direction_code(50, -50, 0, 0), 7)
expect("direction south-west", m.direction_code(-50, 50, 0, 0), 3)

# Best and second: the second is the lowest error at least two steps from the best
errors = {0: 90, 1: 40, 2: 41, 3: 70, 4: 55}
expect("best and second", m.best_and_second(errors, 0, 4), (40, 55, 1))
# A new best two steps on keeps the old best as the second
errors = {0: 50, 1: 60, 2: 30}
expect("best moves by two", m.best_and_second(errors, 0, 2), (30, 50, 2))
# A new best next to the old one drops it
errors = {0: 50, 1: 30, 2: 60}
expect("best moves by one", m.best_and_second(errors, 0, 2), (30, m.SSD_LIMIT, 1))
errors = {5: 10}
expect("single step", m.best_and_second(errors, 5, 5), (10, m.SSD_LIMIT, 5))

# Subpixel offset: E = 20, 10, 40 around the best gives 8 * (20 - 40) / 40 = -4
errors = {0: 20, 1: 10, 2: 40}
expect("subpixel", m.subpixel_offset(errors, 0, 2, 1, 10), -4)
expect("subpixel at the first step", m.subpixel_offset(errors, 1, 2, 1, 10), 0)
errors = {0: 100, 1: 0, 2: 1}
expect("subpixel rounds toward zero", m.subpixel_offset(errors, 0, 2, 1, 0), 7)

# Arithmetic shifts and truncation
expect("trunc(-7/2)", m.trunc_div(-7, 2), -3)
expect("floor shift", -7 >> 1, -4)

# Segment of 10 pixels along x with 2.5 pixels down: 11 steps, and the minor step is
# (640 * 52428) >> 19 = 63 because the reciprocal rounds down
step, alpha, steps = m.segment_steps((0, 0), (2560, 640), 4096, 8192)
expect("segment step", step, (256, 63))
expect("segment steps", steps, 11)
quotient, exponent = m.recip(2560)
expect("segment alpha", alpha, (4096 * quotient) >> exponent)
expect("zero-length segment", m.segment_steps((5, 5), (5, 5), 10, 10), ((256, 0), 0, 1))

# Clipping: a row at the band's top edge has no valid steps above r_lo
start = (100 << 8, (16 * 3 - 8) << 8)
interval, clipped = m.clip_segment(start, (256, 0), 10, 3)
expect("clip inside", (interval, clipped), ((0, 9), 0))
interval, clipped = m.clip_segment((1270 << 8, 100 << 8), (256, 0), 10, 6)
expect("clip at the right edge", (interval, clipped), ((0, 6), 3))
interval, clipped = m.clip_segment((0, 100 << 8), (256, 0), 10, 6)
expect("clip at the left edge", (interval, clipped), ((2, 9), 2))
interval, clipped = m.clip_segment((100 << 8, (16 * 3 + 23) << 8), (256, 0), 10, 3)
expect("clip below r_hi - 1", (interval, clipped), (None, 10))

# Fusion of equal variances averages the means and halves the variance
expect("fusion", m.fuse(4000, 1000, 6000, 1000)[0] in (4999, 5000), True)
expect("fusion variance", m.fuse(4000, 1000, 6000, 1000)[1] in (499, 500), True)
expect("fusion without prior", m.fuse(1234, 0, 4321, 77), (4321, 77))

# Router: a short tile is padded, a long one cut, and each counts one error
header = m.packet_header(m.PACKET_TILE, slot=2)
packets = [[header] + [1] * 10, [header] + [2] * 300, [m.packet_header(m.PACKET_CONFIG)] + [5] * 3,
           [m.packet_header(7)]]
tiles, commits, tile_errors, config_errors = m.route_packets(packets)
expect("router tiles", (len(tiles[2]), tile_errors, config_errors), (2, 2, 2))
expect("router padding", tiles[2][0][40], (0, 0))
expect("router cut", tiles[2][1][1020], (2, 0))
expect("router short configuration", commits[0][8:10], [5, 0])

# Bank array: pixel 1285 of row 100 is word 40, bank 4, address 25
expect("gather bank", m.gather_bank(100, 1285 >> 5), 4)
expect("gather address", m.gather_address(100, 1285 >> 5), 25)
expect("ring row of frame row 47", m.ring_row(47), 47)
expect("row replaced by row 40", m.replaced_row(40), (760, True))
expect("row replaced by row 10", m.replaced_row(10), (778, True))
expect("last band needing row 791", m.last_band_needing(791), 49)
expect("release row of band 49", m.release_row(49), 799)

# Candidate stream words
candidate = {"x": 1279, "y": 799, "gx": -1, "gy": 255, "direction": 7, "references": [1, 2, 3, 4, 255], "band": 49}
word = m.candidate_word(candidate)
expect("candidate x", (word >> 2) & 0x7FF, 1279)
expect("candidate gradient_x", (word >> 23) & 0x1FF, 0x1FF)
expect("candidate reference 4", (word >> 76) & 0xFF, 255)
expect("candidate band", (word >> 84) & 0x3F, 49)
expect("window-end token of band 49", m.window_end_word(49, 4), 1 | 4 | 8 | (49 << 4) | (4 << 10))

# Framing: a missing eol and an early eol each count once
flags = [(beat == 0, beat == 159) for beat in range(160)] + [(False, False)] * 160
expect("writer missing eol", m.writer_framing_errors(flags), 1)
flags = [(beat == 0, beat in (10, 32)) for beat in range(33)]
expect("selector early eol", m.selector_framing_errors(flags), 1)

# New frame cut short: 136 whole rows and 77 beats of row 136, then the next sof
flags = [(index == 0, index % 160 == 159) for index in range(136 * 160 + 77)]
expect("rows before a cut", m.writer_rows(flags), 136)
expect("rows after the next sof", m.writer_rows(flags + [(True, False)]), 0)
expect("no framing error at a cut", m.writer_framing_errors(flags + [(True, False)]), 0)
# An early eol on beat 20 of row 5 ends that row, and it counts as written
flags = [(index == 0, index % 160 == 159) for index in range(5 * 160)] + [(False, beat == 20) for beat in range(21)]
expect("rows with an early eol", m.writer_rows(flags), 6)
# Band 7 needs row 135 and band 8 row 151, band 49 needs row 799
expect("band 7 after 136 rows", m.band_searched(7, 136), True)
expect("band 8 after 136 rows", m.band_searched(8, 136), False)
expect("band 49 after 799 rows", m.band_searched(49, 799), False)

# Keyframe cut short: pixel (690, 791) lies in band 49, window 2, line 7 and column group 22, which
# beat 23 of window row 11 completes, beat ((49 * 5 + 2) * 20 + 11) * 33 + 23
expect("group beat", m.group_beat(49, 2, 690, 791), 163406)
expect("group beat of column 8c + 7", m.group_beat(49, 2, 695, 791), 163406)
expect("group beat of column 8c + 8", m.group_beat(49, 2, 696, 791), 163407)
# Line 0 of band 0 is complete with window row 4
expect("first group", m.group_beat(0, 0, 0, 0), 4 * 33 + 1)

# Whole images against the per-pixel definitions
scene = {"seed": 0x1234, "lattice_shift": 2, "region_shift": 3, "density": 30000, "edge_width": 20,
         "edge_density": 50000, "flat": 77}
warp = {"scale_x": 60000, "offset_x": 5 << 16, "scale_y": 70000, "offset_y": -(3 << 16), "noise_amplitude": 9,
        "noise_seed": 0x99}
key = m.key_image(scene)
new = m.new_image(key, warp)
for index in range(400):
    x = m.hash32(index) % m.FRAME_WIDTH
    y = m.hash32(index + 1000) % m.FRAME_HEIGHT
    expect(f"key pixel ({x}, {y})", int(key[y, x]), m.key_pixel(scene, x, y))
    expect(f"new pixel ({x}, {y})", int(new[y, x]), m.new_pixel(scene, warp, x, y))

if failures:
    for failure in failures:
        print(failure)
    print(f"{len(failures)} model checks failed")
    sys.exit(1)
print("model checks pass")
