#!/usr/bin/env python3
# Clock wire by layer

import argparse
import re
import sys
import time

from lefdef import Lef, ParseError, read_def, transform

CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")


def say(text):
    print(f"clock_layers: {text}", flush=True)


def trace_tree(layout, lef, port):
    """Follow the clock from its port through repeaters, gates and clock gates."""
    if port not in layout.pins:
        raise ParseError(f"no port {port} in {layout.path}")
    root = layout.pins[port][0]
    if root not in layout.nets:
        raise ParseError(f"port {port} has no net")

    outputs = {}
    for net in layout.nets.values():
        for inst, pin in net.connections:
            if inst == "PIN":
                continue
            component = layout.components.get(inst)
            if component is None:
                raise ParseError(f"net {net.name} names unknown instance {inst}")
            macro = lef.macros.get(component.master)
            if macro is None:
                raise ParseError(f"no LEF master {component.master} for {inst}")
            if pin not in macro.pins:
                raise ParseError(f"master {component.master} has no pin {pin} ({inst})")
            if macro.pins[pin].direction == "OUTPUT":
                outputs.setdefault(inst, []).append(net.name)

    tree = {}
    queue = [root]
    while queue:
        name = queue.pop()
        if name in tree:
            continue
        info = {"sinks": {"flop": 0, "gate": 0, "macro": 0}, "cells": 0, "leaf": False}
        tree[name] = info
        for inst, pin in layout.nets[name].connections:
            if inst == "PIN":
                if pin != port:
                    raise ParseError(f"clock net {name} reaches port {pin}")
                continue
            master = layout.components[inst].master
            macro = lef.macros[master]
            lef_pin = macro.pins[pin]
            if lef_pin.direction == "OUTPUT":
                continue
            if macro.is_block:
                info["sinks"]["macro"] += 1
            elif CLOCK_GATE.match(master):
                if lef_pin.use != "CLOCK":
                    raise ParseError(f"clock net {name} reaches {inst}/{pin}, the enable of a clock gate")
                info["sinks"]["gate"] += 1
                queue.extend(outputs.get(inst, []))
            elif lef_pin.use == "CLOCK":
                info["sinks"]["flop"] += 1
            elif any(other.use == "CLOCK" for other in macro.pins.values()):
                raise ParseError(f"clock net {name} reaches {inst}/{pin}, a data pin of {master}")
            else:
                info["cells"] += 1
                queue.extend(outputs.get(inst, []))
        info["leaf"] = info["sinks"]["flop"] + info["sinks"]["macro"] > 0
    return tree


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def on_wire(x, y, wire):
    _, _, x1, y1, x2, y2 = wire
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def wires_touch(a, b):
    return (on_wire(a[2], a[3], b) or on_wire(a[4], a[5], b)
            or on_wire(b[2], b[3], a) or on_wire(b[4], b[5], a))


def in_rect(x, y, rect):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def wire_meets_rect(wire, rect):
    _, _, x1, y1, x2, y2 = wire
    return not (max(x1, x2) < rect[0] or min(x1, x2) > rect[2] or max(y1, y2) < rect[1] or min(y1, y2) > rect[3])


def pin_shapes(layout, lef, net):
    shapes = []
    for inst, pin in net.connections:
        if inst == "PIN":
            if not layout.pin_shapes.get(pin):
                raise ParseError(f"port {pin} has no placed shape")
            shapes.extend(((inst, pin), layer, rect) for layer, rect in layout.pin_shapes[pin])
            continue
        component = layout.components[inst]
        macro = lef.macros[component.master]
        if component.x is None:
            raise ParseError(f"{inst} is not placed")
        for layer, rect in macro.pins[pin].shapes:
            scaled = tuple(round(value * layout.units) for value in rect)
            shapes.append(((inst, pin), layer, transform(scaled, component.orient, round(macro.width * layout.units),
                                                         round(macro.height * layout.units), component.x, component.y)))
    return shapes


def low_groups(layout, lef, net, low_layers):
    """Split a net's wiring below the trunk layers into connected groups."""
    items = []
    for path in net.paths:
        for item in path:
            if item[0] == "wire" and item[1] in low_layers:
                items.append(item)
            elif item[0] == "via" and item[4] in low_layers:
                items.append(item)
    groups = Groups(len(items))
    for a in range(len(items)):
        for b in range(a + 1, len(items)):
            first, second = items[a], items[b]
            if first[0] == "wire" and second[0] == "wire":
                joined = first[1] == second[1] and wires_touch(first, second)
            elif first[0] == "wire":
                joined = first[1] in second[4:6] and on_wire(second[2], second[3], first)
            elif second[0] == "wire":
                joined = second[1] in first[4:6] and on_wire(first[2], first[3], second)
            else:
                joined = first[2:4] == second[2:4] and bool(set(first[4:6]) & set(second[4:6]))
            if joined:
                groups.join(a, b)

    shapes = pin_shapes(layout, lef, net)
    found = {}
    for index, item in enumerate(items):
        group = found.setdefault(groups.find(index), {"length": 0, "vias": 0, "pins": set()})
        if item[0] == "wire":
            group["length"] += abs(item[4] - item[2]) + abs(item[5] - item[3])
            group["pins"].update(term for term, layer, rect in shapes
                                 if layer == item[1] and wire_meets_rect(item, rect))
        else:
            group["vias"] += 1
            group["pins"].update(term for term, layer, rect in shapes
                                 if layer in item[4:6] and in_rect(item[2], item[3], rect))
    return list(found.values())


def main():
    parser = argparse.ArgumentParser(description="Clock wire by layer, leaf and non-leaf nets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--trunk-layer", default="M5", help="lowest layer allowed for non-leaf clock wire")
    parser.add_argument("--stub-um", type=float, default=1.0, help="longest wire of one pin-access stub")
    args = parser.parse_args()

    start = time.time()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        routing = [name for name in lef.layers if lef.layer_type[name] == "ROUTING"]
        if args.trunk_layer not in routing:
            raise ParseError(f"no routing layer {args.trunk_layer} in the LEFs")
        low_layers = set(routing[:routing.index(args.trunk_layer)])
        say(f"reading {args.def_file}")
        layout = read_def(args.def_file, lef)
        tree = trace_tree(layout, lef, args.clock_port)
        layout = read_def(args.def_file, lef, wiring=set(tree))
    except (ParseError, OSError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    leaf = [name for name, info in tree.items() if info["leaf"]]
    upper = [name for name, info in tree.items() if not info["leaf"] and len(layout.nets[name].connections) > 1]
    sinks = {kind: sum(info["sinks"][kind] for info in tree.values()) for kind in ("flop", "gate", "macro")}
    say(f"clock tree from {args.clock_port}: {len(tree)} nets, {len(leaf)} leaf and {len(upper)} non-leaf")
    say(f"sinks: {sinks['flop']} flop, {sinks['gate']} clock-gate and {sinks['macro']} macro clock pins")
    say("leaf: a net that reaches a flop or macro clock pin; non-leaf: the other nets of the tree, those that "
        "feed clock gates included")

    # Add up wire and vias by layer
    unloaded = [name for name in tree if len(layout.nets[name].connections) < 2]
    unrouted = [name for name in tree if not layout.nets[name].paths and name not in unloaded]
    lengths = {kind: {layer: 0 for layer in routing} for kind in ("leaf", "non-leaf")}
    vias = {kind: {} for kind in ("leaf", "non-leaf")}
    for name, info in tree.items():
        kind = "leaf" if info["leaf"] else "non-leaf"
        for path in layout.nets[name].paths:
            for item in path:
                if item[0] == "wire":
                    lengths[kind][item[1]] += abs(item[4] - item[2]) + abs(item[5] - item[3])
                else:
                    pair = f"{item[4]}-{item[5]}"
                    vias[kind][pair] = vias[kind].get(pair, 0) + 1

    used = [layer for layer in routing if lengths["leaf"][layer] or lengths["non-leaf"][layer]]
    print()
    print(f"| layer | leaf wire (um) | non-leaf wire (um) |")
    print(f"| --- | ---: | ---: |")
    for layer in used:
        print(f"| {layer} | {layout.um(lengths['leaf'][layer]):.1f} | {layout.um(lengths['non-leaf'][layer]):.1f} |")
    total_leaf = layout.um(sum(lengths["leaf"].values()))
    total_upper = layout.um(sum(lengths["non-leaf"].values()))
    print(f"| all | {total_leaf:.1f} | {total_upper:.1f} |")
    print()
    pairs = sorted(set(vias["leaf"]) | set(vias["non-leaf"]), key=lambda pair: routing.index(pair.split("-")[0]))
    print("| vias | leaf | non-leaf |")
    print("| --- | ---: | ---: |")
    for pair in pairs:
        print(f"| {pair} | {vias['leaf'].get(pair, 0)} | {vias['non-leaf'].get(pair, 0)} |")
    print()

    # Split non-leaf wire below the trunk layers into pin-access stubs and the rest
    stub_limit = round(args.stub_um * layout.units)
    stubs = 0
    stub_length = 0
    stray = []
    for name in upper:
        for group in low_groups(layout, lef, layout.nets[name], low_layers):
            if group["pins"] and group["length"] <= stub_limit * len(group["pins"]):
                stubs += 1
                stub_length += group["length"]
            elif group["length"] > 0:
                stray.append((name, group))
    stray_length = sum(group["length"] for _, group in stray)
    say(f"pin-access stub: a connected run of non-leaf wire and vias below {args.trunk_layer} that joins pins of "
        f"the net's driver, loads or port, with at most {args.stub_um:g} um of wire for each pin it joins")
    say(f"non-leaf wire below {args.trunk_layer}: {layout.um(stub_length):.2f} um in {stubs} pin-access stubs, "
        f"{layout.um(stray_length):.2f} um elsewhere")
    for name, group in sorted(stray, key=lambda entry: -entry[1]["length"])[:20]:
        say(f"  {name}: {layout.um(group['length']):.2f} um below {args.trunk_layer}, joining {len(group['pins'])} pins")
    say(f"took {time.time() - start:.0f} s")

    failed = False
    if unloaded:
        say(f"note: {len(unloaded)} clock nets drive nothing and have no wire: {', '.join(sorted(unloaded)[:5])}")
    if unrouted:
        say(f"{len(unrouted)} clock nets have no routing, for example {unrouted[0]}")
        failed = True
    if not upper:
        say("no non-leaf clock net found")
        failed = True
    if stray:
        say(f"{len(stray)} runs of non-leaf wire below {args.trunk_layer} are not pin access")
        failed = True
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        say("FAIL")
        status = 1
    sys.exit(status)
