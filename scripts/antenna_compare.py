"""Antenna ratios of the kit's deck against OpenROAD's checker.

Run with `openroad -python -exit -no_splash scripts/antenna_compare.py -- ARGS`. It reads a report
of the stricter antenna deck (scripts/antenna_probe.py), takes its highest gates, finds the cell
and input pin under each on the routed database, and prints the pin's cumulative ratio in
OpenROAD's checker at the same metal level beside the deck's. It fails when a gate lies under no
cell, when no pin of that cell matches the deck's per-layer ratios, or when the checker's report
cannot be read.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

import odb
from openroad import Design, Tech

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DECK_NAMES = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
PLAIN_LIMIT = 200.0
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]


def fail(message):
    print(f"antenna compare: FAIL ({message})")
    sys.exit(1)


def deck_gates(path):
    """Gates of the deck's report, each with its per-layer and cumulative ratios."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    items = ET.parse(path).getroot().find("items")
    if items is None:
        fail(f"{path} has no items section")
    gates = {}
    for item in items:
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text
            if text.startswith("polygon:"):
                polygon = [tuple(map(float, point.split(","))) for point in text[10:-1].split(";")]
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match is None:
                fail(f"unparsed value '{text}'")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail("an item without a polygon")
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        key = (round(min(xs), 3), round(min(ys), 3))
        level = item.find("category").text.strip("'").split("_", 1)[1]
        gate = gates.setdefault(key, {"box": (min(xs), min(ys), max(xs), max(ys)), "values": values,
                                      "levels": []})
        gate["levels"].append(level)
        gate["values"].update(values)
    for gate in gates.values():
        gate["worst"] = max(gate["values"][SUMS[METALS.index(level)]] for level in gate["levels"])
        gate["level"] = min(gate["levels"], key=METALS.index)
    return gates


def checker_ratios(design, net, pin, work):
    """Per metal layer, the pin's partial and cumulative ratio and the required cumulative ratio."""
    report = os.path.join(work, "net.txt")
    if os.path.exists(report):
        os.remove(report)
    # the verbose check also prints every ratio, so its output is dropped
    sys.stdout.flush()
    saved = os.dup(1)
    os.dup2(os.open(os.devnull, os.O_WRONLY), 1)
    try:
        design.evalTclString(f"check_antennas -verbose -net {{{net}}} -report_file {report}")
    finally:
        sys.stdout.flush()
        os.dup2(saved, 1)
    if not os.path.isfile(report):
        fail(f"check_antennas wrote no report for {net}")
    lines = open(report).read().splitlines()
    layers = {}
    inside = False
    layer = None
    for line in lines:
        text = line.strip()
        if text.startswith("Pin:"):
            inside = text.split()[1] == pin
            layer = None
        elif inside and text.startswith("Layer:"):
            layer = text.split()[1]
            if layer in METALS:
                layers[layer] = {}
        elif inside and layer in METALS:
            entry = layers[layer]
            if text.startswith("Partial area ratio:") and "par" not in entry:
                entry["par"] = float(text.split()[-1])
            elif text.startswith("Cumulative area ratio:") and "car" not in entry:
                entry["car"] = float(text.split()[-1])
            elif text.startswith("Required ratio:") and "(Cumulative area)" in text and "limit" not in entry:
                entry["limit"] = float(text.split()[2])
    if not layers:
        fail(f"no ratios for {pin} in the checker's report of {net}")
    return layers


def unprotected(layers, metal, key):
    """A ratio where no diffusion joins the pin's net yet (the kit's plain limit of 200 holds)."""
    entry = layers.get(metal, {})
    return entry.get(key, 0.0) if entry.get("limit", 0.0) <= PLAIN_LIMIT else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True)
    parser.add_argument("--report", required=True, help="the deck's report (antenna.lyrdb)")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--work", default="/tmp/antenna_compare")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)
    os.makedirs(args.work, exist_ok=True)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDefUnits()
    gates = sorted(deck_gates(args.report).values(), key=lambda gate: -gate["worst"])
    print(f"antenna compare: {args.report}, the {args.count} highest gates on {args.database}")

    # a gate's fingers come as items of their own, so each pin is printed once
    printed = set()
    for gate in gates:
        if len(printed) == args.count:
            break
        x0, y0, x1, y1 = (int(round(value * dbu)) for value in gate["box"])
        cells = [inst for inst in block.getInsts()
                 if inst.getBBox().xMin() <= x0 and inst.getBBox().xMax() >= x1
                 and inst.getBBox().yMin() <= y0 and inst.getBBox().yMax() >= y1
                 and not inst.getMaster().isFiller()]
        if not cells:
            fail(f"no cell under the gate at ({gate['box'][0]:.2f}, {gate['box'][1]:.2f})")

        # gates inside an SRAM's layout are reached through its pins, which the checker models apart
        macros = [inst for inst in cells if inst.getMaster().isBlock()]
        if macros:
            name = macros[0].getName()
            if name not in printed:
                printed.add(name)
                print(f"antenna compare: ({gate['box'][0]:.1f}, {gate['box'][1]:.1f}) um inside {name} "
                      f"({macros[0].getMaster().getName()}): deck {gate['worst']:.2f} from {gate['level']}, "
                      f"no checker figure")
            continue

        # the pin whose routed ratios per layer are the deck's
        best = None
        for inst in cells:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal():
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                layers = checker_ratios(design, net.getName(), pin, args.work)
                error = sum(abs(unprotected(layers, metal, "par") - gate["values"].get(f"{name}_ratio", 0.0))
                            for metal, name in zip(METALS[1:], DECK_NAMES[1:]))
                if best is None or error < best[0]:
                    best = (error, pin, inst.getMaster().getName(), net.getName(), layers)
        if best is None or best[0] > 1.0:
            fail(f"no pin under the gate at ({gate['box'][0]:.2f}, {gate['box'][1]:.2f}) matches the deck")
        _, pin, master, net, layers = best
        if pin in printed:
            continue
        printed.add(pin)
        checker = max(unprotected(layers, metal, "car") for metal in METALS)
        print(f"antenna compare: ({gate['box'][0]:.1f}, {gate['box'][1]:.1f}) um {pin} ({master}) net {net}: "
              f"deck {gate['worst']:.2f} from {gate['level']}, checker {checker:.2f}, "
              f"difference {gate['worst'] - checker:.2f}, deck's Metal1 {gate['values'].get('m1_ratio', 0.0):.2f}")


if __name__ == "__main__":
    main()
