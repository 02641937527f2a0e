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


def current_stage(root, build, level):
    """The furthest stage whose DEF is no older than the stage before it, so that a stage
    left from an earlier run of the flow is not taken."""
    chosen, previous = None, 0.0
    for stage in reversed(STAGES):
        path = root / build / stage / f"{level}.def"
        if not path.is_file() or path.stat().st_mtime < previous:
            break
        chosen, previous = stage, path.stat().st_mtime
    return chosen


def signed_off(root, signoff_folder, def_path, copied_def):
    """True where sign-off's last run read exactly this DEF, False where it read another, None
    where there is no run to ask."""
    report = root / signoff_folder / "report.json"
    if not report.is_file() or not copied_def.is_file():
        return None
    inputs = json.loads(report.read_text()).get("inputs", {})
    return inputs.get(str(def_path)) == digest(copied_def)


def parasitics_problems(manifest):
    """Levels whose parasitics are not those that the snapshot was asked for."""
    wanted = {"signoff": "sign-off extraction", "flow": "flow extraction"}.get(manifest.get("parasitics_wanted"))
    if wanted is None:
        return ["the snapshot does not say which parasitics it was asked for"]
    return [f"{level} is timed on its {manifest.get(level, {}).get('parasitics', 'missing parasitics')}, "
            f"not on the {wanted}" for level in LEVELS
            if manifest.get(level, {}).get("parasitics") != wanted]


def take_parasitics(snapshot, level, signoff_folder, signed, flow_spef, required):
    """Sign-off's extraction of each corner where it was run on this DEF, else the flow's."""
    entry = snapshot.manifest[level]
    if signed:
        for corner in CORNERS:
            snapshot.take(signoff_folder / "parasitics" / f"{corner}.spef", f"{level}_{corner}.spef")
        entry["parasitics"] = "sign-off extraction"
    else:
        if signed is False:
            snapshot.note(f"sign-off's extraction of {level} is of another DEF, so the flow's is used")
        elif required == "signoff":
            snapshot.note(f"sign-off has not run on {level}, so the flow's extraction is used")
        if flow_spef is not None:
            for corner in CORNERS:
                snapshot.take(flow_spef, f"{level}_{corner}.spef")
        entry["parasitics"] = "flow extraction"


def take_partition(snapshot, root, stage, signoff_folder, required):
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

    signed = None
    if required == "signoff":
        signed = signed_off(root, signoff_folder, folder / f"{level}.def", snapshot.out / f"{level}.def")
    take_parasitics(snapshot, level, signoff_folder, signed, folder / f"{level}.spef", required)
    for corner in CORNERS:
        if not (snapshot.out / f"{level}_{corner}.spef").is_file():
            snapshot.note(f"no parasitics of {level} for {corner}")


def take_top(snapshot, root, build, stage, signoff_folder, required):
    level = "xbar_core"
    entry = {"stage": stage, "clock_tree": False, "build": str(build)}
    snapshot.manifest[level] = entry
    if stage is None:
        snapshot.note(f"{level} has no laid-out stage")
        return
    folder = build / stage
    snapshot.take(folder / f"{level}.def", f"{level}.def")
    snapshot.take(folder / f"{level}.odb", f"{level}.odb")
    entry["clock_tree"] = stage in TREE_STAGES
    entry["netlist"] = "stage" if snapshot.take(folder / f"{level}.v", f"{level}.v") else "from DEF"
    signed = None
    if required == "signoff" and stage in ROUTED_STAGES:
        signed = signed_off(root, signoff_folder, folder / f"{level}.def", snapshot.out / f"{level}.def")
    flow_spef = folder / f"{level}.spef"
    take_parasitics(snapshot, level, signoff_folder, signed,
                    flow_spef if (root / flow_spef).is_file() else None, required)
    if not (snapshot.out / f"{level}_SS.spef").is_file():
        entry["parasitics"] = "extract" if stage in ROUTED_STAGES else "estimate"
    if not entry["clock_tree"]:
        snapshot.note(f"{level} is placed without a clock tree: its clock figures are not meaningful")

    # A later run of an earlier stage can leave the chosen one stale.
    chosen = (root / folder / f"{level}.def").stat().st_mtime
    for earlier in STAGES[STAGES.index(stage) + 1:]:
        other = root / build / earlier / f"{level}.def"
        if other.is_file() and other.stat().st_mtime > chosen:
            snapshot.note(f"{build}/{earlier} is newer than {build}/{stage}")


def take_signoff(snapshot, folders):
    for level in LEVELS:
        folder = folders[level]
        if not snapshot.take(folder / "report.json", f"signoff/{level}/report.json"):
            snapshot.note(f"{folder}/report.json is missing")
        for name in IR_FILES:
            snapshot.take(folder / "ir" / name, f"signoff/{level}/ir/{name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/checks/inputs"))
    parser.add_argument("--group-stage", default="final", choices=STAGES)
    parser.add_argument("--core-stage", default="current", choices=("current",) + STAGES)
    parser.add_argument("--core-build", type=Path, default=Path("build/xbar_core"),
                        help="build folder of the top")
    parser.add_argument("--parasitics", default="signoff", choices=("signoff", "flow"),
                        help="signoff: the extraction that sign-off ran on each level's DEF, which the "
                             "hand-off carries; flow: the layout flow's own extraction")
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

    snapshot.manifest["parasitics_wanted"] = arguments.parasitics
    core_stage = arguments.core_stage
    if core_stage == "current":
        core_stage = current_stage(root, arguments.core_build, "xbar_core")
    elif not (root / arguments.core_build / core_stage / "xbar_core.def").is_file():
        snapshot.note(f"{arguments.core_build}/{core_stage}/xbar_core.def is missing")
        core_stage = None
    folders = {level: runs.get(level, Path("build/signoff") / level) for level in LEVELS}
    take_partition(snapshot, root, arguments.group_stage, folders["xbar_group"], arguments.parasitics)
    take_top(snapshot, root, arguments.core_build, core_stage, folders["xbar_core"], arguments.parasitics)
    take_signoff(snapshot, folders)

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
