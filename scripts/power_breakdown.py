#!/usr/bin/env python3
"""Power of each sign-off level by group and its SRAM clock activity, against an earlier release."""

import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from rst_tables import heading, literal, paragraph, table

SRAM_KIND = {"fakeregfile_128x64": "VOQ", "fakeregfile_64x64": "output buffer"}
CLOCK_SIDE = {"wclk": ("write", "wen_in"), "rclk": ("read", "ren_in")}
SIDES = [f"{kind} {side}" for kind in ("VOQ", "output buffer") for side in ("write", "read")]
TOLERANCE_MW = 0.01

GROUPS = [f"SRAM clock, {side}" for side in SIDES]
GROUPS += ["SRAM data pins", "SRAM leakage", "SRAM allowance", "partitions", "clock tree",
           "SRAM clock gates", "clock gates", "registers", "hold cells", "data path", "rest"]
SRAM_RULE = "SRAM macro, split by Liberty clock-pin energy"
PARTITION_RULE = "hardened partition, at its own run's power"
SRAM_GATE_RULE = "ICG master inside an SRAM macro's wrapper"
GATE_RULE = "ICG master, other"
REGISTER_RULE = "register (GROUP sequential in clocks.log)"
LEAF_RULE = "drives a clock (GROUP clock), leaf buffer clkbuf_leaf*"
CLOCK_RULE = "drives a clock (GROUP clock), other"
HOLD_RULE = "hold* or an HB master outside the RTL hierarchy"
FILLER_RULE = "filler, tap or decap master"
TIE_RULE = "TIEHI or TIELO master"
PORT_RULE = "port buffer input* or output*"
SPARE_RULE = "spare cell spare_* that carries no clock and is no register"
OTHER_RULE = "any other cell"
RULES = {
    SRAM_RULE: "SRAM",
    PARTITION_RULE: "partitions",
    SRAM_GATE_RULE: "SRAM clock gates",
    GATE_RULE: "clock gates",
    REGISTER_RULE: "registers",
    LEAF_RULE: "clock tree",
    CLOCK_RULE: "clock tree",
    HOLD_RULE: "hold cells",
    FILLER_RULE: "rest",
    TIE_RULE: "rest",
    PORT_RULE: "rest",
    SPARE_RULE: "rest",
    OTHER_RULE: "data path",
}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


# Sign-off outputs

def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        raise Failure(f"{folder}/report.json has no power check")
    figures = {}
    for name in FIGURES:
        if name not in power["figures"]:
            raise Failure(f"{folder}/report.json has no {name}")
        figures[name] = power["figures"][name]["value"]
    return report["top"], figures, power.get("notes", []), power.get("status")


def read_instances(path):
    lines = need(path).read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Failure(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line {line!r}") from None
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: the parts do not add up to total_w")
        if name in instances:
            raise Failure(f"{path}:{number}: {name} is listed twice")
        instances[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    return instances


def read_clocks(path):
    groups = {"clock": set(), "sequential": set()}
    clocks = []
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split(" ")
        if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            clocks.append((words[1], float(words[2]), int(words[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not line.startswith("[WARNING "):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
    if not finished or not clocks:
        raise Failure(f"{path}: the clock listing did not finish")
    return groups["clock"], groups["sequential"], max(clocks, key=lambda clock: clock[2])


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        # The loop at the end applies the table to the design and holds no figures.
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        pin = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[pin] = (float(match.group(2)), float(match.group(3)))
    else:
        raise Failure(f"{path}: ends before the loop that applies it")
    return activity


def read_allowance(paths):
    allowance = {}
    for path in paths:
        limits = tomllib.loads(need(path).read_text())
        for cell, value in limits.get("power", {}).get("macro_mw", {}).items():
            if allowance.get(cell, value) != value:
                raise Failure(f"{path}: a second allowance for {cell}")
            allowance[cell] = value
    return allowance


# Liberty clock-pin energy

LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?
)""", re.X)
SCALE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "mv": 1e-3, "v": 1.0}


def parse_liberty(path):
    """A tree of (kind, name, attributes, children) from one Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = ("file", path.name, {}, [])
    stack = [root]
    position = 0
    while text[position:].strip():
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match["group"]:
            node = (match["group"], match["group_args"].strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif match["close"]:
            stack.pop()
        elif match["simple"]:
            stack[-1][2][match["simple"]] = match["value"].strip('"')
        else:
            stack[-1][2][match["complex"]] = match["complex_args"]
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def clock_pin_energy(paths, cells):
    """{cell: {clock pin: joules per transition}} for the named cells."""
    energy = {}
    for path in paths:
        if not set(re.findall(r"\bcell\s*\(\s*\"?(\w+)", path.read_text())) & cells:
            continue
        for library in parse_liberty(path)[3]:
            load = re.fullmatch(r"\s*([\d.]+)\s*,\s*(\w+)\s*", library[2].get("capacitive_load_unit", ""))
            volts = re.fullmatch(r"([\d.]+)(\w+)", library[2].get("voltage_unit", ""))
            if not load or not volts:
                raise Failure(f"{path}: no capacitance or voltage unit")
            unit = float(load[1]) * SCALE[load[2].lower()] * (float(volts[1]) * SCALE[volts[2].lower()]) ** 2
            for cell in library[3]:
                if cell[0] != "cell" or cell[1] not in cells:
                    continue
                energy[cell[1]] = {}
                for pin in cell[3]:
                    if pin[0] != "pin" or pin[2].get("clock") != "true":
                        continue
                    tables = [table for power in pin[3] if power[0] == "internal_power" for table in power[3]]
                    values = [float(value) for table in tables
                              for value in re.findall(r"[-\d.eE+]+", table[2].get("values", ""))]
                    if len(tables) != 2 or len(set(values)) != 1:
                        raise Failure(f"{path}: the energy of {cell[1]}/{pin[1]} depends on slew or state")
                    energy[cell[1]][pin[1]] = values[0] * unit
    missing = cells - set(energy)
    if missing:
        raise Failure(f"no Liberty view among the power folder's macro*.lib for {', '.join(sorted(missing))}")
    return energy


# Classification

def in_wrapper(name, wrappers):
    return any(name[:index] in wrappers for index, letter in enumerate(name) if letter == ".")


def rule_of(name, cell, clock_cells, sequential, allowance, partitions, sram_wrappers):
    if cell in allowance:
        return SRAM_RULE
    if cell in partitions:
        return PARTITION_RULE
    # A spare gate's enable is tied low, so no clock passes it and sign-off counts it outside the
    # clock's power.
    if name.startswith("spare_") and name not in clock_cells and name not in sequential:
        return SPARE_RULE
    if cell.startswith("ICG"):
        return SRAM_GATE_RULE if in_wrapper(name, sram_wrappers) else GATE_RULE
    if name in sequential:
        return REGISTER_RULE
    if name in clock_cells:
        return LEAF_RULE if name.startswith("clkbuf_leaf_") else CLOCK_RULE
    # A port buffer stays one, whatever size or delay cell it takes later.
    if re.match(r"(input|output)\d+$", name):
        return PORT_RULE
    if name.startswith("hold") or cell.startswith("HB") and "." not in name:
        return HOLD_RULE
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return FILLER_RULE
    if re.match(r"TIE(HI|LO)", cell):
        return TIE_RULE
    return OTHER_RULE


def split_level(folder, allowance, partition_power):
    top, report, notes, status = read_report(folder)
    instances = read_instances(folder / "power" / "instances.tsv")
    clock_cells, sequential, clock = read_clocks(folder / "power" / "clocks.log")
    period = clock[1]
    unlisted = (clock_cells | sequential) - set(instances)
    if unlisted:
        raise Failure(f"{folder}: clocks.log names {len(unlisted)} instances missing from instances.tsv")

    libraries = sorted((folder / "power").glob("macro*.lib"))
    macro_cells = {cell for path in libraries for cell in re.findall(r"\bcell\s*\(\s*\"?(\w+)", path.read_text())}
    for name, (cell, *_) in instances.items():
        if cell in macro_cells and cell not in allowance and cell not in partition_power:
            raise Failure(f"{folder}: {name} ({cell}) has neither an allowance nor a sign-off run")
    srams = {name: cell for name, (cell, *_) in instances.items() if cell in allowance}
    for cell in set(srams.values()):
        if cell not in SRAM_KIND:
            raise Failure(f"{folder}: {cell} has an allowance but no kind (VOQ or output buffer)")
    sram_wrappers = {name.rpartition(".")[0] for name in srams}
    activity = read_activity(folder / "activity" / "activity.tcl") if srams else {}
    energy = clock_pin_energy(libraries, set(srams.values())) if srams else {}

    rows = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    rules = {label: [0, 0.0] for label in RULES}
    sram_pins = []
    for name, (cell, internal, switching, leakage) in instances.items():
        rule = rule_of(name, cell, clock_cells, sequential, allowance, partition_power, sram_wrappers)
        rules[rule][0] += 1
        if rule == PARTITION_RULE:
            rules[rule][1] += partition_power[cell]
            rows["partitions"][3] += partition_power[cell]
            continue
        if rule != SRAM_RULE:
            rules[rule][1] += internal + switching + leakage
            group = rows[RULES[rule]]
            for index, value in enumerate((internal, switching, leakage, internal + switching + leakage)):
                group[index] += value
            continue

        rules[rule][1] += internal + switching + leakage + allowance[cell]
        kind = SRAM_KIND[cell]
        clock_mw = 0.0
        for pin, joules in sorted(energy[cell].items()):
            side, enable = CLOCK_SIDE[pin]
            for needed in (f"{name}.{pin}", f"{name}.{enable}"):
                if needed not in activity:
                    raise Failure(f"{folder}: activity.tcl has no {needed}")
            rate = activity[f"{name}.{pin}"][0]
            pin_mw = joules * rate * 1e3
            clock_mw += pin_mw
            rows[f"SRAM clock, {kind} {side}"][0] += pin_mw
            rows[f"SRAM clock, {kind} {side}"][3] += pin_mw
            sram_pins.append((f"{kind} {side}", rate / 2 * period, activity[f"{name}.{enable}"][1], pin_mw))
        if clock_mw > internal + 1e-6:
            raise Failure(f"{folder}: the clock pins of {name} take more than its internal power")
        rows["SRAM data pins"][0] += internal - clock_mw
        rows["SRAM data pins"][1] += switching
        rows["SRAM data pins"][3] += internal - clock_mw + switching
        rows["SRAM leakage"][2] += leakage
        rows["SRAM leakage"][3] += leakage
        rows["SRAM allowance"][3] += allowance[cell]

    # Sums against the report
    sums = [sum(row[index] for group, row in rows.items()) for index in range(4)]
    macros = sum(rows[group][3] for group in GROUPS[:GROUPS.index("clock tree")])
    total = {group: row[3] for group, row in rows.items()}
    checks = [("power_mw", sums[3]), ("internal_power_mw", sums[0]), ("switching_power_mw", sums[1]),
              ("leakage_power_mw", sums[2]), ("macro_power_mw", macros),
              ("clock_power_mw", total["clock tree"] + total["SRAM clock gates"] + total["clock gates"]),
              ("sequential_power_mw", total["registers"]),
              ("combinational_power_mw", total["hold cells"] + total["data path"] + total["rest"])]
    classified = sum(count for count, _ in rules.values())
    if classified != len(instances):
        raise Failure(f"{folder}: {len(instances)} instances but {classified} classified")
    for figure, value in checks:
        if abs(report[figure] - value) > TOLERANCE_MW:
            raise Failure(f"{folder}: groups give {figure} {value:.3f}, the report {report[figure]:.3f}")

    return {"folder": folder, "top": top, "report": report, "notes": notes, "status": status,
            "rows": rows, "rules": rules, "sram_pins": sram_pins, "clock": clock, "cells": len(instances)}


# Earlier release

BEFORE_FIELDS = ["level", "record", "name", "mw", "macros", "edges_min", "edges_max",
                 "accesses_min", "accesses_max"]


def page_tables(text):
    """{caption: rows} of the simple tables of a generated page, header row first."""
    lines = text.splitlines()
    tables = {}
    for index, line in enumerate(lines):
        if not line.startswith(".. table:: "):
            continue
        rule = lines[index + 2]
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        starts = [start for start, _ in spans] + [None]
        rows = []
        for row in lines[index + 3:]:
            if row == rule:
                continue
            if not row.strip():
                break
            rows.append([row[start:end].strip() for start, end in zip(starts, starts[1:])])
        tables[line[len(".. table:: "):]] = rows
    return tables


def extract_before(source, output):
    if ":" not in source:
        raise Failure(f"--extract {source}: expected REVISION:PATH")
    shown = subprocess.run(["git", "show", source], capture_output=True, text=True)
    if shown.returncode:
        raise Failure(f"git show {source}: {shown.stderr.strip()}")
    tables = page_tables(shown.stdout)

    figures = next((rows for caption, rows in tables.items() if caption.startswith("Power figures")), None)
    if not figures:
        raise Failure(f"{source}: no table of report figures")
    levels = figures[0][1:]
    power = next((row[1:] for row in figures if row[0] == "power_mw"), None)
    if not power:
        raise Failure(f"{source}: no power_mw among the report figures")
    records = []
    for level, power_mw in zip(levels, power):
        records.append({"level": level, "record": "report", "name": "power_mw", "mw": power_mw})
        groups = tables.get(f"Power of {level} by group")
        if not groups:
            raise Failure(f"{source}: no group table for {level}")
        for row in groups[1:]:
            if row[0] in GROUPS:
                records.append({"level": level, "record": "group", "name": row[0], "mw": row[4]})
            elif row[0] not in ("top's own cells", "total (report power_mw)"):
                raise Failure(f"{source}: unknown group {row[0]!r} of {level}")
        activity = [rows for caption, rows in tables.items()
                    if caption.startswith(f"SRAM clock activity of {level} ")]
        activity_rows = activity[0] if activity else []
        if activity_rows and activity_rows[0][1] == "release":
            # A page that compares with an earlier release lists both; this run's rows are kept.
            activity_rows = [activity_rows[0]] + [row[:1] + row[2:] for row in activity_rows[1:]
                                                  if row[1] == "this run"]
        for row in activity_rows[1:]:
            edges = row[2].split(" to ")
            accesses = row[3].split(" to ")
            records.append({"level": level, "record": "sram", "name": row[0], "mw": row[-1], "macros": row[1],
                            "edges_min": edges[0], "edges_max": edges[-1],
                            "accesses_min": accesses[0], "accesses_max": accesses[-1]})

    with open(output, "w", newline="") as file:
        file.write(f"# Generated by scripts/power_breakdown.py --extract {source} --output {output}\n")
        writer = csv.DictWriter(file, BEFORE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(records)
    return read_before(Path(output))


def read_before(path):
    """{level: {"power_mw", "groups", "srams"}} from a before-file, checked to add up."""
    try:
        lines = need(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: unreadable ({error})") from None
    if not lines or not lines[0].startswith("# Generated by "):
        raise Failure(f"{path}: no line saying how it was generated")
    reader = csv.DictReader(lines[1:])
    if reader.fieldnames != BEFORE_FIELDS:
        raise Failure(f"{path}: header is not {','.join(BEFORE_FIELDS)}")
    levels = {}
    for number, row in enumerate(reader, 3):
        level = levels.setdefault(row["level"], {"power_mw": None, "groups": {}, "srams": {}})
        try:
            mw = float(row["mw"])
            if row["record"] == "report" and row["name"] == "power_mw" and level["power_mw"] is None:
                level["power_mw"] = mw
            elif row["record"] == "group" and row["name"] in GROUPS and row["name"] not in level["groups"]:
                level["groups"][row["name"]] = mw
            elif row["record"] == "sram" and row["name"] in SIDES and row["name"] not in level["srams"]:
                level["srams"][row["name"]] = {
                    "macros": int(row["macros"]), "mw": mw,
                    "edges": (float(row["edges_min"]), float(row["edges_max"])),
                    "accesses": (float(row["accesses_min"]), float(row["accesses_max"]))}
            else:
                raise ValueError
        except (ValueError, TypeError):
            record = ",".join(str(value) for value in row.values())
            raise Failure(f"{path}:{number}: unexpected or repeated record {record}") from None

    for name, level in levels.items():
        if level["power_mw"] is None:
            raise Failure(f"{path}: no power_mw for {name}")
        groups = sum(level["groups"].values())
        if abs(groups - level["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"{path}: groups of {name} give {groups:.3f} mW, its power_mw {level['power_mw']:.3f}")
        for side in SIDES:
            group = level["groups"].get(f"SRAM clock, {side}", 0.0)
            pins = level["srams"].get(side, {"mw": 0.0})["mw"]
            if abs(group - pins) > TOLERANCE_MW:
                raise Failure(f"{path}: {side} clock pins of {name} give {pins:.3f} mW, "
                              f"the group {group:.3f}")
    return levels


# Output

def fixed(value, digits=3):
    return f"{value:.{digits}f}"


def group_table(level):
    total = level["report"]["power_mw"]
    own = [0.0, 0.0, 0.0, 0.0]
    rows = []
    for group in GROUPS:
        values = level["rows"][group]
        if not any(values):
            continue
        if group != "partitions":
            own = [a + b for a, b in zip(own, values)]
        parts = ["", "", ""] if group in ("SRAM allowance", "partitions") else [fixed(v) for v in values[:3]]
        rows.append([group] + parts + [fixed(values[3]), fixed(100 * values[3] / total, 1)])
    if level["rows"]["partitions"][3]:
        rows.append(["top's own cells"] + [fixed(value) for value in own] + [fixed(100 * own[3] / total, 1)])
    rows.append(["total (report power_mw)", "", "", "", fixed(total), "100.0"])
    return ["group", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows


def rule_table(level):
    rows = [[label, RULES[label], count, fixed(mw)] for label, (count, mw) in level["rules"].items() if count]
    rows.append(["all instances of instances.tsv", "", level["cells"], fixed(level["report"]["power_mw"])])
    return ["rule, first match wins", "group", "instances", "mW"], rows


def figure_table(levels):
    header = ["figure"] + [level["name"] for level in levels]
    return header, [[figure] + [fixed(level["report"][figure]) for level in levels] for figure in FIGURES]


def change_table(level, release, before):
    now = {group: values[3] for group, values in level["rows"].items()}
    rows = []
    for group in GROUPS:
        if not now[group] and group not in before["groups"]:
            continue
        earlier = before["groups"].get(group)
        rows.append(change_row(group, earlier, now[group]))
    if now["partitions"] or "partitions" in before["groups"]:
        own = [sum(values.get(group) or 0.0 for group in GROUPS if group != "partitions")
               for values in (before["groups"], now)]
        rows.append(change_row("top's own cells", *own))
    rows.append(change_row("total (report power_mw)", before["power_mw"], level["report"]["power_mw"]))
    return ["group", f"release {release} mW", "this run mW", "change mW", "change %"], rows


def change_row(label, earlier, now):
    if earlier is None:
        return [label, "none", fixed(now), signed(now), ""]
    percent = signed(100 * (now - earlier) / earlier, 1) if earlier else ""
    return [label, fixed(earlier), fixed(now), signed(now - earlier), percent]


def signed(value, digits=3):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def spread(low, high):
    return f"{low:.3f} to {high:.3f}"


def activity_table(level, release, before):
    rows = []
    for side in SIDES:
        pins = [pin for pin in level["sram_pins"] if pin[0] == side]
        earlier = before["srams"].get(side)
        if not pins and not earlier:
            continue
        if earlier:
            rows.append([side, release, earlier["macros"], spread(*earlier["edges"]),
                         spread(*earlier["accesses"]), fixed(earlier["mw"])])
        else:
            rows.append([side, release, 0, "", "", ""])
        if pins:
            edges = [pin[1] for pin in pins]
            accesses = [pin[2] for pin in pins]
            rows.append([side, "this run", len(pins), spread(min(edges), max(edges)),
                         spread(min(accesses), max(accesses)), fixed(sum(pin[3] for pin in pins))])
        else:
            rows.append([side, "this run", 0, "", "", ""])
    header = ["clock pin", "release", "macros", "rising edges per cycle per pin", "accesses per cycle per pin",
              "clock pin mW"]
    return header, rows


def plain(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells)


def write_page(path, levels, command, release, before_path):
    sources = ", ".join(f"``{level['folder']}`` ({level['name']})" for level in levels)
    text = heading("Kassel-XBAR power baseline", "=", over=True)
    text += paragraph(f"Generated by ``scripts/power_breakdown.py`` from the sign-off runs in {sources}, "
                      "with the command below. Change the script and run it again rather than editing this page.")
    text += literal([command])
    text += paragraph(
        "The figures are the power check's own, on the workload test at the typical corner with extracted "
        "parasitics. SRAM power rests on the kit's register file Liberty views and the specification's "
        "allowance per macro, so every SRAM figure is an estimate. A hardened partition appears in the "
        "top's instance table with 0 W, and the power check counts each copy at its own run's power_mw, "
        "which the top's macro_power_mw shows. The groups must add up to the report's power_mw, its internal, "
        "switching and leakage parts, and its clock, sequential, combinational and macro parts, or the script fails.")
    text += paragraph(
        f"Release {release} figures come from ``{before_path}``, which holds the groups and the SRAM clock "
        "activity of that release's page. Its header line names the command that extracted them. Its "
        "groups must add up to its power_mw and its SRAM clock pins to their groups, or the script fails.")
    text += heading("Report figures", "=")
    text += table("Power figures of the sign-off reports (mW, workload ns, energy nJ)", *figure_table(levels))
    for level in levels:
        earlier = level["before"]
        text += heading(level["name"], "=")
        text += paragraph(
            "SRAM clock rows are the Liberty energy of each clock pin times its transition rate from the "
            "workload. SRAM data pins are the rest of the macro's internal and switching power. The rule "
            "table below says which rule put each instance in its group.")
        text += table(f"Power of {level['name']} by group", *group_table(level))
        text += table(f"Power of {level['name']} by group, release {release} and this run",
                      *change_table(level, release, earlier))
        text += table(f"Classification rules of {level['name']}", *rule_table(level))
        if level["sram_pins"] or earlier["srams"]:
            text += paragraph(
                "A clock pin that is gated by its enable rises once per access, so its rising edges per cycle "
                "should match its accesses per cycle (the share of cycles with the enable high). At full "
                "load a port writes and reads its VOQ once a cycle. An output takes one cell a cycle from "
                "four groups, so each group's buffer for it is written and read once in four cycles. The "
                "workload run includes reset and a paused start, so the shares over the run are lower.")
            text += table(f"SRAM clock activity of {level['name']} (clock {level['clock'][0]}, "
                          f"{1e-6 / level['clock'][1]:.0f} MHz)", *activity_table(level, release, earlier))
        for note in level["notes"]:
            text += paragraph(f"Power check note: {note}.")
    Path(path).write_text(text.rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", metavar="NAME=FOLDER",
                        help="a whole sign-off run folder; a top needs its partitions' runs too")
    parser.add_argument("--limits", action="append", type=Path, default=[],
                        help="limits file with [power] macro_mw")
    parser.add_argument("--before", metavar="RELEASE=FILE",
                        help="an earlier release's figures, as --extract writes them")
    parser.add_argument("--rst", type=Path, help="write the reStructuredText page here")
    parser.add_argument("--extract", metavar="REVISION:PATH",
                        help="read an earlier release's generated page from git and write its figures to --output")
    parser.add_argument("--output", type=Path, help="the figures file that --extract writes")
    arguments = parser.parse_args()

    if arguments.extract:
        if not arguments.output or arguments.run:
            parser.error("--extract takes --output and no --run")
        try:
            extracted = extract_before(arguments.extract, arguments.output)
        except Failure as failure:
            print(f"FAIL  {failure}")
            return 1
        for name, level in extracted.items():
            print(f"{name}: {len(level['groups'])} groups, {len(level['srams'])} SRAM clock pin rows, "
                  f"{level['power_mw']:.3f} mW")
        print(f"wrote {arguments.output}")
        return 0
    if not arguments.run or not arguments.before:
        parser.error("--run and --before are needed")

    levels = []
    try:
        release, separator, before_path = arguments.before.partition("=")
        if not separator:
            raise Failure(f"--before {arguments.before}: expected RELEASE=FILE")
        before = read_before(Path(before_path))
        allowance = read_allowance(arguments.limits)
        runs = []
        for run in arguments.run:
            name, separator, folder = run.partition("=")
            if not separator:
                raise Failure(f"--run {run}: expected NAME=FOLDER")
            if name not in before:
                raise Failure(f"{before_path} has no figures for {name}")
            runs.append((name, Path(folder)))
        partition_power = {}
        for name, folder in runs:
            top, report, _, _ = read_report(folder)
            partition_power[top] = report["power_mw"]
        for name, folder in runs:
            level = split_level(folder, allowance, partition_power)
            level["name"] = name
            level["before"] = before[name]
            if level["status"] != "pass":
                print(f"note: the power check of {name} says {level['status']}")
            levels.append(level)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("POWER BREAKDOWN FAIL")
        return 1

    print(plain(*figure_table(levels)))
    for level in levels:
        print(f"\n{level['name']} ({level['folder']})")
        print(plain(*group_table(level)))
        print()
        print(plain(*change_table(level, release, level["before"])))
        print()
        print(plain(*rule_table(level)))
        if level["sram_pins"] or level["before"]["srams"]:
            print()
            print(plain(*activity_table(level, release, level["before"])))
    if arguments.rst:
        write_page(arguments.rst, levels, "python3 scripts/power_breakdown.py " + " ".join(sys.argv[1:]),
                   release, before_path)
        print(f"\nwrote {arguments.rst}")
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
