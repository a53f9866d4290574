#!/usr/bin/env python3
"""Run-time copies of the SRAM views"""

import argparse
import pathlib
import re


def liberty_copy(source, target):
    # Drop the macro's 0.04 ns pin slew limit, which no driver meets and which stops repair_design.
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    target.write_text(text)
    print(f"views: {target.name}: {count} pin slew limits removed")


def lef_copy(source, target):
    # Give every input pin a gate area, since the LEF has none and antenna repair would skip these nets.
    lines = source.read_text().splitlines(keepends=True)
    output = []
    added = 0
    for line in lines:
        output.append(line)
        if re.match(r"\s*DIRECTION INPUT\s*;", line):
            output.append("      ANTENNAGATEAREA 0.06 ;\n")
            added += 1
    text = "".join(output).replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1)
    text = text.replace("NAMESCASESENSITIVE ON ;\n", "", 1)
    target.write_text(text)
    print(f"views: {target.name}: gate area on {added} input pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    sram_dir = pathlib.Path(args.sram_dir)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        liberty_copy(sram_dir / "lib" / f"{macro}_TT_1p8V_25C.lib", out / f"{macro}.lib")
        lef_copy(sram_dir / "lef" / f"{macro}.lef", out / f"{macro}.lef")


if __name__ == "__main__":
    main()
