#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck/reset_xcheck_tb.sv"
WRAPPER = "petrolia_dfs_buses"
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
ESCAPED_BIT = re.compile(r"^\\(\w+)\[(\d+)\]$")


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def top_module_text(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^\s*module\s+{top}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {top}")
    end = text.find("endmodule", start.start())
    return text[start.start():end]


def write_wrapper(netlist, top, path):
    # Group the netlist's ports into buses, whether the writer kept them or split them into bits
    ports = {}
    for match in PORT_DECLARATION.finditer(top_module_text(netlist, top)):
        direction, vector, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            bit = ESCAPED_BIT.match(name)
            if bit:
                base, index = bit.group(1), int(bit.group(2))
                entry = ports.setdefault(base, {"direction": direction, "bits": set(), "vector": False})
                entry["bits"].add(index)
            elif vector:
                high, low = int(msb), int(lsb)
                ports[name] = {"direction": direction, "bits": set(range(min(high, low), max(high, low) + 1)),
                               "vector": True}
            else:
                ports[name] = {"direction": direction, "bits": set(), "vector": False}
    if not ports:
        fail(f"no ports found on {top} in {netlist}")

    declarations = []
    connections = []
    for name, entry in ports.items():
        width = max(entry["bits"]) + 1 if entry["bits"] else 1
        packed = f"[{width - 1}:0] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} wire {packed}{name}")
        if entry["vector"] or not entry["bits"]:
            connections.append(f"    .{name}({name})")
        else:
            connections.extend(f"    .\\{name}[{index}] ({name}[{index}])" for index in sorted(entry["bits"]))
    path.write_text(f"module {WRAPPER} (\n" + ",\n".join(declarations) + "\n);\n\n"
                    f"  {top} netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"xcheck: {len(ports)} ports of {top} wrapped as buses")


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state check that no output is unknown after reset")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist to check in place of the RTL")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="directory that holds the RTL files")
    parser.add_argument("--out", type=Path, help="work directory")
    parser.add_argument("--cycles", type=int, default=400, help="clk_dfs cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit in seconds")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    memory_models = sorted((ROOT / "tb/models").glob("*.v"))

    # Collect sources
    defines = []
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"netlist {args.netlist} not found")
        label = args.netlist.stem
        out = (args.out or ROOT / "build/xcheck" / label).resolve()
        out.mkdir(parents=True, exist_ok=True)
        wrapper = out / f"{WRAPPER}.v"
        write_wrapper(args.netlist, top, wrapper)
        design_files = [args.netlist, wrapper]
        defines.append(f"-DDUT={WRAPPER}")
    else:
        label = "rtl"
        out = (args.out or ROOT / "build/xcheck" / label).resolve()
        out.mkdir(parents=True, exist_ok=True)
        design_files = [args.rtl / Path(name).name for name in design["files"]]
    sources = [BENCH] + design_files + memory_models + cell_models
    missing = [str(path) for path in sources if not path.is_file()]
    if not memory_models:
        missing.append("tb/models/*.v")
    if missing:
        fail("missing sources: " + ", ".join(missing))

    # Compile
    # Sequential kit primitives get one unit of delay, so that zero-delay clock buffers
    # and gates never race the flops that they clock.
    image = out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(image),
               "-DFUNCTIONAL", "-DUNIT_DELAY=#1", *defines, *map(str, sources)]
    print(f"xcheck: compiling {label} ({len(design_files)} design files) with Icarus")
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    log = out / "compile.log"
    log.write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"compilation failed, see {log}")
    print(f"xcheck: compiled in {time.time() - start:.1f} s")

    # Simulate and keep the bench's verdict
    # A timer stops the simulator, since a zero-delay loop in a netlist hangs it without output.
    start = time.time()
    verdict = None
    with open(out / "simulation.log", "w") as simulation_log:
        process = subprocess.Popen(["vvp", "-n", str(image), f"+cycles={args.cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            simulation_log.write(line)
            if line.startswith("xcheck:"):
                print(line, end="", flush=True)
                if re.match(r"xcheck: (PASS|FAIL)", line):
                    verdict = line.split()[1].rstrip(",")
        process.wait()
        timer.cancel()
    elapsed = time.time() - start
    if elapsed >= args.timeout:
        fail(f"simulation passed its limit of {args.timeout} s")
    print(f"xcheck: simulated in {elapsed:.1f} s")

    if process.returncode != 0 or verdict is None:
        fail(f"simulation ended without a verdict (exit {process.returncode}), see {out / 'simulation.log'}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
