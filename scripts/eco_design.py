#!/usr/bin/env python3
"""Design file of the ECO: the release design with its sources taken from the patched copy."""

import argparse
import json
import sys

PATCHED = ("rtl/", "tb/", "model/", "doc/")


def moved(path, root):
    if isinstance(path, str) and path.startswith(PATCHED):
        return f"{root}/{path}"
    return path


def rewrite(value, root):
    if isinstance(value, dict):
        return {key: rewrite(item, root) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, root) for item in value]
    return moved(value, root)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/, tb/, model/ and doc/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    patched = rewrite(design, args.root.rstrip("/"))

    # every source the sign-off command reads must come from the copy
    left = [path for path in json.dumps(patched).split('"') if path.startswith(PATCHED)]
    if left:
        sys.exit(f"paths still in the release tree: {left}")

    with open(args.out, "w") as handle:
        json.dump(patched, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
