#!/usr/bin/env python3
"""Content stamp for make."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        data = pathlib.Path(name).read_bytes()
        # A comment line of a constraints file changes no stage's result
        if name.endswith(".sdc"):
            data = b"".join(line for line in data.splitlines(keepends=True)
                            if not line.lstrip().startswith(b"#"))
        digest = hashlib.sha256(data).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)

    # Touch the stamp only when an input changed, so that make's dates follow content
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
