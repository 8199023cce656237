#!/usr/bin/env python3
"""Tile view merge over input slew"""

import argparse
import re
import sys

CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
TEMPLATE = "constraint_slew"
NUMBER = re.compile(r'-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')


def alike(first, second):
    """Equal but for numbers within 0.01 of each other (the timer's rounding)"""
    if NUMBER.sub("#", first) != NUMBER.sub("#", second):
        return False
    pairs = zip(NUMBER.findall(first), NUMBER.findall(second))
    return all(abs(float(a) - float(b)) <= 0.01 for a, b in pairs)


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def read_derates(path):
    """Setup and hold derate of each input in ps, from write_views.tcl"""
    derates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"merge_views: {path} line {number} is not 'pin setup hold'")
            derates[fields[0]] = (float(fields[1]), float(fields[2]))
    return derates


def merge(slews, texts, max_transition, derates=None):
    base = texts[0]
    pin = None
    timing_type = None
    derated = set()
    unmeasured = set()
    for slew, text in zip(slews[1:], texts[1:]):
        if len(text) != len(base):
            sys.exit(f"merge_views: the view at {slew} ps has {len(text)} lines, the first {len(base)}")
    merged = []
    tables = 0
    line = 0
    while line < len(base):
        head = CONSTRAINT.match(base[line])
        if head:
            values = []
            for slew, text in zip(slews, texts):
                if text[line] != base[line]:
                    sys.exit(f"merge_views: line {line + 1} differs in the view at {slew} ps")
                found = VALUES.match(text[line + 1])
                if not found:
                    sys.exit(f"merge_views: line {line + 2} holds no scalar value in the view at {slew} ps")
                values.append(found.group(2))
            if derates is not None and timing_type in ("setup_rising", "hold_rising"):
                side = 0 if timing_type == "setup_rising" else 1
                for index, table in enumerate(derates):
                    if pin in table:
                        values[index] = f"{float(values[index]) + table[pin][side]:.5f}"
                        derated.add(pin)
                    else:
                        unmeasured.add(pin)
            indent = head.group(1)
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            merged.append(f"{indent}{head.group(2)}_constraint({TEMPLATE}) {{")
            merged.append(f'{indent}  index_1("{index}");')
            merged.append(f'{indent}  values("{",".join(values)}");')
            tables += 1
            line += 2
            continue
        for slew, text in zip(slews[1:], texts[1:]):
            if not alike(text[line], base[line]) and "comment" not in base[line]:
                sys.exit(f"merge_views: line {line + 1} differs in the view at {slew} ps outside a constraint:\n"
                         f"  {base[line].strip()}\n  {text[line].strip()}")
        merged.append(base[line])
        found = PIN.match(base[line])
        if found:
            pin = found.group(1)
            timing_type = None
        found = TIMING_TYPE.match(base[line])
        if found:
            timing_type = found.group(1)
        if base[line].strip().startswith("nom_voltage"):
            merged.append(f"  default_max_transition : {max_transition:g};")
            merged.append(f"  lu_table_template({TEMPLATE}) {{")
            merged.append("    variable_1 : constrained_pin_transition;")
            merged.append(f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
            merged.append("  }")
        line += 1
    if tables == 0:
        sys.exit("merge_views: no setup or hold value found")
    if derates is not None:
        if not derated:
            sys.exit("merge_views: no setup or hold table took a derate")
        if unmeasured:
            names = ", ".join(sorted(unmeasured)[:5])
            print(f"merge_views: {len(unmeasured)} inputs with setup or hold tables have no measured derate "
                  f"and keep their values ({names})")
    return merged, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, required=True,
                        help="slew limit at the tile's pins in ps, as at the cells' pins")
    parser.add_argument("--derate", action="append", default=None,
                        help="SLEW=PATH of write_views.tcl's derate measurement, once for each slew")
    parser.add_argument("views", nargs="+", help="SLEW=PATH, one for each input slew in ps")
    args = parser.parse_args()
    pairs = []
    for item in args.views:
        slew, _, path = item.partition("=")
        pairs.append((float(slew), path))
    pairs.sort()
    if len(pairs) < 2:
        sys.exit("merge_views: give views at two slews or more")
    slews = [slew for slew, _ in pairs]
    texts = [read(path) for _, path in pairs]
    derates = None
    if args.derate is not None:
        files = dict((float(item.partition("=")[0]), item.partition("=")[2]) for item in args.derate)
        if sorted(files) != slews:
            sys.exit("merge_views: give a derate measurement for each slew of the views")
        derates = [read_derates(files[slew]) for slew in slews]
    merged, tables = merge(slews, texts, args.max_transition, derates)
    with open(args.out, "w") as handle:
        handle.write("\n".join(merged) + "\n")
    print(f"merge_views: {tables} setup and hold tables over {len(slews)} input slews in {args.out}")


if __name__ == "__main__":
    main()
