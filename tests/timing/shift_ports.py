# Shift-mode port path proof

import argparse
import collections
import os
import re
import sys

import odb

CLOCK_PORTS = {"core_clk", "ring_clk", "shift_clk"}
TILE_MASTER = "perm_tile"
FAILURE_LINES = 100

CELL_FAMILIES = [
    ("buffer", r"BUFx\d+f?|HB\dxp67"),
    ("inverter", r"INVxp?\d+|CKINVDCx\d+(p\d+)?"),
    ("logic", r"(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|AO\d+|AOI\d+|OA\d+|OAI\d+"
              r"|A2O1A1I|A2O1A1O1I|O2A1O1I|MAJI?|FA|HA)xp?\d+"),
    ("scan flop", r"SDF[HL]x\d"),
    ("clock gate", r"ICGx\d+(p\d+)?(DC)?"),
    ("latch", r"D[HL]Lx\d"),
    ("flop", r"DFF\w+"),
    ("tie", r"TIE(HI|LO)x1"),
    ("physical", r"TAPCELL\w*|FILLER\w*|DECAP\w*"),
]
COMBINATIONAL = {"buffer", "inverter", "logic"}
STARTPOINTS = {"scan flop", "flop", "latch", "clock gate", "tie", "block"}


def cell_kind(master):
    if master.isBlock():
        return "block"
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master.getName())
    for kind, pattern in CELL_FAMILIES:
        if re.fullmatch(pattern, base):
            return kind
    return "unknown"


def is_signal_input(term):
    return term.getIoType() in ("INPUT", "INOUT") and term.getSigType() not in ("POWER", "GROUND")


def is_signal_output(term):
    return term.getIoType() in ("OUTPUT", "INOUT") and term.getSigType() not in ("POWER", "GROUND")


def port_bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_functional_input(name):
    return port_bus(name) not in {"scan_in", "scan_en"} | CLOCK_PORTS


def is_functional_output(name):
    return port_bus(name) != "scan_out"


def pin_name(iterm):
    inst = iterm.getInst()
    return f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})"


def trace_scan_enable(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return None
    inverted = {port.getNet().getId(): False}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not is_signal_input(iterm):
                continue
            inst = iterm.getInst()
            kind = cell_kind(inst.getMaster())
            if kind not in ("buffer", "inverter"):
                continue
            polarity = inverted[net.getId()] != (kind == "inverter")
            for output in inst.getITerms():
                load_net = output.getNet()
                if not is_signal_output(output) or load_net is None:
                    continue
                if load_net.getId() in inverted:
                    continue
                inverted[load_net.getId()] = polarity
                pending.append(load_net)
    return inverted


class Proof:
    def __init__(self, scan_enable):
        self.scan_enable = scan_enable
        self.failures = []
        self.endpoints = {}

    def fail(self, source, where, reason):
        self.failures.append(f"{source} -> {where}: {reason}")

    def enable_state(self, inst, pin):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return f"{pin} is unconnected"
        if net.getId() not in self.scan_enable:
            return f"{pin} is on net {net.getName()}, not scan_en"
        if self.scan_enable[net.getId()]:
            return f"{pin} carries inverted scan_en"
        return None

    def judge(self, source, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        kind = cell_kind(master)
        where = pin_name(iterm)

        # Scan flop data and clock gate enable, both held off by scan_en
        if (kind, pin) in (("scan flop", "D"), ("clock gate", "ENA")):
            problem = self.enable_state(inst, "SE")
            if problem:
                self.fail(source, where, problem)
                return
            self.endpoints[where] = f"{kind} {pin}"
            return

        # Functional pins of a tile, proved by the tile-level run
        if kind == "block" and master.getName() == TILE_MASTER and is_functional_input(pin):
            self.endpoints[where] = "tile input"
            return

        if kind == "unknown":
            self.fail(source, where, "cell is not known to this proof")
        else:
            self.fail(source, where, f"{kind} pin {pin} is live in shift")

    def forward(self, source, start_net):
        reached = 0
        seen = set()
        pending = [start_net]
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())

            for port in net.getBTerms():
                if is_signal_output(port):
                    self.endpoints[port.getName()] = "output port"
                    reached += 1

            for iterm in net.getITerms():
                if not is_signal_input(iterm):
                    continue
                inst = iterm.getInst()
                if cell_kind(inst.getMaster()) not in COMBINATIONAL:
                    self.judge(source, iterm)
                    reached += 1
                    continue
                for output in inst.getITerms():
                    if is_signal_output(output) and output.getNet() is not None:
                        pending.append(output.getNet())
        return reached

    def backward(self, source, start_net, startpoints):
        seen = set()
        pending = [start_net]
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())

            for port in net.getBTerms():
                if port.getIoType() == "INPUT":
                    startpoints[port.getName()] = "input port"

            for iterm in net.getITerms():
                if not is_signal_output(iterm):
                    continue
                inst = iterm.getInst()
                kind = cell_kind(inst.getMaster())
                if kind in COMBINATIONAL:
                    for input_pin in inst.getITerms():
                        if is_signal_input(input_pin) and input_pin.getNet() is not None:
                            pending.append(input_pin.getNet())
                elif kind in STARTPOINTS:
                    startpoints[pin_name(iterm)] = kind
                else:
                    self.fail(source, pin_name(iterm), "cell is not known to this proof")


def prove_tile(block, proof):
    inputs = [port for port in block.getBTerms()
              if port.getIoType() == "INPUT" and is_functional_input(port.getName())]
    outputs = [port for port in block.getBTerms()
               if port.getIoType() == "OUTPUT" and is_functional_output(port.getName())]
    if not inputs or not outputs:
        print("ERROR: no functional ports found")
        return 0

    # Walk every functional input to its endpoints
    print(f"Checking {len(inputs)} functional inputs forward")
    buses = collections.defaultdict(list)
    for port in inputs:
        buses[port_bus(port.getName())].append(port)
    for bus, ports in buses.items():
        before = len(proof.failures)
        reached = 0
        unloaded = 0
        for port in ports:
            count = proof.forward(port.getName(), port.getNet()) if port.getNet() else 0
            reached += count
            unloaded += count == 0
        note = f", {unloaded} without load" if unloaded else ""
        print(f"  {bus}: {len(ports)} ports, {reached} endpoints, "
              f"{len(proof.failures) - before} failures{note}")

    # Count the startpoints behind every functional output
    print(f"Checking {len(outputs)} functional outputs backward")
    startpoints = {}
    for port in outputs:
        if port.getNet() is not None:
            proof.backward(port.getName(), port.getNet(), startpoints)
    kinds = collections.Counter(startpoints.values())
    print(f"  output startpoints: {len(startpoints)}")
    for kind, count in sorted(kinds.items()):
        print(f"    {kind}: {count}")
    print("  The capture side of these outputs is proved by the --level top run.")
    return len(inputs)


def prove_top(block, proof):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    if not tiles:
        print(f"ERROR: no {TILE_MASTER} instance found")
        return 0
    print(f"Found {len(tiles)} {TILE_MASTER} instances")

    # Walk every functional tile output through the spine
    checked = 0
    for tile in sorted(tiles, key=lambda inst: inst.getName()):
        outputs = [iterm for iterm in tile.getITerms()
                   if iterm.getIoType() == "OUTPUT" and is_signal_output(iterm)
                   and is_functional_output(iterm.getMTerm().getName())]
        before = len(proof.failures)
        reached = 0
        for iterm in outputs:
            if iterm.getNet() is not None:
                reached += proof.forward(f"{tile.getName()}/{iterm.getMTerm().getName()}", iterm.getNet())
        checked += len(outputs)
        print(f"  {tile.getName()}: {len(outputs)} functional outputs, {reached} endpoints, "
              f"{len(proof.failures) - before} failures")
    return checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"ERROR: {args.odb} not found")
        return 1

    print(f"Reading {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print("ERROR: database holds no block")
        return 1
    print(f"Block {block.getName()}, level {args.level}, {len(block.getInsts())} instances")
    if args.level == "tile" and block.getName() != TILE_MASTER:
        print(f"ERROR: tile level needs a {TILE_MASTER} database")
        return 1

    # Follow scan_en through buffers and inverters
    scan_enable = trace_scan_enable(block)
    if scan_enable is None:
        print("ERROR: no scan_en port or net")
        return 1
    complement = sum(1 for inverted in scan_enable.values() if inverted)
    print(f"scan_en reaches {len(scan_enable) - complement} true nets and {complement} complement nets")

    # Count the scan enables held by scan_en, for the log only
    enabled = collections.Counter()
    total = collections.Counter()
    for inst in block.getInsts():
        kind = cell_kind(inst.getMaster())
        if kind not in ("scan flop", "clock gate"):
            continue
        total[kind] += 1
        net = inst.findITerm("SE").getNet()
        if net is not None and scan_enable.get(net.getId()) is False:
            enabled[kind] += 1
    for kind in ("scan flop", "clock gate"):
        print(f"  SE on scan_en: {enabled[kind]} of {total[kind]} {kind}s")

    proof = Proof(scan_enable)
    if args.level == "tile":
        checked = prove_tile(block, proof)
    else:
        checked = prove_top(block, proof)
    if checked == 0:
        return 1

    # Summary
    kinds = collections.Counter(proof.endpoints.values())
    print(f"Summary: {checked} {'ports' if args.level == 'tile' else 'tile output pins'} checked, "
          f"{len(proof.endpoints)} proved endpoints, {len(proof.failures)} failures")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind}: {count}")
    for line in proof.failures[:FAILURE_LINES]:
        print(f"FAIL {line}")
    if len(proof.failures) > FAILURE_LINES:
        print(f"FAIL and {len(proof.failures) - FAILURE_LINES} more")

    if proof.failures:
        print("RESULT: FAIL")
        return 1
    print("RESULT: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
