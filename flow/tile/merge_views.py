#!/usr/bin/env python3
"""Tile view merge over input slew"""

import argparse
import re
import sys

CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
TEMPLATE = "constraint_slew"
NUMBER = re.compile(r'-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?')


def alike(first, second):
    """Equal but for numbers within 0.01 of each other (the timer's rounding)"""
    if NUMBER.sub("#", first) != NUMBER.sub("#", second):
        return False
    pairs = zip(NUMBER.findall(first), NUMBER.findall(second))
    return all(abs(float(a) - float(b)) <= 0.01 for a, b in pairs)


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def merge(slews, texts, max_transition):
    base = texts[0]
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
        if base[line].strip().startswith("nom_voltage"):
            merged.append(f"  default_max_transition : {max_transition:g};")
            merged.append(f"  lu_table_template({TEMPLATE}) {{")
            merged.append("    variable_1 : constrained_pin_transition;")
            merged.append(f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
            merged.append("  }")
        line += 1
    if tables == 0:
        sys.exit("merge_views: no setup or hold value found")
    return merged, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, required=True,
                        help="slew limit at the tile's pins in ps, as at the cells' pins")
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
    merged, tables = merge(slews, texts, args.max_transition)
    with open(args.out, "w") as handle:
        handle.write("\n".join(merged) + "\n")
    print(f"merge_views: {tables} setup and hold tables over {len(slews)} input slews in {args.out}")


if __name__ == "__main__":
    main()
