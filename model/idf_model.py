"""Bit-accurate reference model of the inverse-depth filter engine."""

import math

import numpy as np

FRAME_WIDTH = 1280
FRAME_HEIGHT = 800
BAND_ROWS = 16
BANDS = 50
WINDOWS = 5
WINDOW_COLUMNS = 256
TILE_COLUMNS = 64
TILE_PIXELS = 1024
TILE_BEATS = 256
SLOTS = 4
KEY_ROWS_PER_WINDOW = 20
KEY_BEATS_PER_ROW = 33
NEW_BEATS_PER_ROW = 160
BAND_REACH = 8
RING_ROWS = 48
WORD_PIXELS = 32
MAX_STEPS = 64
SSD_LIMIT = (1 << 27) - 1
CONFIG_BEATS = 8
CONFIG_WORDS = 32
TILES_PER_FRAME = BANDS * WINDOWS * SLOTS

PACKET_TILE = 1
PACKET_CONFIG = 2
PACKET_STATUS = 3

CAND_PIXEL = 0
CAND_WINDOW_END = 1
CAND_FRAME_START = 2

MASK32 = 0xFFFFFFFF

# Direction vectors by code
DIRECTIONS = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)]


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def hash32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hash32_array(value):
    value = value.astype(np.uint64) & MASK32
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    value ^= value >> np.uint64(16)
    return value


def recip(x):
    assert x >= 1
    exponent = x.bit_length() - 1
    if exponent >= 15:
        mantissa = x >> (exponent - 15)
    else:
        mantissa = x << (15 - exponent)
    quotient = min(65535, (1 << 31) // mantissa)
    return quotient, exponent


def isqrt(value):
    return math.isqrt(value)


# Geometry

def band_rows(band):
    return max(0, 16 * band - BAND_REACH), min(FRAME_HEIGHT - 1, 16 * band + 23)


def tile_index(x, y):
    return ((y % BAND_ROWS) << 6) | (x % TILE_COLUMNS)


def gather_bank(row, word):
    return (word + row) % 8


def gather_address(row, word):
    return (row % RING_ROWS) * 5 + (word >> 3)


def ring_row(row):
    return row % RING_ROWS


def replaced_row(row):
    """Row that writing frame row `row` replaces, and whether it is of the previous frame."""
    if row >= RING_ROWS:
        return row - RING_ROWS, False
    if row < 32:
        return 768 + row, True
    return 720 + row, True


def last_band_needing(row):
    return min(BANDS - 1, (row + 8) // 16)


def release_row(band):
    return min(FRAME_HEIGHT - 1, 16 * band + 23)


# Scene images

def texture_value(scene, x, y):
    shift = scene["lattice_shift"]
    size = 1 << shift
    cell_x, frac_x = x >> shift, x & (size - 1)
    cell_y, frac_y = y >> shift, y & (size - 1)
    seed = scene["seed"]

    def lattice(cx, cy):
        return hash32(seed ^ ((cy << 16) | cx)) & 255

    total = ((size - frac_x) * (size - frac_y) * lattice(cell_x, cell_y)
             + frac_x * (size - frac_y) * lattice(cell_x + 1, cell_y)
             + (size - frac_x) * frac_y * lattice(cell_x, cell_y + 1)
             + frac_x * frac_y * lattice(cell_x + 1, cell_y + 1))
    return total >> (2 * shift)


def dark_pixel(scene, x, y):
    """Rows above dark_rows are flat in the tile columns of the dark_tiles mask and one column to each side."""
    if y >= scene.get("dark_rows", 0):
        return False
    tiles = scene.get("dark_tiles", 0)
    return any((tiles >> (column // TILE_COLUMNS)) & 1 for column in (x - 1, x, x + 1) if 0 <= column < FRAME_WIDTH)


def dense_pixel(scene, x, y):
    """The last dense_rows rows are textured everywhere in the tile columns of the dense_tiles mask."""
    if y < FRAME_HEIGHT - scene.get("dense_rows", 0):
        return False
    return bool((scene.get("dense_tiles", 0) >> (x // TILE_COLUMNS)) & 1)


def region_active(scene, x, y):
    if dark_pixel(scene, x, y):
        return False
    if dense_pixel(scene, x, y):
        return True
    shift = scene["region_shift"]
    code = hash32((scene["seed"] + 0x9E3779B9) ^ (((y >> shift) << 16) | (x >> shift))) & 0xFFFF
    edge = scene["edge_width"]
    if x < edge or x >= FRAME_WIDTH - edge or y < edge or y >= FRAME_HEIGHT - edge:
        return code < scene["edge_density"]
    return code < scene["density"]


def key_pixel(scene, x, y):
    if region_active(scene, x, y):
        return texture_value(scene, x, y)
    return scene["flat"]


def warp(scale, offset, position, limit):
    return clamp((position * scale + offset) >> 16, 0, limit - 1)


def new_pixel(scene, warp_params, x, y):
    source_x = warp(warp_params["scale_x"], warp_params["offset_x"], x, FRAME_WIDTH)
    source_y = warp(warp_params["scale_y"], warp_params["offset_y"], y, FRAME_HEIGHT)
    value = key_pixel(scene, source_x, source_y)
    amplitude = warp_params["noise_amplitude"]
    if amplitude:
        noise = hash32(warp_params["noise_seed"] ^ ((y << 16) | x)) & 255
        value += ((noise * amplitude) >> 8) - (amplitude >> 1)
    return clamp(value, 0, 255)


def key_image(scene):
    """Whole keyframe as an int64 array [y, x], from the same rules as key_pixel."""
    ys, xs = np.mgrid[0:FRAME_HEIGHT, 0:FRAME_WIDTH].astype(np.int64)
    shift = scene["lattice_shift"]
    size = 1 << shift
    cell_x, frac_x = xs >> shift, xs & (size - 1)
    cell_y, frac_y = ys >> shift, ys & (size - 1)
    seed = np.uint64(scene["seed"])

    def lattice(cx, cy):
        return (hash32_array(seed ^ ((cy << 16) | cx).astype(np.uint64)) & np.uint64(255)).astype(np.int64)

    total = ((size - frac_x) * (size - frac_y) * lattice(cell_x, cell_y)
             + frac_x * (size - frac_y) * lattice(cell_x + 1, cell_y)
             + (size - frac_x) * frac_y * lattice(cell_x, cell_y + 1)
             + frac_x * frac_y * lattice(cell_x + 1, cell_y + 1))
    texture = total >> (2 * shift)

    region_shift = scene["region_shift"]
    region_seed = np.uint64((scene["seed"] + 0x9E3779B9) & MASK32)
    code = (hash32_array(region_seed ^ (((ys >> region_shift) << 16) | (xs >> region_shift)).astype(np.uint64))
            & np.uint64(0xFFFF)).astype(np.int64)
    edge = scene["edge_width"]
    at_edge = (xs < edge) | (xs >= FRAME_WIDTH - edge) | (ys < edge) | (ys >= FRAME_HEIGHT - edge)
    active = np.where(at_edge, code < scene["edge_density"], code < scene["density"])
    dense_columns = ((scene.get("dense_tiles", 0) >> (xs // TILE_COLUMNS)) & 1).astype(bool)
    active |= (ys >= FRAME_HEIGHT - scene.get("dense_rows", 0)) & dense_columns
    dark_columns = np.array([dark_pixel(scene, x, 0) for x in range(FRAME_WIDTH)]) if scene.get("dark_rows", 0) else False
    active &= ~((ys < scene.get("dark_rows", 0)) & dark_columns)
    return np.where(active, texture, scene["flat"]).astype(np.int64)


def new_image(key, warp_params):
    ys, xs = np.mgrid[0:FRAME_HEIGHT, 0:FRAME_WIDTH].astype(np.int64)
    source_x = np.clip((xs * warp_params["scale_x"] + warp_params["offset_x"]) >> 16, 0, FRAME_WIDTH - 1)
    source_y = np.clip((ys * warp_params["scale_y"] + warp_params["offset_y"]) >> 16, 0, FRAME_HEIGHT - 1)
    value = key[source_y, source_x]
    amplitude = warp_params["noise_amplitude"]
    if amplitude:
        noise = (hash32_array(np.uint64(warp_params["noise_seed"]) ^ ((ys << 16) | xs).astype(np.uint64))
                 & np.uint64(255)).astype(np.int64)
        value = value + ((noise * amplitude) >> 8) - (amplitude >> 1)
    return np.clip(value, 0, 255).astype(np.int64)


# Tile priors sent on dma_in

def prior_pixel(prior, content, pixel):
    if prior["mode"] == 0:
        return 0, 0
    code = hash32(prior["seed"] ^ ((content << 10) | pixel))
    mean = (prior["mean_base"] + (code & 1023) - 512) & 0xFFFF
    if ((code >> 28) & 15) >= prior["fraction"]:
        return mean, 0
    variance = prior["variance_base"] + ((code >> 10) & prior["variance_mask"])
    return mean, variance & 0xFFFF


def prior_tile(prior, content):
    return [prior_pixel(prior, content, pixel) for pixel in range(TILE_PIXELS)]


def tile_beats(tile):
    beats = []
    for beat in range(TILE_BEATS):
        data = 0
        for lane in range(4):
            mean, variance = tile[4 * beat + lane]
            data |= mean << (16 * lane)
            data |= variance << (64 + 16 * lane)
        beats.append(data)
    return beats


def beats_tile(beats):
    tile = []
    for data in beats:
        for lane in range(4):
            tile.append(((data >> (16 * lane)) & 0xFFFF, (data >> (64 + 16 * lane)) & 0xFFFF))
    return tile


# Configuration

def config_fields(registers):
    signed = [to_signed(word, 32) for word in registers]
    return {
        "homography": signed[0:9],
        "translation": signed[9:12],
        "depth_min": registers[12] & 0xFFFF,
        "depth_max": (registers[12] >> 16) & 0xFFFF,
        "epipole_x": signed[13],
        "epipole_y": signed[14],
        "gradient_min": registers[15] & 0x3FFFF,
        "ssd_max": registers[16] & 0x7FFFFFF,
        "ratio_min": registers[17] & 0xFF,
        "line_noise": registers[18] & 0xFFFF,
        "intensity_noise": registers[19] & 0xFFFF,
        "depth_min_z": signed[20],
    }


# DMA router

def packet_header(packet_type, slot=0, band=0, window=0, frame=0):
    return (packet_type & 15) | ((slot & 3) << 4) | ((band & 63) << 6) | ((window & 7) << 12) | ((frame & 0xFFFF) << 16)


def route_packets(packets, shadow=None):
    """Parse inbound packets (lists of data beats, the first is the header) as the router does.

    Returns the effective tiles of each slot, the committed register sets in order, and the error
    counts of tile lengths and of configuration or unknown packets."""
    shadow = list(shadow) if shadow else [0] * CONFIG_WORDS
    tiles = [[] for _ in range(SLOTS)]
    commits = []
    tile_errors = 0
    config_errors = 0
    for packet in packets:
        header, body = packet[0], packet[1:]
        packet_type = header & 15
        if packet_type == PACKET_TILE:
            slot = (header >> 4) & 3
            if len(body) != TILE_BEATS:
                tile_errors += 1
            beats = list(body[:TILE_BEATS]) + [0] * max(0, TILE_BEATS - len(body))
            tiles[slot].append(beats_tile(beats))
        elif packet_type == PACKET_CONFIG:
            if len(body) != CONFIG_BEATS:
                config_errors += 1
            for beat, data in enumerate(body[:CONFIG_BEATS]):
                for lane in range(4):
                    shadow[4 * beat + lane] = (data >> (32 * lane)) & MASK32
            commits.append(list(shadow))
        else:
            config_errors += 1
    return tiles, commits, tile_errors, config_errors


def tile_out_header(slot, band, window, frame, clipped):
    return packet_header(PACKET_TILE, slot, band, window, frame) | ((clipped & 0x1FFFF) << 32)


def status_packet(frame, tile_errors, config_errors, clipped_total, framing_errors):
    header = packet_header(PACKET_STATUS, frame=frame)
    beat = ((tile_errors & MASK32) | ((config_errors & MASK32) << 32) | ((clipped_total & MASK32) << 64)
            | ((framing_errors & 0xFFFF) << 96) | ((frame & 0xFFFF) << 112))
    return [header, beat]


# Pixel stream framing

def writer_framing_errors(flags):
    """Framing errors of the new-frame stream from its (sof, eol) beats, with the writer's counters."""
    errors = 0
    beat = 0
    for sof, eol in flags:
        if sof:
            beat = 0
        if eol and beat != NEW_BEATS_PER_ROW - 1:
            errors += 1
        if not eol and beat == NEW_BEATS_PER_ROW - 1:
            errors += 1
        beat = 0 if (eol or beat == NEW_BEATS_PER_ROW - 1) else beat + 1
    return errors


def writer_rows(flags):
    """Rows of the last frame in a new-frame stream, from its (sof, eol) beats, that were written
    before the stream stopped. A row ends at its eol or at beat 159, and a sof starts the count again,
    so a row that the next frame's sof interrupts does not count."""
    rows = 0
    beat = 0
    for sof, eol in flags:
        if sof:
            beat = 0
            rows = 0
        if eol or beat == NEW_BEATS_PER_ROW - 1:
            rows += 1
            beat = 0
        else:
            beat += 1
    return min(rows, FRAME_HEIGHT)


def band_searched(band, rows):
    """Whether band b of a frame has candidates when its new frame brought only its first `rows` rows."""
    return release_row(band) < rows


def selector_framing_errors(flags):
    """Framing errors of the keyframe stream from its (sof, eol) beats."""
    errors = 0
    beat = 0
    for sof, eol in flags:
        if sof:
            beat = 0
        if eol and beat != KEY_BEATS_PER_ROW - 1:
            errors += 1
        beat = 0 if beat == KEY_BEATS_PER_ROW - 1 else beat + 1
    return errors


# Candidate selector

def window_pixel(key, x, y):
    return int(key[clamp(y, 0, FRAME_HEIGHT - 1), clamp(x, 0, FRAME_WIDTH - 1)])


def gradient(key, x, y):
    gx = window_pixel(key, x + 1, y) - window_pixel(key, x - 1, y)
    gy = window_pixel(key, x, y + 1) - window_pixel(key, x, y - 1)
    return gx, gy


def direction_code(x, y, epipole_x, epipole_y):
    du = x - epipole_x
    dv = y - epipole_y
    a = abs(du)
    c = abs(dv)
    if 169 * c < 70 * a:
        return 0 if du >= 0 else 4
    if 169 * a < 70 * c:
        return 2 if dv >= 0 else 6
    if du >= 0 and dv >= 0:
        return 1
    if du < 0 and dv >= 0:
        return 3
    if du < 0:
        return 5
    return 7


def references(key, x, y, code):
    lx, ly = DIRECTIONS[code]
    return [window_pixel(key, x + (k - 2) * lx, y + (k - 2) * ly) for k in range(5)]


def key_beat_index(band, window, row, beat):
    return ((band * WINDOWS + window) * KEY_ROWS_PER_WINDOW + row) * KEY_BEATS_PER_ROW + beat


def group_beat(band, window, x, y):
    """Keyframe beat that completes the group of eight pixels holding (x, y).

    Pixels are evaluated eight columns at a time, columns 256w+8c to 256w+8c+7 once beat c+1 of
    window row y-16b+4 is in. That beat brings row y+2 up to column 256w+8c+11."""
    column = (x - window * WINDOW_COLUMNS) // 8
    return key_beat_index(band, window, y - BAND_ROWS * band + 4, column + 1)


def select_window(key, cfg, band, window, key_beats=None):
    """Candidates of one window, per slot in raster order. A keyframe cut short after key_beats
    beats keeps only the pixels whose group was completed before the cut."""
    x0 = window * WINDOW_COLUMNS
    slots = [[] for _ in range(SLOTS)]
    for y in range(16 * band, 16 * band + BAND_ROWS):
        for x in range(x0, x0 + WINDOW_COLUMNS):
            if key_beats is not None and group_beat(band, window, x, y) >= key_beats:
                continue
            gx, gy = gradient(key, x, y)
            if gx * gx + gy * gy < cfg["gradient_min"]:
                continue
            code = direction_code(x, y, cfg["epipole_x"], cfg["epipole_y"])
            slots[(x - x0) >> 6].append({
                "x": x, "y": y, "gx": gx, "gy": gy, "direction": code,
                "references": references(key, x, y, code), "band": band,
            })
    return slots


def candidate_word(candidate):
    data = CAND_PIXEL | (candidate["x"] << 2) | (candidate["y"] << 13)
    data |= (candidate["gx"] & 0x1FF) << 23
    data |= (candidate["gy"] & 0x1FF) << 32
    data |= candidate["direction"] << 41
    for k, value in enumerate(candidate["references"]):
        data |= value << (44 + 8 * k)
    data |= candidate["band"] << 84
    return data


def window_end_word(band, window):
    band_end = int(window == WINDOWS - 1)
    frame_end = int(band_end and band == BANDS - 1)
    return CAND_WINDOW_END | (band_end << 2) | (frame_end << 3) | (band << 4) | (window << 10)


# Segment mapper

def mapper_interval(cfg, mean, variance):
    depth_min, depth_max = cfg["depth_min"], cfg["depth_max"]
    if variance == 0:
        low, high = depth_min, depth_max
    else:
        half_width = isqrt(variance) << 5
        low = clamp(mean - half_width, depth_min, depth_max)
        high = clamp(mean + half_width, depth_min, depth_max)
    if low > high:
        high = low
    return low, high


def project_depth(cfg, u, v, depth):
    """Homogeneous point (q0, q1, q2) of keyframe pixel (u, v) at inverse depth `depth`."""
    h = cfg["homography"]
    e = cfg["translation"]
    point = []
    for k in range(3):
        a = to_signed(h[3 * k] * u + h[3 * k + 1] * v + h[3 * k + 2], 48)
        point.append(to_signed(a + ((e[k] * depth) >> 8), 48))
    return point


def projection_rejected(cfg, q2):
    return q2 < cfg["depth_min_z"] or q2 <= 0


def project_point(q0, q1, q2):
    quotient, exponent = recip(q2)
    x = clamp((q0 * quotient) >> (8 + exponent), -(1 << 19), (1 << 19) - 1)
    y = clamp((q1 * quotient) >> (8 + exponent), -(1 << 19), (1 << 19) - 1)
    return x, y


def segment_steps(point_low, point_high, depth_low, depth_high):
    """Step vector, alpha and step count of the segment from point_low to point_high."""
    dx = point_high[0] - point_low[0]
    dy = point_high[1] - point_low[1]
    major = max(abs(dx), abs(dy))
    if major == 0:
        return (256, 0), 0, 1
    quotient, exponent = recip(major)
    if abs(dx) >= abs(dy):
        major_delta, minor_delta = dx, dy
    else:
        major_delta, minor_delta = dy, dx
    major_step = 256 if major_delta >= 0 else -256
    minor_step = clamp((minor_delta * quotient) >> (8 + exponent), -256, 256)
    step = (major_step, minor_step) if abs(dx) >= abs(dy) else (minor_step, major_step)
    alpha = min((1 << 24) - 1, ((depth_high - depth_low) * quotient) >> exponent)
    steps = min(MAX_STEPS, (major >> 8) + 1)
    return step, alpha, steps


def sample_position(start, step, j):
    return start[0] + j * step[0], start[1] + j * step[1]


def sample_inside(position, row_low, row_high):
    column = position[0] >> 8
    row = position[1] >> 8
    return 0 <= column <= FRAME_WIDTH - 2 and row_low <= row <= row_high - 1


def clip_segment(start, step, steps, band):
    """Valid step interval (first, last) or None, and the clipped-step count."""
    row_low, row_high = band_rows(band)
    inside = {j: sample_inside(sample_position(start, step, j), row_low, row_high)
              for j in range(-2, steps + 2)}
    valid = [i for i in range(steps) if all(inside[j] for j in range(i - 2, i + 3))]
    if not valid:
        return None, steps
    first, last = valid[0], valid[-1]
    assert valid == list(range(first, last + 1))
    return (first, last), steps - (last - first + 1)


def map_candidate(cfg, candidate, mean, variance):
    """Segment record of one candidate, or a record with no search when it is rejected or clipped away."""
    depth_low, depth_high = mapper_interval(cfg, mean, variance)
    u, v = candidate["x"], candidate["y"]
    point_low = project_depth(cfg, u, v, depth_low)
    point_high = project_depth(cfg, u, v, depth_high)
    if projection_rejected(cfg, point_low[2]) or projection_rejected(cfg, point_high[2]):
        return {"search": None, "clipped": MAX_STEPS}
    start = project_point(*point_low)
    end = project_point(*point_high)
    step, alpha, steps = segment_steps(start, end, depth_low, depth_high)
    interval, clipped = clip_segment(start, step, steps, candidate["band"])
    record = {"start": start, "step": step, "alpha": alpha, "depth_low": depth_low, "steps": steps,
              "clipped": clipped, "search": interval}
    return record


# Search lane

def bilinear(image, position):
    x, y = position
    xi, fx = x >> 8, (x >> 4) & 15
    yi, fy = y >> 8, (y >> 4) & 15
    total = ((16 - fx) * (16 - fy) * int(image[yi, xi]) + fx * (16 - fy) * int(image[yi, xi + 1])
             + (16 - fx) * fy * int(image[yi + 1, xi]) + fx * fy * int(image[yi + 1, xi + 1]))
    return total >> 4


def sample_words(position):
    x, y = position
    xi, yi = x >> 8, y >> 8
    return {(row, column >> 5) for row in (yi, yi + 1) for column in (xi, xi + 1)}


def ssd(reference, samples):
    return sum((16 * r - s) ** 2 for r, s in zip(reference, samples))


def best_and_second(errors, first, last):
    best = second = SSD_LIMIT
    best_index = first
    for i in range(first, last + 1):
        value = errors[i]
        if value < best:
            if i >= best_index + 2:
                second = min(second, best)
            best = value
            best_index = i
        elif i >= best_index + 2:
            second = min(second, value)
    return best, second, best_index


def match_accepted(cfg, best, second):
    return best <= cfg["ssd_max"] and 16 * second >= best * cfg["ratio_min"]


def subpixel_offset(errors, first, last, best_index, best):
    if not first < best_index < last:
        return 0
    numerator = errors[best_index - 1] - errors[best_index + 1]
    denominator = errors[best_index - 1] + errors[best_index + 1] - 2 * best
    if denominator == 0:
        return 0
    return clamp(trunc_div(8 * numerator, denominator), -8, 8)


def search_segment(cfg, image, candidate, record):
    """Result of the lane for one segment, or None when the match is not accepted."""
    first, last = record["search"]
    samples = {j: bilinear(image, sample_position(record["start"], record["step"], j))
               for j in range(first - 2, last + 3)}
    errors = {i: ssd(candidate["references"], [samples[i - 2 + k] for k in range(5)])
              for i in range(first, last + 1)}
    best, second, best_index = best_and_second(errors, first, last)
    if not match_accepted(cfg, best, second):
        return None
    offset = subpixel_offset(errors, first, last, best_index, best)
    return {"position": 16 * best_index + offset, "alpha": record["alpha"], "depth_low": record["depth_low"],
            "gx": candidate["gx"], "gy": candidate["gy"], "direction": candidate["direction"],
            "reference_before": candidate["references"][1], "reference_after": candidate["references"][3]}


def segment_words(record):
    first, last = record["search"]
    words = set()
    for j in range(first - 2, last + 3):
        words |= sample_words(sample_position(record["start"], record["step"], j))
    return words


# Variance and fusion

def observation(cfg, result):
    lx, ly = DIRECTIONS[result["direction"]]
    gx, gy = result["gx"], result["gy"]
    gl = gx * lx + gy * ly
    g2 = gx * gx + gy * gy
    l2 = lx * lx + ly * ly
    dr = result["reference_after"] - result["reference_before"]
    if gl == 0 or dr == 0:
        return None
    q1, e1 = recip(gl * gl)
    geometric = (cfg["line_noise"] * g2 * l2 * q1) >> (16 + e1)
    q2, e2 = recip(dr * dr)
    photometric = (8 * cfg["intensity_noise"] * q2) >> (16 + e2)
    lam = min((1 << 24) - 1, geometric + photometric)
    alpha = result["alpha"]
    a2 = (alpha * alpha) >> 16
    variance = clamp((a2 * lam) >> 16, 1, 65535)
    depth = clamp(result["depth_low"] + ((alpha * result["position"]) >> 12), 0, 65535)
    return depth, variance


def fuse(prior_mean, prior_variance, depth, variance):
    if prior_variance == 0:
        return depth, variance
    total = prior_variance + variance
    quotient, exponent = recip(total)
    mean = clamp(((variance * prior_mean + prior_variance * depth) * quotient) >> (16 + exponent), 0, 65535)
    fused = clamp(((prior_variance * variance) * quotient) >> (16 + exponent), 1, 65535)
    return mean, fused


# One slot's tile

def process_tile(cfg, image, candidates, tile):
    """Search and fuse the candidates of one tile. Returns the new tile and its statistics."""
    out = list(tile)
    clipped = 0
    searched = 0
    accepted = 0
    observed = 0
    words = 0
    for candidate in candidates:
        pixel = tile_index(candidate["x"], candidate["y"])
        mean, variance = tile[pixel]
        record = map_candidate(cfg, candidate, mean, variance)
        clipped += record["clipped"]
        if record["search"] is None:
            continue
        searched += 1
        words += len(segment_words(record))
        result = search_segment(cfg, image, candidate, record)
        if result is None:
            continue
        accepted += 1
        sample = observation(cfg, result)
        if sample is None:
            continue
        observed += 1
        out[pixel] = fuse(mean, variance, sample[0], sample[1])
    stats = {"candidates": len(candidates), "clipped": clipped, "searched": searched, "accepted": accepted,
             "observed": observed, "words": words}
    return out, stats
