#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import pathlib
import sys


def main():
    target = pathlib.Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        if path.is_file():
            lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {item}")
        else:
            lines.append(f"setting  {item}")
    text = "\n".join(lines) + "\n"

    # Rewrite only on a change, so that make sees a new time only then
    if target.exists() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"stamp: {target.name} changed")


if __name__ == "__main__":
    main()
