#!/usr/bin/env python3
"""Four-state reset simulation: no control output is unknown once reset has acted."""

import argparse
import fnmatch
import json
import os
import re
from pathlib import Path

from scan_shift_sim import fail, run, top_ports, write_models

# scan_out is left out, because once the chains are stitched it shows the last flop of its chain,
# which holds data and has no reset.
CONTROL_PATTERNS = "*_valid *_ready *_last *_sof *_eol *_end cfg_ack"

MEMORY_MODEL = """\
module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits_msb}:0] rd_out;
  input [{address_msb}:0] addr_in;
  input we_in;
  input [{bits_msb}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits_msb}:0] memory [0:{words_msb}];
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^addr_in === 1'bx || we_in === 1'bx))) begin
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end
  end
endmodule
"""


def memory_models(path, sources):
    # The kit's fakeram models drive X whenever the macro is idle and one of them is an empty stub.
    # These hold the last read, start with unknown contents and turn an unknown control into X.
    names = set()
    for source in sources:
        names.update(re.findall(r"^\s*(fakeram\w*)\s+\\?\S+\s*\(", Path(source).read_text(), re.MULTILINE))
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    with open(path, "w") as handle:
        for name in sorted(names):
            lef = lef_dir / f"{name}.lef"
            if not lef.is_file():
                fail(f"no LEF for {name} in {lef_dir}")
            text = lef.read_text()
            bits = len(re.findall(r"^\s*PIN rd_out\[", text, re.MULTILINE))
            address = len(re.findall(r"^\s*PIN addr_in\[", text, re.MULTILINE))
            if bits == 0 or address == 0:
                fail(f"{lef} has no rd_out or addr_in pins")
            handle.write(MEMORY_MODEL.format(name=name, bits_msb=bits - 1, address_msb=address - 1,
                                             words_msb=2 ** address - 1))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[],
                        help="synthesized netlist to simulate in place of the RTL (repeat for blocks)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset")
    parser.add_argument("--active", choices=["low", "high"])
    parser.add_argument("--low-cycles", type=int, default=8, help="cycles with reset asserted")
    parser.add_argument("--after-cycles", type=int, default=64)
    parser.add_argument("--control", default=CONTROL_PATTERNS, help="output name patterns that must be known")
    parser.add_argument("--hold", default="scan_en=0 test_mode=0", help="inputs held at other than 0")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text()) if Path(args.design).is_file() else {}
    top = args.top or design.get("top") or "idf_top"
    reset = design.get("reset") or {}
    reset_port = args.reset or reset.get("port") or "rst_n"
    active = args.active or reset.get("active") or "low"

    # Sources
    compile_flags = ["-g2012", "-gno-assertions"]
    models = write_models(work / "models", "0.02")
    if args.netlist:
        sources = args.netlist
    else:
        sources = design.get("files") or sorted(str(path) for path in Path("rtl").glob("*.sv"))
        sources.sort(key=lambda name: not name.endswith("_pkg.sv"))
        compile_flags += [f"-I{folder}" for folder in design.get("inc") or []]
        defines = design.get("defines") or {}
        if isinstance(defines, dict):
            compile_flags += [f"-D{key}={value}" for key, value in defines.items()]
        else:
            compile_flags += [f"-D{value}" for value in defines]
    for source in sources:
        if not Path(source).is_file():
            fail(f"{source} does not exist")
    memories = memory_models(work / "memories.v", sources)
    ports = top_ports(sources, top)

    # Testbench
    packages = []
    if not args.netlist:
        for source in sources:
            packages += re.findall(r"^\s*package\s+(\w+)\s*;", Path(source).read_text(), re.MULTILINE)
    held = dict(item.split("=") for item in args.hold.split())
    released = 1 if active == "low" else 0
    patterns = args.control.split()
    names = [name for _, _, name in ports]
    for name in (args.clock, reset_port):
        if name not in names:
            fail(f"{top} has no port {name}")
    controls = [name for direction, _, name in ports
                if direction == "output" and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not controls:
        fail(f"no output of {top} matches {args.control}")

    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    lines += [f"  import {package}::*;" for package in packages]
    for direction, bits, name in ports:
        lines.append(f"  logic {bits} {name};" if bits else f"  logic {name};")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines += ["  integer cycle;", "  integer unknown = 0;", "  initial begin"]
    for direction, bits, name in ports:
        if direction == "input" and name not in (args.clock, reset_port):
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += [
        f"    {args.clock} = 0;",
        f"    {reset_port} = {1 - released};",
        f"    for (cycle = 0; cycle < {args.low_cycles + args.after_cycles}; cycle = cycle + 1) begin",
        f"      if (cycle == {args.low_cycles}) {reset_port} = {released};",
        "      #4;",
        f"      if (cycle >= {args.low_cycles}) begin",
    ]
    for name in controls:
        lines += [
            f"        if (^{name} === 1'bx) begin",
            "          unknown = unknown + 1;",
            f'          if (unknown <= 20) $display("UNKNOWN cycle %0d {name} %b", cycle - {args.low_cycles}, {name});',
            "        end",
        ]
    lines += [
        "      end",
        f"      #1 {args.clock} = 1;",
        f"      #5 {args.clock} = 0;",
        "    end",
        '    $display("XCHECK_DONE unknown %0d", unknown);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "reset_xcheck_tb.sv").write_text("\n".join(lines) + "\n")

    # Build
    # Icarus covers only part of SystemVerilog, so what it refuses is listed and the check fails.
    command = ["iverilog"] + compile_flags + ["-o", str(work / "reset_xcheck.vvp"), "-s", "reset_xcheck_tb"]
    command += [str(path) for path in sources + models]
    command += [str(work / "memories.v"), str(work / "reset_xcheck_tb.sv")]

    def refused(lines):
        lines = [line for line in lines if "sorry:" in line or "error" in line.lower()]
        lines = [line for line in dict.fromkeys(lines) if "ifnone with an edge-sensitive path" not in line]
        return ["Icarus cannot build the design:"] + [f"  {line}" for line in lines[:40]]

    run(command, work / "compile.log", args.timeout, shown=refused)

    # Run
    run(["vvp", "-n", str(work / "reset_xcheck.vvp")], work / "sim.log", args.timeout)
    text = (work / "sim.log").read_text()
    done = re.search(r"^XCHECK_DONE unknown (\d+)", text, re.MULTILINE)
    if not done:
        fail("the simulation did not finish")
    for line in re.findall(r"^UNKNOWN .*", text, re.MULTILINE):
        print(line)
    source_kind = "netlist" if args.netlist else "RTL"
    print(f"reset_xcheck: {top} {source_kind}, {len(controls)} control outputs, reset {reset_port} active {active} "
          f"for {args.low_cycles} cycles, {args.after_cycles} cycles checked, memories {' '.join(memories) or 'none'}")
    if int(done.group(1)):
        fail(f"{done.group(1)} unknown control output samples after reset")
    print("reset_xcheck: PASS")


if __name__ == "__main__":
    main()
