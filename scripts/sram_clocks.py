#!/usr/bin/env python3
# SRAM clock gating test

import argparse
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tests/sram_clocks"
BENCH_FILES = ["sram_clocks_tb.sv", "sram_pin_check.sv", "sram_read_check.sv"]
WRAPPERS = ["dfs_sram_512x32.sv", "dfs_sram_256x32.sv", "dfs_clock_gate.sv"]
MODELS = ["sky130_sram_2kbyte_1rw1r_32x512_8.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v"]
PASS_LINE = "SRAM CLOCKS PASS"
FAIL_LINE = "SRAM CLOCKS FAIL"


def fail(message):
    print(f"sram_clocks: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Icarus test of the SRAM wrappers' gated clocks and read registers")
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl",
                        help="directory that holds the SRAM wrappers and dfs_clock_gate.sv")
    parser.add_argument("--out", type=Path, default=ROOT / "build/sram_clocks", help="work directory")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--cycles", type=int, default=8000, help="clk cycles of random traffic")
    parser.add_argument("--timeout", type=int, default=60, help="limit for each of compile and simulation, in s")
    args = parser.parse_args()

    # Find the tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    rtl_dir = args.rtl_dir.resolve()
    sources = ([BENCH_DIR / name for name in BENCH_FILES]
               + [rtl_dir / name for name in WRAPPERS]
               + [ROOT / "tb/models" / name for name in MODELS]
               + [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"])
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing sources: " + ", ".join(missing))
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Compile with the kit's functional cell models
    image = out / "sram_clocks.vvp"
    command = ["iverilog", "-g2012", "-s", "sram_clocks_tb", "-o", str(image),
               "-DFUNCTIONAL", "-DUNIT_DELAY=#1", *map(str, sources)]
    print(f"sram_clocks: compiling the wrappers in {rtl_dir} with Icarus", flush=True)
    start = time.time()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compilation passed its limit of {args.timeout} s")
    log = out / "compile.log"
    log.write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"compilation failed, see {log}")
    print(f"sram_clocks: compiled in {time.time() - start:.1f} s", flush=True)

    # Simulate and keep the bench's verdict
    print(f"sram_clocks: simulating {args.cycles} cycles with seed {args.seed}", flush=True)
    start = time.time()
    verdict = None
    with open(out / "simulation.log", "w") as simulation_log:
        process = subprocess.Popen(["vvp", "-n", str(image), f"+seed={args.seed}", f"+cycles={args.cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            simulation_log.write(line)
            print(line, end="", flush=True)
            if line.strip() in (PASS_LINE, FAIL_LINE):
                verdict = line.strip()
        process.wait()
        timer.cancel()
    elapsed = time.time() - start
    if elapsed >= args.timeout:
        fail(f"simulation passed its limit of {args.timeout} s")
    print(f"sram_clocks: simulated in {elapsed:.1f} s", flush=True)

    # Decide
    if verdict == FAIL_LINE:
        fail(f"the bench found errors, see {out / 'simulation.log'}")
    if verdict != PASS_LINE or process.returncode != 0:
        fail(f"simulation ended without a pass line (exit {process.returncode}), see {out / 'simulation.log'}")
    print("sram_clocks: PASS")


if __name__ == "__main__":
    main()
