#!/usr/bin/env python3
"""Supply pins of a timing view"""

import argparse
import re
import sys

# write_timing_model gives the block's supply ports as plain inputs with no
# load. A reader would take them for signal pins left open, so they are
# declared as pg_pin groups on the library's voltage map instead.
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="view to mend in place")
    args = parser.parse_args()
    with open(args.lib) as handle:
        text = handle.read()

    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.MULTILINE)
    if not voltage:
        sys.exit(f"supply_pins: {args.lib} has no nom_voltage")
    mended = 0
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : 0\.0+;\s*\}',
                             re.MULTILINE)
        text, count = pattern.subn(
            lambda match: (f'{match.group(1)}pg_pin("{name}") {{\n'
                           f'{match.group(1)}  pg_type : {kind};\n'
                           f'{match.group(1)}  voltage_name : {name};\n'
                           f'{match.group(1)}}}'), text)
        if count != 1:
            sys.exit(f"supply_pins: {args.lib} has {count} plain pins {name}, not one")
        mended += count
    text = text.replace(voltage.group(0),
                        f"{voltage.group(0)}\n  voltage_map(VDD, {voltage.group(1)});\n  voltage_map(VSS, 0.0);", 1)
    with open(args.lib, "w") as handle:
        handle.write(text)
    print(f"supply_pins: {mended} supply pins of {args.lib} declared as pg_pin at {voltage.group(1)} V")


if __name__ == "__main__":
    main()
