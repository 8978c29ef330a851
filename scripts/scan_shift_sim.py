#!/usr/bin/env python3
"""Scan shift simulation of a stitched level through every chain, from its database or its netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

EXPORT_TCL = """\
read_db $::env(SIM_ODB)
write_verilog $::env(SIM_NETLIST)
set block [ord::get_db_block]
set handle [open $::env(SIM_PORTS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "port [$bterm getIoType] [$bterm getName]"
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "block [$master getName] [$mterm getIoType] [$mterm getName]"
  }
}
close $handle
"""


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout, env=None, cwd=None, shown=lambda lines: lines[-15:]):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=cwd)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        print("\n".join(shown(Path(log_path).read_text().splitlines())))
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


def export_netlist(odb, netlist, ports, work, timeout):
    script = work / "export.tcl"
    script.write_text(EXPORT_TCL)
    env = dict(os.environ, SIM_ODB=str(odb), SIM_NETLIST=str(netlist), SIM_PORTS=str(ports))
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
        work / f"export_{netlist.stem}.log", timeout, env)


def read_chains(path):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0]
    for column in ("chain", "length", "parity"):
        if column not in header:
            fail(f"{path} has no column {column}")
    chains = {}
    for fields in lines[1:]:
        row = dict(zip(header, fields))
        try:
            chains[int(row["chain"])] = (int(row["length"]), int(row["parity"]))
        except (KeyError, ValueError):
            fail(f"{path}: cannot read line {' '.join(fields)}")
        if "status" in row and row["status"] != "PASS":
            fail(f"{path}: chain {row['chain']} is marked {row['status']}")
    return chains


def bus_ports(entries):
    """Group bit names into buses: name -> (direction, msb, lsb) or (direction, None, None)."""
    buses = {}
    for direction, name in entries:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            _, msb, lsb = buses.get(base, (direction, bit, bit))
            buses[base] = (direction, max(msb, bit), min(lsb, bit))
        else:
            buses[name] = (direction, None, None)
    return buses


def declaration(direction, msb, lsb):
    kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
    return kind if msb is None else f"{kind} [{msb}:{lsb}]"


def write_models(models_dir, flop_delay):
    # The kit's models are RVT only. The L and SL copies differ in names alone, and the flops get a
    # small clock-to-output delay because zero-delay flops behind a clock tree race their neighbours.
    source_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in MODEL_FILES:
        source = source_dir / name
        if not source.is_file():
            fail(f"cell model {source} is missing")
        text = source.read_text()
        text = re.sub(r"\bbuf \((QN?), int_fwire_(IQN?)\);", rf"buf #({flop_delay}) (\1, int_fwire_\2);", text)
        for vt in ("R", "L", "SL"):
            path = models_dir / f"{Path(name).stem}_{vt}.v"
            path.write_text(text if vt == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            paths.append(path)
    return paths


def write_stubs(path, block_pins, defined):
    with open(path, "w") as handle:
        for master, entries in sorted(block_pins.items()):
            if master in defined:
                continue
            buses = bus_ports(entries)
            names = ", ".join(buses)
            handle.write(f"module {master} ({names});\n")
            for name, (direction, msb, lsb) in buses.items():
                handle.write(f"  {declaration(direction, msb, lsb)} {name};\n")
            handle.write("endmodule\n\n")


def lef_pins(lef_files, names):
    """Signal pins of the named LEF macros as master -> [(direction, pin)]."""
    pins = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s", text, re.MULTILINE | re.DOTALL):
            if macro not in names or macro in pins:
                continue
            entries = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.MULTILINE | re.DOTALL):
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.MULTILINE):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.MULTILINE)
                entries.append((direction.group(1) if direction else "INOUT", pin))
            pins[macro] = entries
    return pins


def instantiated(text):
    """Names of the modules that a netlist instantiates."""
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    names = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE))
    return names - keywords


def balanced(text, start):
    """Text inside the parentheses that open at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index]
    fail("unbalanced parentheses in a module header")


def top_ports(sources, top):
    """Ports of the top module as (direction, range text, name), from ANSI RTL or a netlist."""
    for source in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(source).read_text(), flags=re.DOTALL)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not match:
            continue
        position = match.end()
        while True:
            rest = text[position:]
            imported = re.match(r"\s*import\s+[^;]+;", rest)
            parameters = re.match(r"\s*#\s*\(", rest)
            if imported:
                position += imported.end()
            elif parameters:
                position += parameters.end() - 1
                position += len(balanced(text, position)) + 2
            else:
                break
        opening = text.index("(", position)
        header = balanced(text, opening)
        ports = []
        if re.search(r"\b(input|output)\b", header):
            direction = None
            for entry in header.split(","):
                found = re.match(r"\s*(input|output)?\s*(?:wire|logic|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", entry)
                if not found:
                    fail(f"cannot read the port '{entry.strip()}' of {top}")
                direction = found.group(1) or direction
                ports.append((direction, found.group(2) or "", found.group(3)))
        else:
            body = text[opening:text.index("endmodule", opening)]
            for direction, bits, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body,
                                                     re.MULTILINE):
                ports += [(direction, bits, name.strip()) for name in names.split(",")]
        if not ports:
            fail(f"cannot read the ports of {top} in {source}")
        return ports
    fail(f"no module {top} in the sources")


def port_bits(ports):
    """Ports from top_ports as (direction, bit name) pairs, as the database lists them."""
    bits = []
    for direction, bit_range, name in ports:
        kind = direction.upper()
        found = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", bit_range.strip()) if bit_range else None
        if bit_range and not found:
            fail(f"cannot read the range {bit_range} of port {name}")
        if found:
            first, last = int(found.group(1)), int(found.group(2))
            bits += [(kind, f"{name}[{bit}]") for bit in range(min(first, last), max(first, last) + 1)]
        else:
            bits.append((kind, name))
    return bits


def write_testbench(path, top, ports, chains, cycles, args):
    buses = bus_ports(ports)
    for name in (args.clock, args.scan_en, args.scan_in, args.scan_out):
        if name not in buses:
            fail(f"{top} has no port {name}")
    _, in_msb, in_lsb = buses[args.scan_in]
    fixed = {args.scan_en: 1, args.test_mode: 1, args.reset: 1}

    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clk = 0;"]
    lines.append(f"  reg [{in_msb}:{in_lsb}] scan_in = 0;")
    lines.append(f"  wire [{buses[args.scan_out][1]}:{buses[args.scan_out][2]}] scan_out;")
    lines.append(f"  reg [{in_msb}:{in_lsb}] pattern [0:{cycles - 1}];")
    connections = []
    for name, (direction, msb, lsb) in buses.items():
        if name == args.clock:
            connections.append(f"    .{name}(clk)")
        elif name == args.scan_in:
            connections.append(f"    .{name}(scan_in)")
        elif name == args.scan_out:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "INPUT":
            width = 1 if msb is None else msb - lsb + 1
            connections.append(f"    .{name}({width}'d{fixed.get(name, 0)})")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    for chain in chains:
        lines.append(f"  integer compared_{chain} = 0, mismatches_{chain} = 0, first_{chain} = -1;")
    lines += [
        "  integer edge_count;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (edge_count = 0; edge_count <= {cycles}; edge_count = edge_count + 1) begin",
        "      #4;",
    ]
    # After edge e a chain of length L shows the bit applied before edge e - L + 1.
    for chain, (length, parity) in chains.items():
        lines += [
            f"      if (edge_count >= {length}) begin",
            f"        compared_{chain} = compared_{chain} + 1;",
            f"        if (scan_out[{chain}] !== (pattern[edge_count - {length}][{chain}] ^ 1'b{parity})) begin",
            f"          mismatches_{chain} = mismatches_{chain} + 1;",
            f"          if (first_{chain} < 0) first_{chain} = edge_count;",
            "        end",
            "      end",
        ]
    lines += [
        f"      if (edge_count < {cycles}) scan_in = pattern[edge_count];",
        "      #1 clk = 1;",
        "      #5 clk = 0;",
        "    end",
    ]
    for chain, (length, parity) in chains.items():
        lines.append(f'    $display("CHAIN {chain} length {length} parity {parity} compared %0d mismatches %0d '
                     f'first %0d", compared_{chain}, mismatches_{chain}, first_{chain});')
    lines += ['    $display("SCAN_SIM_DONE");', "    $finish;", "  end", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database of the level, written out as a netlist")
    source.add_argument("--netlist", help="final netlist of the level, fill and tap cells included")
    parser.add_argument("--chains", required=True, help="chain report with chain, length and parity")
    parser.add_argument("--block-odb", action="append", default=[],
                        help="database of a hardened block whose netlist is simulated inside the level")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="final netlist of a hardened block that is simulated inside the level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of macros without a model, which get an empty stub (the kit's are searched too)")
    parser.add_argument("--top", help="top module of the netlist (default: the one that no other instantiates)")
    parser.add_argument("--work", required=True, help="folder for the netlists, testbench and logs")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observed", type=int, default=128, help="pattern bits seen at each scan output")
    parser.add_argument("--flop-delay", default="0.02", help="clock-to-output delay of the flop models in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.odb and args.block_netlist or args.netlist and args.block_odb:
        fail("give a database with block databases, or a netlist with block netlists")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    models = write_models(work / "models", args.flop_delay)
    modelled = set()
    for model in models:
        modelled.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", model.read_text(), re.MULTILINE))

    # Netlists
    netlists = []
    ports = []
    block_pins = {}
    if args.odb:
        for index, odb in enumerate([args.odb] + args.block_odb):
            if not Path(odb).is_file():
                fail(f"{odb} does not exist")
            netlist = work / f"netlist_{index}.v"
            port_file = work / f"ports_{index}.txt"
            export_netlist(Path(odb).resolve(), netlist.resolve(), port_file.resolve(), work, args.timeout)
            netlists.append(netlist)
            for line in port_file.read_text().splitlines():
                fields = line.split()
                if fields[0] == "port" and index == 0:
                    ports.append((fields[1], fields[2]))
                elif fields[0] == "block":
                    block_pins.setdefault(fields[1], []).append((fields[2], fields[3]))
    else:
        for netlist in [args.netlist] + args.block_netlist:
            if not Path(netlist).is_file():
                fail(f"{netlist} does not exist")
            netlists.append(Path(netlist))
    texts = [netlist.read_text() for netlist in netlists]
    defined = set()
    for text in texts:
        defined.update(re.findall(r"^module\s+(\S+)", text, re.MULTILINE))
    used = set().union(*(instantiated(text) for text in texts))
    candidates = sorted(set(re.findall(r"^module\s+(\S+)", texts[0], re.MULTILINE)) - used)
    top = args.top or (candidates[0] if len(candidates) == 1 else None)
    if top is None:
        fail(f"cannot tell the top module of {netlists[0]} among {candidates}, give --top")
    if args.netlist:
        ports = port_bits(top_ports([netlists[0]], top))
        missing = sorted(used - defined - modelled)
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        lefs = args.lef + [str(lef_dir / f"{name}.lef") for name in missing if (lef_dir / f"{name}.lef").is_file()]
        block_pins = lef_pins(lefs, set(missing))
        unknown = [name for name in missing if name not in block_pins]
        if unknown:
            fail(f"no model, netlist or LEF for {', '.join(unknown[:10])}")

    # Every scan output needs a chain
    scan_bits = sorted(int(m.group(1)) for _, name in ports
                       if (m := re.fullmatch(re.escape(args.scan_out) + r"\[(\d+)\]", name)))
    if not scan_bits:
        fail(f"{top} has no {args.scan_out} port")
    missing = [bit for bit in scan_bits if bit not in chains]
    if missing:
        fail(f"no length in {args.chains} for chains {missing}")

    # Pattern
    longest = max(length for length, _ in chains.values())
    cycles = longest + args.observed - 1
    generator = random.Random(args.seed)
    width = max(scan_bits) + 1
    with open(work / "pattern.mem", "w") as handle:
        for _ in range(cycles):
            handle.write(format(generator.getrandbits(width), f"0{width}b") + "\n")

    # Build and run
    write_stubs(work / "stubs.v", block_pins, defined)
    write_testbench(work / "scan_shift_tb.v", top, ports, chains, cycles, args)
    sources = [work / "scan_shift_tb.v"] + netlists + [work / "stubs.v"] + models
    run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
        + [str(path) for path in sources], work / "compile.log", args.timeout)
    run(["vvp", "-n", "scan_shift.vvp"], work / "sim.log", args.timeout, cwd=work)

    # Results
    text = (work / "sim.log").read_text()
    if "SCAN_SIM_DONE" not in text:
        fail("the simulation did not finish")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) first (-?\d+)",
                             text, re.MULTILINE):
        chain, length, parity, compared, mismatches, first = map(int, match.groups())
        results[chain] = (length, parity, compared, mismatches, first)
    failed = 0
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'compared':>8} {'mismatches':>10}  status")
    for chain in sorted(chains):
        if chain not in results:
            print(f"{chain:>5} no result")
            failed += 1
            continue
        length, parity, compared, mismatches, first = results[chain]
        good = mismatches == 0 and compared == cycles - length + 1
        failed += 0 if good else 1
        note = "PASS" if good else f"FAIL (first mismatch after edge {first})"
        print(f"{chain:>5} {length:>6} {parity:>6} {compared:>8} {mismatches:>10}  {note}")
    print(f"scan_shift_sim: {len(chains)} chains, {cycles} shift cycles, seed {args.seed}")
    if failed:
        fail(f"{failed} chains do not shift")
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
