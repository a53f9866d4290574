#!/usr/bin/env python3
"""Clock tree and hold figures of both revisions against release 1.0.1"""

import argparse
import json
import re
import sys
from pathlib import Path

# Release 1.0.1 (run release-2, commit 5ebf167)
REFERENCE = {
    "base": {"clkbuf": 3206, "dlygate": 1939, "clock_power_mw": 17.0731, "power_mw": 114.6647,
             "skew_ns": 2.779, "mean_ns": 4.2689},
    "eco": {"clkbuf": 3204, "dlygate": 1927, "clock_power_mw": 17.7633, "power_mw": 117.9042,
            "mean_ns": 4.2684, "setup_func_ns": 0.0305, "setup_shift_ns": 0.0970},
}
SLOW = "ss_100C_1v60"


def fail(message):
    print(f"clock goals: {message}")
    sys.exit(1)


def cell_counts(netlist):
    if not netlist.exists():
        fail(f"{netlist} not found")
    text = netlist.read_text()
    return {
        "clkbuf": len(re.findall(r"^\s*sky130_fd_sc_hd__clkbuf_\d+\s", text, re.M)),
        "dlygate": len(re.findall(r"^\s*sky130_fd_sc_hd__dlygate\w*\s", text, re.M)),
        "clkdlybuf": len(re.findall(r"^\s*sky130_fd_sc_hd__clkdlybuf\w*\s", text, re.M)),
    }


def figures(report):
    if not report.exists():
        fail(f"{report} not found")
    found = json.loads(report.read_text()).get("figures")
    if not found:
        fail(f"{report} has no figures")
    return found


def figure(found, key, source):
    if key not in found:
        fail(f"{source} has no figure {key}")
    return float(found[key])


def clock_table(path):
    """Rows of the flow's clock table, keyed by the column names of its header"""
    if not path.exists():
        fail(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    columns = lines[0].split("\t")
    missing = {"corner", "parasitics", "figure", "object", "value"} - set(columns)
    if missing:
        fail(f"{path}: header has no column {', '.join(sorted(missing))}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields under a header of {len(columns)}")
        row = dict(zip(columns, fields))
        try:
            row["value"] = float(row["value"])
        except ValueError:
            fail(f"{path}:{number}: value '{row['value']}' is not a number")
        rows.append(row)
    return rows


def sram_offsets(path):
    """SRAM clock pin offsets, clk_dfs mean and clk_dfs spread (ns) by corner, from the flow's clock table"""
    offsets = {}
    means = {}
    spreads = {}
    for row in clock_table(path):
        corner = row["corner"]
        if row["parasitics"] != "extracted":
            fail(f"{path}: {corner} corner rows rest on {row['parasitics']} parasitics")
        if row["figure"] == "sram_offset_ns":
            offsets.setdefault(corner, []).append(row["value"])
        elif row["figure"] == "latency_mean_ns" and row["object"] == "clk_dfs":
            means[corner] = row["value"]
        elif row["figure"] == "skew_ns" and row["object"] == "clk_dfs":
            spreads[corner] = row["value"]
    if sorted(offsets) != ["fast", "slow", "typical"] or any(len(pins) != 14 for pins in offsets.values()):
        fail(f"{path} lacks the 14 SRAM clock pins at the three corners")
    if sorted(means) != ["fast", "slow", "typical"] or sorted(spreads) != ["fast", "slow", "typical"]:
        fail(f"{path} lacks the clk_dfs mean and spread at the three corners")
    return offsets, means, spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="base results folder")
    parser.add_argument("--eco", type=Path, required=True, help="ECO results folder")
    parser.add_argument("--base-signoff", type=Path, required=True)
    parser.add_argument("--eco-signoff", type=Path, required=True)
    parser.add_argument("--sram-plan", type=float, default=-0.3, help="planned SRAM clock offset at the slow corner, ns")
    parser.add_argument("--sram-tolerance", type=float, default=0.15)
    args = parser.parse_args()

    rows = []
    for revision, results, signoff in (("base", args.base, args.base_signoff), ("eco", args.eco, args.eco_signoff)):
        print(f"clock goals: reading {results}/final.v and {signoff}/report.json")
        counts = cell_counts(results / "final.v")
        found = figures(signoff / "report.json")
        source = signoff / "report.json"
        reference = REFERENCE[revision]
        mean = figure(found, f"clock_arrival_clk_dfs_func_{SLOW}_ns", source)
        rows.append((revision, "clk_dfs arrival mean at ss (ns)", mean, reference["mean_ns"], mean <= reference["mean_ns"] + 5e-5))
        rows.append((revision, "clkbuf cells", counts["clkbuf"], reference["clkbuf"], counts["clkbuf"] <= reference["clkbuf"] / 4))
        rows.append((revision, "clock delay cells (clkdlybuf)", counts["clkdlybuf"], 0, None))
        rows.append((revision, "hold delay cells (dlygate)", counts["dlygate"], reference["dlygate"], counts["dlygate"] <= reference["dlygate"] / 4))
        clock_power = figure(found, "clock_power_mw", source)
        power = figure(found, "power_mw", source)
        rows.append((revision, "clock network power at tt (mW)", clock_power, reference["clock_power_mw"], clock_power < reference["clock_power_mw"] - 5e-5))
        rows.append((revision, "total power at tt (mW)", power, reference["power_mw"], power < reference["power_mw"] - 5e-5))
        if revision == "eco":
            for mode in ("func", "shift"):
                slack = figure(found, f"setup_slack_{mode}_{SLOW}_ns", source)
                rows.append((revision, f"setup slack at 12.5 ns, {mode} (ns)", slack, reference[f"setup_{mode}_ns"], slack >= 0.100))

    # The planned lead is set at the slow corner and scales with the mean latency at the other corners
    offsets, means, spreads = sram_offsets(args.base / "clock_tree_8_repair.txt")
    rows.append(("base", "clk_dfs arrival spread at ss (ns)", spreads["slow"], REFERENCE["base"]["skew_ns"],
                 spreads["slow"] <= 1.0))
    for corner in ("slow", "typical", "fast"):
        plan = args.sram_plan * means[corner] / means["slow"]
        worst = max(offsets[corner], key=lambda offset: abs(offset - plan))
        rows.append(("base", f"SRAM clock pin furthest from {plan:+.3f} ns, {corner} (ns)", worst, None,
                     abs(worst - plan) <= args.sram_tolerance))

    print(f"{'revision':8}  {'figure':52}  {'value':>9}  {'1.0.1':>9}  goal")
    for revision, name, value, reference, met in rows:
        shown = f"{value:9.3f}" if isinstance(value, float) else f"{value:9d}"
        before = "" if reference is None else (f"{reference:9.3f}" if isinstance(reference, float) else f"{reference:9d}")
        verdict = "" if met is None else ("met" if met else "MISSED")
        print(f"{revision:8}  {name:52}  {shown}  {before:>9}  {verdict}")
    missed = sum(1 for row in rows if row[4] is False)
    print(f"clock goals: {missed} of {sum(1 for row in rows if row[4] is not None)} missed")


if __name__ == "__main__":
    main()
