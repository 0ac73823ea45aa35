#!/usr/bin/env python3
"""Writes a stage's input stamp: the sha256 of each input, rewritten only when one changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [--text WORDS]")
    stamp = Path(sys.argv[1])
    args = sys.argv[2:]
    text = []
    if "--text" in args:
        at = args.index("--text")
        text = args[at + 1:]
        args = args[:at]
    lines = []
    for name in args:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} of {stamp.name} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    for word in text:
        lines.append(f"{hashlib.sha256(word.encode()).hexdigest()}  text:{word}")
    content = "\n".join(lines) + "\n"
    if stamp.exists() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)


if __name__ == "__main__":
    main()
