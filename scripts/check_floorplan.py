#!/usr/bin/env python3
"""Floorplan check of a placed layout."""

import argparse
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M%d" % index for index in range(1, 10)]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def layer_range(text):
    low, high = text.split("-")
    return LAYERS.index(low), LAYERS.index(high)


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pin_x": []}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "RECT" and masters[name]["class"] == "BLOCK":
                    masters[name]["pin_x"].append((float(words[1]), float(words[3])))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def block_pin_edges(path):
    """Edges (W or E) on which a block's signal pins lie, from its LEF."""
    edges = set()
    width = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                width = float(words[1])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                x0, x1 = float(words[1]), float(words[3])
                if x0 <= 0.001:
                    edges.add("W")
                elif abs(x1 - width) <= 0.001:
                    edges.add("E")
                else:
                    edges.add("inside")
    return edges


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("unterminated DEF statement: %s" % " ".join(text)[:120])


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line.strip())
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError("DEF has no %s" % key)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            raise ValueError("unparsed DEF line in %s: %s" % (section, statement[:120]))
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            pin = {"direction": None, "use": "SIGNAL", "layer": None, "place": None, "rect": None, "net": words[4]}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    reach = max(abs(value) for value in pin["rect"]) if words[index + 5] != "N" else 0
                    x0, y0, x1, y1 = pin["rect"] if not reach else (-reach, -reach, reach, reach)
                    pin["place"] = (x + x0, y + y0, x + x1, y + y1)
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["wires"].append((name, words[index + 1]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "config.tcl"))
    parser.add_argument("--grade", default=os.path.join(ROOT, "grade", "aging.tcl"))
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="most flops by which the chains may differ (release 1.2's ECO flops join where they land)")
    arguments = parser.parse_args()

    checker = Checker()
    settings = read_settings(arguments.settings)
    with open(arguments.grade) as handle:
        grade = handle.read()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    if not lefs:
        raise SystemExit("check_floorplan: no LEF files under %s" % platform)
    masters = read_lefs(lefs)
    print("check_floorplan: reading %s" % arguments.def_file)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    um = lambda value: value / dbu

    # Outline and core
    die = design["die"]
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    aspect = float(settings["outline_aspect"][0])
    checker.check("outline", abs(width / height - aspect) <= 0.01 * aspect,
                  "die %.2f x %.2f um, west-east over north-south %.3f (aim %.2f)" % (width, height, width / height, aspect))
    margin = round(float(settings["core_margin"][0]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    rows = design["rows"]
    row_box = (min(row[1] for row in rows), min(row[2] for row in rows), max(row[1] for row in rows), max(row[2] for row in rows))
    checker.check("core", row_box[0] >= core[0] and row_box[1] >= core[1] and row_box[2] <= core[2] and row_box[3] <= core[3],
                  "%d row pieces inside the core, %.2f um in from the die" % (len(rows), um(margin)))
    site = masters["TAPCELL_ASAP7_75t_L"]["size"]
    site_width, row_height = round(0.054 * dbu), round(site[1] * dbu)

    # Utilization
    cell_area = macro_area = 0.0
    macros = {}
    cells = []
    unknown = set()
    for name, (master, place) in design["components"].items():
        if master not in masters or masters[master]["size"] is None:
            unknown.add(master)
            continue
        size = masters[master]["size"]
        if place is None:
            checker.check("placed", False, "%s is not placed" % name)
            continue
        orientation = place[2]
        across = size[1] if orientation in ("E", "W", "FE", "FW") else size[0]
        up = size[0] if orientation in ("E", "W", "FE", "FW") else size[1]
        box = (place[0], place[1], place[0] + round(across * dbu), place[1] + round(up * dbu))
        if masters[master]["class"] == "BLOCK":
            macro_area += size[0] * size[1]
            macros[name] = (master, box, orientation)
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += size[0] * size[1]
            cells.append((name, box))
    checker.check("masters", not unknown, "every component has a LEF master" if not unknown else "unknown: %s" % sorted(unknown)[:5])
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    low, high = float(settings["core_utilization"][0]), float(settings["placed_utilization_max"][0])
    checker.check("utilization", low <= utilization <= high,
                  "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core (from %.0f%% at the floorplan, at most %.0f%%)"
                  % (cell_area, macro_area, 100 * utilization, 100 * low, 100 * high))

    # Macros: inside, on the grid, apart, and clear of cells by their halo
    halo = round(float(settings["macro_halo"][0]) * dbu)
    checker.check("macro count", len(macros) >= 15, "%d macros" % len(macros))
    for name, (master, box, orientation) in sorted(macros.items()):
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        grid = (box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0
        checker.check("macro place", inside and grid, "%s inside the core %s, on the site grid %s" % (name, inside, grid))
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a][1], macros[b][1])]
    checker.check("macro overlap", not clashes, "no two macros overlap" if not clashes else "overlaps: %s" % clashes[:3])
    intruders = []
    for name, (master, box, orientation) in macros.items():
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders += [(cell, name) for cell, cell_box in cells if overlaps(cell_box, keep_out)]
    checker.check("halo", not intruders, "no cell within %.1f um of a macro" % um(halo)
                  if not intruders else "%d cells inside halos, first %s" % (len(intruders), intruders[:3]))

    # Macro orientation: the pin edge faces a channel shared with the next macro of the row, not the core's edge
    channels = [float(settings[key][0]) for key in ("estimator_channel", "vector_channel", "snapshot_channel")]
    for name, (master, box, orientation) in sorted(macros.items()):
        edges = block_pin_edges(os.path.join(platform, master + ".lef"))
        if edges != {"W"}:
            checker.check("macro pins", False, "%s pins lie on %s, not on the west edge alone" % (master, sorted(edges)))
            continue
        facing = {"N": "W", "FS": "W", "FN": "E", "S": "E"}.get(orientation)
        if facing is None:
            checker.check("macro orientation", False, "%s turned %s, pins not on a west or east edge" % (name, orientation))
            continue
        gaps = []
        for other, (_, other_box, _) in macros.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            if facing == "W" and other_box[2] <= box[0]:
                gaps.append(um(box[0] - other_box[2]))
            elif facing == "E" and other_box[0] >= box[2]:
                gaps.append(um(other_box[0] - box[2]))
        edge = um(box[0] - core[0]) if facing == "W" else um(core[2] - box[2])
        gap = min(gaps) if gaps else None
        ok = gap is not None and gap < edge and min(channels) - 0.5 <= gap <= max(channels) + 0.5
        checker.check("macro orientation", ok, "%s %s, pins face %s across %s" % (
            name, orientation, facing, "a %.1f um channel" % gap if gap is not None and gap < edge else "%.1f um to the core's edge" % edge))

    # Pins: sides and layers
    south = settings["south_pins"]
    signal_low, signal_high = 0, layer_range("M1-M7")[1]
    misplaced = []
    wrong_layer = []
    counts = {"W": 0, "E": 0, "S": 0}
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.add(pin["layer"])
            continue
        if pin["place"] is None or pin["layer"] is None:
            misplaced.append((name, "unplaced"))
            continue
        box = pin["place"]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in south):
            side, ok = "S", box[1] == die[1]
        elif pin["direction"] == "INPUT":
            side, ok = "W", box[0] == die[0]
        else:
            side, ok = "E", box[2] == die[2]
        counts[side] += 1
        if not ok:
            misplaced.append((name, side))
        if not signal_low <= LAYERS.index(pin["layer"]) <= signal_high:
            wrong_layer.append((name, pin["layer"]))
    checker.check("pin sides", not misplaced and all(counts.values()),
                  "%d inputs west, %d outputs east, %d clock and scan south" % (counts["W"], counts["E"], counts["S"])
                  if not misplaced else "%d pins off their edge, first %s" % (len(misplaced), misplaced[:3]))
    checker.check("pin layers", not wrong_layer, "signal pins on M1 to M7" if not wrong_layer else "pins on %s" % wrong_layer[:3])
    supply_layer = settings["supply_pin_layer"][0]
    checker.check("supply pins", supply_layers == {supply_layer}, "supply pins on %s" % sorted(supply_layers))

    # Routing layers of the flow and of any wires
    low, high = layer_range(settings["signal_layers"][0])
    checker.check("signal layers", 0 <= low and high <= signal_high, "signals routed on %s" % settings["signal_layers"][0])
    match = re.search(r"^\s*set_routing_layers\s+-clock\s+(M\d-M\d)", grade, re.M)
    checker.check("clock trunk layers", bool(match) and match.group(1) == "M5-M7",
                  "non-leaf clock nets on %s" % (match.group(1) if match else "no setting"))
    high_wires = [(net, layer) for net, layer in design["wires"] if layer in LAYERS and LAYERS.index(layer) > signal_high]
    checker.check("wire layers", not high_wires, "%d signal wire segments, none above M7" % len(design["wires"])
                  if not high_wires else "wires above M7: %s" % high_wires[:3])

    # Scan chains: every flop a scan flop, chained from scan_in to scan_out
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"(DFF|DHL|DLL)", master)]
    checker.check("scan flops", flops and not plain, "%d scan flops, %d plain flops or latches" % (len(flops), len(plain)))
    components = design["components"]
    loads = {}
    output_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("QN", "Y"):
                output_net[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    repeater = re.compile(r"(BUF|INV|CKINV|HB)")

    # Find the scan inputs and nets that a net reaches, through buffers and inverters that repair put in
    def reach(net):
        inputs, nets, queue = [], {net}, [net]
        while queue:
            for instance, pin in loads.get(queue.pop(), []):
                master = components.get(instance, ("", None))[0]
                if instance in flops and pin == "SI":
                    inputs.append(instance)
                elif repeater.match(master) and instance in output_net and output_net[instance] not in nets:
                    nets.add(output_net[instance])
                    queue.append(output_net[instance])
        return inputs, nets

    port_net = {name: pin["net"].replace("\\", "") for name, pin in design["pins"].items()}
    chains = int(settings["scan_chains"][0])
    lengths = []
    seen = set()
    broken = []
    for chain in range(chains):
        net = port_net.get("scan_in[%d]" % chain)
        out = port_net.get("scan_out[%d]" % chain)
        length = 0
        ended = False
        while net is not None:
            inputs, nets = reach(net)
            following = [instance for instance in inputs if instance not in seen]
            if not following and out in nets:
                ended = True
                break
            if len(following) != 1:
                break
            seen.add(following[0])
            length += 1
            net = output_net.get(following[0])
        if not ended or length == 0:
            broken.append(chain)
        lengths.append(length)
    checker.check("scan chains", not broken and len(seen) == len(flops) and max(lengths) - min(lengths) <= arguments.chain_spread,
                  "%d chains of %d to %d flops, %d of %d flops chained%s" % (chains, min(lengths), max(lengths), len(seen), len(flops),
                                                                             ", broken: %s" % broken if broken else ""))

    print("check_floorplan: %d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("check_floorplan: cannot check: %s" % error)
        print("check_floorplan: 0 passed, 1 failed")
        sys.exit(1)
