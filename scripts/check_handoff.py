#!/usr/bin/env python3
"""Hand-off folder check: every view present, readable and listed in the manifest."""

import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as db

TOP = "idf_top"
BLOCK = "idf_core"
PARTITIONS = [f"u_core{slot}" for slot in range(4)]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
BUDGETS = ["v1", "v2"]
LIBERTY = {"SS": "ss", "TT": "tt", "FF": "ff"}

# The kit's SRAM models have no layout, so their cells are empty in every stream.
EMPTY_CELLS = re.compile(r"^fakeram")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = re.compile(r"^fakeram")

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def expected_files():
    files = [f"gds/{TOP}.gds", f"gds/{BLOCK}.gds", f"lef/{BLOCK}.lef"]
    files += [f"lib/{BLOCK}_{LIBERTY[corner]}.lib" for corner in CORNERS]
    for design in (TOP, BLOCK):
        files += [f"netlist/{design}.v", f"netlist/{design}_physical.v"]
        files += [f"spef/{design}_{corner}.spef" for corner in CORNERS]
        files += [f"sdc/{design}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    files += [f"sdc/{BLOCK}_budget_{version}_{corner}.sdc" for version in BUDGETS for corner in CORNERS]
    return files


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode(errors="replace")


def check_lef(path):
    text = open(path).read()
    size = re.search(rf"MACRO {BLOCK}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size or not re.search(rf"^END {BLOCK}\s*$", text, re.M):
        fail(f"{path}: no complete MACRO {BLOCK} with a SIZE")
        return None
    if "PIN " not in text:
        fail(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2))


def check_liberty(path, corner):
    name = f"{BLOCK}_{LIBERTY[corner]}"
    if not re.search(rf"library\s*\(\s*\"?{name}\"?\s*\)", head(path)):
        fail(f"{path}: does not begin library ({name})")
    text = open(path).read()
    if not re.search(rf"cell\s*\(\s*\"?{BLOCK}\"?\s*\)", text) or "timing" not in text:
        fail(f"{path}: no cell {BLOCK} with timing arcs")
    if not text.rstrip().endswith("}"):
        fail(f"{path}: ends before the library's closing brace")


def check_spef(path, design):
    start = head(path)
    if not start.startswith("*SPEF") or f'*DESIGN "{design}"' not in start:
        fail(f"{path}: no SPEF header for {design}")
    if tail(path).rstrip().splitlines()[-1:] != ["*END"]:
        fail(f"{path}: its last net is not closed by *END")
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            if b"*D_NET" in chunk:
                return
    fail(f"{path}: no *D_NET")


def netlist_masters(path, design):
    """Instance count of each master in module design."""
    counts = {}
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].rstrip("(") == design
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                    names.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    return counts, names


def check_netlists(design):
    logical, names = netlist_masters(f"netlist/{design}.v", design)
    physical, _ = netlist_masters(f"netlist/{design}_physical.v", design)
    if not logical:
        fail(f"netlist/{design}.v: no module {design} with instances")
    dropped = sorted(name for name in logical if PHYSICAL_ONLY.match(name))
    if dropped:
        fail(f"netlist/{design}.v: physical-only cells left in ({', '.join(dropped[:5])})")
    if not any(PHYSICAL_ONLY.match(name) for name in physical):
        fail(f"netlist/{design}_physical.v: no fill, tap or decap cell")
    for name, count in logical.items():
        if physical.get(name) != count:
            fail(f"netlist/{design}_physical.v: {physical.get(name, 0)} {name} against {count} in {design}.v")
    return logical, names


def check_sdc(path, standalone_mode):
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if words and words[0] in ("source", "set", "proc", "if", "foreach"):
            fail(f"{path}:{number}: '{words[0]}' left in a standalone SDC")
        if "$" in re.sub(r"\{[^{}]*\}", "", line) or "[expr" in line:
            fail(f"{path}:{number}: unresolved value")
    if standalone_mode and not re.search(r"^create_clock ", text, re.M):
        fail(f"{path}: no create_clock")
    if not re.search(r"^set_input_delay ", text, re.M):
        fail(f"{path}: no input delay")


def placements(layout, parent, child):
    cell = layout.cell(child)
    if cell is None:
        return 0
    return sum(inst.inst().size() for inst in cell.each_parent_inst()
               if layout.cell(inst.parent_cell_index()).name == parent)


def check_layout(path, design, outline, netlists):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{path}: top cells {tops}, not [{design}]")
        return None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not EMPTY_CELLS.match(cell.name))
    if empty:
        fail(f"{path}: {len(empty)} cells without layout ({', '.join(empty[:5])})")
    block = layout.cell(BLOCK)
    if block is None or block.is_empty():
        fail(f"{path}: no layout of {BLOCK}")
        return layout
    if outline:
        width, height = block.dbbox().width(), block.dbbox().height()
        if abs(width - outline[0]) > 0.001 or abs(height - outline[1]) > 0.001:
            fail(f"{path}: {BLOCK} is {width:g} x {height:g} um, and its LEF {outline[0]:g} x {outline[1]:g}")

    # Placements against the netlists
    for parent, (counts, _) in netlists.items():
        if layout.cell(parent) is None:
            continue
        for master, count in counts.items():
            if master != BLOCK and not MACROS.match(master):
                continue
            found = placements(layout, parent, master)
            if found != count:
                fail(f"{path}: {master} placed {found} times in {parent}, and its netlist has {count}")
            else:
                print(f"PASS {path}: {master} placed {found} times in {parent}")
    return layout


def same_block(assembled, block, path):
    """The partition's cell in the assembled stream equals the partition's own stream."""
    diff = db.LayoutDiff()
    differences = []
    spare_layers = []
    for event in ("on_cell_in_a_only", "on_cell_in_b_only", "on_bbox_differs", "on_instance_in_a_only",
                  "on_instance_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only",
                  "on_box_in_b_only", "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only",
                  "on_text_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only"):
        setattr(diff, event, (lambda name: lambda *args: differences.append(name))(event))
    diff.on_layer_in_a_only = lambda layer: spare_layers.append((assembled, layer))
    diff.on_layer_in_b_only = lambda layer: spare_layers.append((block, layer))
    diff.compare(assembled.cell(BLOCK), block.cell(BLOCK), db.LayoutDiff.SmartCellMapping)
    # The top uses layers that the partition does not, which the comparison reports, and they must
    # be empty inside the partition's cell.
    for layout, layer in spare_layers:
        index = layout.find_layer(layer)
        if index is not None and not layout.cell(BLOCK).bbox(index).empty():
            differences.append(f"layer {layer}")
    if differences:
        fail(f"{path}: {BLOCK} differs from gds/{BLOCK}.gds ({len(differences)} differences, first {differences[0]})")
    else:
        print(f"PASS {path}: {BLOCK} equals gds/{BLOCK}.gds")


def check_manifest():
    path = "manifest.json"
    if not os.path.isfile(path):
        fail("manifest.json is missing")
        return
    manifest = json.load(open(path))
    listed = {entry["path"]: entry for entry in manifest.get("files", [])}
    present = set()
    for root, _, names in os.walk("."):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name)))
    present.discard("manifest.json")
    for name in sorted(present - set(listed)):
        fail(f"{name} is not in the manifest")
    for name in sorted(set(listed) - present):
        fail(f"manifest lists {name}, which is not in the folder")
    for name in sorted(present & set(listed)):
        entry = listed[name]
        full = name
        digest = hashlib.sha256()
        with open(full, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                digest.update(chunk)
        if entry.get("size") != os.path.getsize(full) or entry.get("sha256") != digest.hexdigest():
            fail(f"manifest: size or sha256 of {name} differs from the file")
        if not entry.get("run") or not entry.get("commit"):
            fail(f"manifest: {name} has no run folder or commit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    folder = parser.parse_args().folder.rstrip("/")
    if not os.path.isdir(folder):
        print(f"HANDOFF FAIL {folder} is not a folder")
        sys.exit(1)
    os.chdir(folder)

    # Presence
    files = expected_files()
    present = []
    for name in files:
        path = name
        if not os.path.isfile(path):
            fail(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{name} is empty")
        else:
            present.append(name)

    def have(name):
        return name in present

    # Abstract and timing models
    outline = check_lef(f"lef/{BLOCK}.lef") if have(f"lef/{BLOCK}.lef") else None
    for corner in CORNERS:
        if have(f"lib/{BLOCK}_{LIBERTY[corner]}.lib"):
            check_liberty(f"lib/{BLOCK}_{LIBERTY[corner]}.lib", corner)

    # Netlists
    netlists = {}
    for design in (TOP, BLOCK):
        if have(f"netlist/{design}.v") and have(f"netlist/{design}_physical.v"):
            netlists[design] = check_netlists(design)
    if TOP in netlists:
        slots = sorted(netlists[TOP][1].get(BLOCK, []))
        if slots != PARTITIONS:
            fail(f"netlist/{TOP}.v: {BLOCK} instances {slots}, not {PARTITIONS}")

    # Parasitics and constraints
    for design in (TOP, BLOCK):
        for corner in CORNERS:
            if have(f"spef/{design}_{corner}.spef"):
                check_spef(f"spef/{design}_{corner}.spef", design)
            for mode in MODES:
                if have(f"sdc/{design}_{mode}_{corner}.sdc"):
                    check_sdc(f"sdc/{design}_{mode}_{corner}.sdc", True)
    for version in BUDGETS:
        for corner in CORNERS:
            if have(f"sdc/{BLOCK}_budget_{version}_{corner}.sdc"):
                check_sdc(f"sdc/{BLOCK}_budget_{version}_{corner}.sdc", False)

    # Layouts
    # Macro and partition counts come from the netlists, so a layout is judged only beside them.
    if len(netlists) < 2:
        fail("layouts not judged without both logical netlists")
    else:
        block = None
        if have(f"gds/{BLOCK}.gds"):
            block = check_layout(f"gds/{BLOCK}.gds", BLOCK, outline, {BLOCK: netlists[BLOCK]})
        if have(f"gds/{TOP}.gds"):
            assembled = check_layout(f"gds/{TOP}.gds", TOP, outline, netlists)
            if assembled is not None and block is not None and assembled.cell(BLOCK) is not None:
                same_block(assembled, block, f"gds/{TOP}.gds")

    check_manifest()

    if problems:
        print(f"HANDOFF FAIL {folder}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    print(f"HANDOFF PASS {folder}: {len(files)} views and the manifest")


if __name__ == "__main__":
    main()
