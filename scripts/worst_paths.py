#!/usr/bin/env python3
"""Causes of the worst paths in a timing report of full, clock-expanded paths."""

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*((?:-?[0-9.]+\s+)+)([v^])\s+(\S+)\s+\((\S+)\)")
CLOCK_EDGE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)")
VALUE_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+?)\s*$")

# Thresholds of the causes (ns, and the wire share of the data path's delay)
SKEW_LIMIT = 0.2
WIRE_SHARE = 0.3


def fail(message):
    print(f"worst paths: {message}")
    print("WORST PATHS FAIL")
    sys.exit(1)


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        start_kind = " ".join(lines[0].split()[1:]) + " " + lines[1].strip()
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            fail(f"a path from {start} has no endpoint")
        end = end_line.split()[1]
        end_kind = " ".join(end_line.split()[2:]) + " " + lines[lines.index(end_line) + 1].strip()
        group = next((line.split(": ", 1)[1] for line in lines if line.startswith("Path Group: ")), "")
        slack_line = next((line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if slack_line is None:
            fail(f"the path from {start} to {end} has no slack")
        slack = float(slack_line.split()[0])
        arrival_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if arrival_at is None:
            fail(f"the path from {start} to {end} has no data arrival time")

        # Launch: the clock edge, the start's own pin and the data path behind it
        launch_edge = None
        launch = None
        levels = 0
        cell_delay = 0.0
        wire_delay = 0.0
        started = False
        for line in lines[:arrival_at]:
            edge = CLOCK_EDGE.match(line)
            if edge and launch_edge is None:
                launch_edge = float(edge.group(2))
            if "input external delay" in line:
                value = VALUE_LINE.match(line)
                launch = float(value.group(2)) - (launch_edge or 0.0)
                started = True
                continue
            if "clock network delay" in line and not started:
                launch = float(VALUE_LINE.match(line).group(2)) - (launch_edge or 0.0)
                continue
            pin = PIN_LINE.match(line)
            if not pin:
                continue
            numbers = [float(word) for word in pin.group(1).split()]
            name = pin.group(3)
            driver = len(numbers) >= 4
            if not started:
                if name.startswith(start + "/") and not driver:
                    launch = numbers[-1] - (launch_edge or 0.0)
                    started = True
                elif name == start:
                    started = True
                continue
            if driver:
                levels += 1
                cell_delay += numbers[-2]
            else:
                wire_delay += numbers[-2]
        if launch is None:
            fail(f"the path from {start} to {end} shows no launch point")
        levels = max(levels - 1, 0) if "port" not in start_kind else levels

        # Capture: the clock edge and the last pin ahead of the check
        capture_edge = None
        capture = None
        bound = False
        for line in lines[arrival_at + 1:]:
            edge = CLOCK_EDGE.match(line)
            if edge and capture_edge is None:
                capture_edge = float(edge.group(2))
            if re.search(r"\s(max|min)_delay$", line.rstrip()):
                bound = True
                capture = 0.0
                break
            if "clock network delay" in line:
                capture = float(VALUE_LINE.match(line).group(2)) - (capture_edge or 0.0)
                continue
            if "output external delay" in line:
                break
            if any(word in line for word in ("clock uncertainty", "library ", "clock reconvergence")):
                break
            pin = PIN_LINE.match(line)
            if pin:
                capture = float(pin.group(1).split()[-1]) - (capture_edge or 0.0)
        if capture is None:
            fail(f"the path from {start} to {end} shows no capture clock")
        paths.append(dict(start=start, end=end, start_kind=start_kind, end_kind=end_kind, group=group, slack=slack,
                          levels=levels, cell=cell_delay, wire=wire_delay, launch=launch, capture=capture,
                          bound=bound))
    return paths


def cause(path, side):
    if "port" in path["start_kind"] or "port" in path["end_kind"]:
        return "pad arc"
    skew = path["capture"] - path["launch"]
    if path["bound"]:
        skew = 0.0
    if (side == "setup" and -skew > SKEW_LIMIT) or (side == "hold" and skew > SKEW_LIMIT):
        return "clock arrival"
    data = path["cell"] + path["wire"]
    if data > 0 and path["wire"] / data > WIRE_SHARE:
        return "placement distance"
    return "logic depth" if side == "setup" else "logic depth (short path)"


def label(path, side):
    reason = cause(path, side)
    return reason + ", crossing bound" if path["bound"] else reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of report_checks -format full_clock_expanded")
    parser.add_argument("--side", choices=["setup", "hold"], required=True)
    parser.add_argument("--count", type=int, default=20, help="paths kept for each group")
    parser.add_argument("--by-group", action="store_true", help="keep the worst paths of each path group")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    paths = parse(text)
    if not paths:
        fail(f"{args.report} holds no path")

    groups = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        key = path["group"] if args.by_group else "all"
        groups.setdefault(key, [])
        if len(groups[key]) < args.count:
            groups[key].append(path)

    for key, kept in sorted(groups.items()):
        causes = {}
        print(f"group {key}: {len(kept)} paths, slack {kept[0]['slack']:.3f} to {kept[-1]['slack']:.3f} ns")
        print(f"  {'slack':>7} {'levels':>6} {'cells':>6} {'wires':>6} {'launch':>6} {'capture':>7}  cause, endpoint")
        for path in kept:
            reason = label(path, args.side)
            causes[reason] = causes.get(reason, 0) + 1
            print(f"  {path['slack']:7.3f} {path['levels']:6d} {path['cell']:6.3f} {path['wire']:6.3f} "
                  f"{path['launch']:6.3f} {path['capture']:7.3f}  {reason}, {path['end']} from {path['start']}")
        print("  causes: " + ", ".join(f"{name} {number}" for name, number in sorted(causes.items())))
    print("WORST PATHS DONE")


if __name__ == "__main__":
    main()
