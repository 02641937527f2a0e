#!/usr/bin/env python3
"""Copies the layouts and sign-off results that the own checks read into one folder."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

STAGES = ("final", "eco", "route", "cts", "place")
TREE_STAGES = ("final", "eco", "route", "cts")
ROUTED_STAGES = ("final", "eco", "route")
CORNERS = ("SS", "FF")
LEVELS = ("xbar_group", "xbar_core")
IR_FILES = ("VDD.voltage.csv", "VSS.voltage.csv", "VDD.log", "VSS.log")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


class Snapshot:
    def __init__(self, root, out):
        self.root = root
        self.out = out
        self.manifest = {"files": {}, "notes": []}

    def take(self, source, name):
        source = self.root / source
        if not source.is_file():
            return False
        target = self.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        self.manifest["files"][name] = {"from": str(source.relative_to(self.root)),
                                        "mtime": source.stat().st_mtime}
        return True

    def note(self, text):
        self.manifest["notes"].append(text)
        print("note: " + text)


def current_stage(root, level):
    """The furthest stage whose DEF is no older than the stage before it, so that a stage
    left from an earlier run of the flow is not taken."""
    chosen, previous = None, 0.0
    for stage in reversed(STAGES):
        path = root / "build" / level / stage / f"{level}.def"
        if not path.is_file() or path.stat().st_mtime < previous:
            break
        chosen, previous = stage, path.stat().st_mtime
    return chosen


def take_partition(snapshot, root, stage):
    level = "xbar_group"
    folder = Path("build") / level / stage
    entry = {"stage": stage}
    snapshot.manifest[level] = entry
    for suffix in ("v", "def"):
        if not snapshot.take(folder / f"{level}.{suffix}", f"{level}.{suffix}"):
            snapshot.note(f"{folder}/{level}.{suffix} is missing")
    for view in (f"{level}.lef", f"{level}_SS.lib"):
        if not snapshot.take(Path("build") / level / "views" / view, view):
            snapshot.note(f"build/{level}/views/{view} is missing")

    # Sign-off's own extraction serves only if it was run on this very DEF.
    report = root / "build/signoff" / level / "report.json"
    copied_def = snapshot.out / f"{level}.def"
    signed = None
    if report.is_file() and copied_def.is_file():
        inputs = json.loads(report.read_text()).get("inputs", {})
        signed = inputs.get(str(folder / f"{level}.def")) == digest(copied_def)
    if signed:
        for corner in CORNERS:
            snapshot.take(Path("build/signoff") / level / "parasitics" / f"{corner}.spef",
                          f"{level}_{corner}.spef")
        entry["parasitics"] = "sign-off extraction"
    else:
        if signed is False:
            snapshot.note(f"sign-off's extraction of {level} is of another DEF, so the flow's is used")
        for corner in CORNERS:
            snapshot.take(folder / f"{level}.spef", f"{level}_{corner}.spef")
        entry["parasitics"] = "flow extraction"
    for corner in CORNERS:
        if not (snapshot.out / f"{level}_{corner}.spef").is_file():
            snapshot.note(f"no parasitics of {level} for {corner}")


def take_top(snapshot, root, stage):
    level = "xbar_core"
    entry = {"stage": stage, "clock_tree": False}
    snapshot.manifest[level] = entry
    if stage is None:
        snapshot.note(f"{level} has no laid-out stage")
        return
    folder = Path("build") / level / stage
    snapshot.take(folder / f"{level}.def", f"{level}.def")
    snapshot.take(folder / f"{level}.odb", f"{level}.odb")
    entry["clock_tree"] = stage in TREE_STAGES
    entry["netlist"] = "stage" if snapshot.take(folder / f"{level}.v", f"{level}.v") else "from DEF"
    if snapshot.take(folder / f"{level}.spef", f"{level}.spef"):
        entry["parasitics"] = "flow extraction"
    elif stage in ROUTED_STAGES:
        entry["parasitics"] = "extract"
    else:
        entry["parasitics"] = "estimate"
    if not entry["clock_tree"]:
        snapshot.note(f"{level} is placed without a clock tree: its clock figures are not meaningful")

    # A later run of an earlier stage can leave the chosen one stale.
    chosen = (root / folder / f"{level}.def").stat().st_mtime
    for earlier in STAGES[STAGES.index(stage) + 1:]:
        other = root / "build" / level / earlier / f"{level}.def"
        if other.is_file() and other.stat().st_mtime > chosen:
            snapshot.note(f"build/{level}/{earlier} is newer than build/{level}/{stage}")


def take_signoff(snapshot, runs):
    for level in LEVELS:
        folder = runs.get(level, Path("build/signoff") / level)
        if not snapshot.take(folder / "report.json", f"signoff/{level}/report.json"):
            snapshot.note(f"{folder}/report.json is missing")
        for name in IR_FILES:
            snapshot.take(folder / "ir" / name, f"signoff/{level}/ir/{name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/checks/inputs"))
    parser.add_argument("--group-stage", default="final", choices=STAGES)
    parser.add_argument("--core-stage", default="current", choices=("current",) + STAGES)
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output folder of a level, if not build/signoff/LEVEL")
    arguments = parser.parse_args()
    runs = {}
    for entry in arguments.signoff_run:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--signoff-run {entry}: give LEVEL=FOLDER with a level of {LEVELS}")
        runs[level] = Path(folder)

    root = Path.cwd()
    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    snapshot = Snapshot(root, arguments.out)

    core_stage = arguments.core_stage
    if core_stage == "current":
        core_stage = current_stage(root, "xbar_core")
    elif not (root / "build/xbar_core" / core_stage / "xbar_core.def").is_file():
        snapshot.note(f"build/xbar_core/{core_stage}/xbar_core.def is missing")
        core_stage = None
    take_partition(snapshot, root, arguments.group_stage)
    take_top(snapshot, root, core_stage)
    take_signoff(snapshot, runs)

    (arguments.out / "manifest.json").write_text(json.dumps(snapshot.manifest, indent=1) + "\n")
    top = snapshot.manifest["xbar_core"]
    (arguments.out / "manifest.tcl").write_text(
        f"set top_stage {top.get('stage') or 'none'}\n"
        f"set top_netlist {{{top.get('netlist', 'none')}}}\n"
        f"set top_parasitics {{{top.get('parasitics', 'none')}}}\n"
        f"set top_clock_tree {int(top['clock_tree'])}\n")
    for level in LEVELS:
        entry = snapshot.manifest[level]
        print(f"{level}: stage {entry.get('stage')}, parasitics {entry.get('parasitics', 'none')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
