#!/usr/bin/env python3
"""Cell count and area by unit from the hierarchical statistics"""

import collections
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    cells = collections.Counter()
    area = collections.Counter()
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        module = block.split(" ===", 1)[0].strip()
        if module == "design hierarchy":
            continue
        match = re.search(r"^\s*(\d+)\s+(\S+)\s+cells$", block, flags=re.M)
        if not match:
            continue
        path = module.split("$", 1)[1] if "$" in module else module
        levels = path.split(".")[1:]
        unit = ".".join(levels[:depth]) if levels else "top"
        cells[unit] += int(match.group(1))
        value = match.group(2)
        area[unit] += float(value) if value != "-" else 0.0
    print(f"{'unit':40s} {'cells':>8s} {'area um2':>10s}")
    for unit, count in sorted(cells.items(), key=lambda item: -area[item[0]]):
        print(f"{unit:40s} {count:8d} {area[unit]:10.0f}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(area.values()):10.0f}")


if __name__ == "__main__":
    main()
