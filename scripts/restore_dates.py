#!/usr/bin/env python3
"""Give every tracked, unmodified file the date of the last commit that changed it.

A new checkout dates every file at checkout time, so make would redo every stage of a build
folder that was kept from an earlier checkout. With commit dates, a stage is redone only when
one of its inputs was changed by a commit after the stage was built, or is modified now.
"""
import os
import subprocess
import sys


def main():
    modified = set(subprocess.run(["git", "diff", "--name-only", "HEAD"], capture_output=True,
                                  text=True, check=True).stdout.split())
    log = subprocess.run(["git", "log", "--format=@%ct", "--name-only"], capture_output=True,
                         text=True, check=True).stdout
    dated = {}
    stamp = None
    for line in log.splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dated:
            dated[line] = stamp
    count = 0
    for name, stamp in dated.items():
        if name in modified or not os.path.isfile(name):
            continue
        os.utime(name, (stamp, stamp))
        count += 1
    print(f"{count} files dated by their last commit, {len(modified)} modified files left alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
