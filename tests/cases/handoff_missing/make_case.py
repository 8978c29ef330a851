#!/usr/bin/env python3
"""A small hand-off folder for scripts/check_handoff.py, complete or with three views spoiled."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

CORNERS = {"SS": "ss", "TT": "tt", "FF": "ff"}
WIDTH, HEIGHT = 10.0, 5.0


def write(folder, name, text):
    path = os.path.join(folder, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def netlist(design, cells, physical):
    lines = [f"module {design} (clk);", "  input clk;"]
    for master, name in cells:
        lines.append(f" {master} {name} (.clk(clk));")
    if physical:
        lines.append(" TAPCELL_ASAP7_75t_R TAP_0 (.VDD(VDD), .VSS(VSS));")
        lines.append(" FILLER_ASAP7_75t_R FILLER_0_0 (.VDD(VDD), .VSS(VSS));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "{design}"\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n\n'
            "*D_NET clk 0.001\n*CONN\n*P clk I\n*CAP\n1 clk 0.001\n*END\n")


def sdc(title, clocked):
    clock = "create_clock -name clk -period 926 [get_ports clk]\n" if clocked else ""
    return f"# {title}\n{clock}set_input_delay -clock clk -max 460 [get_ports {{cand_data[*]}}]\n"


def layouts(folder, placed):
    layout = db.Layout()
    layout.dbu = 0.00025
    metal = layout.layer(db.LayerInfo(19, 0))
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(metal).insert(db.DBox(0, 0, 0.27, 0.054))
    tile = layout.create_cell("fakeram_256x64")

    block = layout.create_cell("idf_core")
    block.shapes(metal).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    block.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(1, 1))))
    for slot in range(4):
        block.insert(db.DCellInstArray(tile.cell_index(), db.DTrans(db.DVector(1 + 2 * slot, 3))))
    layout.write(os.path.join(folder, "gds/idf_core.gds"))

    bank = layout.create_cell("fakeram7_256x256")
    top = layout.create_cell("idf_top")
    for slot in range(placed):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(12 * slot, 0))))
    for index in range(8):
        top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DVector(4 * index, 10))))
    for index in range(4):
        top.insert(db.DCellInstArray(tile.cell_index(), db.DTrans(db.DVector(4 * index, 14))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(0, 18))))
    layout.write(os.path.join(folder, "gds/idf_top.gds"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--spoil", action="store_true",
                        help="leave out the fast Liberty, empty the top's typical SPEF and place three partitions")
    args = parser.parse_args()
    folder = args.folder
    os.makedirs(os.path.join(folder, "gds"), exist_ok=True)

    # Abstract and timing models
    write(folder, "lef/idf_core.lef",
          f"MACRO idf_core\n  CLASS BLOCK ;\n  SIZE {WIDTH} BY {HEIGHT} ;\n  PIN clk\n    DIRECTION INPUT ;\n"
          "  END clk\nEND idf_core\n")
    for corner, suffix in CORNERS.items():
        if args.spoil and corner == "FF":
            continue
        write(folder, f"lib/idf_core_{suffix}.lib",
              f"library (idf_core_{suffix}) {{\n  cell (idf_core) {{\n    pin (clk) {{ direction : input; }}\n"
              "    pin (cand_ready) {\n      direction : output;\n      timing () { related_pin : \"clk\"; }\n"
              "    }\n  }\n}\n")

    # Netlists
    top_cells = [("idf_core", f"u_core{slot}") for slot in range(4)]
    top_cells += [("fakeram7_256x256", f"u_bank{index}") for index in range(8)]
    top_cells += [("fakeram_256x64", f"u_line{index}") for index in range(4)]
    top_cells += [("INVx1_ASAP7_75t_R", "u_inverter")]
    block_cells = [("fakeram_256x64", f"u_tile{index}") for index in range(4)] + [("INVx1_ASAP7_75t_R", "u_inverter")]
    for design, cells in (("idf_top", top_cells), ("idf_core", block_cells)):
        write(folder, f"netlist/{design}.v", netlist(design, cells, False))
        write(folder, f"netlist/{design}_physical.v", netlist(design, cells, True))

    # Parasitics and constraints
    for design in ("idf_top", "idf_core"):
        for corner in CORNERS:
            empty = args.spoil and design == "idf_top" and corner == "TT"
            write(folder, f"spef/{design}_{corner}.spef", "" if empty else spef(design))
            for mode in ("func", "shift"):
                write(folder, f"sdc/{design}_{mode}_{corner}.sdc", sdc(f"{design}, {mode}", True))
    for version in ("v1", "v2"):
        for corner in CORNERS:
            write(folder, f"sdc/idf_core_budget_{version}_{corner}.sdc", sdc(f"budget {version}", False))

    layouts(folder, 3 if args.spoil else 4)

    # Manifest, by the hand-off's own writer
    sources = os.path.join(folder, "..", os.path.basename(folder) + ".sources")
    with open(sources, "w") as handle:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                handle.write(f"{os.path.relpath(os.path.join(root, name), folder)}\ttests/cases/handoff_missing\tcase\n")
    writer = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "handoff_manifest.py")
    subprocess.run([sys.executable, writer, folder, "--sources", sources, "--commit", "case"], check=True)


if __name__ == "__main__":
    main()
