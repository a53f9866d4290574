#!/usr/bin/env python3
# Register values for release 1.3 drivers
import argparse
import importlib.util
import os
import subprocess
import sys
import tempfile

# Values that the interface of release 1.3.1 gives at each clock, with the width tolerance of release 1.4
DRIVER_VALUES = {
    76.8: {"CHIRP_WIDTH_MIN": 272, "BURST_GAP": 153600, "BURST_TIMEOUT": 161792, "WIDTH_TOL": 128},
    80.0: {"CHIRP_WIDTH_MIN": 272, "BURST_GAP": 160000, "BURST_TIMEOUT": 168534, "WIDTH_TOL": 128},
}

SLOPE = 900
FREQ = 850


def load_model(commit):
    # Take the reference model of the release from the repository's history
    text = subprocess.run(["git", "show", "%s:model/dfs_model.py" % commit], check=True,
                          capture_output=True, text=True).stdout
    folder = tempfile.mkdtemp(prefix="old_model_")
    path = os.path.join(folder, "dfs_model.py")
    with open(path, "w") as handle:
        handle.write(text)
    spec = importlib.util.spec_from_file_location("old_dfs_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def record(lane, end, width, cut=0, cont=0):
    return {"lane": lane, "time": end, "width": width, "freq": FREQ, "slope": SLOPE, "short": 0,
            "cut": cut, "cont": cont}


def chirp(start, width, cuts=(), trailing_cut=False, lane=0):
    # Records of one chirp, cut at the given samples by one-cycle valid gaps
    records = []
    begin = start
    edges = list(cuts) + [width]
    for index, edge in enumerate(edges):
        last = index == len(edges) - 1
        piece = edge - (begin - start)
        records.append(record(lane, start + edge + 20, piece, cut=int(not last or trailing_cut), cont=int(index > 0)))
        begin = start + edge + 1
    return records


def run(model, settings, records, until):
    backend = model.Backend(settings)
    for item in sorted(records, key=lambda r: r["time"]):
        backend.advance(item["time"])
        backend.record(item)
    backend.advance(until)
    entries = [entry for entry in backend.entries if entry]
    return backend, entries


def scenarios(clock):
    # Each gives its records and what a release 1.3 block should report for them
    ms = round(clock * 1000)
    yield ("6,000-sample chirp cut at sample 1,500, first of three at 1.5 ms",
           chirp(1000, 6000, [1500]) + chirp(1000 + 3 * ms // 2, 6000) + chirp(1000 + 3 * ms, 6000),
           lambda backend, entries: len(entries) == 1 and entries[0]["count"] == 3 and entries[0]["width"] == 187)
    yield ("chirp A cut near its end, chirp B 1 ms later cut at sample 1,000",
           chirp(1000, 5995, [], trailing_cut=True) + chirp(1000 + ms, 4000, [1000]),
           lambda backend, entries: len(entries) == 1 and entries[0]["count"] == 2 and entries[0]["width"] == 187)
    yield ("three chirps of 4,608 samples at 1.5 ms",
           chirp(1000, 4608) + chirp(1000 + 3 * ms // 2, 4608) + chirp(1000 + 3 * ms, 4608),
           lambda backend, entries: len(entries) == 1 and entries[0]["count"] == 3)
    yield ("three chirps of 3,840 samples at 2 ms",
           chirp(1000, 3840) + chirp(1000 + 2 * ms, 3840) + chirp(1000 + 4 * ms, 3840),
           lambda backend, entries: len(entries) == 1 and entries[0]["count"] == 3)
    widths = [4891, 7219, 3902, 6144, 5480, 7600, 4205, 6710]
    records = []
    for index, width in enumerate(widths):
        start = 1000 + index * 110 * ms
        records += chirp(start, width) + chirp(start + 3 * ms // 2, width)
    yield ("8 bursts of two chirps, a chirp width drawn for each burst",
           records, lambda backend, entries: len(entries) == 8 and backend.detects == 1)


def main():
    parser = argparse.ArgumentParser(description="Release 1.3's grouper at the driver's values")
    parser.add_argument("--commit", default="e35c9e8", help="release whose model is run")
    parser.add_argument("--clock", type=float, default=76.8, choices=sorted(DRIVER_VALUES), help="clk_dfs in MHz")
    parser.add_argument("--reset-values", action="store_true", help="run at the reset values instead")
    arguments = parser.parse_args()

    model = load_model(arguments.commit)
    settings = {address: reset for address, (mask, reset) in model.SETTINGS.items()}
    values = DRIVER_VALUES[arguments.clock]
    if not arguments.reset_values:
        for name, value in values.items():
            settings[getattr(model, name)] = value
    print("model of %s at %.1f MHz, %s" % (arguments.commit, arguments.clock, "reset values" if arguments.reset_values
                                            else "driver values " + ", ".join("%s %d" % item for item in values.items())))

    failures = 0
    for name, records, expected in scenarios(arguments.clock):
        until = max(r["time"] for r in records) + 4 * round(arguments.clock * 1000)
        backend, entries = run(model, settings, records, until)
        passed = expected(backend, entries) and not backend.warnings
        failures += not passed
        shown = ", ".join("count %d width %d" % (e["count"], e["width"]) for e in entries[:4])
        print("%-62s %s  (%d entries: %s%s; screened %d, detects %d)" % (
            name, "ok" if passed else "FAIL", len(entries), shown, ", ..." if len(entries) > 4 else "",
            backend.screened, backend.detects))
    print("old driver values: %s" % ("PASS" if not failures else "FAIL, %d scenario(s)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
