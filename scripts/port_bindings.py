#!/usr/bin/env python3
"""Constraints that bind the port paths"""

import argparse
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sta import CORNERS, read_views, run_sta

# Port groups: the side of the path that the ports are on, and the ports
GROUPS = {
    "seg_in": ("from", "seg*"),
    "evt_out": ("to", "evt_*"),
    "reg_in": ("from", "reg_req reg_write reg_addr* reg_wdata*"),
    "reg_out": ("to", "reg_ack reg_rdata*"),
    "rst_in": ("from", "rst_*"),
    "scan_en": ("from", "scan_en"),
    "scan_in": ("from", "scan_in*"),
    "scan_out": ("to", "scan_out*"),
}

# Path ends that may bind each group's worst path; a group left out may have no path
# Functional mode holds scan_en low, and bounds the scan ports to one clk_reg period and the resets into
# clk_dfs as crossings. Shift mode has no exception on any port path.
ALLOWED = {
    "func": {
        "seg_in": {"max": {"check"}, "min": {"check"}},
        "evt_out": {"max": {"output_delay"}, "min": {"output_delay"}},
        "reg_in": {"max": {"check"}, "min": {"check"}},
        "reg_out": {"max": {"output_delay"}, "min": {"output_delay"}},
        "rst_in": {"max": {"check", "path_delay"}, "min": {"check"}},
        "scan_in": {"max": {"path_delay"}},
        "scan_out": {"max": {"path_delay"}},
    },
    "shift": {
        "seg_in": {"max": {"check"}, "min": {"check"}},
        "evt_out": {"max": {"output_delay"}, "min": {"output_delay"}},
        "reg_in": {"max": {"check"}, "min": {"check"}},
        "reg_out": {"max": {"output_delay"}, "min": {"output_delay"}},
        "rst_in": {"max": {"check"}, "min": {"check"}},
        "scan_en": {"max": {"check"}, "min": {"check"}},
        "scan_in": {"max": {"check"}, "min": {"check"}},
        "scan_out": {"max": {"output_delay"}, "min": {"output_delay"}},
    },
}

# Bounds (ns) of the path delays on port paths, counted from the clk_reg edge
BOUNDS = {"rst_in": "21.50", "scan_in": "20.00", "scan_out": "20.00"}

# Lines of a path report that name what binds it
NAMING = ("max_delay", "min_delay", "external delay", "library setup", "library hold", "clock gating",
          "library recovery", "library removal", "data required time", "slack")

SESSION = """\
proc kind {{end}} {{
  foreach name {{path_delay output_delay gated_clock check}} {{
    if {{[$end is_$name]}} {{ return $name }}
  }}
  return other
}}
set out [open {table} w]
set excerpt [open {excerpt} w]
foreach {{group side ports}} {{{groups}}} {{
  foreach delay {{max min}} {{
    set ends [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {{![llength $ends]}} {{
      puts $out [join [list group $group $delay - - - - -] \\t]
      continue
    }}
    set end [lindex $ends 0]
    set ::report_end $end
    sta::with_output_to_variable text {{ report_path_end $::report_end }}
    set bound -
    regexp {{([0-9.]+)\s+[-0-9.]+\s+(?:max|min)_delay}} $text -> bound
    puts $out [join [list group $group $delay [kind $end] $bound [sta::time_sta_ui [$end slack]] \\
      [get_full_name [[$end path] pin]] [get_full_name [[$end vertex] pin]]] \\t]
    puts $excerpt "== $group $delay"
    puts $excerpt $text
  }}
}}
foreach port [get_ports scan_out*] {{
  foreach delay {{max min}} {{
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set found [expr {{[llength $ends] ? [kind [lindex $ends 0]] : "-"}}]
    set slack [expr {{[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "-"}}]
    puts $out [join [list port [get_full_name $port] $delay $found - $slack - -] \\t]
  }}
}}
foreach {{launch capture}} {{clk_reg clk_dfs clk_dfs clk_reg}} {{
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set kinds [dict create]
  foreach end $ends {{ dict incr kinds [kind $end] }}
  dict for {{found count}} $kinds {{ puts $out [join [list crossing $launch>$capture max $found - $count - -] \\t] }}
}}
close $out
close $excerpt
"""


def session(handoff, design, mode, corner, folder):
    """One mode and corner: its rows, and the report lines that name the binding constraint"""
    table = folder / f"{mode}_{corner}.tsv"
    excerpt = folder / f"{mode}_{corner}.rpt"
    groups = " ".join(f"{name} {side} {{{ports}}}" for name, (side, ports) in GROUPS.items())
    body = read_views(handoff, design, mode, corner) + SESSION.format(table=table, excerpt=excerpt, groups=groups)
    print(f"port_bindings: {mode} {corner}: sta in {folder}", flush=True)
    run_sta(f"port_bindings: {mode} {corner}", f"{mode}_{corner}", body, folder)
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("group", "port", "crossing") or fields[2] not in ("max", "min"):
            sys.exit(f"port_bindings: {table}:{number}: unparsed line")
        rows.append(fields)
    kept = []
    for line in excerpt.read_text().splitlines():
        if line.startswith("==") or any(word in line for word in NAMING):
            kept.append(line.rstrip())
    return rows, kept


def judge(mode, corner, rows):
    """Faults of one session: a port path bound other than the plan says, a scan_out pin without a check, or a
    path between the clocks bound other than its mode says"""
    faults = []
    for kind, name, delay, found, bound, slack, start, end in rows:
        if kind == "group":
            allowed = ALLOWED[mode].get(name, {}).get(delay, {"-"})
            if found not in allowed:
                faults.append(f"{mode} {corner} {name} {delay}: worst path ends in {found}, expected {'/'.join(sorted(allowed))}")
            elif found == "path_delay" and bound != BOUNDS[name]:
                faults.append(f"{mode} {corner} {name} {delay}: bound by a path delay of {bound} ns, expected {BOUNDS[name]}")
        elif kind == "port" and mode == "shift" and found != "output_delay":
            faults.append(f"{mode} {corner} {name} {delay}: no output check ({found})")
        elif kind == "crossing" and mode == "func" and found != "path_delay":
            faults.append(f"{mode} {corner} {name}: {slack} paths between the clocks end in {found}, not in a path delay")
        elif kind == "crossing" and mode == "shift" and found == "path_delay":
            faults.append(f"{mode} {corner} {name}: {slack} paths between the clocks bound by a path delay")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder of one revision")
    parser.add_argument("--design", default="petrolia_dfs")
    parser.add_argument("--out", required=True, type=Path, help="folder for the table and report excerpts")
    args = parser.parse_args()

    handoff = args.handoff.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    jobs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS]
    with tempfile.TemporaryDirectory(prefix="port_bindings_") as scratch:
        folders = {job: Path(scratch) / f"{job[0]}_{job[1]}" for job in jobs}
        for folder in folders.values():
            folder.mkdir()
        with ThreadPoolExecutor(max_workers=3) as pool:
            results = dict(zip(jobs, pool.map(lambda job: session(handoff, args.design, *job, folders[job]), jobs)))

    lines = ["mode\tcorner\tkind\tname\tdelay\tends_in\tbound\tslack\tstartpoint\tendpoint"]
    excerpts = []
    faults = []
    for (mode, corner), (rows, kept) in results.items():
        lines += ["\t".join([mode, corner, *row]) for row in rows]
        excerpts += [f"### {mode} {corner}", *kept]
        faults += judge(mode, corner, rows)
    (args.out / "bindings.tsv").write_text("\n".join(lines) + "\n")
    (args.out / "bindings.rpt").write_text("\n".join(excerpts) + "\n")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[2] == "crossing":
            print(f"port_bindings: {fields[0]} {fields[1]} {fields[3]}: {fields[7]} paths end in {fields[5]}")
        if fields[2] == "group":
            slack = fields[7] if fields[7] == "-" else f"{float(fields[7]):.3f}"
            print("port_bindings: " + " ".join(fields[:2] + fields[3:7] + [slack]))
    for fault in faults:
        print(f"port_bindings: FAIL: {fault}")
    print(f"port_bindings: {'FAIL' if faults else 'PASS'}: {len(jobs)} sessions, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
