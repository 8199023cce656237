# Top pin map by edge and layer
import argparse
import os
import re
import sys
from collections import Counter

import odb

PORT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")
LANE_BITS = {"op_data": 16, "op_index": 7, "res_data": 16}
GROUP_PORTS = ("op_valid", "op_ready", "res_valid")
LANES_PER_GROUP = 16


def fail(message):
    sys.exit(f"pin_map: FAIL, {message}")


def split_name(name):
    match = PORT.match(name)
    if not match:
        fail(f"port name {name} is not a scalar or a vector bit")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def micron(value, dbu):
    return f"{value / dbu:.3f}"


def spacing(positions, dbu):
    steps = sorted({later - earlier for earlier, later in zip(positions, positions[1:])})
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return micron(steps[0], dbu)
    return f"{micron(steps[0], dbu)} to {micron(steps[-1], dbu)}"


def ranges(numbers):
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if number is not None:
            start = previous = number
    return ", ".join(parts)


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


def group_of(base, bit):
    """Row that a pin belongs to: the lanes of one group, one group's handshake, or a port."""
    if base in LANE_BITS:
        lane = bit // LANE_BITS[base]
        return ("lanes", lane // LANES_PER_GROUP), lane
    if base in GROUP_PORTS:
        return ("handshake", bit), None
    return ("port", base), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", help="file for the tables, else standard output")
    args = parser.parse_args()

    # Read the database
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    print(f"pin_map: reading {args.odb}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.odb} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    if dbu <= 0:
        fail(f"{args.odb} has no database units")
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        fail(f"{block.getName()} has no die area")
    print(f"pin_map: {block.getName()}, die {micron(die.dx(), dbu)} x {micron(die.dy(), dbu)} um", flush=True)

    # Collect every pin shape, signal and supply apart
    signal_pins = []
    supply_boxes = {}
    bterms = list(block.getBTerms())
    if not bterms:
        fail(f"{block.getName()} has no ports")
    for bterm in bterms:
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                supply_boxes.setdefault((name, box.getTechLayer().getName()), []).append(box)
            continue
        if len(boxes) > 1:
            fail(f"port {name} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"port {name} is on no die edge")
        along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
        width = (box.xMax() - box.xMin()) if edge in ("north", "south") else (box.yMax() - box.yMin())
        depth = (box.yMax() - box.yMin()) if edge in ("north", "south") else (box.xMax() - box.xMin())
        base, bit = split_name(name)
        group, lane = group_of(base, bit)
        signal_pins.append({"name": name, "base": base, "bit": bit, "edge": edge,
                            "layer": box.getTechLayer().getName(), "along": along,
                            "size": (width, depth), "group": group, "lane": lane})
    if not signal_pins:
        fail(f"{block.getName()} has no signal ports")
    counts = Counter(pin["edge"] for pin in signal_pins)
    print("pin_map: " + ", ".join(f"{counts[edge]} signal pins on the {edge} edge" for edge in sorted(counts)),
          flush=True)

    # Split each edge into runs of one group, in order along the edge
    rows = []
    lane_orders = {}
    for edge in ("north", "south", "west", "east"):
        pins = sorted((pin for pin in signal_pins if pin["edge"] == edge), key=lambda pin: pin["along"])
        runs = []
        for pin in pins:
            if runs and runs[-1][-1]["group"] == pin["group"] and runs[-1][-1]["layer"] == pin["layer"]:
                runs[-1].append(pin)
            else:
                runs.append([pin])
        for run in runs:
            kind, key = run[0]["group"]
            positions = [pin["along"] for pin in run]
            pitch = spacing(positions, dbu)
            if kind == "lanes":
                lanes = list(dict.fromkeys(pin["lane"] for pin in run))
                label = f"lanes {ranges(lanes)}"
                starts = [next(pin["along"] for pin in run if pin["lane"] == lane) for lane in lanes]
                if len(starts) > 1:
                    pitch = f"{micron(min(b - a for a, b in zip(positions, positions[1:])), dbu)}, " \
                            f"lanes {spacing(starts, dbu)}"
                for pin in run:
                    lane_orders.setdefault((pin["lane"], edge), []).append(pin)
            elif kind == "handshake":
                label = f"group {key} handshake"
            else:
                label = key
            sizes = {pin["size"] for pin in run}
            size = ", ".join(f"{micron(width, dbu)} x {micron(depth, dbu)}" for width, depth in sorted(sizes))
            rows.append((edge, run[0]["layer"], label, run[0]["name"], run[-1]["name"],
                         micron(positions[0], dbu), micron(positions[-1], dbu), len(run), pitch, size))
    print(f"pin_map: {len(rows)} runs of pins", flush=True)

    # Describe the order of the bits inside each lane
    if not lane_orders:
        fail(f"{block.getName()} has no lane ports")
    signatures = {}
    for (lane, edge), pins in sorted(lane_orders.items()):
        parts = []
        for pin in pins:
            offset = pin["bit"] - lane * LANE_BITS[pin["base"]]
            if parts and parts[-1][0] == pin["base"] and parts[-1][2] + 1 == offset:
                parts[-1][2] = offset
            else:
                parts.append([pin["base"], offset, offset])
        text = ", ".join(f"{base}[{LANE_BITS[base]}l+{first}] to [{LANE_BITS[base]}l+{last}]"
                         for base, first, last in parts)
        signatures.setdefault((edge, text), []).append(lane)
    lane_rows = [(ranges(lanes), edge, text) for (edge, text), lanes in signatures.items()]

    # Summarize the supply straps
    if not supply_boxes:
        fail(f"{block.getName()} has no supply pins")
    supply_rows = []
    for (name, layer), boxes in sorted(supply_boxes.items()):
        vertical = all((box.yMax() - box.yMin()) > (box.xMax() - box.xMin()) for box in boxes)
        centres = sorted((box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2
                         for box in boxes)
        widths = sorted({(box.xMax() - box.xMin()) if vertical else (box.yMax() - box.yMin()) for box in boxes})
        low = min(box.yMin() if vertical else box.xMin() for box in boxes)
        high = max(box.yMax() if vertical else box.xMax() for box in boxes)
        supply_rows.append((name, layer, len(boxes), "north to south" if vertical else "west to east",
                            ", ".join(micron(width, dbu) for width in widths), spacing(centres, dbu),
                            micron(centres[0], dbu), micron(centres[-1], dbu),
                            f"{micron(low, dbu)} to {micron(high, dbu)}"))

    # Write the tables
    tables = [
        simple_table(("Edge", "Layer", "Ports", "First pin", "Last pin", "From (um)", "To (um)", "Pins",
                      "Pitch (um)", "Width x depth (um)"), rows),
        simple_table(("Lanes", "Edge", "Bits of lane l, in order along the edge"), lane_rows),
        simple_table(("Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "First (um)",
                      "Last (um)", "Extent (um)"), supply_rows),
    ]
    text = "\n\n".join(tables) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"pin_map: wrote {args.out}", flush=True)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
