#!/usr/bin/env python3
"""SRAM macro power from the sign-off's power report"""

import argparse
import json
import pathlib
import sys
import tomllib


def fail(message):
    sys.exit(f"macro_power: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="the sign-off run's output folder")
    parser.add_argument("limits", type=pathlib.Path, help="limits file with [power.macro_mw]")
    parser.add_argument("--macros", type=int, default=7, help="SRAM instances expected")
    args = parser.parse_args()

    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")
    tables = sorted(args.out.glob("**/power/instances.tsv"))
    if not tables:
        fail(f"no power/instances.tsv under {args.out}")
    table = tables[0]
    lines = table.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != expected:
        fail(f"{table} has the columns {header}, not {expected}")

    # Liberty power of each SRAM instance, plus the figure that the limits add for each macro
    rows = []
    gates = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            fail(f"{table} line {number} has {len(fields)} fields")
        if fields[1] not in macro_mw and "__sdlclkp_" not in fields[1]:
            continue
        try:
            total_mw = float(fields[5]) * 1e3
        except ValueError:
            fail(f"{table} line {number}: total {fields[5]!r} is not a number")
        if fields[1] in macro_mw:
            rows.append((fields[0], fields[1], total_mw, macro_mw[fields[1]]))
        else:
            gates.append((fields[0], total_mw))
    if len(rows) != args.macros:
        fail(f"{len(rows)} SRAM instances in {table}, {args.macros} expected")

    print(f"macro_power: read {table}")
    print(f"{'instance':48} {'cell':36} {'Liberty mW':>10} {'added mW':>9} {'total mW':>9}")
    for instance, cell, liberty_mw, added_mw in sorted(rows):
        print(f"{instance:48} {cell:36} {liberty_mw:10.4f} {added_mw:9.3f} {liberty_mw + added_mw:9.3f}")
    total = sum(liberty_mw + added_mw for _, _, liberty_mw, added_mw in rows)
    print(f"macro_power: {len(rows)} SRAMs, {total:.3f} mW in all")

    # Clock gates inside each SRAM wrapper, which gate the macro's ports and its read registers
    print(f"{'wrapper':48} {'clock gates':>11} {'mW':>9}")
    gate_total = 0.0
    for instance, _, _, _ in sorted(rows):
        wrapper = instance.rsplit(".", 1)[0] + "."
        inside = [mw for name, mw in gates if name.startswith(wrapper)]
        if not inside:
            fail(f"no clock gate inside {wrapper[:-1]}")
        gate_total += sum(inside)
        print(f"{wrapper[:-1]:48} {len(inside):11d} {sum(inside):9.4f}")
    print(f"macro_power: the SRAM wrappers' clock gates draw {gate_total:.3f} mW")

    # Hold the sum to the run's own macro figure
    report = args.out / "report.json"
    if not report.exists():
        fail(f"no {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "macro_power_mw" not in figures:
        fail(f"{report} has no macro_power_mw figure")
    reported = float(figures["macro_power_mw"])
    if abs(reported - total) > 0.01 * max(total, reported):
        fail(f"the report gives {reported:.3f} mW for the macros, the table {total:.3f} mW")
    print(f"macro_power: PASS, the report's macro_power_mw is {reported:.3f} mW")


if __name__ == "__main__":
    main()
