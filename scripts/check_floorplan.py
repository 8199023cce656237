# Floorplan and scan check
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

import odb

LANE_PORT = re.compile(r"^(op_valid|op_ready|op_data|op_index|res_valid|res_data)(\[(\d+)\])?$")
WEST_PORTS = ("ring_", "scan_", "core_rst_n", "test_mode")
FLOP = re.compile(r"^(S?DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOW_BUFFER = re.compile(r"^(place|wire|rebuffer|split|input|output|clkbuf|clkload|hold|fanout|max_length|eco_hold_\d+_)\d")

# Targets of the specification and the plan
# The tile's outline is sized at 52%, and placement buffers may add up to six
# points. The strips may differ from 4 um by the rounding to whole rows.
TILE_UTILIZATION = 52.0
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 6.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.2
CHANNEL_MAX = 12.0
STRIP = 4.0
STRIP_TOLERANCE = 0.5
SLVT_SHARE_MAX = 28.0
SHIFT_SHARE_MAX = 30.0
SPINE_SHARE_MIN = 95.0
PIN_ALIGNMENT = 0.001

counts = {"passed": 0, "failed": 0, "skipped": 0}


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    counts["passed" if ok else "failed"] += 1


def skip(name, detail):
    print(f"SKIP {name}: {detail}", flush=True)
    counts["skipped"] += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load_block(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL load: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def lane_of(name):
    match = LANE_PORT.match(name)
    if match is None or match.group(3) is None:
        return None
    bit = int(match.group(3))
    width = {"op_data": 16, "res_data": 16, "op_index": 7}.get(match.group(1))
    if width is None:
        return None
    return bit // width


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(block, box):
    die = block.getDieArea()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2.0


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        yield inst


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return levels
        if operation == odb.dbWireDecoder.TECH_VIA:
            levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
        layer = decoder.getLayer()
        if layer is not None:
            levels.add(layer.getRoutingLevel())


def check_slvt(level, block):
    cells = list(standard_cells(block))
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / max(len(cells), 1)
    report(f"{level} slvt", share <= SLVT_SHARE_MAX,
           f"{len(slvt)} of {len(cells)} cells SLVT ({share:.1f}%, limit {SLVT_SHARE_MAX:.0f}%)")


def check_layers(level, db, block, settings, top_signal, top_metal):
    tech = db.getTech()
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report(f"{level} routing layers", high == top_signal and low in ("M1", "M2"),
           f"flow routes {low} to {high}, limit M1 to {top_signal}")

    # Signal pins and wires stay at or below the top signal layer
    limit = layer_level(tech, top_signal)
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for box in pin_boxes(bterm) if box.getTechLayer().getRoutingLevel() > limit]
    high_wires = []
    supply_levels = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    layer = sbox.getTechLayer()
                    if layer is not None:
                        supply_levels.add(layer.getRoutingLevel())
            continue
        wire = net.getWire()
        if wire is not None and max(wire_levels(wire), default=0) > limit:
            high_wires.append(net.getName())
    report(f"{level} signal layers", not high_pins and not high_wires,
           f"{len(high_pins)} pins and {len(high_wires)} nets above {top_signal}")
    top_supply = max(supply_levels) if supply_levels else 0
    report(f"{level} supply layers", top_supply == layer_level(tech, top_metal),
           f"supply grid reaches M{top_supply}, planned {top_metal}")


def check_tile(path, settings):
    print(f"== tile {path}", flush=True)
    db, block = load_block(path)

    # Utilization: set at 52% by the tile flow, and placement may add buffers
    target = float(settings.get("PERM_UTILIZATION", "0"))
    report("tile utilization setting", target == TILE_UTILIZATION,
           f"PERM_UTILIZATION {target:g}, planned {TILE_UTILIZATION:g}")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100.0 * cell_area / core_area
    low = TILE_UTILIZATION - UTILIZATION_BELOW
    high = TILE_UTILIZATION + UTILIZATION_ABOVE
    report("tile utilization", low <= utilization <= high,
           f"{utilization:.1f}% of the core, accepted {low:g} to {high:g}%")

    # Lane pins on the north edge in lane order, the rest on the south edge
    lane_pins = []
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            misplaced.append(f"{bterm.getName()} unplaced")
            continue
        edge = edge_of(block, boxes[0])
        wanted = "north" if LANE_PORT.match(bterm.getName()) else "south"
        if edge != wanted:
            misplaced.append(f"{bterm.getName()} on {edge}")
        lane = lane_of(bterm.getName())
        if lane is not None:
            lane_pins.append((centre_x(boxes[0]), lane, bterm.getName()))
    report("tile pin sides", not misplaced,
           f"{len(misplaced)} pins off their edge" + (f" ({', '.join(misplaced[:4])})" if misplaced else ""))
    lane_pins.sort()
    disorder = [name for (x, lane, name), (_, previous, _) in zip(lane_pins[1:], lane_pins) if lane < previous]
    report("tile lane order", lane_pins and not disorder,
           f"{len(lane_pins)} lane pins west to east, {len(disorder)} out of lane order")

    check_layers("tile", db, block, settings, "M6", "M6")
    check_slvt("tile", block)
    flops = sum(1 for inst in block.getInsts() if FLOP.match(inst.getMaster().getName()))
    return db, block, flops


def reach_tile_pin(net, tile_name, depth=0):
    """Find the tile pin that a lane port feeds or is fed from, past port, repair and hold buffers."""
    if net is None or depth > 10:
        return None
    for iterm in net.getITerms():
        if iterm.getInst().getName() == tile_name:
            return iterm
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            continue
        far = inst.findITerm("Y" if iterm.getMTerm().getName() == "A" else "A")
        if far is not None and far.getNet() is not net:
            found = reach_tile_pin(far.getNet(), tile_name, depth + 1)
            if found is not None:
                return found
    return None


def trace_shift_edge(block, iterm, depth=0):
    """Follow a clock pin back to the shift clock gate that drives it in shift mode."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return "free"
    driver = None
    for candidate in net.getITerms():
        if candidate.isOutputSignal():
            driver = candidate
    if driver is None:
        return None
    inst = driver.getInst()
    master = inst.getMaster().getName()
    match = re.search(r"u_shift_clock_gen\.g_group\\?\[(\d)\\?\]", inst.getName())
    if match and master.startswith("ICG"):
        return int(match.group(1))
    if master.startswith("ICG"):
        return trace_shift_edge(block, inst.findITerm("CLK"), depth + 1)
    if master.startswith("AO22"):
        # The clock mux passes clk1 (B1) when scan_en is high
        return trace_shift_edge(block, inst.findITerm("B1"), depth + 1)
    if PASS_THROUGH.match(master):
        return trace_shift_edge(block, inst.findITerm("A"), depth + 1)
    return None


def check_top(path, settings, tile_block, tile_flops):
    print(f"== top {path}", flush=True)
    db, block = load_block(path)
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = width / height
    report("top aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"die {width:.3f} x {height:.3f} um, {aspect:.2f}:1, accepted {ASPECT - ASPECT_TOLERANCE:.1f} to {ASPECT + ASPECT_TOLERANCE:.1f}")

    # Tiles: 0-3 north as R0, 4-7 south as MX, tile g in column g mod 4
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "perm_tile":
            match = re.match(r"^u_tile([0-7])$", inst.getName())
            if match:
                tiles[int(match.group(1))] = inst
    faults = []
    if sorted(tiles) != list(range(8)):
        faults.append(f"tiles {sorted(tiles)} found")
    for index, inst in tiles.items():
        wanted = "R0" if index < 4 else "MX"
        if inst.getOrient() != wanted:
            faults.append(f"u_tile{index} is {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"u_tile{index} is {inst.getPlacementStatus()}")
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        xs = [tiles[index].getBBox().xMin() for index in row if index in tiles]
        ys = {tiles[index].getBBox().yMin() for index in row if index in tiles}
        if xs != sorted(xs) or len(ys) != 1:
            faults.append(f"row {row} not west to east on one line")
    for column in range(4):
        if column in tiles and column + 4 in tiles:
            north = tiles[column].getBBox()
            south = tiles[column + 4].getBBox()
            if north.xMin() != south.xMin() or north.yMin() <= south.yMax():
                faults.append(f"column {column} misaligned")
    report("top tiles", not faults, "; ".join(faults) if faults else "R0 north, MX south, tile g in column g mod 4")
    if faults:
        return

    # Channels, strips and the spine band
    channels = []
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        for west, east in zip(row, row[1:]):
            channels.append(microns(block, tiles[east].getBBox().xMin() - tiles[west].getBBox().xMax()))
    report("top channels", all(0 < channel <= CHANNEL_MAX for channel in channels),
           f"{min(channels):.3f} to {max(channels):.3f} um, limit {CHANNEL_MAX:g}")
    north_strip = microns(block, die.yMax() - tiles[0].getBBox().yMax())
    south_strip = microns(block, tiles[4].getBBox().yMin() - die.yMin())
    report("top port strips", all(abs(strip - STRIP) <= STRIP_TOLERANCE for strip in (north_strip, south_strip)),
           f"north {north_strip:.3f} um, south {south_strip:.3f} um, planned {STRIP:g}")
    spine_low = tiles[4].getBBox().yMax()
    spine_high = tiles[0].getBBox().yMin()
    print(f"     spine band {microns(block, spine_high - spine_low):.3f} um high", flush=True)
    for index in range(8):
        box = tiles[index].getBBox()
        print(f"     u_tile{index} {tiles[index].getOrient()} at ({microns(block, box.xMin()):.3f}, "
              f"{microns(block, box.yMin()):.3f})", flush=True)

    # Lane pins: groups 0-3 north, 4-7 south, west to east, straight across from the tile pin
    faults = []
    order = {"north": [], "south": []}
    aligned = 0
    for bterm in block.getBTerms():
        match = LANE_PORT.match(bterm.getName())
        if match is None:
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            faults.append(f"{bterm.getName()} unplaced")
            continue
        box = boxes[0]
        base = match.group(1)
        bit = int(match.group(3)) if match.group(3) else 0
        group_width = {"op_data": 256, "res_data": 256, "op_index": 112}.get(base, 1)
        group = bit // group_width
        lane_width = {"op_data": 16, "res_data": 16, "op_index": 7}.get(base)
        edge = edge_of(block, box)
        wanted = "north" if group < 4 else "south"
        if edge != wanted:
            faults.append(f"{bterm.getName()} on {edge}")
            continue
        if lane_width:
            order[edge].append((centre_x(box), 16 * group + (bit % group_width) // lane_width, bterm.getName()))
        tile_pin = reach_tile_pin(bterm.getNet(), f"u_tile{group}")
        if tile_pin is None:
            faults.append(f"{bterm.getName()} reaches no pin of u_tile{group}")
            continue
        tile_box = tile_pin.getBBox()
        offset = microns(block, abs(centre_x(tile_box) - centre_x(box)))
        if offset > PIN_ALIGNMENT:
            faults.append(f"{bterm.getName()} {offset:.3f} um off its tile pin")
        else:
            aligned += 1
    for edge, pins in order.items():
        pins.sort()
        for (x, lane, name), (_, previous, _) in zip(pins[1:], pins):
            if lane < previous:
                faults.append(f"{name} out of lane order on the {edge} edge")
                break
    report("top lane pins", not faults,
           f"{aligned} pins straight across from their tile pins, lanes 0-63 north and 64-127 south"
           + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # core_clk on the north edge, in the channel between tiles 1 and 2
    clock = block.findBTerm("core_clk")
    boxes = pin_boxes(clock) if clock else []
    if boxes:
        x = centre_x(boxes[0])
        ok = edge_of(block, boxes[0]) == "north" and tiles[1].getBBox().xMax() < x < tiles[2].getBBox().xMin()
        report("top core_clk", ok, f"{edge_of(block, boxes[0])} edge at x {microns(block, x):.3f} um, "
               f"channel {microns(block, tiles[1].getBBox().xMax()):.3f} to {microns(block, tiles[2].getBBox().xMin()):.3f}")
    else:
        report("top core_clk", False, "core_clk has no pin")

    # Ring, scan, resets and test pins on the west edge
    west = [bterm for bterm in block.getBTerms()
            if bterm.getName().startswith(WEST_PORTS) or bterm.getName() in ("ring_clk", "scan_clk", "scan_en")]
    off = [bterm.getName() for bterm in west if not pin_boxes(bterm) or edge_of(block, pin_boxes(bterm)[0]) != "west"]
    report("top west pins", west and not off, f"{len(west) - len(off)} of {len(west)} ring, scan, reset and test pins on the west edge"
           + (f" ({', '.join(off[:4])})" if off else ""))

    check_layers("top", db, block, settings, "M7", "M9")
    check_slvt("top", block)

    # Spine cells between the rows; only port buffers stay in the strips
    cells = list(standard_cells(block))
    placed = [inst for inst in cells if inst.getPlacementStatus() in ("PLACED", "LEGAL", "FIRM", "LOCKED", "FIXED")]
    if len(placed) == len(cells):
        port_cells = set()
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for iterm in net.getITerms():
                port_cells.add(iterm.getInst().getName())
        # Buffers that placement adds to long nets may sit in the channels
        repair = [inst for inst in placed if FLOW_BUFFER.match(inst.getName()) and inst.getName() not in port_cells]
        spine = [inst for inst in placed if inst.getName() not in port_cells and not FLOW_BUFFER.match(inst.getName())]
        inside = [inst for inst in spine if spine_low <= (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 <= spine_high]
        share = 100.0 * len(inside) / max(len(spine), 1)
        report("top spine cells", share >= SPINE_SHARE_MIN,
               f"{len(inside)} of {len(spine)} spine cells between the rows ({share:.1f}%), "
               f"{len(placed) - len(spine) - len(repair)} port cells, {len(repair)} placement buffers")
    else:
        skip("top spine cells", f"{len(cells) - len(placed)} of {len(cells)} cells are not placed yet")

    # Shift edges: tiles g and g+4 and a quarter of the spine on shift_clk g
    edges = [0, 0, 0, 0]
    free = 0
    unknown = []
    spine_flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in spine_flops:
        edge = trace_shift_edge(block, inst.findITerm("CLK"))
        if edge == "free":
            free += 1
        elif edge is None:
            unknown.append(inst.getName())
        else:
            edges[edge] += 1
    for index, inst in tiles.items():
        edge = trace_shift_edge(block, inst.findITerm("shift_clk"))
        if isinstance(edge, int):
            edges[edge] += tile_flops
        else:
            unknown.append(f"u_tile{index}")
    total = sum(edges) + free + 0
    shares = [100.0 * count / max(total, 1) for count in edges]
    report("top shift edges", not unknown and max(shares) <= SHIFT_SHARE_MAX and tile_flops > 0,
           f"{total} flops ({tile_flops} a tile, {free} on free clocks), shares "
           + " ".join(f"{share:.1f}%" for share in shares)
           + f", limit {SHIFT_SHARE_MAX:.0f}%" + (f"; {len(unknown)} untraced ({', '.join(unknown[:3])})" if unknown else ""))

    check_chains(block, tiles)
    return db, block


def next_scan_hop(net, chain, depth=0):
    """Find where a scan net leads: a scan input, a lockup latch, a tile's chain, or the chain's port."""
    if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
        return "end", None
    buffers = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            return "flop", iterm
        if pin == "D" and inst.getMaster().getName().startswith("DLL"):
            return "latch", iterm
        if inst.getMaster().isBlock() and pin.startswith("scan_in"):
            return "tile", iterm
        if pin == "A" and inst.getMaster().getName().startswith("BUF"):
            buffers.append(inst)
    # Buffers on a scan net may lead on to the chain or into functional logic.
    # The chain's port wins, since a last flop's functional buffers can reach
    # other scan nets. Hold repair put eight buffers ahead of a spine chain's
    # port buffer.
    found = []
    for inst in buffers if depth < 32 else []:
        far = inst.findITerm("Y").getNet()
        if far is not None:
            kind, iterm = next_scan_hop(far, chain, depth + 1)
            if kind == "end":
                return kind, iterm
            if kind is not None:
                found.append((kind, iterm))
    return found[0] if found else (None, None)


def check_chains(block, tiles):
    """Walk each chain from scan_in to scan_out and keep it in one shift group."""
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        skip("top chains", "the spine has no scan flops yet")
        return
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        skip("top chains", f"{len(scan_flops)} scan flops, none stitched yet")
        return
    faults = []
    on_chains = 0
    chain = 0
    while True:
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None:
            break
        net = scan_in.getNet()
        groups = set()
        length = 0
        seen = set()
        while True:
            kind, iterm = next_scan_hop(net, chain) if net is not None else (None, None)
            if kind == "end":
                break
            if kind is None or iterm.getInst().getName() in seen:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            inst = iterm.getInst()
            seen.add(inst.getName())
            if kind == "tile":
                groups.add(trace_shift_edge(block, inst.findITerm("shift_clk")))
                output = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out"))
            elif kind == "latch":
                # A lockup latch passes the bit on, and is no scan flop
                output = inst.findITerm("Q")
            else:
                groups.add(trace_shift_edge(block, inst.findITerm("CLK")))
                length += 1
                output = inst.findITerm("QN")
            net = output.getNet()
        if len(groups) != 1 or None in groups:
            faults.append(f"chain {chain} spans shift groups {sorted(map(str, groups))}")
        on_chains += length
        chain += 1
    report("top chains", chain > 0 and not faults and on_chains == len(scan_flops),
           f"{chain} chains, each in one shift group, {on_chains} of {len(scan_flops)} spine scan flops on them"
           + (f"; {'; '.join(faults[:4])}" if faults else ""))


def check_bumps(block, path):
    """Every source point of the IR analysis lies on an M9 strap of its own net."""
    text = open(path).read()
    faults = []
    count = 0
    dbu = block.getDbUnitsPerMicron()
    for net_name in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{net_name}\s*=\s*\[(.*?)\]\s*$", text, re.M | re.S)
        if match is None:
            faults.append(f"no sources for {net_name}")
            continue
        points = re.findall(r"\[\s*\"(\w+)\"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]", match.group(1))
        net = block.findNet(net_name)
        straps = [sbox for swire in net.getSWires() for sbox in swire.getWires()
                  if sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "M9"]
        for layer, x, y in points:
            count += 1
            px = round(float(x) * dbu)
            py = round(float(y) * dbu)
            if layer != "M9" or not any(s.xMin() <= px <= s.xMax() and s.yMin() <= py <= s.yMax() for s in straps):
                faults.append(f"{net_name} point ({x}, {y}) is not on an M9 strap")
    report("top bump sources", count > 0 and not faults,
           f"{count} source points on M9" + (f"; {len(faults)} off the grid: {'; '.join(faults[:3])}" if faults else ""))


def run_sanity(level, odb_path, sdc_path, libs):
    """Load the placed database with its flow constraints and look for loose ends."""
    print(f"== {level} placement sanity {odb_path}", flush=True)
    with tempfile.TemporaryDirectory(dir="/tmp") as work:
        script = os.path.join(work, "sanity.tcl")
        with open(script, "w") as handle:
            for lib in libs:
                handle.write(f"read_liberty {lib}\n")
            handle.write(f"read_db {odb_path}\n")
            handle.write("puts SDC_BEGIN\n")
            handle.write(f"read_sdc {sdc_path}\n")
            handle.write("puts SDC_END\n")
            handle.write("check_setup -unconstrained_endpoints -verbose\n")
            handle.write("puts SETUP_END\n")
            handle.write("if {[catch {check_placement -verbose} message]} { puts \"ERROR $message\" }\n")
            handle.write("puts PLACEMENT_END\n")
            handle.write("foreach net {VDD VSS} { if {[catch {check_power_grid -net $net} message]} { puts \"GRID_FAIL $net $message\" } }\n")
            handle.write("puts GRID_END\n")
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if "GRID_END" not in log:
        report(f"{level} sanity", False, f"openroad stopped early (exit {result.returncode}): {log.strip().splitlines()[-1:]}")
        return
    sdc_part = log.split("SDC_BEGIN", 1)[1].split("SDC_END", 1)[0]
    unmatched = [line for line in sdc_part.splitlines() if "not found" in line or "matches nothing" in line]
    report(f"{level} constraints match", not unmatched,
           f"{len(unmatched)} constraints match nothing" + (f" ({unmatched[0].strip()})" if unmatched else ""))
    setup_part = log.split("SDC_END", 1)[1].split("SETUP_END", 1)[0]
    loose = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?\.?\s*\n((?:\s+\S+\n?){0,3})", setup_part)
    report(f"{level} endpoints constrained", loose is None,
           f"{loose.group(1) if loose else 0} unconstrained endpoints"
           + (f" ({', '.join(loose.group(2).split())})" if loose else ""))
    placement_part = log.split("SETUP_END", 1)[1].split("PLACEMENT_END", 1)[0]
    illegal = [line for line in placement_part.splitlines() if "ERROR" in line or "violation" in line.lower()]
    report(f"{level} legal placement", not illegal,
           f"check_placement {'reports ' + illegal[0].strip() if illegal else 'is clean'}")
    grid_part = log.split("PLACEMENT_END", 1)[1].split("GRID_END", 1)[0]
    grid_faults = [line for line in grid_part.splitlines() if line.startswith("GRID_FAIL") or "PSM-0039" in line]

    # Every supply pin of every cell must be on a supply net of its kind
    _, block = load_block(odb_path)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    grid_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
    report(f"{level} supplies connected", not grid_faults,
           f"{len(grid_faults)} supply faults" + (f" ({grid_faults[0].strip()})" if grid_faults else ""))


def check_macros(level, block):
    """Macros lie inside the core, on the manufacturing grid, and overlap nothing."""
    core = block.getCoreArea()
    boxes = []
    faults = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            faults.append(f"{inst.getName()} leaves the core")
        for other, other_box in boxes:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
               box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                faults.append(f"{inst.getName()} overlaps {other}")
        boxes.append((inst.getName(), box))
    report(f"{level} macros", not faults, f"{len(boxes)} macros" + (f"; {'; '.join(faults[:3])}" if faults else ""))


def liberty_files(settings, extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in settings.get("ASAP7_USE_VT", "RVT").split():
        tag = vt.replace("VT", "")
        tag = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[tag]
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{tag}_SS_nldm_2*.lib*")))[:1]
    return files + extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--tile-config", default="flow/tile/config.mk")
    parser.add_argument("--tile-sdc")
    parser.add_argument("--top-odb")
    parser.add_argument("--top-config", default="flow/top/config.mk")
    parser.add_argument("--top-sdc")
    parser.add_argument("--tile-lib", default="")
    parser.add_argument("--bumps")
    parser.add_argument("--sanity", action="store_true",
                        help="only load each placed database with its constraints and look for loose ends")
    args = parser.parse_args()
    tile_settings = read_config(args.tile_config)
    top_settings = read_config(args.top_config)

    # Placement sanity
    if args.sanity:
        if not args.tile_sdc and not args.top_sdc:
            sys.exit("check_floorplan: --sanity needs --tile-sdc or --top-sdc")
        if args.tile_sdc:
            run_sanity("tile", args.tile_odb, args.tile_sdc, liberty_files(tile_settings, []))
        if args.top_sdc:
            run_sanity("top", args.top_odb, args.top_sdc, liberty_files(top_settings, [args.tile_lib]))
    else:
        tile_db, tile_block, tile_flops = check_tile(args.tile_odb, tile_settings)
        check_macros("tile", tile_block)
        if args.top_odb:
            top = check_top(args.top_odb, top_settings, tile_block, tile_flops)
            if top:
                check_macros("top", top[1])
                if args.bumps:
                    check_bumps(top[1], args.bumps)
        else:
            skip("top", "no top database given")

    print(f"{counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped", flush=True)
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
