#!/usr/bin/env python3
"""SRAM and total power of both revisions against release 1.2"""

import argparse
import json
import sys
from pathlib import Path

# Release 1.2 (run release-5, commit 1c432c8): Liberty power of each SRAM and total power, mW at tt
REFERENCE = {
    "base": {
        "macros": {
            "u_lane0.u_fit.u_window.u_macro": 2.9602,
            "u_lane1.u_fit.u_window.u_macro": 2.9630,
            "u_scorer.g_memory[0].u_memory.u_macro": 2.9556,
            "u_scorer.g_memory[1].u_memory.u_macro": 2.9556,
            "u_writer.g_memory[0].u_memory.u_macro": 4.2599,
            "u_writer.g_memory[1].u_memory.u_macro": 4.2599,
            "u_writer.g_memory[2].u_memory.u_macro": 4.2599,
        },
        "power_mw": 110.8532,
        "clock_power_mw": 13.7021,
    },
    "eco": {
        "macros": {
            "u_lane0.u_fit.u_window.u_macro": 3.0829,
            "u_lane1.u_fit.u_window.u_macro": 3.0859,
            "u_scorer.g_memory[0].u_memory.u_macro": 3.0781,
            "u_scorer.g_memory[1].u_memory.u_macro": 3.0781,
            "u_writer.g_memory[0].u_memory.u_macro": 4.4364,
            "u_writer.g_memory[1].u_memory.u_macro": 4.4364,
            "u_writer.g_memory[2].u_memory.u_macro": 4.4364,
        },
        "power_mw": 113.9394,
        "clock_power_mw": 14.2548,
    },
}
SAVING_MW = 12.0


def fail(message):
    print(f"power goals: {message}")
    sys.exit(1)


def instance_power(signoff):
    """Total power of each instance in mW, with its cell, from the sign-off's power table"""
    table = signoff / "power" / "instances.tsv"
    if not table.exists():
        fail(f"{table} not found")
    lines = table.read_text().splitlines()
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != expected:
        fail(f"{table} does not have the columns {expected}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            fail(f"{table}:{number}: {len(fields)} fields")
        try:
            power[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except ValueError:
            fail(f"{table}:{number}: total {fields[5]!r} is not a number")
    return power


def figure(signoff, key):
    report = signoff / "report.json"
    if not report.exists():
        fail(f"{report} not found")
    found = json.loads(report.read_text()).get("figures", {})
    if key not in found:
        fail(f"{report} has no figure {key}")
    value = found[key]
    return float(value["value"] if isinstance(value, dict) else value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-signoff", type=Path, required=True)
    parser.add_argument("--eco-signoff", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    for revision, signoff in (("base", args.base_signoff), ("eco", args.eco_signoff)):
        print(f"power goals: reading {signoff}/power/instances.tsv and {signoff}/report.json")
        power = instance_power(signoff)
        reference = REFERENCE[revision]

        # Liberty power of each macro
        for macro, before in reference["macros"].items():
            if macro not in power:
                fail(f"{signoff}: no power for {macro}")
            rows.append((revision, macro, power[macro][1], before, None))
        shared = [macro for macro in reference["macros"] if ".u_fit." not in macro]
        now = sum(power[macro][1] for macro in shared)
        before = sum(reference["macros"][macro] for macro in shared)
        rows.append((revision, "record and burst macros, Liberty", now, before, now <= before / 4))
        for macro in reference["macros"]:
            if ".u_fit." in macro:
                rows.append((revision, f"{macro.split('.')[0]} fit window, Liberty", power[macro][1],
                             reference["macros"][macro], power[macro][1] <= reference["macros"][macro] + 5e-5))

        # Clock gates inside the SRAM wrappers
        wrappers = tuple(macro.rsplit(".", 1)[0] + "." for macro in reference["macros"])
        gates = [mw for name, (cell, mw) in power.items() if "__sdlclkp_" in cell and name.startswith(wrappers)]
        if not gates:
            fail(f"{signoff}: no clock gate inside the SRAM wrappers")
        rows.append((revision, f"SRAM wrappers' clock gates ({len(gates)})", sum(gates), None, None))

        clock = figure(signoff, "clock_power_mw")
        rows.append((revision, "clock network", clock, reference["clock_power_mw"], None))
        total = figure(signoff, "power_mw")
        rows.append((revision, f"total, at least {SAVING_MW:.0f} mW lower", total, reference["power_mw"],
                     total <= reference["power_mw"] - SAVING_MW))

    print(f"{'revision':8}  {'power at tt (mW)':44}  {'value':>8}  {'1.2':>8}  goal")
    for revision, name, value, before, met in rows:
        shown = "" if before is None else f"{before:8.3f}"
        verdict = "" if met is None else ("met" if met else "MISSED")
        print(f"{revision:8}  {name:44}  {value:8.3f}  {shown:>8}  {verdict}")
    missed = sum(1 for row in rows if row[4] is False)
    print(f"power goals: {missed} of {sum(1 for row in rows if row[4] is not None)} missed")


if __name__ == "__main__":
    main()
