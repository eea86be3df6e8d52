#!/usr/bin/env python3
# Starting and final utilization

import argparse
import re
import sys

from lefdef import Lef, ParseError, read_def

TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def say(text):
    print(f"utilization: {text}", flush=True)


def core_area(layout):
    """Core box in um2: the extent of the placement rows."""
    if not layout.rows:
        raise ParseError(f"{layout.path}: no ROW statements")
    x0 = y0 = None
    x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        size = layout.lef.sites.get(site)
        if size is None:
            raise ParseError(f"{layout.path}: no SITE {site} in the LEFs")
        width = round(size[0] * layout.units)
        height = round(size[1] * layout.units)
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return layout.um(x1 - x0) * layout.um(y1 - y0), (layout.um(x1 - x0), layout.um(y1 - y0))


def areas(layout, lef):
    totals = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for component in layout.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            raise ParseError(f"no LEF master {component.master} for {component.name}")
        if macro.is_block:
            kind = "macros"
        elif TAP.match(component.master):
            kind = "taps"
        elif FILL.match(component.master):
            kind = "fill"
        else:
            kind = "cells"
        totals[kind] += macro.width * macro.height
        counts[kind] += 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser(description="Utilization at the floorplan and after routing.")
    parser.add_argument("--start", required=True, help="DEF of the scan-inserted netlist on the floorplan")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=60.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target, in points")
    parser.add_argument("--max-instances", type=int, help="most placed and routed cells, without fill, taps and macros")
    args = parser.parse_args()

    results = {}
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        for stage, path in (("start", args.start), ("final", args.final)):
            layout = read_def(path, lef, sections=("COMPONENTS",))
            core, (width, height) = core_area(layout)
            totals, counts = areas(layout, lef)
            results[stage] = (path, core, width, height, totals, counts)
    except (ParseError, OSError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    path, core, width, height, totals, counts = results["start"]
    start = 100.0 * (totals["cells"] + totals["macros"]) / core
    say(f"start, {path}: core {width:.3f} x {height:.3f} um = {core:.1f} um2")
    say(f"  {counts['cells']} cells {totals['cells']:.1f} um2 + {counts['macros']} macros {totals['macros']:.1f} um2, "
        f"taps left out: {start:.1f}%")

    path, core, width, height, totals, counts = results["final"]
    final = 100.0 * (totals["cells"] + totals["taps"] + totals["macros"]) / core
    say(f"final, {path}: core {width:.3f} x {height:.3f} um = {core:.1f} um2")
    say(f"  {counts['cells']} cells {totals['cells']:.1f} um2 + {counts['taps']} taps {totals['taps']:.1f} um2 + "
        f"{counts['macros']} macros {totals['macros']:.1f} um2, fill left out: {final:.1f}%")
    print()
    print("| stage | utilization | target |")
    print("| --- | ---: | ---: |")
    print(f"| floorplan (cells and macros) | {start:.1f}% | {args.target:g}% |")
    print(f"| routed (cells, taps and macros) | {final:.1f}% | none |")
    print()
    limit = f"{args.max_instances:,}" if args.max_instances else "none"
    print("| routed instances without fill, taps and macros | limit |")
    print("| ---: | ---: |")
    print(f"| {counts['cells']:,} | {limit} |")
    print()

    failed = False
    if abs(start - args.target) > args.tolerance:
        say(f"starting utilization {start:.1f}% is more than {args.tolerance:g} points from {args.target:g}%")
        failed = True
    if args.max_instances and counts["cells"] > args.max_instances:
        say(f"{counts['cells']:,} routed instances are more than {args.max_instances:,}")
        failed = True
    if results["start"][5]["cells"] == 0 or results["final"][5]["cells"] == 0:
        say("a layout has no standard cells")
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
