#!/usr/bin/env python3
"""Port and clock-latency budgets of xbar_group with the slack of each placed copy."""

import argparse
import csv
import re
import sys
import tkinter
from pathlib import Path

from rst_tables import heading, paragraph, table

INSTANCES = ("u_group0", "u_group1", "u_group2", "u_group3")
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
INSERTION_AIM_PS = 545.0
INSERTION_CAP_PS = 595.0
PORT_WINDOW_PS = (495.0, 595.0)

# interface, ports as the documents name them, and the SDC patterns of its pins
INTERFACES = (
    ("ingress inputs", "ingK_valid, ingK_dest, ingK_data", ("ing?_valid", "ing?_dest*", "ing?_data*")),
    ("credit outputs", "ingK_ready, ingK_credit_valid, ingK_credit_dest",
     ("ing?_ready", "ing?_credit_valid", "ing?_credit_dest*")),
    ("read data", "rd_data", ("rd_data*",)),
    ("read enables", "rd_en", ("rd_en*",)),
    ("buffer writes", "buf_wr", ("buf_wr*",)),
    ("accept pulses", "ing_accept", ("ing_accept*",)),
    ("port enables", "port_enable", ("port_enable*",)),
    ("scan and test inputs", "scan_en, test_mode, scan_in", ("scan_en", "test_mode", "scan_in*")),
    ("scan outputs", "scan_out", ("scan_out*",)),
    ("core reset", "core_rst_n", ("core_rst_n",)),
    ("clock", "clk", ("clk",)),
)

SETUP_UNCERTAINTY_PS = 30.0
INTERFACES_BY_NAME = [(name, patterns) for name, _, patterns in INTERFACES]
# names of the spine interfaces in the split file
SPINE_INTERFACES = {"rd_data": "read data", "buf_wr": "buffer writes", "ing_accept": "accept pulses",
                    "rd_en": "read enables", "port_enable": "port enables"}


def clock_period(path):
    match = re.search(r"create_clock -name clk -period (\d+(?:\.\d+)?)", path.read_text())
    if not match:
        raise SystemExit(f"{path}: no period of clk")
    return float(match.group(1))


# The SDC is run in a plain Tcl interpreter with these stand-ins for the timer's commands, so
# that its own conditions pick the budgets of each corner role.
SDC_STANDINS = r"""
proc source {args} {}
foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load get_clocks
        get_lib_cells get_cells get_pins get_nets get_full_name set_logic_dc} {
    proc $command {args} {}
}
set clock_ports {}
set constants {}
set delays {}
proc create_clock {args} { lappend ::clock_ports {*}[lindex $args end] }
proc set_case_analysis {value ports} {
    foreach port $ports { dict set ::constants $port $value }
}
proc at_mean_arrival {clock} { list -clock $clock }

proc get_ports {args} {
    set direction {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -quiet {}
            -filter { regexp {direction == (\w+)} [lindex $args [incr index]] -> direction }
            default { lappend patterns {*}$word }
        }
    }
    set found {}
    dict for {port port_direction} $::ports {
        if {$direction ne "" && $port_direction ne $direction} continue
        set base [regsub {\[\d+\]$} $port {}]
        foreach pattern $patterns {
            if {[string match $pattern $port] || [string match $pattern $base]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}
proc all_inputs {args} {
    set found {}
    dict for {port direction} $::ports {
        if {$direction ne "input"} continue
        if {"-no_clocks" in $args && $port in $::clock_ports} continue
        lappend found $port
    }
    return $found
}
proc all_outputs {} {
    set found {}
    dict for {port direction} $::ports {
        if {$direction eq "output"} { lappend found $port }
    }
    return $found
}

proc record_delay {kind arguments} {
    set edges {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock - -reference_pin { incr index }
            -max - -min { lappend edges [string range $word 1 end] }
            -add_delay - -rise - -fall {}
            default { lappend values $word }
        }
    }
    if {$edges eq ""} { set edges {max min} }
    lassign $values delay ports
    foreach edge $edges { lappend ::delays [list $kind $edge $delay $ports] }
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
"""


def partition_ports(lef):
    ports = {}
    name = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "DIRECTION":
            ports[name] = words[1].lower()
        elif name and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            ports.pop(name, None)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return ports


def run_sdc(path, ports, role):
    """{port: {(kind, edge): ps}} and the constant ports, as the SDC sets them for one role."""
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STANDINS)
    interpreter.eval("set ::ports [dict create " + " ".join(f"{{{port}}} {direction}"
                                                              for port, direction in ports.items()) + "]")
    interpreter.eval(f"set ::SIGNOFF_ROLE {role}")
    interpreter.eval(path.read_text())
    budgets = {}
    for record in interpreter.splitlist(interpreter.eval("set ::delays")):
        kind, edge, delay, targets = interpreter.splitlist(record)
        for port in interpreter.splitlist(targets):
            budgets.setdefault(port, {})[(kind, edge)] = float(delay)
    constants = dict(zip(*[iter(interpreter.splitlist(interpreter.eval("set ::constants")))] * 2))
    return budgets, constants


def comment_tables(path):
    """{block title: [(row, SS, FF)]} from the SS and FF columns in the SDC's comments."""
    tables = {}
    title, rows, inside = None, None, False
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            title, inside = None, False
            continue
        text = line[1:].rstrip()
        if title is None:
            title = text.strip()
        if re.fullmatch(r"\s+SS\s+FF", text):
            rows = tables.setdefault(title, [])
            inside = True
            continue
        match = re.fullmatch(r"\s{2,}(\S.*?)\s+(-?\d+)\s+(-?\d+)", text)
        if inside and match:
            rows.append((" ".join(match.group(1).split()), match.group(2), match.group(3)))
        else:
            inside = False
    return tables


def members(patterns, ports):
    found = []
    for port in ports:
        base = re.sub(r"\[\d+\]$", "", port)
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name)
               for pattern in patterns for name in (port, base)):
            found.append(port)
    return found


def budget_text(pins, budgets, constants, ports):
    timed = [pin for pin in pins if pin not in constants]
    if not timed:
        return "held"
    values = set()
    for pin in timed:
        kind = ports[pin]
        budget = budgets.get(pin, {})
        values.add((budget.get((kind, "max")), budget.get((kind, "min"))))
    if values == {(None, None)}:
        return "none"
    return ", ".join(f"{number(high)} / {number(low)}" for high, low in sorted(values, key=str))


def number(value):
    if value is None:
        return "none"
    return f"{value:.0f}" if value == int(value) else f"{value:.1f}"


def arrival_report(path):
    """{scene: {group: (min, max)}} and {scene: {group: mean}} of a clock arrival report."""
    ranges, means = {}, {}
    for line in path.read_text().splitlines():
        mean = re.match(r"(\S+)\s+mean of (.+?)\s+([-\d.]+)\s*$", line)
        if mean:
            means.setdefault(mean.group(1), {})[mean.group(2)] = float(mean.group(3))
            continue
        row = re.match(r"(\S+)\s+(.+?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s*$", line)
        if row and row.group(1) != "scene":
            ranges.setdefault(row.group(1), {})[row.group(2)] = (float(row.group(4)), float(row.group(5)))
    return ranges, means


def scene_of(report, mode, corner):
    """One scene of an arrival report. A report of the slow corner's session alone has one scene."""
    if f"{mode}_{corner}" in report:
        return report[f"{mode}_{corner}"]
    if corner == "SS" and len(report) == 1:
        return next(iter(report.values()))
    return None


def span(pair):
    return "not reported" if pair is None else f"{pair[0]:.1f} to {pair[1]:.1f}"


def read_csv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def fresh(path, layouts):
    return path.is_file() and all(path.stat().st_mtime >= layout.stat().st_mtime for layout in layouts)


def slack_text(row_setup, row_hold):
    cells = []
    for row in (row_setup, row_hold):
        cells.append("none" if row is None or row["slack_ps"] == "" else f"{float(row['slack_ps']):.1f}")
    return " / ".join(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group-layout", required=True, help="commit of the partition's layout")
    parser.add_argument("--core-layout", required=True, help="commit of the top's layout")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--lef", type=Path, default=Path("build/xbar_group/views/xbar_group.lef"))
    parser.add_argument("--group-arrivals", type=Path,
                        default=Path("build/xbar_group/views/xbar_group_clock_arrivals.rpt"))
    parser.add_argument("--core-arrivals", type=Path, default=Path("build/xbar_core/final/clock_arrivals.rpt"))
    parser.add_argument("--flat", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--split", type=Path, default=Path("build/checks/path_classes/split.csv"),
                        help="spine interface split of each copy, from make path-classes")
    parser.add_argument("--layouts", type=Path, nargs="+",
                        default=[Path("build/xbar_group/final/xbar_group.def"),
                                 Path("build/xbar_core/final/xbar_core.def")])
    parser.add_argument("--out", type=Path, default=Path("doc/budgets.rst"))
    arguments = parser.parse_args()
    command = f"python3 scripts/budgets.py --group-layout {arguments.group_layout} " \
              f"--core-layout {arguments.core_layout}"

    for path in [arguments.lef, arguments.group_arrivals, arguments.core_arrivals, *arguments.layouts]:
        if not path.is_file():
            print(f"FAIL  no {path}")
            return 1
    ports = partition_ports(arguments.lef)
    notes = []

    # budgets of each mode and corner role
    budgets, constants = {}, {}
    for mode in MODES:
        for corner, role in CORNERS.items():
            sdc = arguments.constraints / f"xbar_group.{mode}.sdc"
            budgets[mode, corner], constants[mode, corner] = run_sdc(sdc, ports, role)
    rows = []
    for name, label, patterns in INTERFACES:
        pins = members(patterns, ports)
        if not pins:
            print(f"FAIL  no pins of {name} in {arguments.lef}")
            return 1
        direction = "/".join(sorted({"in" if ports[pin] == "input" else "out" for pin in pins}))
        cells = [budget_text(pins, budgets[scene], constants[scene], ports) if name != "clock" else "see below"
                 for scene in budgets]
        rows.append([name, label, len(pins), direction, *cells])
    func_tables = comment_tables(arguments.constraints / "xbar_group.func.sdc")
    ingress_table = func_tables.get("ingress links", [])
    hold_table = func_tables.get("spine interface, hold", [])

    # clock latency
    group_ranges, group_means = arrival_report(arguments.group_arrivals)
    core_ranges, _ = arrival_report(arguments.core_arrivals)
    latency = {}
    for corner in CORNERS:
        top = scene_of(core_ranges, "func", corner) or {}
        ranges = scene_of(group_ranges, "func", corner) or {}
        means = scene_of(group_means, "func", corner) or {}
        latency[corner] = {
            "pin": top.get("partition clock pins"),
            "mean": means.get("flops"),
            "flops": ranges.get("flops"),
            "ingress": ranges.get("ingress registers"),
            "memory": ranges.get("memory clock pins"),
        }
    slow = latency["SS"]
    if None in slow.values():
        print(f"FAIL  the clock arrivals at SS are incomplete in {arguments.group_arrivals} "
              f"or {arguments.core_arrivals}")
        return 1
    aim = INSERTION_AIM_PS - slow["mean"]
    earliest = PORT_WINDOW_PS[0] - slow["ingress"][0]
    latest = min(INSERTION_CAP_PS - slow["flops"][1], PORT_WINDOW_PS[1] - slow["ingress"][1])

    # flat slack per interface and copy
    flat = {}
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            path = arguments.flat / f"{scene}_interfaces.csv"
            if fresh(path, arguments.layouts):
                flat[scene] = {(row["instance"], row["interface"], row["check"]): row for row in read_csv(path)}
            elif path.is_file():
                notes.append(f"{path} is older than the layouts")
            else:
                notes.append(f"no {path}")
    classes = {}
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            path = arguments.flat / f"{scene}.csv"
            if scene not in flat and fresh(path, arguments.layouts):
                classes[scene] = {(row["class"], row["check"]): row for row in read_csv(path)}

    # spine interface split of each copy
    period = clock_period(arguments.constraints / "xbar_group.func.sdc")
    window = period - SETUP_UNCERTAINTY_PS
    split_rows, split_note = [], ""
    if fresh(arguments.split, arguments.layouts):
        for row in read_csv(arguments.split):
            name = SPINE_INTERFACES.get(row["interface"])
            if name is None or row["instance"] == "all":
                continue
            pins = members(dict(INTERFACES_BY_NAME)[name], ports)
            outside_budget = budgets["func", "SS"][pins[0]][(ports[pins[0]], "max")]
            split_rows.append([row["instance"], row["interface"], row["paths"], row["partition_ps"],
                               f"{window - outside_budget:.0f}", row["outside_ps"], number(outside_budget),
                               row["slack_ps"]])
            for share, limit in ((float(row["partition_ps"]), window - outside_budget),
                                 (float(row["outside_ps"]), outside_budget)):
                if share > limit:
                    notes.append(f"{row['instance']} {row['interface']} takes {share:.1f} ps of a "
                                 f"{limit:.0f} ps share")
        order = list(SPINE_INTERFACES)
        split_rows.sort(key=lambda row: (row[0], order.index(row[1])))
    else:
        split_note = "no fresh split file" if not arguments.split.is_file() else "the split file is older"
        notes.append(f"{arguments.split}: {split_note}")

    # document
    text = heading("xbar_group budgets", "=", over=True)
    text += paragraph(f"Generated by ``scripts/budgets.py`` with ``{command}``. Change the script or the "
                      "constraints and run it again rather than editing this page.")
    text += paragraph(
        "The partition ``xbar_group`` is placed four times in ``xbar_core``, and one set of constraints "
        "has to hold in all four places. Each port budget is the delay outside the partition, counted "
        "from the mean clock arrival of the partition's own registers, so the same figures serve every "
        "copy whatever its clock pin arrival. A budget is given as maximum and minimum delay in ps. The "
        "maximum is used for setup and the minimum for hold. Sign-off times one corner at a time, and the "
        "constraints then take the figures of that corner's role, slow at SS and fast at FF. The figures "
        "below are read from the constraints of each mode as they stand.")

    text += heading("Port budgets", "=")
    text += table("Port budgets outside the partition (ps, max / min)",
                  ["Interface", "Ports", "Pins", "Dir", "func SS", "func FF", "shift SS", "shift FF"], rows)
    text += paragraph(
        "``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``, and ``scan_en`` is held at 0 in "
        "``func``, so the timer sees no path from a held pin. The constraints of the top give the "
        "block's own port budgets, which are the starting point of the derivations below.")

    text += heading("Derivation", "-")
    text += paragraph(
        "The ingress pins of a partition face the block's ingress pins across the top's port buffer and a "
        "channel of at most 10 um. The block gives the link layer 400 ps outside its pins, and the buffer "
        "and the channel take 20 ps of it at an input and 30 ps at an output, where the buffer also drives "
        "the block's 10 fF load. The top derates its own clock path to the partition's ``clk`` pin by 5%, "
        "which the partition's own run never sees, and it centres the port registers on its aim to within "
        "10 ps. Both terms are added to the outside delay, as the table shows.")
    if ingress_table:
        text += table("Ingress budgets by corner role (ps)", ["Term", "SS", "FF"], ingress_table)
    setup_budget = {}
    for name, _, patterns in INTERFACES:
        if name in SPINE_INTERFACES.values():
            pins = members(patterns, ports)
            setup_budget[name] = budgets["func", "SS"][pins[0]][(ports[pins[0]], "max")]
    output_budget = setup_budget["read data"]
    input_budget = setup_budget["read enables"]
    text += paragraph(
        "``rd_data``, ``buf_wr`` and ``ing_accept`` leave the partition from registers and are captured by "
        "spine registers, and ``rd_en`` and ``port_enable`` come the other way. For setup, the cycle less "
        f"the setup uncertainty ({window:.0f} ps) is split between the partition, from its mean clock "
        "arrival to an output pin or from an input pin to its capture register, and the outside, which "
        "holds the wire across the spine, the spine's logic and the spine register. The split was derived "
        "from these paths as measured flat, with the room left over shared evenly between the two sides. "
        f"The outputs get {number(output_budget)} ps outside and keep {window - output_budget:.0f} ps, and "
        f"the inputs get {number(input_budget)} ps outside and keep {window - input_budget:.0f} ps. The "
        "table below gives the split as measured on these layouts in each copy, the largest share on "
        "each side over the interface's paths with the worst slack.")
    if split_rows:
        text += table("Spine interface split in each placed copy, func at SS (ps)",
                      ["Copy", "Interface", "Paths", "Inside", "Budget inside", "Outside", "Budget outside",
                       "Slack"], split_rows)
    else:
        text += paragraph(f"No split was measured on these layouts ({split_note}); ``make path-classes`` "
                          "writes it, and this page is then generated again.")
    text += paragraph(
        "For hold, an output must not change before the spine flop's hold has ended, and an input can "
        "change as early as the spine flop's clock to output allows. Both sides see OCV on the unshared "
        "clock path, which the partition's gated SRAM branches deepened to about 325 ps at SS, and up to "
        "20 ps of pair skew, as the table shows. The 10 ps hold uncertainty of the clock comes on top of "
        "these figures.")
    if hold_table:
        text += table("Spine interface hold by corner role (ps)", ["Term", "SS", "FF"], hold_table)
    text += paragraph(
        "The scan and test inputs, ``core_rst_n`` and the scan outputs take 300 ps in ``func``, at least "
        f"the 30% of the clock period that the block's budgets ask ({0.3 * period:.0f} ps), and 3,000 ps "
        "in ``shift``, with a minimum of 0. In ``shift`` every port takes "
        "30% of the 10 ns scan period. Hold does not follow the period, so the spine outputs keep their "
        "functional minimum of each corner, and the spine inputs take the fast corner's minimum at both "
        "corners because the "
        "shift budget allows no positive minimum. The *Kassel-XBAR specification*, section Timing "
        "budgets, gives the block budgets that these figures are derived from.")

    text += heading("Clock latency", "=")
    text += paragraph(
        f"The clock pin has no port budget. Instead the top must deliver the clock at the partition's "
        f"``clk`` pin at the time that puts the partition's mean flop on the tree's aim of "
        f"{INSERTION_AIM_PS:.0f} ps from the block's ``clk`` pin at SS. With the partition's own mean flop "
        f"insertion of {slow['mean']:.1f} ps, the pin is expected at {aim:.1f} ps. The earliest arrival "
        f"that keeps the ingress registers inside the port-register window of {PORT_WINDOW_PS[0]:.0f} to "
        f"{PORT_WINDOW_PS[1]:.0f} ps is {earliest:.1f} ps, and the latest that keeps every flop under the "
        f"{INSERTION_CAP_PS:.0f} ps cap and the ingress registers in the window is {latest:.1f} ps. The "
        f"interface pairs with the spine need the pin close to {aim:.1f} ps, because their 20 ps budget "
        f"is used up by the spread of the registers on both sides.")
    latency_rows = [
        ["partition clock pins at the top (min to max)", *[span(latency[corner]["pin"]) for corner in CORNERS]],
        ["partition's mean flop insertion",
         *["not reported" if latency[corner]["mean"] is None else f"{latency[corner]['mean']:.1f}"
           for corner in CORNERS]],
        ["partition's flops (min to max)", *[span(latency[corner]["flops"]) for corner in CORNERS]],
        ["partition's ingress registers", *[span(latency[corner]["ingress"]) for corner in CORNERS]],
        ["partition's SRAM clock pins", *[span(latency[corner]["memory"]) for corner in CORNERS]],
        ["expected pin arrival", f"{aim:.1f}", "no limit"],
        ["accepted pin arrival", f"{earliest:.1f} to {latest:.1f}", "no limit"],
    ]
    text += table("Clock latency budget in func (ps)", ["Quantity", "SS", "FF"], latency_rows)
    pin = slow["pin"]
    verdict = "inside" if earliest <= pin[0] and pin[1] <= latest else "outside"
    shift_pin = (scene_of(core_ranges, "shift", "SS") or {}).get("partition clock pins")
    if shift_pin is None:
        modes_text = "The top reports no arrivals in ``shift``."
    elif shift_pin == pin:
        modes_text = "The top's arrivals in ``shift`` are the same as in ``func``."
    else:
        modes_text = f"In ``shift`` the top delivers the pins at {shift_pin[0]:.1f} to {shift_pin[1]:.1f} ps."
    text += paragraph(
        f"The top's final layout of {arguments.core_layout} delivers the four pins at {pin[0]:.1f} to "
        f"{pin[1]:.1f} ps at SS, {verdict} the accepted range. The partition's figures come from its "
        f"final layout of {arguments.group_layout}, timed on its own with the pin at 0 ps. {modes_text} "
        f"The limits are set at SS only, and the clock report gives the arrival of every register in "
        f"each copy.")

    text += heading("Slack in the four placed copies", "=")
    text += paragraph(
        f"The block is timed flat, with the partition's netlist and parasitics in each of ``u_group0`` to "
        f"``u_group3`` and the top's own, in each mode at SS and FF with the top's constraints. The "
        f"partition's layout is that of {arguments.group_layout} and the top's that of "
        f"{arguments.core_layout}. Each cell gives the worst setup and hold slack in ps of the paths that "
        f"pass through the interface's pins of that copy. A path through a port budget of the top is "
        f"timed against the top's budget, so these figures show how the partition's budgets hold up in "
        f"each place rather than the budgets themselves.")
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            if scene not in flat:
                continue
            scene_rows = []
            for name, _, _ in INTERFACES:
                if name == "clock":
                    continue
                cells = []
                for instance in INSTANCES:
                    setup = flat[scene].get((instance, name, "setup"))
                    hold = flat[scene].get((instance, name, "hold"))
                    cells.append(slack_text(setup, hold))
                    for row in (setup, hold):
                        if row and row["slack_ps"] != "" and float(row["slack_ps"]) < 0:
                            negative.append(f"{scene} {instance} {name} {row['check']} "
                                            f"{float(row['slack_ps']):.1f} ps")
                scene_rows.append([name, *cells])
            text += table(f"Worst slack in {mode} at {corner} (ps, setup / hold)",
                          ["Interface", *INSTANCES], scene_rows)
    if len(flat) == len(MODES) * len(CORNERS):
        if negative:
            text += paragraph("These interfaces fail in the flat run: " + ", ".join(negative) + ".")
        else:
            text += paragraph("Every interface meets setup and hold in every copy, in both modes at both "
                              "corners. ``none`` marks a check without a timed path, for example from a pin "
                              "held by case analysis, or a hold check that the top's constraints leave out.")
    else:
        missing = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if f"{mode}_{corner}" not in flat]
        text += paragraph(
            "The flat run on these layouts did not report paths by interface for " + ", ".join(missing) +
            ", so their slack is not given here. ``make flat-timing`` writes them, and this page is then "
            "generated again.")
        if classes:
            class_rows = []
            for instance in INSTANCES:
                for label, name in (("to spine", f"{instance} to spine"), ("from spine", f"spine to {instance}")):
                    cells = []
                    for scene in (f"{mode}_{corner}" for mode in MODES for corner in CORNERS):
                        found = classes.get(scene)
                        cells.append(slack_text(found.get((name, "setup")), found.get((name, "hold")))
                                     if found else "not run")
                    class_rows.append([f"{instance} {label}", *cells])
            text += paragraph("Until then, the worst register-to-register paths between each copy and the "
                              "spine, which that run did report, are as follows.")
            text += table("Worst boundary paths of each copy (ps, setup / hold)",
                          ["Copy and direction", "func SS", "func FF", "shift SS", "shift FF"], class_rows)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text.rstrip() + "\n")
    print(f"wrote {arguments.out}")
    for note in notes:
        print(f"NOTE  {note}")
    for failure in negative:
        print(f"FAIL  {failure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
