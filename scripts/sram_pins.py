#!/usr/bin/env python3
"""SRAM pin slews, loads and timing"""

import argparse
import math
import re
import sys
import tempfile
from pathlib import Path

from handoff_sta import CORNERS, read_views, run_sta, sram_libraries

SESSION = """\
set scene [sta::cmd_scene]
set out [open {table} w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram*" *]] {{
  set direction [get_property $pin direction]
  if {{$direction ni {{input output}}}} continue
  set net [$pin net]
  set driver -
  if {{$direction eq "input"}} {{
    set value [get_property $pin slew_max]
    if {{$net ne "NULL"}} {{
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {{
        set driver [get_property [get_cells -of_objects $other] ref_name]
      }}
    }}
  }} else {{
    set value [expr {{$net eq "NULL" ? 0.0 : [$net capacitance $scene max]}}]
  }}
  puts $out [join [list $direction [get_full_name $pin] [get_property $pin is_register_clock] \\
    [sta::pin_sim_logic_value $pin] $value [get_property $pin slack_max] [get_property $pin slack_min] $driver] \\t]
}}
close $out
"""


def table_range(path):
    """Input slew and output load indices of a macro's Liberty tables"""
    text = path.read_text()
    cell = re.search(r'lu_table_template\(CELL_TABLE\)\{(.*?)\}', text, re.S)
    if not cell:
        sys.exit(f"sram_pins: {path}: no CELL_TABLE template")
    slews = [float(value) for value in re.search(r'index_1\("([^"]+)"\)', cell.group(1)).group(1).split(",")]
    loads = [float(value) for value in re.search(r'index_2\("([^"]+)"\)', cell.group(1)).group(1).split(",")]
    return min(slews), max(slews), min(loads), max(loads)


def read_pins(path):
    """Every SRAM signal pin of one session, with its slew or load, logic value, slacks and driver"""
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("input", "output") or fields[2] not in ("0", "1"):
            sys.exit(f"sram_pins: {path}:{number}: unparsed line")
        try:
            value, setup, hold = (float(field) for field in fields[4:7])
        except ValueError:
            sys.exit(f"sram_pins: {path}:{number}: unparsed number")
        # The timer gives capacitance in farads and slew and slack in the session's unit (ns)
        if fields[0] == "output":
            value *= 1e12
        pins.append({"kind": fields[0], "name": fields[1], "clock": fields[2] == "1", "logic": fields[3],
                     "value": value, "setup": setup, "hold": hold, "driver": fields[7],
                     "group": re.sub(r"\[\d+\]$", "", fields[1].rsplit("/", 1)[1])})
    if not pins:
        sys.exit(f"sram_pins: {path}: no SRAM pins")
    return pins


def worst_rows(pins, key, worst, over):
    """Per pin group: pins, worst figure and its pin, and the pins that over() flags"""
    groups = {}
    for pin in pins:
        groups.setdefault(pin["group"], []).append(pin)
    rows = []
    for group, members in sorted(groups.items()):
        chosen = worst(members, key=lambda pin: pin[key])
        rows.append((group, len(members), chosen[key], chosen["name"], sum(1 for pin in members if over(pin[key]))))
    return rows


def run_session(handoff, design, mode, corner, folder):
    table = folder / f"{mode}_{corner}.tsv"
    body = read_views(handoff, design, mode, corner) + SESSION.format(table=table)
    print(f"sram_pins: {mode} {corner}: sta in {folder}", flush=True)
    run_sta(f"sram_pins: {mode} {corner}", f"{mode}_{corner}", body, folder)
    return read_pins(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder of one revision")
    parser.add_argument("--design", default="petrolia_dfs")
    parser.add_argument("--slew-limit", type=float, default=0.15,
                        help="largest slew at a switching SRAM input at the slow corner, ns")
    parser.add_argument("--table", type=Path, help="write the table here")
    args = parser.parse_args()

    ranges = {table_range(path) for path in sram_libraries().values()}
    if len(ranges) != 1:
        sys.exit("sram_pins: the macros' tables differ")
    slew_low, slew_high, load_low, load_high = ranges.pop()
    print(f"sram_pins: tables cover input slews {slew_low}-{slew_high} ns and loads {load_low:.4f}-{load_high:.4f} pF")

    lines = ["mode\tcorner\tpin\tkind\tpins\tworst\tunit\tworst_pin\tover"]
    handoff = args.handoff.resolve()
    over_limit = []
    judged = {}
    with tempfile.TemporaryDirectory(prefix="sram_pins_") as name:
        folder = Path(name)

        # Slews and loads against the macros' tables, and timing, in functional mode at every corner
        for corner in CORNERS:
            pins = run_session(handoff, args.design, "func", corner, folder)
            if corner == "slow":
                judged["func"] = pins
            rows = []
            for kind, unit, limit in (("input", "ns", slew_high), ("output", "pF", load_high)):
                chosen = [pin for pin in pins if pin["kind"] == kind]
                for group, count, worst, where, beyond in worst_rows(chosen, "value", max, lambda value: value > limit):
                    rows.append((group, f"func\t{corner}\t{group}\t{kind}\t{count}\t{worst:.4f}\t{unit}\t{where}\t{beyond}"))
            lines += [line for group, line in sorted(rows)]

            # Time the paths into the data and control inputs and out of the outputs, where constrained
            timed = [pin for pin in pins if not pin["clock"]]
            for side in ("setup", "hold"):
                constrained = [pin for pin in timed if not math.isinf(pin[side])]
                for group, count, worst, where, negative in worst_rows(constrained, side, min, lambda slack: slack < 0):
                    lines.append(f"func\t{corner}\t{group}\t{side}\t{count}\t{worst:.4f}\tns\t{where}\t{negative}")
                for kind, direction in (("input", "into"), ("output", "out of")):
                    chosen = [pin for pin in constrained if pin["kind"] == kind]
                    if not chosen:
                        sys.exit(f"sram_pins: func {corner}: no constrained {side} path {direction} the SRAMs")
                    worst = min(chosen, key=lambda pin: pin[side])
                    print(f"sram_pins: func {corner}: worst {side} slack {direction} the SRAMs {worst[side]:.4f} ns "
                          f"at {worst['name']}, {len(chosen)} pins timed")

        # Judge the slew at every switching input, clock pins included, at the slow corner in both modes
        judged["shift"] = run_session(handoff, args.design, "shift", "slow", folder)
        for mode, pins in judged.items():
            inputs = [pin for pin in pins if pin["kind"] == "input"]
            constant = [pin for pin in inputs if pin["logic"] in ("0", "1")]
            switching = [pin for pin in inputs if pin["logic"] not in ("0", "1")]
            for kind, chosen in (("constant", constant), ("switching", switching)):
                flagged = (lambda value: value > args.slew_limit) if kind == "switching" else (lambda value: False)
                for group, count, worst, where, over in worst_rows(chosen, "value", max, flagged):
                    lines.append(f"{mode}\tslow\t{group}\t{kind}\t{count}\t{worst:.4f}\tns\t{where}\t{over}")
            print(f"sram_pins: {mode} slow: {len(constant)} constant SRAM inputs left out of the slew limit")
            for pin in sorted(constant, key=lambda pin: pin["name"]):
                print(f"sram_pins: {mode} slow: constant {pin['logic']} {pin['name']} from {pin['driver']}, "
                      f"{pin['value']:.4f} ns")
            over_limit += [(mode, pin) for pin in switching if pin["value"] > args.slew_limit]

    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)
    print(text, end="")
    for mode, pin in sorted(over_limit, key=lambda item: -item[1]["value"]):
        print(f"sram_pins: {mode} slow: {pin['name']} {pin['value']:.4f} ns over {args.slew_limit} ns")
    if over_limit:
        print(f"sram_pins: FAIL: {len(over_limit)} switching SRAM inputs over {args.slew_limit} ns at the slow corner "
              f"(func {sum(1 for mode, pin in over_limit if mode == 'func')}, "
              f"shift {sum(1 for mode, pin in over_limit if mode == 'shift')})")
        return 1
    print(f"sram_pins: PASS: every switching SRAM input within {args.slew_limit} ns at the slow corner in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
