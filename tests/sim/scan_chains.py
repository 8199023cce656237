#!/usr/bin/env python3
# Scan chains of a netlist
import argparse
import re
import sys

import clock_probes
import netlist_reader


def is_scan_flop(instance):
    return "SI" in instance.pins and "CLK" in instance.pins


def is_inverter(instance):
    return instance.cell.startswith(clock_probes.INVERTERS)


def is_buffer(instance):
    return instance.cell.startswith(clock_probes.BUFFERS)


def is_lockup(instance):
    return instance.cell.startswith("DLL")


def port_index(name):
    match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Tracer:
    def __init__(self, modules):
        self.modules = modules

    def outputs(self, module):
        """Output port bits by the bit that drives them."""
        ports = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    ports[module.resolve(bit)] = bit
        return ports

    def next_step(self, module, bit, outputs):
        """Follow one net to the scan input, submodule or output port that it feeds."""
        found = []
        inversions = {module.resolve(bit): 0}
        pending = [module.resolve(bit)]
        while pending:
            net = pending.pop()
            if net in outputs and outputs[net].startswith("scan_out"):
                found.append(("port", outputs[net], inversions[net]))
            for instance, pin in module.loads.get(net, []):
                if instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("module", (instance, pin), inversions[net]))
                elif is_scan_flop(instance) and pin == "SI":
                    found.append(("flop", instance, inversions[net]))
                elif (is_buffer(instance) or is_inverter(instance)) and pin == "A":
                    output = module.resolve(instance.pins["Y"][0])
                    inversions[output] = inversions[net] + (1 if is_inverter(instance) else 0)
                    pending.append(output)
                elif is_lockup(instance) and pin == "D":
                    output = module.resolve(instance.pins["Q"][0])
                    inversions[output] = inversions[net]
                    pending.append(output)
        if len(found) != 1:
            where = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in found) or "nothing"
            raise ValueError(f"scan path in {module.name} at {bit} reaches {where}")
        return found[0]

    def chain(self, module, start, prefix=""):
        """Flops from an input port bit to the output port bit that the chain reaches."""
        outputs = self.outputs(module)
        flops = []
        inverters = 0
        bit = start
        segments = []
        while True:
            kind, item, inversions = self.next_step(module, bit, outputs)
            inverters += inversions
            if kind == "port":
                return flops, inverters, item, segments
            if kind == "flop":
                flops.append((prefix, item))
                bit = item.pins["QN"][0]
                continue
            instance, pin = item
            child = self.modules[instance.cell]
            child_bit = pin
            inner, inner_inverters, end, _ = self.chain(child, child_bit, f"{prefix}{instance.name}.")
            segments.append((instance.name, child.name, port_index(child_bit)[1], len(inner)))
            flops.extend(inner)
            inverters += inner_inverters
            name, index = port_index(end)
            position = child.bits(name).index(end)
            bit = instance.pins[name][position]


def read_description(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            chain, position, name = line.split(None, 2)
            if position == "lockup":
                continue
            chains.setdefault(int(chain), []).append((int(position), name.replace("\\", "")))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def chain_group(modules, top, flops, path_group):
    """Shift group of a chain from the clock of its first flop."""
    prefix, flop = flops[0]
    module = top
    group = path_group
    if prefix:
        instance_name = prefix.rstrip(".")
        instance = next(i for i in top.instances if i.name == instance_name)
        module = modules[instance.cell]
        group = clock_probes.shift_group(top, instance.pins["shift_clk"][0], path_group)
    for (_, _, root_group, _), members in clock_probes.flop_roots(module, group).items():
        if flop in members:
            return root_group
    raise ValueError(f"no shift group for the clock of {prefix}{flop.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE",
                        help="scan chain description of a module, as the flow writes it")
    parser.add_argument("--derived", help="where to write the chains of a module that has no description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = netlist_reader.read(args.netlist)
    top = modules[args.top]
    descriptions = {}
    for item in args.chains:
        module, path = item.split("=", 1)
        descriptions[module] = read_description(path)
    tracer = Tracer(modules)

    # Trace every chain from its scan input
    chains = []
    derived = {}
    errors = 0
    for start in reversed(top.bits("scan_in")):
        index = port_index(start)[1]
        flops, inverters, end, segments = tracer.chain(top, start)
        if port_index(end)[1] != index:
            print(f"scan_chains: FAIL scan_in[{index}] reaches {end}")
            errors += 1
        group = chain_group(modules, top, flops, 0) if flops else 0
        chains.append((index, len(flops), (len(flops) + inverters) % 2, group, inverters))
        print(f"scan_chains: chain {index}: {len(flops)} flops, {inverters} inverters, shift group {group}")

        # Hold each module's part of the chain to that module's description
        parts = []
        own = [flop.name for prefix, flop in flops if not prefix]
        if own:
            parts.append((args.top, index, own))
        for instance_name, module_name, child_chain, _ in segments:
            inner = [flop.name for prefix, flop in flops if prefix == instance_name + "."]
            parts.append((module_name, child_chain, inner))
        for module_name, module_chain, names in parts:
            names = [name.lstrip("\\") for name in names]
            description = descriptions.get(module_name)
            if description is None:
                derived.setdefault(module_name, {})[module_chain] = names
            elif description.get(module_chain) != names:
                described = description.get(module_chain, [])
                position = next((i for i, (a, b) in enumerate(zip(names, described)) if a != b),
                                min(len(names), len(described)))
                print(f"scan_chains: FAIL {module_name} chain {module_chain} differs from its description "
                      f"at position {position} ({len(names)} flops traced, {len(described)} described)")
                errors += 1

    # Write the chains that no description covers
    if derived:
        if not args.derived:
            print("scan_chains: FAIL no description for " + ", ".join(derived))
            errors += 1
        else:
            with open(args.derived, "w") as out:
                out.write("# chain position instance (traced from the SI pins, every scan flop inverts)\n")
                for module_name, module_chains in derived.items():
                    for chain, names in sorted(module_chains.items()):
                        for position, name in enumerate(names):
                            out.write(f"{chain} {position} {name}\n")
            print(f"scan_chains: chains of {', '.join(derived)} traced and written to {args.derived}")

    # Write the chain list for the testbench
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {max(length for _, length, _, _, _ in chains)};\n\n")
        out.write("int chain_length [CHAINS];\n")
        out.write("int chain_parity [CHAINS];\n")
        out.write("int chain_group [CHAINS];\n\n")
        out.write("initial begin\n")
        for index, length, parity, group, _ in chains:
            out.write(f"  chain_length[{index}] = {length};\n")
            out.write(f"  chain_parity[{index}] = {parity};\n")
            out.write(f"  chain_group[{index}] = {group};\n")
        out.write("end\n")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
