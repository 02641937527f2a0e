#!/usr/bin/env python3
"""Copy one module out of a source file for the proofs, optionally renamed and with one edit."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"derive.py: {message}")


def extract_module(text, name):
    match = re.search(rf"^module\s+{re.escape(name)}\b.*?^endmodule\b", text, re.M | re.S)
    if not match:
        fail(f"module {name} not found")
    return match.group(0)


def the_line(lines, marker):
    found = [index for index, line in enumerate(lines) if marker in line]
    if len(found) != 1:
        fail(f"'{marker}' is on {len(found)} lines, expected exactly one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--module", required=True)
    parser.add_argument("--rename", help="name of the copy")
    parser.add_argument("--drop-from", metavar="MARKER",
                        help="leave out the lines from the one holding MARKER to endmodule")
    parser.add_argument("--at", metavar="MARKER", help="the one line to edit")
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"),
                        help="text that occurs once in that line, and its replacement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if bool(args.at) != bool(args.replace):
        fail("--at and --replace go together")

    lines = extract_module(Path(args.source).read_text(), args.module).split("\n")

    # Testbench bookkeeping
    if args.drop_from:
        start = the_line(lines, args.drop_from)
        lines = lines[:start] + ["endmodule"]

    # The one change
    if args.at:
        index = the_line(lines, args.at)
        old, new = args.replace
        if lines[index].count(old) != 1:
            fail(f"'{old}' occurs {lines[index].count(old)} times in line '{lines[index].strip()}'")
        lines[index] = lines[index].replace(old, new)
        print(f"{args.out}: '{lines[index].strip()}'")

    if args.rename:
        lines[0] = re.sub(rf"^module\s+{re.escape(args.module)}\b", f"module {args.rename}", lines[0])

    header = f"// Derived from {args.source} for the proofs in formal/\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
