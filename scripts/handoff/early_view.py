#!/usr/bin/env python3
"""Early timing view from the late one"""

import argparse
import re
import sys

# The late view's arc, read at the pin's own load, must give the measured
# latest clock-to-output within this many ps. The view's tables carry five
# decimals, so a larger difference means the view and the measurement come
# from different databases or constraints.
MATCH = 0.1

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
# OpenSTA writes the cell's area without a semicolon.
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^(\s*)(\w+)\s*\((.*)\)\s*;\s*$')
CLOCKED = {"rising_edge": "rise", "falling_edge": "fall"}


def read_measurements(path):
    """(output, clock pin, edge, transition): (latest, earliest) from write_clock_to_output"""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
                sys.exit(f"early_view: {path} line {number} is not 'output clock_pin edge transition latest earliest'")
            found[tuple(fields[:4])] = (float(fields[4]), float(fields[5]))
    if not found:
        sys.exit(f"early_view: {path} holds no clock-to-output")
    return found


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def at_load(index, values, load):
    """The table's value at a load, extrapolated linearly past its ends as the timer does"""
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        return None
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late", required=True, help="late view, as handed off")
    parser.add_argument("--outputs", required=True, help="clock-to-output measured by write_clock_to_output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    measured = read_measurements(args.outputs)
    with open(args.late) as handle:
        lines = handle.read().splitlines()

    # Rename the library
    # The cell keeps its name, so that the early view maps onto the late one.
    found = re.fullmatch(r"library\s*\((\w+)\)\s*\{", lines[0].strip()) if lines else None
    if not found:
        sys.exit(f"early_view: {args.late} does not begin with a library group")
    library = found.group(1)
    lines[0] = f"library ({library}_early) {{"

    # Walk the groups and move each clock-to-output table
    # A table is moved by the earliest minus the latest of its clock edge and
    # transition, which leaves its load dependence as the late view has it.
    stack = [("library", library, {})]
    used = set()
    moved = []
    worst_match = (0.0, None)
    table = None
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or text.startswith("/*"):
            continue
        if not stack:
            sys.exit(f"early_view: {args.late} line {number} follows the end of the library")
        if text == "}":
            kind = stack.pop()[0]
            if kind in ("cell_rise", "cell_fall") and table is not None:
                index, values, values_line, key = table
                table = None
                if values is None:
                    sys.exit(f"early_view: {args.late} line {number} ends a {kind} table without values")
                latest, earliest = measured[key]
                load = float(stack[-2][2]["capacitance"])
                view = at_load(index or [0.0], values, load)
                if view is None:
                    sys.exit(f"early_view: {args.late} line {values_line + 1} has {len(values)} values "
                             f"on an index of {len(index)}")
                if abs(view - latest) > abs(worst_match[0]):
                    worst_match = (view - latest, " ".join(key))
                if earliest > latest + MATCH:
                    sys.exit(f"early_view: {' '.join(key)} has its earliest path after its latest")
                shift = earliest - latest
                indent, head = COMPLEX.match(lines[values_line]).group(1, 2)
                lines[values_line] = f'{indent}{head}("{",".join(f"{value + shift:.5f}" for value in values)}");'
                moved.append(shift)
            continue
        group = GROUP.match(text)
        if group:
            stack.append((group.group(1), group.group(2), {}))
            kind = group.group(1)
            if kind in ("cell_rise", "cell_fall") and len(stack) >= 3 and stack[-2][0] == "timing":
                timing = stack[-2][2]
                pin = stack[-3][2]
                if pin.get("direction") == "output":
                    timing_type = timing.get("timing_type")
                    if timing_type not in CLOCKED:
                        sys.exit(f"early_view: {stack[-3][1]} has a {timing_type or 'combinational'} arc, "
                                 f"whose earliest delay is not measured")
                    if "capacitance" not in pin:
                        sys.exit(f"early_view: {stack[-3][1]} has no capacitance to read its arcs at")
                    key = (stack[-3][1], timing.get("related_pin"), CLOCKED[timing_type],
                           "rise" if kind == "cell_rise" else "fall")
                    if key not in measured:
                        sys.exit(f"early_view: {' '.join(key)} is in the view but was not measured")
                    used.add(key)
                    table = [None, None, None, key]
            continue
        attribute = ATTRIBUTE.match(text)
        if attribute:
            stack[-1][2][attribute.group(1)] = attribute.group(2)
            continue
        complex_attribute = COMPLEX.match(line)
        if complex_attribute:
            if table is not None and complex_attribute.group(2) == "index_1":
                table[0] = numbers(complex_attribute.group(3))
            elif table is not None and complex_attribute.group(2) == "values":
                table[1] = numbers(complex_attribute.group(3))
                table[2] = number - 1
            continue
        sys.exit(f"early_view: {args.late} line {number} is not parsed: {text}")
    if stack:
        sys.exit(f"early_view: {args.late} ends inside a group")

    # Account for every measurement
    unused = sorted(set(measured) - used)
    if unused:
        sys.exit(f"early_view: {len(unused)} measured arcs are not in the view ({' '.join(unused[0])})")
    if not moved:
        sys.exit(f"early_view: {args.late} has no clock-to-output arc")
    if abs(worst_match[0]) > MATCH:
        sys.exit(f"early_view: the late view differs from the measured latest clock-to-output by "
                 f"{worst_match[0]:+.3f} ps ({worst_match[1]}), more than {MATCH} ps")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"early_view: {len(moved)} clock-to-output tables of {library} moved {-max(moved):.1f} to "
          f"{-min(moved):.1f} ps earlier; the late view matches the measured latest within "
          f"{abs(worst_match[0]):.3f} ps ({worst_match[1]})")


if __name__ == "__main__":
    main()
