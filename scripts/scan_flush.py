#!/usr/bin/env python3
# Scan chain flush

import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/petrolia_dfs"
HALF_PERIOD_NS = 25
WALKING = "0" * 16 + "1" + "0" * 16 + "1" * 16 + "0" + "1" * 16
MARGIN_CYCLES = 64
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def write_netlist(odb, out):
    if not odb.is_file():
        fail(f"database {odb} not found")
    netlist = out / "petrolia_dfs.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    print(f"scan: writing the netlist of {odb.name}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    (out / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist, see {out / 'write_netlist.log'}")
    return netlist


class Netlist:
    def __init__(self, path, top):
        text = path.read_text()
        start = re.search(rf"^\s*module\s+{top}\s*\(", text, re.M)
        if not start:
            fail(f"{path} has no module {top}")
        header_end = text.find(";", start.start())
        body = text[header_end + 1:text.find("endmodule", start.start())]

        # Ports, bit by bit
        self.ports = {}
        self.buses = {}
        for match in PORT_DECLARATION.finditer(body):
            direction, vector, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if vector:
                    self.buses[name] = direction
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction

        # Instances and the pins on every net
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

        # Assignments join two nets
        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(plain(source), []).append(plain(target))

    def scan_successors(self, net, inverted, depth=0):
        # Follow buffers and inverters to the next scan input or output port
        found = []
        if self.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for alias in self.aliases.get(net, []):
            found.extend(self.scan_successors(alias, inverted, depth + 1))
        for instance, pin in self.loads.get(net, []):
            cell = self.cells[instance]
            if pin == "SCD":
                found.append(("flop", instance, inverted))
            elif pin == "A" and depth < 32 and BUFFER.search(cell) and "X" in self.pins[instance]:
                found.extend(self.scan_successors(self.pins[instance]["X"], inverted, depth + 1))
            elif pin == "A" and depth < 32 and INVERTER.search(cell) and "Y" in self.pins[instance]:
                found.extend(self.scan_successors(self.pins[instance]["Y"], not inverted, depth + 1))
        return found

    def trace(self, scan_in, limit):
        # Walk a chain from its input port, and return its flops, output port and polarity
        flops = []
        net = scan_in
        inverted = False
        while len(flops) <= limit:
            successors = self.scan_successors(net, inverted)
            if len(successors) != 1:
                return flops, None, inverted, f"{len(successors)} scan paths leave net {net}"
            kind, target, inverted = successors[0]
            if kind == "port":
                return flops, target, inverted, None
            flops.append(target)
            pins = self.pins[target]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                return flops, None, inverted, f"flop {target} drives no net"
        return flops, None, inverted, f"more than {limit} flops, the chain may loop"


def check_structure(netlist, chains):
    # Trace every chain from its ports and compare it with the chain file
    good = True
    for chain in chains:
        number = chain["chain"]
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in netlist.ports:
                print(f"scan: chain {number}: port {port} is not in the netlist")
                good = False
        missing = [flop for flop in chain["flops"] if flop not in netlist.cells]
        if missing:
            print(f"scan: chain {number}: {len(missing)} flops are not in the netlist, first {missing[0]}")
            good = False
            continue
        flops, port, inverted, problem = netlist.trace(chain["scan_in"], 2 * len(chain["flops"]) + 16)
        chain["inverted"] = inverted
        if problem:
            print(f"scan: chain {number}: trace stops after {len(flops)} flops, {problem}")
            good = False
            continue
        if port != chain["scan_out"]:
            print(f"scan: chain {number}: traced to {port}, the chain file gives {chain['scan_out']}")
            good = False
        if flops != chain["flops"]:
            first = next((index for index, (traced, listed) in enumerate(zip(flops, chain["flops"]))
                          if traced != listed), min(len(flops), len(chain["flops"])))
            print(f"scan: chain {number}: traced order differs from the chain file at position {first} "
                  f"({len(flops)} flops traced, {len(chain['flops'])} listed)")
            good = False
            continue
        polarity = "inverting" if inverted else "non-inverting"
        print(f"scan: chain {number}: {len(flops)} flops traced in the listed order, {polarity}")
    return good


def write_bench(netlist, top, out, cycles, width):
    # Tie every functional input, hold both resets inactive and run both clocks from one source
    ties = {"clk_dfs": "clock", "clk_reg": "clock", "rst_dfs_n": "1'b1", "rst_reg_n": "1'b1",
            "scan_en": "1'b1", "scan_mode": "1'b1"}
    connections = []

    # Connect whole buses where the netlist keeps them
    for port, direction in netlist.buses.items():
        if port in ("scan_in", "scan_out"):
            actual = port
        elif direction == "input":
            actual = "'0"
        else:
            actual = ""
        connections.append(f"    .{port}({actual})")

    for port, direction in netlist.ports.items():
        bit = re.match(r"(\w+)\[(\d+)\]$", port)
        if bit and bit.group(1) in netlist.buses:
            continue
        formal = f"\\{port} " if bit else port
        if port in ties:
            actual = ties[port]
        elif bit and bit.group(1) == "scan_in":
            actual = f"scan_in[{bit.group(2)}]"
        elif bit and bit.group(1) == "scan_out":
            actual = f"scan_out[{bit.group(2)}]"
        elif direction == "input":
            actual = "1'b0"
        else:
            actual = ""
        connections.append(f"    .{formal}({actual})")
    port_list = ",\n".join(connections)
    bench = out / "scan_flush_tb.v"
    bench.write_text(f"""`timescale 1ns/1ps

module scan_flush_tb;

  reg clock = 1'b1;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer file;

  always #{HALF_PERIOD_NS} clock = ~clock;

  {top} dut (
{port_list}
  );

  // Sample each output before the rising edge, then drive the next input bit
  initial begin
    $readmemb("stimulus.txt", stimulus);
    file = $fopen("observed.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(file, "%b", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0) begin
        $display("scan: shift cycle %0d of {cycles}", cycle);
        $fflush;
      end
    end
    $fclose(file);
    $display("scan: shifting done");
    $finish;
  end

endmodule
""")
    return bench


def first_difference(observed, expected):
    return next((index for index, (seen, wanted) in enumerate(zip(observed, expected)) if seen != wanted), None)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--odb", type=Path, default=RESULTS / "5_place.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", type=Path, help="netlist to use in place of one written from --odb")
    parser.add_argument("--chains", type=Path, default=RESULTS / "scan_chains.json", help="chain file of the flow")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_flush", help="work directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    top = json.loads((ROOT / "design.json").read_text())["top"]

    # Read the chain file
    if not args.chains.is_file():
        fail(f"chain file {args.chains} not found")
    try:
        chains = json.loads(args.chains.read_text())["chains"]
        for chain in chains:
            if chain["length"] != len(chain["flops"]):
                fail(f"chain {chain['chain']} gives length {chain['length']} for {len(chain['flops'])} flops")
            for port in ("scan_in", "scan_out"):
                if not re.fullmatch(r"\w+\[\d+\]", chain[port]):
                    fail(f"chain {chain['chain']} has no usable {port}")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"chain file {args.chains} is unreadable ({error})")
    if not chains:
        fail(f"chain file {args.chains} lists no chains")
    longest = max(chain["length"] for chain in chains)
    print(f"scan: {len(chains)} chains in {args.chains.name}, longest {longest} flops")

    # Get the netlist
    netlist_path = args.netlist.resolve() if args.netlist else write_netlist(args.odb.resolve(), out)
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} not found")
    start = time.time()
    netlist = Netlist(netlist_path, top)
    print(f"scan: read {len(netlist.cells)} instances from {netlist_path.name} in {time.time() - start:.1f} s")

    # Check that every scan input of the netlist has a chain, and trace each chain of the netlist needs a chain in the chain file
    width = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if width == 0:
        fail(f"netlist {netlist_path.name} has no scan_in port")
    listed = {chain["scan_in"] for chain in chains}
    unlisted = [f"scan_in[{bit}]" for bit in range(width) if f"scan_in[{bit}]" not in listed]
    good = check_structure(netlist, chains)
    for port in unlisted:
        print(f"scan: {port} has no chain in the chain file")
        good = False
    present = [chain for chain in chains if chain["scan_in"] in netlist.ports and chain["scan_out"] in netlist.ports]

    # Build the stimulus, a walking pattern followed by random bits, different on every chain
    cycles = 2 * longest + MARGIN_CYCLES
    streams = {}
    for chain in chains:
        generator = random.Random(args.seed * 1000 + chain["chain"])
        random_bits = "".join(generator.choice("01") for _ in range(cycles - len(WALKING)))
        streams[chain["chain"]] = WALKING + random_bits
    lines = []
    for cycle in range(cycles):
        word = ["0"] * width
        for chain in present:
            bit = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
            word[width - 1 - bit] = streams[chain["chain"]][cycle]
        lines.append("".join(word))
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    bench = write_bench(netlist, top, out, cycles, width)

    # Compile
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [bench, netlist_path, *sorted((ROOT / "tb/models").glob("*.v")),
               kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing sources: " + ", ".join(missing))
    image = out / "scan_flush.vvp"
    # Flops get one unit of delay, so that no zero-delay clock buffer or gate races them.
    command = ["iverilog", "-g2005", "-s", "scan_flush_tb", "-o", str(image),
               "-DFUNCTIONAL", "-DUNIT_DELAY=#1", *map(str, sources)]
    print("scan: compiling with Icarus")
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"compilation failed, see {out / 'compile.log'}")
    print(f"scan: compiled in {time.time() - start:.1f} s")

    # Shift
    print(f"scan: shifting {cycles} cycles at {2 * HALF_PERIOD_NS} ns")
    observed_file = out / "observed.txt"
    observed_file.unlink(missing_ok=True)
    # A timer stops the simulator, since a zero-delay loop in a netlist hangs it without output.
    start = time.time()
    with open(out / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=out)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    elapsed = time.time() - start
    if elapsed >= args.timeout:
        fail(f"simulation passed its limit of {args.timeout} s")
    print(f"scan: simulated in {elapsed:.1f} s")
    observed = observed_file.read_text().split() if observed_file.is_file() else []
    if process.returncode != 0 or len(observed) != cycles:
        fail(f"simulation gave {len(observed)} of {cycles} cycles, see {out / 'simulation.log'}")

    # Compare each output with its input, delayed by the chain length
    for chain in present:
        number = chain["chain"]
        length = chain["length"]
        bit = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        seen = "".join(word[width - 1 - bit] for word in observed)
        sent = streams[number]
        if chain.get("inverted"):
            sent = sent.translate(str.maketrans("01", "10"))
        compared = cycles - length
        difference = first_difference(seen[length:], sent[:compared])
        if difference is None:
            print(f"scan: chain {number}: {compared} bits back after exactly {length} cycles")
            continue
        good = False
        delays = [delay for delay in range(cycles - len(WALKING))
                  if seen[delay:] == sent[:cycles - delay]]
        measured = f"a delay of {delays[0]} cycles" if delays else "no delay"
        print(f"scan: chain {number}: bit {difference} of {compared} differs after {length} cycles "
              f"(seen {seen[length + difference]}, sent {sent[difference]}), the output matches {measured}")

    if not good:
        fail("scan chains differ from the chain file")
    print(f"scan: PASS, {len(chains)} chains of {sum(chain['length'] for chain in chains)} flops flushed")


if __name__ == "__main__":
    main()
