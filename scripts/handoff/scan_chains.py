# Scan chain description for hand-off
import argparse
import re
import sys

import odb

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
SHIFT_GATE = re.compile(r"u_shift_clock_gen\.g_group\\?\[(\d)\\?\]")
NUMBER = r"([-0-9.]+)"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def shift_group(iterm, depth=0):
    """Shift clock gate that drives a clock pin in shift mode, past buffers, gates and clock muxes."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return "port"
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    master = inst.getMaster().getName()
    match = SHIFT_GATE.search(inst.getName())
    if match and master.startswith("ICG"):
        return int(match.group(1))
    if master.startswith("ICG"):
        return shift_group(inst.findITerm("CLK"), depth + 1)
    # The clock mux passes clk1 (B1) while scan_en is high
    if master.startswith("AO22"):
        return shift_group(inst.findITerm("B1"), depth + 1)
    if PASS_THROUGH.match(master) or INVERTER.match(master):
        return shift_group(inst.findITerm("A"), depth + 1)
    return None


def next_hop(net, scan_out):
    """Where a scan net leads, past buffers and inverters, with the inversions on the way.

    From a flop's QN the search also meets functional loads, which end at
    cells that are neither buffers nor scan inputs. Exactly one scan input,
    lockup latch, tile chain or the chain's own port must be found.
    """
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            found.append(("port", None, inversions))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("tile", iterm, inversions))
            elif SCAN_FLOP.match(master.getName()):
                if pin == "SI":
                    found.append(("flop", iterm, inversions))
            elif LOCKUP.match(master.getName()):
                if pin == "D":
                    found.append(("latch", iterm, inversions))
            elif pin == "A" and (PASS_THROUGH.match(master.getName()) or INVERTER.match(master.getName())):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master.getName()) else 0)))
    if len(found) != 1:
        names = ", ".join(f"{kind} {iterm.getInst().getName() if iterm else scan_out}" for kind, iterm, _ in found)
        raise ValueError(f"scan net {net.getName()} leads to {names or 'nothing'}")
    return found[0]


def trace(block, chain, tile_chains):
    """Walk one chain from its scan_in port to its scan_out port."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or scan_in.getNet() is None:
        raise ValueError(f"scan_in[{chain}] has no net")
    flops = []
    latches = []
    groups = set()
    segments = []
    inversions = 0
    net = scan_in.getNet()
    while True:
        kind, iterm, hop_inversions = next_hop(net, scan_out)
        inversions += hop_inversions
        if kind == "port":
            break
        inst = iterm.getInst()
        if kind == "flop":
            flops.append(inst.getName())
            groups.add(shift_group(inst.findITerm("CLK")))
            inversions += 1
            output = inst.findITerm("QN")
        elif kind == "latch":
            latches.append((inst.getName(), len(flops)))
            output = inst.findITerm("Q")
        else:
            index = int(re.search(r"\[(\d+)\]", iterm.getMTerm().getName()).group(1))
            inner = tile_chains.get(index)
            if inner is None:
                raise ValueError(f"chain {chain} enters {inst.getName()} at chain {index}, which the tile lacks")
            prefix = inst.getName() + "/"
            for name, position in inner["latches"]:
                latches.append((prefix + name, len(flops) + position))
            flops.extend(prefix + name for name in inner["flops"])
            inversions += inner["inversions"]
            groups.add(shift_group(inst.findITerm("shift_clk")))
            segments.append((inst.getName(), index))
            output = inst.findITerm(f"scan_out[{index}]")
        if len(flops) > 100000:
            raise ValueError(f"chain {chain} does not end")
        net = output.getNet()
        if net is None:
            raise ValueError(f"chain {chain} breaks at {inst.getName()}")
    return {"flops": flops, "latches": latches, "groups": groups, "segments": segments, "inversions": inversions}


def read_flow_chains(path):
    """Chains as the flow's scan stitch wrote them."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            chain = chains.setdefault(int(fields[0]), {"flops": [], "latches": []})
            if fields[1] == "lockup":
                chain["latches"].append((fields[2], len(chain["flops"])))
            else:
                if int(fields[1]) != len(chain["flops"]):
                    raise ValueError(f"{path}: chain {fields[0]} position {fields[1]} out of order")
                chain["flops"].append(fields[2])
    return chains


def read_shift_sdc(path):
    """Clocks and scan port budgets of the hand-off shift constraints."""
    clocks = {}
    budgets = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(rf"create_clock -name (\S+) -period {NUMBER}", line)
        if match:
            clocks[match.group(1)] = {"period": float(match.group(2))}
        match = re.match(rf"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{{(\S+)\}}\].*-edges \{{(\d+) (\d+) (\d+)\}}", line)
        if match:
            clocks[match.group(1)] = {"master": match.group(2), "edges": [int(match.group(e)) for e in (3, 4, 5)]}
        match = re.match(rf"set_(input|output)_delay {NUMBER} -clock \[get_clocks \{{(\S+)\}}\] -max .*\[get_ports \{{(scan_(?:in|out)\[\d+\])\}}\]", line)
        if match:
            budgets[match.group(4)] = (match.group(3), float(match.group(2)))
    return clocks, budgets


def describe_clock(name, clocks):
    clock = clocks[name]
    if "period" in clock:
        return f"{name}, {clock['period'] / 1000:g} ns period"
    master = clocks[clock["master"]]["period"]
    rise, fall, next_rise = clock["edges"]
    return (f"{name}, rises {(rise - 1) * master / 2000:g} ns after {clock['master']}, "
            f"high {(fall - rise) * master / 2000:g} ns, {(next_rise - rise) * master / 2000:g} ns period")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--source", help="the database that --odb copies, for the description")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow-chains", required=True, help="scan_chains.txt of the level's flow")
    parser.add_argument("--shift-sdc", required=True, help="the level's hand-off shift constraints")
    parser.add_argument("--tile-chains", help="scan_chains.txt of the tile, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    print(f"scan: {args.level} read from {args.odb}", flush=True)
    try:
        flow = read_flow_chains(args.flow_chains)
    except ValueError as error:
        sys.exit(f"scan: FAIL {error}")
    clocks, budgets = read_shift_sdc(args.shift_sdc)

    # Take each tile chain from the tile's own description
    # Its flops and latches are then the tile's, and every flop inverts.
    tile_chains = {}
    if args.tile_chains:
        for index, chain in read_flow_chains(args.tile_chains).items():
            tile_chains[index] = {"flops": chain["flops"], "latches": chain["latches"],
                                  "inversions": len(chain["flops"])}

    # Trace every chain
    chains = {}
    faults = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        try:
            chains[index] = trace(block, index, tile_chains)
        except ValueError as error:
            faults.append(str(error))
        index += 1
    print(f"scan: {len(chains)} of {index} chains traced", flush=True)

    # Compare with the flow's description
    for index, chain in chains.items():
        if len(chain["groups"]) != 1 or None in chain["groups"]:
            faults.append(f"chain {index} has shift groups {sorted(map(str, chain['groups']))}")
        own = [name for name in chain["flops"] if "/" not in name]
        own_latches = [name for name, _ in chain["latches"] if "/" not in name]
        if not chain["segments"]:
            described = flow.get(index)
            if described is None:
                faults.append(f"chain {index} is missing from {args.flow_chains}")
                continue
            if described["flops"] != own:
                position = next((i for i, (a, b) in enumerate(zip(own, described["flops"])) if a != b),
                                min(len(own), len(described["flops"])))
                faults.append(f"chain {index} differs from the flow's description at position {position} "
                              f"({len(own)} flops traced, {len(described['flops'])} described)")
            if described["latches"] != [(name, after) for name, after in chain["latches"]]:
                faults.append(f"chain {index} lockup latches {chain['latches']}, described {described['latches']}")
        elif own or own_latches:
            faults.append(f"chain {index} passes a tile and {len(own)} flops of its own")
    for index in flow:
        if index not in chains:
            faults.append(f"chain {index} of the flow's description has no scan ports")
    for port in (f"scan_{side}[{index}]" for index in chains for side in ("in", "out")):
        if port not in budgets:
            faults.append(f"{args.shift_sdc} gives {port} no shift budget")
    if faults:
        for fault in faults[:20]:
            print(f"scan: FAIL {fault}")
        sys.exit(f"scan: {len(faults)} faults, no description written")
    print(f"scan: every chain matches {args.flow_chains}", flush=True)

    # Write the description
    lines = [f"{args.level} scan chains", ""]
    flops = sum(len(chain["flops"]) for chain in chains.values())
    latches = sum(len(chain["latches"]) for chain in chains.values())
    lines += [f"Traced from {args.source or args.odb}, and equal to the scan stitch's own list.",
              f"{len(chains)} chains, {flops} scan flops, {latches} lockup latch{'es' if latches != 1 else ''}.",
              "A scan flop takes SI while scan_en is high and passes the bit on from QN, inverted.",
              "A lockup latch (DLLx1) is open while its clock is low and holds the bit for half a shift",
              "period where a chain passes from the core clock tree into the ring clock tree.", ""]
    header = ("chain", "group", "shift clock", "scan_in", "scan_out", "budget in/out ns", "length", "out vs in",
              "head register", "tail register", "lockup latches")
    rows = []
    for index, chain in sorted(chains.items()):
        group = next(iter(chain["groups"]))
        clock_in, delay_in = budgets[f"scan_in[{index}]"]
        clock_out, delay_out = budgets[f"scan_out[{index}]"]
        if clock_in != clock_out:
            sys.exit(f"scan: FAIL chain {index} has its ports on {clock_in} and {clock_out}")
        rows.append((str(index), "t mod 4" if group == "port" else str(group), clock_in,
                     f"scan_in[{index}]", f"scan_out[{index}]", f"{delay_in / 1000:g}/{delay_out / 1000:g}",
                     str(len(chain["flops"])), "inverted" if chain["inversions"] % 2 else "same",
                     chain["flops"][0], chain["flops"][-1],
                     ", ".join(name for name, _ in chain["latches"]) or "none"))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    # Give the shift clocks of the constraints
    lines.append("Shift clocks, from the shift mode constraints:")
    for name in sorted(clocks):
        lines.append(f"  {describe_clock(name, clocks)}")
    lines.append("")
    longest = max(len(chain["flops"]) for chain in chains.values())
    lines += procedure(args.level, clocks, longest)

    # List every chain in shift order
    lines += ["Chain order from scan_in, one line a flop (chain position instance), with each lockup",
              "latch on a line of its own (chain lockup instance) ahead of the flop that it feeds", ""]
    for index, chain in sorted(chains.items()):
        ahead = {}
        for name, position in chain["latches"]:
            ahead.setdefault(position, []).append(name)
        for position, name in enumerate(chain["flops"]):
            lines += [f"{index} lockup {latch}" for latch in ahead.get(position, [])]
            lines.append(f"{index} {position} {name}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan: {args.out} written, longest chain {longest} flops", flush=True)


def procedure(level, clocks, longest):
    """Shift and capture, as the integration notes and the interface guide give them."""
    if level == "perm_tile":
        period = clocks["shift_clk"]["period"] / 1000
        return [
            "Shift and capture",
            "",
            "The tile is tested inside perm_top, which drives its test pins. Tile t is in shift group",
            "t mod 4, and its shift_clk pin carries that group's shift clock. In shift mode",
            "(test_mode 1, scan_en 1) the spine stops core_clk and ring_clk, and every scan flop and",
            f"lockup latch is clocked by shift_clk at {period:g} ns. In capture mode (test_mode 1,",
            "scan_en 0) the tile's clock muxes pass core_clk and ring_clk, which carry two core_clk",
            "pulses and one ring_clk pulse. A full load of the tile takes",
            f"{longest} shift_clk cycles ({longest * period / 1000:g} us).",
            "",
        ]
    scan_clk = clocks["scan_clk"]["period"] / 1000
    groups = sorted(name for name in clocks if name.startswith("shift_clk"))
    return [
        "Shift and capture",
        "",
        "The steps follow the Darningo-PERM integration notes, section Test modes, and the",
        "interface guide, section Test modes. The tester supplies steady clocks and the levels of",
        "test_mode and scan_en. The block makes its own shift clocks and capture pulses.",
        "",
        "mode     test_mode  scan_en  clocks to supply",
        "func     0          0        core_clk, ring_clk; scan_clk held low",
        f"shift    1          1        scan_clk at {scan_clk:g} ns, in multiples of four pulses",
        "capture  1          0        core_clk and ring_clk free running; scan_clk held low",
        "",
        "1. Hold scan_clk low and raise test_mode. Raise scan_en at least 4 ring_clk cycles later.",
        "   Raised together, scan_en can switch the tiles' clock muxes while core_clk is high.",
        "2. Wait at least 4 more ring_clk cycles, so that both clock controllers stop their clocks.",
        f"3. Shift with scan_clk at {scan_clk:g} ns in multiples of four pulses. The first pulse after",
        "   test_mode rises clocks shift group 0, the next group 1, then 2 and 3, and again from 0.",
        f"   These are the {len(groups)} shift phases, {', '.join(groups)}.",
        "   Drive each chain's scan_in and strobe its scan_out against its own group's shift",
        "   clock, at the budgets above.",
        f"   A full load is {longest} cycles of each shift clock, {4 * longest} scan_clk pulses",
        f"   ({4 * longest * scan_clk / 1000:g} us).",
        "4. Stop scan_clk and lower scan_en. Each clock controller synchronizes the fall through",
        "   three flops on its own free clock, then the block passes exactly two core_clk pulses",
        "   (launch and capture) and one ring_clk pulse, and stops both clocks again.",
        "   Wait at least 8 ring_clk cycles before scan_en rises again.",
        "5. Raise scan_en and shift the captured data out while the next pattern shifts in.",
        "6. To leave test, hold scan_clk low, lower scan_en, then lower test_mode, and apply both",
        "   resets as the integration notes give them, because the scan data leaves the logic",
        "   in an arbitrary state.",
        "",
        "Change test_mode and scan_en only while scan_clk is stopped. Their rise has the 4 ring_clk",
        "cycles of step 2 to settle before the first shift pulse. The fall of scan_en in step 4",
        "has three cycles of each clock from the edge at which its controller takes it.",
        "",
    ]


if __name__ == "__main__":
    main()
