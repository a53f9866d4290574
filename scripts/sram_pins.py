#!/usr/bin/env python3
"""SRAM pin slews and loads"""

import argparse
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
  if {{$direction eq "input"}} {{
    puts $out [join [list input [get_full_name $pin] [get_property $pin slew_max]] \\t]
  }} elseif {{$direction eq "output"}} {{
    set net [$pin net]
    set load [expr {{$net eq "NULL" ? 0.0 : [$net capacitance $scene max]}}]
    puts $out [join [list output [get_full_name $pin] $load] \\t]
  }}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder of one revision")
    parser.add_argument("--design", default="petrolia_dfs")
    parser.add_argument("--table", type=Path, help="write the table here")
    args = parser.parse_args()

    ranges = {table_range(path) for path in sram_libraries().values()}
    if len(ranges) != 1:
        sys.exit("sram_pins: the macros' tables differ")
    slew_low, slew_high, load_low, load_high = ranges.pop()
    print(f"sram_pins: tables cover input slews {slew_low}-{slew_high} ns and loads {load_low:.4f}-{load_high:.4f} pF")

    lines = ["corner\tpin\tkind\tpins\tworst\tunit\tworst_pin\tbeyond_table"]
    handoff = args.handoff.resolve()
    with tempfile.TemporaryDirectory(prefix="sram_pins_") as folder:
        for corner in CORNERS:
            table = Path(folder) / f"{corner}.tsv"
            body = read_views(handoff, args.design, "func", corner) + SESSION.format(table=table)
            print(f"sram_pins: {corner}: sta in {folder}", flush=True)
            run_sta(f"sram_pins: {corner}", corner, body, Path(folder))
            worst = {}
            for number, line in enumerate(table.read_text().splitlines(), 1):
                fields = line.split("\t")
                if len(fields) != 3:
                    sys.exit(f"sram_pins: {table}:{number}: unparsed line")
                kind, pin, value = fields[0], fields[1], float(fields[2])
                # The timer gives capacitance in farads and slew in the session's unit (ns)
                if kind == "output":
                    value *= 1e12
                # Group by the macro pin's name without its bit index
                group = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
                key = (group, kind)
                count, largest, where, beyond = worst.get(key, (0, -1.0, "", 0))
                limit = slew_high if kind == "input" else load_high
                worst[key] = (count + 1, max(largest, value), pin if value > largest else where,
                              beyond + (value > limit))
            for (group, kind), (count, largest, where, beyond) in sorted(worst.items()):
                unit = "ns" if kind == "input" else "pF"
                lines.append(f"{corner}\t{group}\t{kind}\t{count}\t{largest:.4f}\t{unit}\t{where}\t{beyond}")
    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
