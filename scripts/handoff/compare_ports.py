#!/usr/bin/env python3
"""Timing view against the netlist at each port group"""

import argparse
import re
import sys

PERIODS = {"core_clk": 1000.0, "ring_clk": 10000.0, "shift_clk": 10000.0, "scan_clk": 2500.0}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0

# The view may differ from the netlist by 1% of the port's clock period, which
# is 10 ps at core_clk: a third of the 30 ps setup uncertainty that the chip
# holds for clock and model error, and below the 2% to 5% of the period that
# sign-off allows the port registers to stray from their mean clock arrival.
TOLERANCE = 0.01

TILE_GROUPS = [
    ("lane inputs", r"op_valid|op_data|op_index"),
    ("lane outputs", r"op_ready|res_valid|res_data"),
    ("beat inputs", r"beat_in_data|ctl_res_valid|ctl_colour_valid"),
    ("beat outputs", r"beat_out_data"),
    ("launch inputs", r"ctl_launch|ctl_open"),
    ("control inputs", r"ctl_mode_fw|ctl_index_req|ctl_index_sel"),
    ("control outputs", r"ctl_\w+"),
    ("ring inputs", r"ring_in_\w+"),
    ("ring outputs", r"ring_out_\w+"),
    ("scan inputs", r"scan_in"),
    ("scan outputs", r"scan_out"),
]


def group_of(level, port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    base, index = match.group(1), int(match.group(2)) if match.group(2) else None
    if level == "perm_top":
        widths = {"op_valid": 1, "op_ready": 1, "res_valid": 1, "op_data": 256, "res_data": 256, "op_index": 112}
        if base in widths:
            side = "inputs" if base.startswith("op_") and base != "op_ready" else "outputs"
            return f"lane {side}, group {index // widths[base]}"
        if base.startswith("ring_"):
            return "ring inputs" if base.startswith("ring_in") else "ring outputs"
        if base in ("scan_in", "scan_out"):
            return "scan inputs" if base == "scan_in" else "scan outputs"
        return base
    for name, pattern in TILE_GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return base


def read(path):
    """The files that the session read, and the slacks of each port"""
    ports = {}
    with open(path) as handle:
        files = handle.readline().split()
        if files[:2] != ["#", "read"] or len(files) < 3:
            sys.exit(f"compare: {path} does not say which files it was timed from")
        header = handle.readline().split()
        if header != ["port", "clock", "direction", "max_slack", "min_slack"]:
            sys.exit(f"compare: {path} has no port table")
        for line in handle:
            port, clock, direction, max_slack, min_slack = line.split()
            ports[port] = (clock, direction, max_slack, min_slack)
    return files[2:], ports


def figures(direction, clock, max_slack, min_slack):
    """The view's own quantities from the slacks at a zero port delay."""
    period = PERIODS[clock]
    late = None if max_slack == "none" else period - SETUP_UNCERTAINTY - float(max_slack)
    if direction == "input":
        early = None if min_slack == "none" else -float(min_slack) - HOLD_UNCERTAINTY
    else:
        early = None if min_slack == "none" else float(min_slack) + HOLD_UNCERTAINTY
    return late, early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True, help="port slacks of the netlist with its SPEF")
    parser.add_argument("--view", required=True, help="port slacks of the timing view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist_files, netlist = read(args.netlist)
    view_files, view = read(args.view)

    # Require the early view
    # Without it the timer takes the late view's arcs for min as well, and
    # every output's earliest clock-to-output would be its latest.
    if "-min" not in view_files or "-max" not in view_files:
        sys.exit(f"compare: {args.view} was not timed from a late and an early view ({' '.join(view_files)})")

    # Hold every port to its view
    # A positive difference is a view kinder than the netlist.
    groups = {}
    faults = []
    for port, (clock, direction, max_slack, min_slack) in netlist.items():
        group = groups.setdefault(group_of(args.level, port), {
            "clock": clock, "direction": direction, "ports": 0,
            "netlist": [None, None], "view": [None, None], "worst": [None, None], "over": 0, "missing": 0})
        group["ports"] += 1
        if port not in view:
            faults.append(f"{port} is not in the view")
            group["missing"] += 1
            continue
        own = figures(direction, clock, max_slack, min_slack)
        other = figures(direction, clock, view[port][2], view[port][3])
        differences = [float(view[port][2]) - float(max_slack) if "none" not in (max_slack, view[port][2]) else None,
                       float(view[port][3]) - float(min_slack) if "none" not in (min_slack, view[port][3]) else None]
        for side in (0, 1):
            if (own[side] is None) != (other[side] is None):
                faults.append(f"{port} has a {'late' if side == 0 else 'early'} arc only in the "
                              f"{'netlist' if other[side] is None else 'view'}")
                group["missing"] += 1
                continue
            if own[side] is None:
                continue
            pick = max if (side == 0 or direction == "input") else min
            group["netlist"][side] = own[side] if group["netlist"][side] is None else pick(group["netlist"][side], own[side])
            group["view"][side] = other[side] if group["view"][side] is None else pick(group["view"][side], other[side])
            worst = group["worst"][side]
            if worst is None or abs(differences[side]) > abs(worst[0]):
                group["worst"][side] = (differences[side], port)
            if abs(differences[side]) > TOLERANCE * PERIODS[clock]:
                group["over"] += 1
    for port in view:
        if port not in netlist and port not in ("VDD", "VSS"):
            faults.append(f"{port} is in the view only")

    # Write the table
    def number(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [f"{args.level} timing view against its netlist, {args.corner} corner", "",
             f"Netlist: {' '.join(netlist_files)}",
             f"View: {' '.join(view_files)}", "",
             "Setup and hold in ps, as the view gives them (inputs), and clock to output, latest from",
             "the late view and earliest from the early view (outputs). Difference is view minus netlist",
             "in slack, so a positive figure is a view kinder than the layout. Tolerance: "
             f"{TOLERANCE:.0%} of the port's clock period.", ""]
    header = ("port group", "clock", "ports", "late netlist", "late view", "worst late diff",
              "early netlist", "early view", "worst early diff", "over")
    rows = []
    worst_overall = None
    for name, group in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
        cells = [name, group["clock"], str(group["ports"])]
        for side in (0, 1):
            worst = group["worst"][side]
            cells += [number(group["netlist"][side]), number(group["view"][side]),
                      "-" if worst is None else f"{worst[0]:+.1f} ({worst[1]})"]
            if worst is not None and (worst_overall is None or abs(worst[0]) > abs(worst_overall[0])):
                worst_overall = (worst[0], worst[1], "late" if side == 0 else "early")
        cells.append(str(group["over"] + group["missing"]))
        rows.append(tuple(cells))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    over = sum(group["over"] for group in groups.values())
    if worst_overall:
        lines.append(f"Worst difference {worst_overall[0]:+.1f} ps ({worst_overall[2]}, {worst_overall[1]}); "
                     f"{over} port figures over the tolerance.")
    for fault in faults[:20]:
        lines.append(f"FAIL {fault}")
    verdict = "FAIL" if over or faults or worst_overall is None else "PASS"
    lines.append(f"verdict {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
