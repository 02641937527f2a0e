#!/usr/bin/env python3
"""Keep a stamp file whose date moves only when the content of its inputs changes.

Make compares dates, and a fresh checkout gives every source a new date. Stages
depend on a stamp instead, so a stage is redone only when what it reads has
changed. Prints the stamp's path for use in a make prerequisite list.
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        print("usage: content_stamp.py STAMP [FILE ...]", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        path = Path(name)
        digest.update(name.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        else:
            digest.update(b"missing")
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    print(stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
