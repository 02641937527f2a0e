#!/usr/bin/env python3
"""Worst setup path of each class of the switch core, from the timer's paths in JSON."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# First match wins, so the narrow classes come ahead of the wide ones.
CLASSES = [
    ("AXI ports and register file", lambda p: "axi_clk" in (p["launch_clock"], p["capture_clock"])
        or "axi_clk_out" in (p["launch_clock"], p["capture_clock"])
        or "u_regfile." in p["startpoint"] or "u_regfile." in p["endpoint"]),
    ("ingress ports", lambda p: re.match(r"ing\d", p["startpoint"]) or re.match(r"ing\d", p["endpoint"])),
    ("egress ports", lambda p: re.match(r"egr\d", p["startpoint"]) or re.match(r"egr\d", p["endpoint"])),
    ("scan, test and reset ports", lambda p: re.match(r"(scan_|test_mode|rst_n|axi_rst_n)", p["startpoint"])
        or p["endpoint"].startswith("scan_out")),
    ("cell counters", lambda p: "u_spine.gen_counter" in p["endpoint"]),
    ("schedulers and credit counters", lambda p: "u_spine.gen_scheduler" in p["endpoint"]
        or "u_spine.egress_credit" in p["endpoint"]),
    ("read data to spine muxes", lambda p: re.match(r"u_group\d/gen_slice.*rd_data_q", p["startpoint"])
        and not p["endpoint"].startswith("u_group")),
    ("partition to spine", lambda p: p["startpoint"].startswith("u_group")
        and not p["endpoint"].startswith("u_group")),
    ("spine to partition", lambda p: not p["startpoint"].startswith("u_group")
        and p["endpoint"].startswith("u_group")),
    ("partition to partition", lambda p: p["startpoint"][:8] != p["endpoint"][:8]
        and p["startpoint"].startswith("u_group") and p["endpoint"].startswith("u_group")),
    ("arbiter occupancy loop", lambda p: "/u_arbiter." in p["startpoint"] and "/u_arbiter." in p["endpoint"]),
    ("crossbar to output buffer writes", lambda p: re.search(r"gen_slice.*(write_data_q|u_buffer_sram)",
        p["endpoint"])),
    ("output buffer reads", lambda p: re.search(r"gen_slice.*u_buffer_sram", p["startpoint"])),
    ("other partition paths", lambda p: p["endpoint"].startswith("u_group")),
    ("other spine paths", lambda p: True),
]

FIELDS = ["class", "slack_ps", "failing", "within_50ps", "launch_latency_ps", "cells_ps", "wire_ps",
          "capture_latency_ps", "crpr_ps", "setup_ps", "period_less_uncertainty_ps", "levels",
          "launch_clock", "capture_clock", "startpoint", "endpoint"]


def picoseconds(value):
    return float(value) * 1e12


def read_paths(json_file):
    paths = []
    for check in json.loads(Path(json_file).read_text())["checks"]:
        if check["type"] not in ("check", "output_delay"):
            # Reset recovery and the reset pins' bound have no capture clock edge in a class.
            if check["type"] not in ("path_delay",):
                raise SystemExit(f"{json_file}: unknown path type {check['type']}")
        source = check["source_path"]
        launch = picoseconds(check["source_clock_path"][-1]["arrival"]) if check.get("source_clock_path") else 0.0
        first = picoseconds(source[0]["arrival"])
        cells = first - launch if check.get("source_clock_path") else 0.0
        wire = 0.0
        levels = 0
        start_is_port = source[0]["instance"] == ""
        if start_is_port:
            launch = first
        for previous, point in zip(source, source[1:]):
            step = picoseconds(point["arrival"]) - picoseconds(previous["arrival"])
            if point["instance"] and point["instance"] == previous["instance"]:
                cells += step
                levels += 1
            else:
                wire += step
        capture = picoseconds(check["target_clock_path"][-1]["arrival"]) if check.get("target_clock_path") else 0.0
        if check["type"] == "output_delay":
            capture = 0.0
        slack = picoseconds(check["slack"])
        required = picoseconds(check["required_time"])
        crpr = picoseconds(check.get("crpr", 0.0))
        margin = picoseconds(check.get("margin", 0.0))
        # required = edge + capture latency + crpr - uncertainty - setup
        edge_less_uncertainty = required - capture - crpr + margin
        paths.append({
            "type": check["type"], "slack_ps": slack, "launch_latency_ps": launch, "cells_ps": cells,
            "wire_ps": wire, "capture_latency_ps": capture, "crpr_ps": crpr, "setup_ps": margin,
            "period_less_uncertainty_ps": edge_less_uncertainty, "levels": levels,
            "launch_clock": check.get("source_clock", ""), "capture_clock": check.get("target_clock", ""),
            "startpoint": check["startpoint"], "endpoint": check["endpoint"],
        })
    return paths


INTERFACES = [
    ("rd_data", r"gen_slice.*\.rd_data_q"), ("buf_wr", r"gen_slice.*\.buf_wr_q"), ("ing_accept", r"accept_q"),
    ("port_enable", r"port_enable_q"), ("rd_en", r"rd_en_q"),
]


def spine_split(json_file, means, direction, rows):
    """The partition's share and the outside share of each path across the spine interface.

    The partition's share runs from its mean clock arrival to the pin (outputs), or from the pin to
    its capture register (inputs); the outside share is the rest of the window, so that the two
    and the slack add up to the period less the uncertainty."""
    for check in json.loads(Path(json_file).read_text())["checks"]:
        if check["type"] != "check":
            continue
        source = check["source_path"]
        inner = check["startpoint"] if direction == "outputs" else check["endpoint"]
        match = re.match(r"(u_group\d)/", inner)
        if not match:
            raise SystemExit(f"{json_file}: path {check['startpoint']} -> {check['endpoint']} has no partition end")
        prefix = match.group(1) + "/"
        inside = [point["instance"].startswith(prefix) for point in source]
        if direction == "outputs":
            crossing = max(index for index, flag in enumerate(inside) if flag)
        else:
            crossing = min(index for index, flag in enumerate(inside) if flag)
        pin_arrival = picoseconds(source[crossing]["arrival"]) - means[match.group(1)]
        capture = picoseconds(check["target_clock_path"][-1]["arrival"])
        window = (picoseconds(check["required_time"]) - capture - picoseconds(check.get("crpr", 0.0))
                  + picoseconds(check.get("margin", 0.0)))
        slack = picoseconds(check["slack"])
        if direction == "outputs":
            partition, outside = pin_arrival, window - pin_arrival - slack
        else:
            outside, partition = pin_arrival, window - pin_arrival - slack
        name = next((label for label, pattern in INTERFACES if re.search(pattern, inner)), "other")
        for instance in (match.group(1), "all"):
            row = rows.setdefault((instance, name), {
                "instance": instance, "interface": name, "paths": 0, "slack_ps": slack,
                "partition_ps": partition, "outside_ps": outside, "window_ps": window})
            row["paths"] += 1
            row["slack_ps"] = min(row["slack_ps"], slack)
            row["partition_ps"] = max(row["partition_ps"], partition)
            row["outside_ps"] = max(row["outside_ps"], outside)


def classify(path):
    for name, test in CLASSES:
        if test(path):
            return name
    raise AssertionError("the last class takes every path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="report_checks -format json of the worst path of each endpoint")
    parser.add_argument("--summary", required=True, help="the timer's own count of failing endpoints")
    parser.add_argument("--csv", help="one row a class")
    parser.add_argument("--means", help="mean clock arrival of each partition's registers")
    parser.add_argument("--spine-outputs", nargs="+", default=[],
                        help="paths through the spine outputs of each partition, in JSON")
    parser.add_argument("--spine-inputs", nargs="+", default=[],
                        help="paths through the spine inputs of each partition, in JSON")
    parser.add_argument("--split-csv", help="one row a spine interface: the largest share on each side")
    args = parser.parse_args()

    summary = Path(args.summary).read_text()
    match = re.search(r"failing endpoints (\d+)", summary)
    if not match:
        raise SystemExit(f"{args.summary}: no count of failing endpoints")
    timer_failing = int(match.group(1))

    paths = [path for path in read_paths(args.json) if path["type"] != "path_delay"]
    # Every path across the spine interface is timed, whatever its slack.
    for extra in args.spine_outputs + args.spine_inputs:
        paths += [path for path in read_paths(extra) if path["type"] != "path_delay"]
    by_endpoint = {}
    for path in paths:
        if path["endpoint"] not in by_endpoint or path["slack_ps"] < by_endpoint[path["endpoint"]]["slack_ps"]:
            by_endpoint[path["endpoint"]] = path
    paths = list(by_endpoint.values())
    worst = {}
    for path in paths:
        name = classify(path)
        row = worst.setdefault(name, dict(path, **{"class": name, "failing": 0, "within_50ps": 0}))
        if path["slack_ps"] < row["slack_ps"]:
            row.update(path)
        row["failing"] += path["slack_ps"] < 0
        row["within_50ps"] += path["slack_ps"] < 50

    failing = sum(row["failing"] for row in worst.values())
    rows = [worst[name] for name, _ in CLASSES if name in worst]
    writer = csv.DictWriter(sys.stdout if not args.csv else open(args.csv, "w", newline=""), FIELDS,
                            extrasaction="ignore")
    writer.writeheader()
    for row in rows:
        writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"classes {len(rows)}, failing endpoints {failing} (timer {timer_failing})", file=sys.stderr)

    if args.split_csv:
        with open(args.means) as channel:
            means = {row["instance"]: float(row["mean_clock_arrival_ps"]) for row in csv.DictReader(channel)}
        rows = {}
        for json_file in args.spine_outputs:
            spine_split(json_file, means, "outputs", rows)
        for json_file in args.spine_inputs:
            spine_split(json_file, means, "inputs", rows)
        split = list(rows.values())
        with open(args.split_csv, "w", newline="") as channel:
            split_writer = csv.DictWriter(channel, ["instance", "interface", "paths", "slack_ps", "partition_ps", "outside_ps",
                                                    "window_ps"])
            split_writer.writeheader()
            for row in sorted(split, key=lambda row: (row["instance"] != "all", row["instance"])):
                split_writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value
                                       for key, value in row.items()})
    if failing != timer_failing:
        raise SystemExit("the classes do not hold every failing endpoint that the timer counts")


if __name__ == "__main__":
    main()
