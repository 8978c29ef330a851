#!/usr/bin/env python3
"""Generates the testbench cases under tests/cases/ from the reference model."""

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import idf_model as m  # noqa: E402

GENERATOR = "model/make_cases.py"
CASE_MAGIC = 0x1DF0CA5E
MAX_FRAMES = 4

CASE_FILES = ["case.hex", "dma_in.hex", "configs.hex", "tiles.hex", "status.hex"]

# Word positions in case.hex
CASE_FRAMES = 1
CASE_BANDS = 2
CASE_PACKETS = 3
CASE_TILES = 4
CASE_STATUS = 5
CASE_INJECTIONS = 6
CASE_TILE_WORDS = 7
CASE_IN_SPACING = 8
CASE_IN_PACED_FIRST = 9
CASE_IN_PACED_END = 10
FRAME_BLOCK = 16
FRAME_BLOCK_WORDS = 24
INJECTION_BLOCK = FRAME_BLOCK + MAX_FRAMES * FRAME_BLOCK_WORDS

# Packet kinds in dma_in.hex
KIND_TILE = 0
KIND_CONFIG = 1
KIND_OTHER = 2

# Framing injections, and cuts where the next frame's sof follows the given number of beats
INJECT_NEW_MISSING_EOL = 0
INJECT_KEY_EXTRA_EOL = 1
INJECT_KEY_CUT = 2
INJECT_NEW_CUT = 3
FRAMING_INJECTIONS = (INJECT_NEW_MISSING_EOL, INJECT_KEY_EXTRA_EOL)


# Fixed-point helpers

def fixed(value, fraction_bits):
    return int(round(value * (1 << fraction_bits))) & m.MASK32


def config_registers(homography, translation, depth_range, epipole, gradient_min, ssd_max=4_000_000,
                     ratio_min=1.5, line_noise=1.0, intensity_noise=4.0, depth_min_z=1, homography_raw=None):
    registers = [fixed(h, 20) for h in homography]
    for index, raw in (homography_raw or {}).items():
        registers[index] = raw & m.MASK32
    registers += [fixed(e, 16) for e in translation]
    registers.append(fixed(depth_range[0], 12) | (fixed(depth_range[1], 12) << 16))
    registers += [epipole[0] & m.MASK32, epipole[1] & m.MASK32]
    registers += [gradient_min, ssd_max, fixed(ratio_min, 4), fixed(line_noise, 8), fixed(intensity_noise, 8),
                  depth_min_z & m.MASK32]
    registers += [0] * (m.CONFIG_WORDS - len(registers))
    return registers


def far_epipole(direction_x, direction_y):
    """Keyframe epipole far behind the motion, so that every pixel sees about the same direction."""
    scale = (1 << 30) // max(abs(direction_x), abs(direction_y))
    return -int(direction_x * scale), -int(direction_y * scale)


def shift_warp(shift_x, shift_y, noise=6, seed=0x51AB):
    return {"scale_x": 65536, "offset_x": -shift_x * 65536, "scale_y": 65536, "offset_y": -shift_y * 65536,
            "noise_amplitude": noise, "noise_seed": seed}


def scene(seed, lattice_shift=1, region_shift=2, density=65536, edge_width=0, edge_density=0, flat=128, dark_rows=0,
          dark_tiles=0, dense_rows=0, dense_tiles=0):
    return {"seed": seed, "lattice_shift": lattice_shift, "region_shift": region_shift, "density": density,
            "edge_width": edge_width, "edge_density": edge_density, "flat": flat, "dark_rows": dark_rows,
            "dark_tiles": dark_tiles, "dense_rows": dense_rows, "dense_tiles": dense_tiles}


def prior(mode=0, seed=0, mean_base=0, fraction=16, variance_base=1, variance_mask=0):
    return {"mode": mode, "seed": seed, "mean_base": mean_base, "fraction": fraction,
            "variance_base": variance_base, "variance_mask": variance_mask}


# Beats that the testbench sends, computed the same way there

def filler_beat(content, beat):
    data = 0
    for lane in range(4):
        data |= m.hash32(((content << 12) | (beat & 0xFFF)) ^ (0xF111E000 + lane)) << (32 * lane)
    return data


def tile_content(frame, band, window, slot):
    return frame * m.TILES_PER_FRAME + (band * m.WINDOWS + window) * m.SLOTS + slot


def prior_pixel(prior_params, content, pixel):
    if prior_params["mode"] == 2:
        pixel &= ~3
    return m.prior_pixel(prior_params, content, pixel)


def packet_beats(entry, frames, configs):
    header = entry["header"]
    beats = [header]
    if entry["kind"] == KIND_TILE:
        frame = entry["content"] // m.TILES_PER_FRAME
        params = frames[frame]["prior"]
        tile = [prior_pixel(params, entry["content"], pixel) for pixel in range(m.TILE_PIXELS)]
        body = m.tile_beats(tile)
    elif entry["kind"] == KIND_CONFIG:
        registers = configs[entry["content"]]
        body = [sum(registers[4 * beat + lane] << (32 * lane) for lane in range(4)) for beat in range(m.CONFIG_BEATS)]
    else:
        body = []
    for beat in range(entry["beats"]):
        beats.append(body[beat] if beat < len(body) else filler_beat(entry["content"], beat))
    return beats


# Case construction

def build_script(frames, bands, inserts=None, tile_lengths=None, tile_headers=None):
    """dma_in packet list: the first configuration, then the tiles in band, window, slot order.

    bands is a count for every frame or a list of counts by frame. inserts maps a tile position
    (frame, band, window, slot) to the packets sent after that tile."""
    if isinstance(bands, int):
        bands = [bands] * len(frames)
    inserts = inserts or {}
    tile_lengths = tile_lengths or {}
    tile_headers = tile_headers or {}
    script = [config_entry(0)]
    for frame in range(len(frames)):
        for band in range(bands[frame]):
            for window in range(m.WINDOWS):
                for slot in range(m.SLOTS):
                    position = (frame, band, window, slot)
                    fields = tile_headers.get(position, (band, window, frame))
                    script.append({"kind": KIND_TILE,
                                   "header": m.packet_header(m.PACKET_TILE, slot, *fields),
                                   "beats": tile_lengths.get(position, m.TILE_BEATS),
                                   "content": tile_content(*position)})
                    script += inserts.get(position, [])
    return script


def config_entry(index, beats=m.CONFIG_BEATS):
    return {"kind": KIND_CONFIG, "header": m.packet_header(m.PACKET_CONFIG), "beats": beats, "content": index}


def other_entry(packet_type, beats, content):
    return {"kind": KIND_OTHER, "header": packet_type | (0x5A5A << 16), "beats": beats, "content": content}


def frame_bands(case):
    bands = case["bands"]
    return bands if isinstance(bands, list) else [bands] * len(case["frames"])


def cut_beats(case, stream, frame):
    """Beats of a frame that come before the next frame's sof, or None when the frame is whole."""
    return next((position for kind, cut_frame, position in case["injections"] if kind == stream and cut_frame == frame),
                None)


def new_flags(case, frame):
    """(sof, eol) of every beat of one new frame as the testbench sends it."""
    missing = {position for stream, f, position in case["injections"] if stream == INJECT_NEW_MISSING_EOL and f == frame}
    beats = cut_beats(case, INJECT_NEW_CUT, frame) or m.FRAME_HEIGHT * m.NEW_BEATS_PER_ROW
    row_end = m.NEW_BEATS_PER_ROW - 1
    return [(index == 0, index % m.NEW_BEATS_PER_ROW == row_end and index // m.NEW_BEATS_PER_ROW not in missing)
            for index in range(beats)]


def key_flags(case, frame):
    """(sof, eol) of every beat of one keyframe as the testbench sends it."""
    extra = {position for stream, f, position in case["injections"] if stream == INJECT_KEY_EXTRA_EOL and f == frame}
    beats = cut_beats(case, INJECT_KEY_CUT, frame) or m.BANDS * m.WINDOWS * m.KEY_ROWS_PER_WINDOW * m.KEY_BEATS_PER_ROW
    return [(index == 0, index % m.KEY_BEATS_PER_ROW == m.KEY_BEATS_PER_ROW - 1 or index in extra)
            for index in range(beats)]


def evaluate(case):
    """Runs the model over a case and fills in its expected tiles and status packets."""
    frames = case["frames"]
    bands = frame_bands(case)
    for frame in frames:
        frame["key"] = m.key_image(frame["key_scene"])
        frame["new"] = m.new_image(frame["key"], frame["warp"])
    packets = [packet_beats(entry, frames, case["configs"]) for entry in case["script"]]
    tiles, commits, _, _ = m.route_packets(packets)
    slot_entries = [[entry for entry in case["script"] if entry["kind"] == KIND_TILE and (entry["header"] >> 4) & 3 == slot]
                    for slot in range(m.SLOTS)]
    outputs = []
    slot_count = [0] * m.SLOTS
    for frame_index, frame in enumerate(frames):
        if not bands[frame_index]:
            continue
        cfg = m.config_fields(commits[frame_index])
        # The n-th keyframe since reset is searched in the n-th new frame, wherever either is cut
        key_beats = cut_beats(case, INJECT_KEY_CUT, frame_index)
        rows = m.writer_rows(new_flags(case, frame_index))
        for band in range(bands[frame_index]):
            for window in range(m.WINDOWS):
                if m.band_searched(band, rows):
                    per_slot = m.select_window(frame["key"], cfg, band, window, key_beats)
                else:
                    per_slot = [[] for _ in range(m.SLOTS)]
                for slot in range(m.SLOTS):
                    index = slot_count[slot]
                    slot_count[slot] += 1
                    tile_out, stats = m.process_tile(cfg, frame["new"], per_slot[slot], tiles[slot][index])
                    entry = slot_entries[slot][index]
                    changes = [(pixel, *tile_out[pixel]) for pixel in range(m.TILE_PIXELS)
                               if tile_out[pixel] != tiles[slot][index][pixel]]
                    outputs.append({"frame": frame_index, "band": band, "window": window, "slot": slot,
                                    "content": entry["content"], "base_beats": min(entry["beats"], m.TILE_BEATS),
                                    "changes": changes, "stats": stats})
    case["outputs"] = outputs
    check_config_order(case["script"])
    if "stale_words" in case:
        check_stale_words(case, *case["stale_words"])
    if "band_words" in case:
        check_band_words(case, *case["band_words"])
    if "close_minima" in case:
        check_close_minima(case, *case["close_minima"])
    for frame_index in case.get("key_cut_edges", []):
        check_key_cut(case, frame_index)
    for frame_index in case.get("new_cut_edges", []):
        check_new_cut(case, frame_index)
    if "pacing" in case:
        check_tile_gap(case)

    # A status packet counts the errors of every packet up to its frame's last tile. No case puts a
    # bad packet or a framing error near a frame boundary, because its count would then depend on
    # timing.
    status = []
    for frame_index in range(len(frames)):
        if bands[frame_index] == m.BANDS:
            last = max(i for i, entry in enumerate(case["script"])
                       if entry["kind"] == KIND_TILE and entry["content"] // m.TILES_PER_FRAME == frame_index)
            _, _, tile_errors, config_errors = m.route_packets(packets[:last + 1])
            framing_errors = sum(1 for stream, frame, _ in case["injections"]
                                 if stream in FRAMING_INJECTIONS and frame <= frame_index)
            status.append({"frame": frame_index, "tile_errors": tile_errors, "config_errors": config_errors,
                           "framing_errors": framing_errors})
    case["status"] = status
    check_framing(case)


def check_config_order(script):
    """The fabric sends a frame's configuration before its first tile, and that of frame n+1 only after
    the last tile of frame n-1. The k-th configuration packet configures frame k."""
    tile_frames = [(index, entry["content"] // m.TILES_PER_FRAME) for index, entry in enumerate(script)
                   if entry["kind"] == KIND_TILE]
    configs = [index for index, entry in enumerate(script) if entry["header"] & 15 == m.PACKET_CONFIG]
    for index, frame in tile_frames:
        assert frame < len(configs) and configs[frame] < index, f"tile at packet {index} before its configuration"
    for frame, position in enumerate(configs):
        assert all(index < position for index, tile_frame in tile_frames if tile_frame <= frame - 2), \
            f"configuration of frame {frame} before the last tile of frame {frame - 2}"


def check_stale_words(case, frame, slot):
    """Checks that the slot's word buffer would serve wrong pixels in band 0 of frame + 1 if it kept
    the words of the last candidate of band 49 of frame. The next frame's top must be dark for the
    slot up to window 4, and its pixels at those ring rows must change the slot's tile there."""
    frames = case["frames"]
    packets = [packet_beats(entry, frames, case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    old_cfg = m.config_fields(commits[frame])
    new_cfg = m.config_fields(commits[frame + 1])
    for window in range(m.WINDOWS - 1):
        assert not m.select_window(frames[frame + 1]["key"], new_cfg, 0, window)[slot]

    last = None
    content = tile_content(frame, m.BANDS - 1, m.WINDOWS - 1, slot)
    for candidate in m.select_window(frames[frame]["key"], old_cfg, m.BANDS - 1, m.WINDOWS - 1)[slot]:
        record = m.map_candidate(old_cfg, candidate,
                                 *prior_pixel(frames[frame]["prior"], content, m.tile_index(candidate["x"], candidate["y"])))
        if record["search"] is not None:
            last = record
    stale = {(row % m.RING_ROWS, word) for row, word in m.segment_words(last)}
    assert all(ring_row < 24 for ring_row, _ in stale), "stale words outside the rows of band 0"

    image = frames[frame + 1]["new"]
    stale_image = image.copy()
    for ring_row, word in stale:
        columns = slice(m.WORD_PIXELS * word, m.WORD_PIXELS * (word + 1))
        stale_image[ring_row, columns] = frames[frame]["new"][ring_row + 768, columns]
    assert (stale_image != image).any()
    output = next(o for o in case["outputs"] if (o["frame"], o["band"], o["window"], o["slot"]) == (frame + 1, 0, 4, slot))
    content = output["content"]
    tile = [prior_pixel(frames[frame + 1]["prior"], content, pixel) for pixel in range(m.TILE_PIXELS)]
    candidates = m.select_window(frames[frame + 1]["key"], new_cfg, 0, m.WINDOWS - 1)[slot]
    fresh, _ = m.process_tile(new_cfg, image, candidates, tile)
    spoiled, _ = m.process_tile(new_cfg, stale_image, candidates, tile)
    assert fresh != spoiled, "stale words do not change the tile"
    return len(stale), sum(a != b for a, b in zip(fresh, spoiled))


def check_band_words(case, band):
    """Checks that every slot's first reads in band + 1 repeat a frame row and word that its last
    candidate of band read. Windows 0 to 3 of band + 1 must have no candidates, so that nothing is
    fetched between the band end and those reads."""
    frame = case["frames"][0]
    packets = [packet_beats(entry, case["frames"], case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    cfg = m.config_fields(commits[0])
    for window in range(m.WINDOWS - 1):
        assert not any(m.select_window(frame["key"], cfg, band + 1, window)), \
            f"band {band + 1} has candidates in window {window}"
    return [sorted(band_words_shared(frame, cfg, band, slot)) for slot in range(m.SLOTS)]


def band_words_shared(frame, cfg, band, slot):
    def searched(window_band):
        content = tile_content(0, window_band, m.WINDOWS - 1, slot)
        records = []
        for candidate in m.select_window(frame["key"], cfg, window_band, m.WINDOWS - 1)[slot]:
            record = m.map_candidate(cfg, candidate,
                                     *prior_pixel(frame["prior"], content, m.tile_index(candidate["x"], candidate["y"])))
            if record["search"] is not None:
                records.append(record)
        return records

    last = searched(band)[-1]
    first = searched(band + 1)[0]
    start = m.sample_words(m.sample_position(first["start"], first["step"], first["search"][0] - 2))
    shared = start & m.segment_words(last)
    assert shared, f"the first reads of slot {slot} in the next band repeat no word of its last candidate"
    return shared


def check_close_minima(case, x, y):
    """Checks that pixel (x, y) of the first frame is rejected by its ratio test, and that it would be
    accepted, with an observation, if the second best had kept its value at one of the steps where a
    lower best replaced a best at most 256 under the second best."""
    frame = case["frames"][0]
    packets = [packet_beats(entry, case["frames"], case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    cfg = m.config_fields(commits[0])
    band, window = y // m.BAND_ROWS, x // m.WINDOW_COLUMNS
    slot = (x % m.WINDOW_COLUMNS) // m.TILE_COLUMNS
    candidate = next(c for c in m.select_window(frame["key"], cfg, band, window)[slot] if (c["x"], c["y"]) == (x, y))
    content = tile_content(0, band, window, slot)
    record = m.map_candidate(cfg, candidate, *prior_pixel(frame["prior"], content, m.tile_index(x, y)))
    first, last = record["search"]
    samples = {j: m.bilinear(frame["new"], m.sample_position(record["start"], record["step"], j))
               for j in range(first - 2, last + 3)}
    errors = [m.ssd(candidate["references"], [samples[i - 2 + k] for k in range(5)]) for i in range(first, last + 1)]

    # Walk as best_and_second() does, but keep the second at the replacement numbered keep
    def walk(keep):
        best = second = m.SSD_LIMIT
        best_index = 0
        replacement = 0
        for i, value in enumerate(errors):
            if value < best:
                if i >= best_index + 2:
                    if replacement != keep or not best < second <= best + 256:
                        second = min(second, best)
                    replacement += 1
                best, best_index = value, i
            elif i >= best_index + 2:
                second = min(second, value)
        return best, second

    assert walk(-1) == m.best_and_second(errors, 0, len(errors) - 1)[:2]
    assert not m.match_accepted(cfg, *walk(-1)), f"pixel ({x}, {y}) is accepted"
    assert any(m.match_accepted(cfg, *walk(keep)) for keep in range(len(errors))), \
        f"no close minima decide the ratio test of pixel ({x}, {y})"
    lx, ly = m.DIRECTIONS[candidate["direction"]]
    assert candidate["gx"] * lx + candidate["gy"] * ly != 0 and candidate["references"][3] != candidate["references"][1]


def check_key_cut(case, frame_index):
    """Checks that the window in which a keyframe is cut holds, in one slot, candidates of the group that
    the last beat before the cut completes and of the group that the next beat would have completed,
    one of them in the first two columns of that group, whose gradient and references were already in.
    Each group alone must change the slot's tile or its clipped count."""
    frame = case["frames"][frame_index]
    packets = [packet_beats(entry, case["frames"], case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    cfg = m.config_fields(commits[frame_index])
    cut = cut_beats(case, INJECT_KEY_CUT, frame_index)
    band, window = divmod(cut // (m.KEY_ROWS_PER_WINDOW * m.KEY_BEATS_PER_ROW), m.WINDOWS)
    slots = m.select_window(frame["key"], cfg, band, window)

    def visible(slot, candidates):
        content = tile_content(frame_index, band, window, slot)
        tile = [prior_pixel(frame["prior"], content, pixel) for pixel in range(m.TILE_PIXELS)]
        out, stats = m.process_tile(cfg, frame["new"], candidates, tile)
        return out != tile or stats["clipped"] > 0

    for slot in range(m.SLOTS):
        taken = [c for c in slots[slot] if m.group_beat(band, window, c["x"], c["y"]) == cut - 1]
        dropped = [c for c in slots[slot] if m.group_beat(band, window, c["x"], c["y"]) == cut]
        if taken and any(c["x"] % 8 < 2 for c in dropped) and visible(slot, taken) and visible(slot, dropped):
            return slot, len(taken), len(dropped)
    raise AssertionError(f"no slot has candidates on both sides of the cut of keyframe {frame_index}")


def check_new_cut(case, frame_index):
    """Checks that a new frame is cut right after the last row of a band or inside the last row of the
    next band, that the last band whose rows came changes its tiles, and that the first band whose rows
    did not come has candidates in its keyframe, which must then be dropped."""
    frame = case["frames"][frame_index]
    packets = [packet_beats(entry, case["frames"], case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    cfg = m.config_fields(commits[frame_index])
    rows = m.writer_rows(new_flags(case, frame_index))
    first_dropped = next(band for band in range(m.BANDS) if not m.band_searched(band, rows))
    assert first_dropped > 0 and rows - 1 in (m.release_row(first_dropped - 1), m.release_row(first_dropped) - 1), \
        f"the cut of new frame {frame_index} is not next to the last row of a band"
    changed = sum(len(o["changes"]) for o in case["outputs"] if (o["frame"], o["band"]) == (frame_index, first_dropped - 1))
    assert changed, f"band {first_dropped - 1} of frame {frame_index} changes no pixel"
    dropped = sum(len(c) for window in range(m.WINDOWS) for c in m.select_window(frame["key"], cfg, first_dropped, window))
    assert dropped, f"band {first_dropped} of frame {frame_index} has no candidates to drop"
    return changed, dropped


def check_tile_gap(case):
    """Checks that a slot has candidates in one window, none in the next two or more, and candidates
    again in the window after those, and that dma_in paces every tile of the empty windows. The two
    tile buffers of a partition alternate by window, so the buffer of the window after the gap held
    the tile of two windows before it. Fused into that tile, the window's candidates must change it,
    and read with its priors, they must give other results than with their own."""
    frame = case["frames"][0]
    packets = [packet_beats(entry, case["frames"], case["configs"]) for entry in case["script"]]
    _, commits, _, _ = m.route_packets(packets)
    cfg = m.config_fields(commits[0])
    _, paced_first, paced_end = case["pacing"]
    paced = {entry["content"] for index, entry in enumerate(case["script"])
             if entry["kind"] == KIND_TILE and paced_first <= index < paced_end}

    def priors(index, slot):
        content = tile_content(0, *divmod(index, m.WINDOWS), slot)
        return [prior_pixel(frame["prior"], content, pixel) for pixel in range(m.TILE_PIXELS)]

    gaps = []
    for slot in range(m.SLOTS):
        counts = [o["stats"]["candidates"] for o in case["outputs"] if (o["frame"], o["slot"]) == (0, slot)]
        busy = [index for index, count in enumerate(counts) if count]
        for before, after in zip(busy, busy[1:]):
            if after - before < 3:
                continue
            if not all(tile_content(0, *divmod(index, m.WINDOWS), s) in paced
                       for index in range(before + 1, after) for s in range(m.SLOTS)):
                continue
            candidates = m.select_window(frame["key"], cfg, *divmod(after, m.WINDOWS))[slot]
            own = priors(after, slot)
            stale = priors(after - 2, slot)
            right, _ = m.process_tile(cfg, frame["new"], candidates, own)
            wrong, _ = m.process_tile(cfg, frame["new"], candidates, stale)
            pixels = [m.tile_index(c["x"], c["y"]) for c in candidates]
            if right != own and wrong != stale and any(right[p] != wrong[p] for p in pixels):
                gaps.append((slot, before, after))
    assert gaps, "no slot has a paced gap of two windows without candidates between windows with candidates"
    return gaps


def check_framing(case):
    """Counts the framing errors of the injected streams with the writer's and selector's rules. A frame
    cut short by the next sof counts none."""
    for frame in range(len(case["frames"])):
        injected = [stream for stream, f, _ in case["injections"] if f == frame]
        next_sof = [(True, False)]
        flags = new_flags(case, frame) + next_sof * (INJECT_NEW_CUT in injected)
        assert m.writer_framing_errors(flags) == injected.count(INJECT_NEW_MISSING_EOL)
        flags = key_flags(case, frame) + next_sof * (INJECT_KEY_CUT in injected)
        assert m.selector_framing_errors(flags) == injected.count(INJECT_KEY_EXTRA_EOL)


# Files

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def frame_block(frame):
    key, warp, params = frame["key_scene"], frame["warp"], frame["prior"]
    words = [key["seed"], key["lattice_shift"], key["region_shift"], key["density"], key["edge_width"],
             key["edge_density"], key["flat"], key["dark_rows"],
             warp["scale_x"], warp["offset_x"], warp["scale_y"], warp["offset_y"], warp["noise_amplitude"],
             warp["noise_seed"], key["dark_tiles"], key["dense_rows"],
             params["mode"], params["seed"], params["mean_base"], params["fraction"], params["variance_base"],
             params["variance_mask"], key["dense_tiles"], 0]
    return [word & m.MASK32 for word in words]


def write_case(case, root):
    folder = os.path.join(root, case["name"])
    os.makedirs(folder, exist_ok=True)

    tile_words = []
    for output in case["outputs"]:
        stats = output["stats"]
        tile_words.append(output["slot"] | (output["band"] << 2) | (output["window"] << 8) | (output["frame"] << 11)
                          | (stats["clipped"] << 27) | (output["content"] << 44))
        tile_words.append(output["base_beats"] | (stats["candidates"] << 9) | (len(output["changes"]) << 20)
                          | (stats["words"] << 31) | (stats["searched"] << 52))
        for pixel, mean, variance in output["changes"]:
            tile_words.append(pixel | (mean << 10) | (variance << 26))

    words = [0] * (INJECTION_BLOCK + 4 * len(case["injections"]))
    words[0] = CASE_MAGIC
    words[CASE_FRAMES] = len(case["frames"])
    words[CASE_BANDS] = max(frame_bands(case))
    words[CASE_PACKETS] = len(case["script"])
    words[CASE_TILES] = len(case["outputs"])
    words[CASE_STATUS] = len(case["status"])
    words[CASE_INJECTIONS] = len(case["injections"])
    words[CASE_TILE_WORDS] = len(tile_words)
    words[CASE_IN_SPACING:CASE_IN_PACED_END + 1] = case.get("pacing", (0, 0, 0))
    for index, frame in enumerate(case["frames"]):
        base = FRAME_BLOCK + index * FRAME_BLOCK_WORDS
        words[base:base + FRAME_BLOCK_WORDS] = frame_block(frame)
    for index, (stream, frame, position) in enumerate(case["injections"]):
        base = INJECTION_BLOCK + 4 * index
        words[base:base + 3] = [stream, frame, position]
    write_hex(os.path.join(folder, "case.hex"), words, 8)

    script_words = [(entry["header"] & m.MASK32) | (entry["beats"] << 32) | (entry["kind"] << 44) | (entry["content"] << 48)
                    for entry in case["script"]]
    write_hex(os.path.join(folder, "dma_in.hex"), script_words, 16)

    config_words = [word for registers in case["configs"] for word in registers]
    write_hex(os.path.join(folder, "configs.hex"), config_words, 8)

    write_hex(os.path.join(folder, "tiles.hex"), tile_words, 16)

    status_words = []
    for status in case["status"]:
        status_words.append(status["tile_errors"] | (status["config_errors"] << 32))
        status_words.append(status["framing_errors"] | (status["frame"] << 16))
    write_hex(os.path.join(folder, "status.hex"), status_words or [0], 16)


def summary(case):
    outputs = case["outputs"]
    total = {key: sum(o["stats"][key] for o in outputs) for key in outputs[0]["stats"]}
    changed = sum(len(o["changes"]) for o in outputs)
    words = total["words"] / max(1, total["searched"])
    print(f"{case['name']}: {len(outputs)} tiles, {total['candidates']} candidates, {total['searched']} searched, "
          f"{total['accepted']} accepted, {changed} pixels changed, {total['clipped']} clipped steps, "
          f"{words:.1f} words per searched candidate")


# Cases

def case_workload():
    shift = (40, 3)
    depth = 2.0
    frames = [{"key_scene": scene(0x1D5EED01, region_shift=4), "warp": shift_warp(*shift, noise=8),
               "prior": prior()}]
    motion = (shift[0] / depth, shift[1] / depth)
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [motion[0], motion[1], 0], (0.25, 4.0),
                                far_epipole(*motion), gradient_min=18000)]
    bands = 4
    return {"name": "workload", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands), "injections": []}


def case_frames():
    # Frame 0 zooms about the image centre, frame 1 translates up and to the right. The last row of
    # slot 2's tile in window 4 is textured throughout, so that a burst of candidates at the end of
    # band 49 keeps slot 2's queue full when the next frame-start token is dispatched.
    key = scene(0xF4A3E5, region_shift=2, density=220, edge_width=24, edge_density=3500, flat=100, dense_rows=1,
                dense_tiles=1 << 18)
    zoom = 1.0 - 0.125
    frames = [
        {"key_scene": key,
         "warp": {"scale_x": int(zoom * 65536), "offset_x": 80 * 65536, "scale_y": int(zoom * 65536),
                  "offset_y": 50 * 65536, "noise_amplitude": 6, "noise_seed": 0x70},
         "prior": prior(1, 0xABC1, mean_base=4096, fraction=12, variance_base=64, variance_mask=1023)},
        {"key_scene": key, "warp": shift_warp(30, -12, seed=0x71),
         "prior": prior(1, 0xABC2, mean_base=8192, fraction=10, variance_base=64, variance_mask=1023)},
        {"key_scene": scene(0x2A11E, region_shift=2, dark_rows=17, dark_tiles=0x8888), "warp": shift_warp(3, 3, seed=0x76),
         "prior": prior(1, 0xABC7, mean_base=12288, fraction=10, variance_base=64, variance_mask=1023)},
    ]

    # The first configuration is short, so depth_min_z keeps its reset value 0 and only q2 <= 0
    # rejects. The third arrives during frame 1 and must not change it. Frame 2 runs one band with
    # it, which needs the band count of the gather to carry past two frames. Its epipole puts the
    # pixels (181, 8) and (519, 8) at 70|du| = 169|dv|, where the direction is diagonal.
    #
    # Slot 3 ends frame 1 reading ring rows 10 to 13 of word 39, and its first reads of frame 2 come
    # in window 4 of band 0, because the top of frame 2 is flat in its tiles of windows 0 to 3. Those
    # reads hit the same ring rows and word, so a word buffer that survived the frame change would
    # serve frame 1 pixels. check_stale_words() proves that the tile would then differ.
    quarter = 0.25
    configs = [
        config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [-80, -50, -0.125], (0.5, 8.0), (640, 400), gradient_min=1500,
                         depth_min_z=0x7FFFFFFF),
        config_registers([quarter, 0, 0, 0, quarter, 0, 0, 0, quarter], [quarter * 15, -quarter * 6, 0], (0.25, 4.0),
                         far_epipole(15, -6), gradient_min=1500, depth_min_z=(1 << 18) + 150,
                         homography_raw={6: 1, 7: 1}),
        config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [4, 4, 0], (0.25, 4.0), (350, -62), gradient_min=20000,
                         ssd_max=1 << 26, ratio_min=0.0, depth_min_z=-5),
    ]
    bands = [m.BANDS, m.BANDS, 1]
    inserts = {
        (0, 12, 1, 2): [other_entry(0, 3, 1)],
        (0, 14, 3, 0): [other_entry(3, 0, 2)],
        (0, 25, 0, 3): [config_entry(1, beats=11)],
        (0, 31, 2, 1): [other_entry(9, 300, 3)],
        (0, 49, 4, 3): [config_entry(2)],
        (0, 40, 3, 1): [other_entry(3, 40, 5)],
        (1, 9, 2, 0): [other_entry(7, 0, 6)],
        (1, 18, 0, 0): [other_entry(15, 1, 4)],
    }
    tile_lengths = {(0, 3, 2, 2): 1, (0, 10, 0, 1): 100, (0, 11, 2, 3): 0, (0, 16, 4, 0): 257, (0, 21, 1, 2): 400,
                    (1, 8, 4, 1): 520, (1, 12, 3, 3): 255, (1, 27, 2, 0): 300, (1, 40, 1, 3): 128}
    tile_headers = {(0, 5, 0, 0): (63, 7, 0xBEEF), (0, 5, 0, 1): (0, 0, 0), (1, 30, 4, 2): (2, 2, 7)}
    script = build_script(frames, bands, inserts, tile_lengths, tile_headers)
    script[0]["beats"] = 5
    injections = [(INJECT_NEW_MISSING_EOL, 0, 300), (INJECT_KEY_EXTRA_EOL, 0, key_beat(20, 2, 5, 10)),
                  (INJECT_NEW_MISSING_EOL, 1, 420), (INJECT_KEY_EXTRA_EOL, 1, key_beat(30, 1, 12, 0)),
                  (INJECT_KEY_EXTRA_EOL, 1, key_beat(30, 1, 12, 31))]
    return {"name": "frames", "bands": bands, "frames": frames, "configs": configs, "script": script,
            "injections": injections, "stale_words": (1, 3)}


def key_beat(band, window, row, beat):
    return ((band * m.WINDOWS + window) * m.KEY_ROWS_PER_WINDOW + row) * m.KEY_BEATS_PER_ROW + beat


def case_adjacent():
    # Word-uniform priors give the four pixels of a tile word the same segment length
    frames = [{"key_scene": scene(0xAD1ACE, region_shift=2, density=4500, edge_width=16, edge_density=5000, flat=90),
               "warp": shift_warp(24, 0, seed=0x72),
               "prior": prior(2, 0xABC3, mean_base=8192, fraction=8, variance_base=64, variance_mask=255)}]
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [12, 0, 0], (0.25, 4.0), far_epipole(12, 0),
                                gradient_min=1500)]
    bands = 1
    return {"name": "adjacent", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands), "injections": []}


def case_steep():
    # Dense segments at about 88 degrees with no prior read a new row at almost every step and
    # load every bank, and most of their steps reach past the band rows and are clipped. The pose
    # puts every candidate of the band on one new-frame column (800.5), so the four slots ask for
    # words of one column at once and their three lanes meet on one bank eight rows apart. That
    # backs slot 3's gather queue up to four entries a few times in the band. Every searched
    # candidate is accepted, so that a wrong word read anywhere changes a result.
    frames = [{"key_scene": scene(994162, region_shift=4), "warp": shift_warp(4, 16, seed=0x73), "prior": prior()}]
    configs = [config_registers([0, 0, 800.5, 1 / 64, 1, -40, 0, 0, 1], [-1, 24, 0], (0.25, 4.0), far_epipole(-1, 24),
                                gradient_min=16000, ssd_max=(1 << 27) - 1, ratio_min=0.0)]
    bands = 1
    return {"name": "steep", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands), "injections": []}


def case_diagonal():
    # H21 is -2^-20, so A_2 = 1 - v 2^-20 and q2 is exact to its last bit in every row. The minimum
    # depth sits between the q2 of rows 14 and 15, so row 15 alone is rejected and counts 64
    # clipped steps for each of its candidates. A q2 one lower in every row would reject rows 14
    # and 15, and one higher would reject none.
    #
    # H01 is -2^-4 (-1/16 pixel a row). With q2 between 1 - 32 2^-20 and 1, the projection gives
    # X = q0 >> 12 in 1/256 pixel exactly. A candidate without prior variance searches
    # from depth 1/4 to 4, where E0 d is a whole multiple of 1/16 pixel, so q0 is a multiple of
    # 2^16 and both ends of its segment, and every sample of its 45 degree walk, lie exactly on a
    # sixteenth of a pixel, where the sampler's weights change. A q0 one unit lower moves every
    # sample to the previous sixteenth.
    frames = [{"key_scene": scene(0xD1A60, region_shift=3, density=6000, edge_width=20, edge_density=12000),
               "warp": shift_warp(-8, -8, seed=0x74),
               "prior": prior(1, 0xABC5, mean_base=8192, fraction=8, variance_base=100, variance_mask=1023)}]
    motion = (-4.0, -4.0)
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [motion[0], motion[1], 0], (0.25, 4.0),
                                far_epipole(*motion), gradient_min=6000, depth_min_z=(1 << 20) - 14,
                                homography_raw={1: -(1 << 16), 7: -1})]
    bands = 1
    return {"name": "diagonal", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands), "injections": []}


def case_extremes():
    # The epipole sits in band 0, so segments there range from under a pixel to the clamp of X,
    # and zero noise terms pin every observed variance at its floor of 1
    frames = [{"key_scene": scene(0xE87E, region_shift=2, density=9000, edge_width=0, edge_density=0, flat=120),
               "warp": {"scale_x": int(0.9 * 65536), "offset_x": 64 * 65536, "scale_y": 65536, "offset_y": 0,
                        "noise_amplitude": 0, "noise_seed": 0},
               "prior": prior(1, 0xABC6, mean_base=6000, fraction=9, variance_base=1, variance_mask=4095)}]
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [-644.125 / 8, -6.125 / 8, -0.125], (0.0, 32767 / 4096), (644, 6),
                                gradient_min=1000, ssd_max=(1 << 27) - 1, ratio_min=0.0, line_noise=0.0,
                                intensity_noise=0.0, depth_min_z=1)]
    bands = 1
    return {"name": "extremes", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands), "injections": []}


def case_slow_tiles():
    # Only window 4 has candidates in either band, and every segment runs along -x. A slot's last
    # candidate of band 0 ends on row 15 just left of its tile, where its first candidate of band 1
    # begins, so those first reads look up words that the buffer held when band 0 ended. Under this
    # prior seed the two candidates of every slot still share a word.
    #
    # The tiles of band 1 windows 0 to 3 come one beat in 24 cycles. The window-end tokens of those
    # windows pass at once, so the slots reach window 4 of band 1 while the tiles of windows 5 to 8
    # are still coming in. check_tile_gap() proves that the tile of two windows back would give other
    # results.
    shift = (-40, 0)
    depth = 2.0
    frames = [{"key_scene": scene(0x1D5EED01, region_shift=4, dark_rows=34, dark_tiles=0xFFFF),
               "warp": shift_warp(*shift, noise=8),
               "prior": prior(1, 0x5111, mean_base=2048, fraction=6, variance_base=64, variance_mask=1023)}]
    motion = (shift[0] / depth, shift[1] / depth)
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [motion[0], motion[1], 0], (0.25, 4.0),
                                far_epipole(*motion), gradient_min=18000)]
    bands = 2
    script = build_script(frames, bands)
    packet = {entry["content"]: index for index, entry in enumerate(script) if entry["kind"] == KIND_TILE}
    pacing = (24, packet[tile_content(0, 1, 0, 0)], packet[tile_content(0, 1, 4, 0)])
    return {"name": "slow_tiles", "bands": bands, "frames": frames, "configs": configs, "script": script,
            "injections": [], "band_words": (0,), "pacing": pacing}


def short_scene(name, seed, bands, **extra):
    frames = [{"key_scene": scene(seed, region_shift=2, density=2000, edge_width=16, edge_density=5000, flat=110),
               "warp": shift_warp(20, 6, seed=0x75),
               "prior": prior(1, seed ^ 0x5A5A, mean_base=8192, fraction=10, variance_base=64, variance_mask=1023)}]
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [10, 3, 0], (0.25, 4.0), far_epipole(10, 3),
                                gradient_min=1500)]
    case = {"name": name, "bands": bands, "frames": frames, "configs": configs, "injections": []}
    case["script"] = build_script(frames, bands, **extra)
    return case


def case_reconfig():
    # The first configuration stops before depth_min_z, which keeps its reset value, and a second
    # one follows the tiles of window 2. The run resets the engine while the second one is written.
    #
    # The keyframe and pose are those of adjacent, with low noise and fewer candidates. The walk of
    # pixel (536, 9) then passes a best at most 256 under the second best before a lower best
    # replaces it, and its ratio test falls between the two, so a second best that kept the wrong
    # one would accept a rejected match. check_close_minima() proves that. The prior seed puts the
    # pixel in lane 1, which only the timing decides.
    case = case_adjacent()
    frames = case["frames"]
    frames[0]["warp"] = shift_warp(24, 0, noise=2, seed=0x511)
    frames[0]["prior"]["seed"] = 0xAC24
    configs = [config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [12, 0, 0], (0.25, 4.0), far_epipole(12, 0),
                                gradient_min=12000)]
    configs.append(config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [12, 0, 0], (0.25, 4.0), far_epipole(12, 0),
                                    gradient_min=12000, ssd_max=1, ratio_min=15.0, depth_min_z=0x7FFFFFFF))
    script = build_script(frames, case["bands"], inserts={(0, 0, 2, 3): [config_entry(1)]})
    script[0]["beats"] = 5
    case.update({"name": "reconfig", "configs": configs, "script": script, "close_minima": (536, 9)})
    return case


def cut_scene(seed, shift, prior_seed):
    return {"key_scene": scene(seed, region_shift=2, density=600, edge_width=16, edge_density=2000, flat=110),
            "warp": shift_warp(*shift, seed=seed & 0xFF),
            "prior": prior(1, prior_seed, mean_base=8192, fraction=10, variance_base=64, variance_mask=1023)}


def cut_config(motion, gradient_min, **extra):
    return config_registers([1, 0, 0, 0, 1, 0, 0, 0, 1], [motion[0], motion[1], 0], (0.25, 4.0), far_epipole(*motion),
                            gradient_min=gradient_min, **extra)


def case_key_cut():
    # Keyframe 0 is cut right after the first sof after reset. Keyframe 1 is cut in band 49 right
    # after a beat that completes a group of candidates in slot 2, and the next beat would have
    # completed another. Frame 2 runs two bands. Every configuration is committed long before its
    # sof, so that each sof waits only for the selector to end the frame before.
    #
    # Frame 2's homography and translation are scaled by 1/32, and H20 is -2^-20, so q2 = 2^-5 -
    # u 2^-20 lies between 2^14 and 2^15 units. recip then takes all of q2's bits into its
    # mantissa, one unit of q2 moves its quotient by about one, and X and Y by several 1/256 pixel
    # on the right of the frame, so q2's pixel term reaches the samples to its last bit.
    frames = [cut_scene(0xC08, (8, -10), 0xC170), cut_scene(0xC07, (20, 6), 0xC171), cut_scene(0xC09, (-12, 8), 0xC172)]
    scale = 1 / 32
    configs = [cut_config((4, -5), 1500), cut_config((10, 3), 1500),
               config_registers([scale, 0, 0, 0, scale, 0, 0, 0, scale], [-6 * scale, 4 * scale, 0], (0.25, 4.0),
                                far_epipole(-6, 4), gradient_min=2500, homography_raw={6: -1})]
    bands = [m.BANDS, m.BANDS, 2]
    inserts = {(0, 0, 0, 3): [config_entry(1)], (0, 49, 4, 3): [config_entry(2)]}
    injections = [(INJECT_KEY_CUT, 0, 1), (INJECT_KEY_CUT, 1, key_beat(49, 2, 11, 24))]
    return {"name": "key_cut", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands, inserts), "injections": injections, "key_cut_edges": [1]}


def case_new_cut():
    # New frame 0 ends after row 135, the last row of band 7. New frames 1 and 2 end inside rows 799
    # and 39, the last rows of bands 49 and 1. Every searched candidate is accepted, so that a band
    # searched on rows that its frame never wrote changes its tiles. New frame 3 only brings the sof
    # that ends frame 2.
    frames = [cut_scene(0xC0B, (20, 6), 0xC174), cut_scene(0xC0C, (-12, 8), 0xC175), cut_scene(0xC0D, (8, -10), 0xC176),
              cut_scene(0xC0E, (16, 0), 0xC177)]
    accept_all = {"ssd_max": (1 << 27) - 1, "ratio_min": 0.0}
    configs = [cut_config((10, 3), 1500, **accept_all), cut_config((-6, 4), 2500, **accept_all),
               cut_config((4, -5), 1500, **accept_all)]
    bands = [m.BANDS, m.BANDS, 3, 0]
    inserts = {(0, 0, 0, 3): [config_entry(1)], (0, 49, 4, 3): [config_entry(2)]}
    row = m.NEW_BEATS_PER_ROW
    injections = [(INJECT_NEW_CUT, 0, 136 * row), (INJECT_NEW_CUT, 1, 799 * row + 77), (INJECT_NEW_CUT, 2, 39 * row + 100)]
    return {"name": "new_cut", "bands": bands, "frames": frames, "configs": configs,
            "script": build_script(frames, bands, inserts), "injections": injections, "new_cut_edges": [0, 1, 2]}


CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "adjacent": case_adjacent,
    "steep": case_steep,
    "diagonal": case_diagonal,
    "extremes": case_extremes,
    "slow_tiles": case_slow_tiles,
    "stalls": lambda: short_scene("stalls", 0x57A11, 2),
    "short": lambda: short_scene("short", 0x5E7, 1),
    "reconfig": case_reconfig,
    "key_cut": case_key_cut,
    "new_cut": case_new_cut,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    target = tempfile.mkdtemp() if args.check else args.out
    differences = 0
    for name in args.names or CASES:
        case = CASES[name]()
        evaluate(case)
        write_case(case, target)
        summary(case)
        if args.check:
            for file_name in CASE_FILES:
                built = os.path.join(target, name, file_name)
                committed = os.path.join(args.out, name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(built, committed, shallow=False):
                    print(f"{committed} differs from the model")
                    differences += 1
    if args.check:
        shutil.rmtree(target)
        print("cases match the model" if differences == 0 else f"{differences} case files differ")
        sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
