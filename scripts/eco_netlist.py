#!/usr/bin/env python3
"""ECO netlist: a base netlist with the changed registers' input cones of a new synthesis.

The base is the routed netlist for the ECO stage's target, or release 1.1's synthesized netlist for the
patched synthesized netlist that sign-off's equivalence compares the ECO layout with.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)


def progress(message):
    print(f"eco-netlist: {message}", flush=True)


def clean(name):
    """Instance name without the escape and its closing blank."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def raw(net):
    """Net as written, an escaped name keeping its escape."""
    return net.strip()


def renamed(prefix, net):
    """New net of the edit, always an escaped name unless plain."""
    if net.startswith("\\"):
        return "\\" + prefix + net[1:]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return prefix + net
    return "\\" + prefix + net


def connection(net):
    if net is None:
        return ""
    if isinstance(net, list):
        return "{" + ", ".join(escape(bit) for bit in net) + "}"
    return escape(net)


def escape(name):
    return name + " " if name.startswith("\\") else name


def instance_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """Flat gate-level netlist as the synthesis and layout tools write it."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.head = []
        self.ports = {}
        self.instances = {}
        self.order = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.module_line = text[:text.index(";") + 1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                self.head.append(statement)
                if word != "wire":
                    for name in statement.split(None, 1)[1].split(","):
                        name = name.strip().split()[-1]
                        self.ports[clean(name)] = word
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco-netlist: cannot read statement: {statement[:120]}")
            cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, net in PIN.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    connections[pin] = [raw(bit) for bit in net.strip("{}").split(",")]
                else:
                    connections[pin] = raw(net) if net else None
            self.instances[name] = [cell, connections]
            self.order.append(name)

    def drivers(self, outputs):
        """Map each net to the (instance, pin) that drives it."""
        driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in outputs.get(cell, ()):
                    continue
                if isinstance(net, list):
                    for index, bit in enumerate(net):
                        driven[bit] = (name, pin, index)
                elif net is not None:
                    driven[net] = (name, pin, None)
        return driven


def read_outputs(liberty_paths):
    """Output pins of every cell in the given Liberty files."""
    import gzip
    outputs = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Write a base netlist with the changed registers' input cones of a new synthesis")
    parser.add_argument("routed", help="base netlist: that of the routed database, or an earlier synthesis")
    parser.add_argument("synthesized", help="netlist of the changed RTL")
    parser.add_argument("registers", help="register record of that synthesis")
    parser.add_argument("output")
    parser.add_argument("--changed", nargs="*", default=[], help="RTL registers whose next state changes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--report", required=True, help="list of the cells taken in and swept out")
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    progress(f"read {len(outputs)} cells' pins")
    old = Netlist(args.routed)
    new = Netlist(args.synthesized)
    progress(f"base netlist: {len(old.instances)} instances; new netlist: {len(new.instances)}")

    # Pair the registers of the new synthesis with the routed ones by instance name
    record = {}
    for line in open(args.registers):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4 and fields[1] == "kept":
            record[fields[0]] = clean(fields[2])
    new_registers = [source for source, inst in record.items() if inst not in old.instances]
    for source in args.changed:
        if source not in record or record[source] not in old.instances:
            raise SystemExit(f"eco-netlist: changed register {source} is not in both netlists")
    targets = sorted(set(args.changed) | set(new_registers))
    progress(f"{len(new_registers)} new registers, {len(args.changed)} changed: {' '.join(targets)}")
    if not targets:
        raise SystemExit("eco-netlist: nothing to change")

    new_driver = new.drivers(outputs)
    old_driver = old.drivers(outputs)

    # Name in the routed netlist of a net where the cone stops
    def stop_net(net):
        if net is None or re.fullmatch(r"\d+'b[01]", net):
            return net
        if not net.startswith("\\") and net.split("[")[0] in new.ports:
            return net
        driver = new_driver.get(net)
        if driver is None:
            raise SystemExit(f"eco-netlist: net {net} of the new netlist has no driver")
        inst, pin, index = driver
        cell = new.instances[inst][0]
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            if inst not in old.instances:
                return None
            routed = old.instances[inst][1].get(pin)
            if isinstance(routed, list):
                routed = routed[index] if index is not None else None
            if routed is None or not isinstance(routed, str):
                raise SystemExit(f"eco-netlist: {inst}/{pin} has no net in the routed netlist")
            return routed
        return None

    # Walk the cones back from the data pins of the target registers
    cone = []
    seen = set()
    net_map = {}
    stack = []
    for source in targets:
        inst = record[source]
        for pin, net in new.instances[inst][1].items():
            if pin != "CLK" and pin not in outputs.get(new.instances[inst][0], ()):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in net_map:
            continue
        routed = stop_net(net)
        if routed is not None:
            net_map[net] = routed
            continue
        driver = new_driver.get(net)
        inst, pin, _ = driver
        cell, pins = new.instances[inst]
        if SEQUENTIAL.match(cell):
            net_map[net] = renamed(args.prefix, net)
            continue
        net_map[net] = renamed(args.prefix, net)
        if inst in seen:
            continue
        seen.add(inst)
        cone.append(inst)
        for other_pin, other_net in pins.items():
            if isinstance(other_net, list):
                raise SystemExit(f"eco-netlist: gate {inst} has a bus on {other_pin}")
            if other_pin in outputs.get(cell, ()):
                if other_net is not None:
                    net_map.setdefault(other_net, renamed(args.prefix, other_net))
            elif other_net is not None:
                stack.append(other_net)
    progress(f"{len(cone)} gates in the changed registers' input cones")

    # Changed registers take the cone's output; new registers come with their clock from a sibling register
    edits = {}
    added = []
    for source in targets:
        inst = record[source]
        cell, pins = new.instances[inst]
        if inst in old.instances:
            old_cell, old_pins = old.instances[inst]
            for pin, net in pins.items():
                if pin == "CLK" or pin in outputs.get(cell, ()):
                    continue
                edits.setdefault(inst, {})[pin] = net_map[net]
            continue
        siblings = [other for other in record if other not in new_registers
                    and new.instances[record[other]][1].get("CLK") == pins.get("CLK")]
        index = re.search(r"\[\d+\]$", source)

        def closeness(other):
            common = 0
            while common < min(len(other), len(source)) and other[common] == source[common]:
                common += 1
            same_bit = bool(index) and other.endswith(index.group(0))
            return (common, same_bit)
        donor = max(siblings, key=closeness)
        clock = old.instances[record[donor]][1]["CLK"]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                connections[pin] = clock
            elif net is None:
                connections[pin] = None
            else:
                connections[pin] = net_map.get(net, renamed(args.prefix, net))
        added.append((inst, cell, connections, f"clock of {donor}"))
    for inst in cone:
        cell, pins = new.instances[inst]
        connections = {pin: (net_map[net] if net is not None else None) for pin, net in pins.items()}
        added.append((args.prefix + inst, cell, connections, "cone"))

    # Sweep the gates that the edits leave without a load, but none that had none before
    def dead_after(instances):
        loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                for bit in (net if isinstance(net, list) else [net]):
                    if bit is not None:
                        loads[bit] = loads.get(bit, 0) + 1
        for port, direction in old.ports.items():
            if direction == "output":
                loads[port] = loads.get(port, 0) + 1
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in instances.items():
                if name in dead or SEQUENTIAL.match(cell) or MACRO.match(cell) or PHYSICAL.match(cell):
                    continue
                outs = [net for pin, net in pins.items() if pin in outputs.get(cell, ())]
                if any(isinstance(net, list) for net in outs):
                    continue
                if not outputs.get(cell):
                    continue
                if all(net is None or loads.get(net, 0) == 0 for net in outs):
                    dead.add(name)
                    changed = True
                    for pin, net in pins.items():
                        if isinstance(net, list):
                            continue
                        if net is not None and pin not in outputs.get(cell, ()):
                            loads[net] -= 1
        return dead

    before = dead_after(old.instances)
    merged = {name: [cell, dict(pins)] for name, (cell, pins) in old.instances.items()}
    for inst, pins in edits.items():
        merged[inst][1].update(pins)
    for name, cell, connections, _ in added:
        merged[name] = [cell, connections]
    after = dead_after(merged)
    swept = sorted(after - before)
    added_names = {name for name, _, _, _ in added}
    if added_names & set(swept):
        progress(f"{len(added_names & set(swept))} copied gates drive nothing and are left out")
    progress(f"{len(swept)} gates swept, {len(before)} without a load already")

    # Write the routed netlist with the edits
    new_nets = sorted({net for _, _, connections, _ in added for net in connections.values()
                       if isinstance(net, str) and net.lstrip("\\").startswith(args.prefix)})
    with open(args.output, "w") as out:
        out.write(f"// Generated by scripts/eco_netlist.py from {args.routed} and the cones of {args.synthesized}; not edited by hand\n")
        out.write(old.module_line + "\n")
        for statement in old.head:
            out.write(" " + statement + ";\n")
        for net in new_nets:
            out.write(f" wire {escape(net)};\n")
        for name in old.order:
            if name in swept:
                continue
            cell, pins = merged[name]
            connections = ", ".join(f".{pin}({connection(net)})" for pin, net in pins.items())
            out.write(f" {cell} {instance_name(name)} ({connections});\n")
        for name, cell, connections, _ in added:
            if name in swept:
                continue
            pins = ", ".join(f".{pin}({connection(net)})" for pin, net in connections.items())
            out.write(f" {cell} {instance_name(name)} ({pins});\n")
        out.write("endmodule\n")
    with open(args.report, "w") as out:
        for name, cell, _, why in added:
            if name not in swept:
                out.write(f"added\t{name}\t{cell}\t{why}\n")
        for name in swept:
            if name in old.instances:
                out.write(f"swept\t{name}\t{old.instances[name][0]}\n")
        for inst, pins in edits.items():
            for pin, net in pins.items():
                out.write(f"reconnected\t{inst}/{pin}\t{net}\n")
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
