#!/usr/bin/env python3
# Integration guide figures of a build

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from decimal import ROUND_FLOOR, ROUND_HALF_UP, Decimal
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("core_clk", "axi_clk")
LAYOUTS = {}
PIN_THREADS = 4

# base and ECO folders of each derivative
DERIVATIVES = {"petalite_b2": ("petalite_b2", "petalite_b2_eco")}
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PORT_GROUPS = (
    ("Sample stream", r"s_sample_\w+(\[\d+\])?"),
    ("Report stream", r"m_report_\w+(\[\d+\])?"),
    ("Strobe, interrupt", r"occasion_strobe|irq"),
    ("AXI4-Lite", r"s_axi_\w+(\[\d+\])?"),
    ("Scan chains 0 to 6", r"scan_(in|out)\[[0-6]\]"),
    ("Scan chain 7", r"scan_(in|out)\[7\]"),
    ("Resets", r"core_rst_n|axi_rst_n"),
)

# the specification's setup floor at the slow corner for the 117.5 MHz revisions
SETUP_FLOOR = Decimal("0.27")


class Missing(Exception):
    pass


def progress(message):
    print(f"integration figures: {message}", file=sys.stderr, flush=True)


def text_of(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def search(path, pattern, flags=re.M):
    found = re.search(pattern, text_of(path), flags)
    if not found:
        raise Missing(f"no line matching /{pattern}/ in {path}")
    return found


def rounded(value, places=3, mode=ROUND_HALF_UP):
    return str(Decimal(str(value)).quantize(Decimal(1).scaleb(-places), rounding=mode))


class Figures:
    def __init__(self):
        self.failures = []
        self.count = 0

    def put(self, section, row, value, source):
        print(f"{section} | {row} | {value} | {source}", flush=True)
        self.count += 1

    def section(self, name, step, *args):
        progress(name)
        try:
            step(self, *args)
        except Missing as problem:
            self.failures.append(f"{name}: {problem}")
            print(f"{name} | FAIL | {problem} | -", flush=True)


def signoff_report(build, config):
    path = build / "signoff" / config / "report.json"
    try:
        report = json.loads(text_of(path))
    except json.JSONDecodeError as problem:
        raise Missing(f"{path} is no JSON ({problem})")
    if "figures" not in report or "checks" not in report:
        raise Missing(f"{path} has no figures or no checks")
    return report, path


def signoff_figure(report, path, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {key} in {path}")
    return value


def corner_figure(report, path, prefix, corner):
    keys = [key for key in report["figures"] if re.fullmatch(rf"{prefix}_{corner}_\w+_ns", key)]
    if len(keys) != 1:
        raise Missing(f"{len(keys)} figures {prefix}_{corner}_* in {path}, not one")
    return signoff_figure(report, path, keys[0])


# write the pin and strap tables from the routed database, with its die, core and extent
def run_pins(build, work, revision, grid):
    odb = build / revision / "6_final.odb"
    if not odb.is_file():
        raise Missing(f"{odb} is missing")
    table = work / "pins.rst"
    table.unlink(missing_ok=True)
    driver = work / "pins_driver.tcl"
    driver.write_text(
        "source scripts/integration_pins.tcl\n"
        "foreach {name box} [list die $die core [$block getCoreArea] layout $extent] {\n"
        "    puts [format \"figures: %s %.3f %.3f %.3f %.3f\" $name [ord::dbu_to_microns [$box xMin]] "
        "[ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]\n"
        "}\n"
        + ("source scripts/integration_grid.tcl\n" if grid else ""))
    log = work / "pins.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(PIN_THREADS), str(driver)],
                                    env={**os.environ, "ODB": str(odb), "TABLE": str(table)},
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
        except (OSError, subprocess.TimeoutExpired) as problem:
            raise Missing(f"openroad on {odb}: {problem}")
    if status != 0 or not table.is_file():
        raise Missing(f"scripts/integration_pins.tcl on {odb} ended with status {status}, see {log}")
    boxes = {}
    for name in ("die", "core", "layout"):
        found = search(log, rf"^figures: {name} (\S+) (\S+) (\S+) (\S+)$")
        boxes[name] = [Decimal(value) for value in found.groups()]
    if grid:
        boxes["grid"] = re.findall(r"^grid: (\S+) (\S+) (\w+) width (\S+) shapes (\d+) lines (\d+) pitch (\S+) length (\S+)$",
                                   text_of(log), re.M)
        if not boxes["grid"]:
            raise Missing(f"no grid lines in {log}")
    return odb, table, boxes


# split the RST list table under a header row into its rows
def list_rows(text, header, cells):
    start = text.find(header)
    if start < 0:
        raise Missing(f"no table headed '{header.strip()}'")
    rows = []
    for line in text[start:].split("\n")[1:]:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif line.strip() == "" and rows:
            break
    for row in rows:
        if len(row) != cells:
            raise Missing(f"a row of the table headed '{header.strip()}' has {len(row)} cells, not {cells}: {row}")
    return rows


def microns(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


# run the pin script once per build
def layout(build, work, revision="petalite", grid=False):
    key = (build, work, revision, grid)
    if key not in LAYOUTS:
        try:
            LAYOUTS[key] = run_pins(build, work, revision, grid)
        except Missing as problem:
            LAYOUTS[key] = problem
    if isinstance(LAYOUTS[key], Missing):
        raise LAYOUTS[key]
    return LAYOUTS[key]


def wire_layers(figures, section, build, config):
    report, path = signoff_report(build, config)
    lengths = {}
    for key, value in report["figures"].items():
        found = re.fullmatch(r"wire_length_(\w+)_um", key)
        if found:
            lengths[found.group(1)] = value
    if not lengths:
        raise Missing(f"no wire length by layer in {path}")
    used = [layer for layer, length in lengths.items() if length > 0]
    figures.put(section, "signal layers with wire", ", ".join(used), path)
    figures.put(section, "layers without signal wire", ", ".join(layer for layer in lengths if layer not in used) or "none", path)
    return report, path


def opening(figures, build, work):
    odb, table, boxes = layout(build, work)
    die, core = boxes["die"], boxes["core"]
    opening = "Opening paragraph"
    figures.put(opening, "die (um)", f"{microns(die[2] - die[0])} x {microns(die[3] - die[1])}", odb)
    figures.put(opening, "core inset west / east (um)", f"{microns(core[0] - die[0])} / {microns(die[2] - core[2])}", odb)
    figures.put(opening, "core inset south / north (um)", f"{microns(core[1] - die[1])} / {microns(die[3] - core[3])}", odb)

    # count the standard cells of synthesis
    cells_file = build / "petalite" / "reports" / "synth_cells.txt"
    cells = int(search(cells_file, r"^cells (\d+)$").group(1))
    macros = int(search(cells_file, r"^macros (\d+)$").group(1))
    figures.put(opening, "SRAM macros", macros, cells_file)
    figures.put(opening, "cells from synthesis (cells less macros)", f"{cells - macros:,}", cells_file)

    # find the layers that carry signal wire
    wire_layers(figures, opening, build, "petalite")


def pins(figures, build, work):
    section = "Outline and pins"
    odb, table, boxes = layout(build, work)
    rows = list_rows(text_of(table), "   * - Side", 7)
    if not rows:
        raise Missing(f"no pin rows in {table}")
    for side, port, width, direction, layer, position, size in rows:
        figures.put(section, f"pin table, {side} {port.strip('`')}", f"{width} {direction} {layer} {position}, {size}", table)
    sizes = sorted({row[6] for row in rows})
    figures.put(section, "pin rectangles (um)", ", ".join(sizes), table)
    layers = sorted({(row[0], row[4]) for row in rows})
    figures.put(section, "pin layer by side", ", ".join(f"{side} {layer}" for side, layer in layers), table)

    closest_pins(figures, section, build / "petalite" / "views_check" / "lef.txt")


# measure the closest pin centres along each edge, in routing tracks
def closest_pins(figures, section, lef_check):
    settings = Path("flow/settings.tcl")
    pitch = {axis: Decimal(search(settings, rf"^set track_pitch_{axis} (\S+)$").group(1)) for axis in "xy"}
    places = {}
    for found in re.finditer(r"^pin (\S+) \S+ (\w+) \S+ (\S+) (\S+)$", text_of(lef_check), re.M):
        name, side, x, y = found.groups()
        places.setdefault(side, []).append(Decimal(y if side in ("west", "east") else x))
    if not places:
        raise Missing(f"no pin lines in {lef_check}")
    for side, values in sorted(places.items()):
        values.sort()
        gap = min(upper - lower for lower, upper in zip(values, values[1:]))
        track = pitch["y" if side in ("west", "east") else "x"]
        figures.put(section, f"closest pin centres, {side} edge", f"{microns(gap)} um, {gap / track:.1f} tracks of {track} um", lef_check)


def straps(figures, build, work, revision="petalite", section="Supplies"):
    odb, table, boxes = layout(build, work, revision, revision != "petalite")
    rows = {row[0].strip("`"): row for row in list_rows(text_of(table), "   * - Net", 8)}
    if set(rows) != {"VDD", "VSS"}:
        raise Missing(f"strap table of {table} lists {sorted(rows)}, not VDD and VSS")
    for net, (name, layer, count, width, span, first, last, strap_pitch) in rows.items():
        figures.put(section, f"strap table, {net}",
                    f"{layer}, {count} straps, {width} um, x {span}, y {first} to {last}, pitch {strap_pitch}", table)
    spacing = abs(Decimal(rows["VDD"][5]) - Decimal(rows["VSS"][5]))
    figures.put(section, "VDD to VSS strap spacing (um)", spacing, table)


def keep_outs(figures, build, work, revision="petalite", section="Routing keep-outs"):
    odb, table, boxes = layout(build, work, revision, revision != "petalite")
    die, extent = boxes["die"], boxes["layout"]
    figures.put(section, "layout extent, x (um)", f"{microns(extent[0])} to {microns(extent[2])}", odb)
    lef = build / revision / "petalite.lef"
    obstruction = search(lef, r"^\s*OBS\s*$(.*?)^\s*END\s*$", re.M | re.S).group(1)
    rectangles = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstruction)
    if not rectangles:
        raise Missing(f"no obstruction rectangles in {lef}")
    reach = sorted({Decimal(found[3]) for found in rectangles})
    starts = sorted({(Decimal(found[1]), Decimal(found[2])) for found in rectangles})
    figures.put(section, "obstructed layers", f"{len(rectangles)}: {', '.join(found[0] for found in rectangles)}", lef)
    figures.put(section, "obstruction x (um)",
                f"from {', '.join(f'{x} {y}' for x, y in starts)} to {', '.join(str(x) for x in reach)}", lef)
    figures.put(section, "open strip at the east edge (um)", ", ".join(microns(die[2] - x) for x in reach), lef)


def antennas(figures, build):
    section = "Antennas"
    lef = build / "petalite" / "petalite.lef"
    blocks = re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", text_of(lef), re.M | re.S)
    if not blocks:
        raise Missing(f"no pins in {lef}")
    gates, diffusions, bare = [], [], []
    inputs = 0
    for name, body in blocks:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            raise Missing(f"pin {name} of {lef} has no direction")
        gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+) ;", body)]
        diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+) ;", body)]
        if direction.group(1) == "INPUT":
            inputs += 1
            if gate:
                gates.append(max(gate))
            elif "ANTENNA" not in body:
                bare.append(name)
        elif diffusion:
            diffusions.append(max(diffusion))
    if not gates or not diffusions:
        raise Missing(f"no ANTENNAGATEAREA or no ANTENNADIFFAREA in {lef}")
    figures.put(section, "inputs with ANTENNAGATEAREA (um2)",
                f"{len(gates)}, {rounded(min(gates), 2)} to {rounded(max(gates), 2)}", lef)
    figures.put(section, "outputs with ANTENNADIFFAREA (um2)",
                f"{len(diffusions)}, {rounded(min(diffusions), 2)} to {rounded(max(diffusions), 2)}", lef)
    figures.put(section, "inputs without antenna area", f"{len(bare)} of {inputs} inputs: {' '.join(bare)}", lef)
    for config in ("petalite", "petalite_eco"):
        report, path = signoff_report(build, config)
        check = report["checks"].get("antenna")
        if not isinstance(check, dict) or "status" not in check:
            raise Missing(f"no antenna check in {path}")
        figures.put(section, f"sign-off antenna check, {config}", check["status"], path)


def crossing_holds(build, revision):
    holds = {}
    for corner in CORNERS:
        path = build / revision / "views_check" / f"timing_func_{corner}.txt"
        for launch, capture in (("core_clk", "axi_clk"), ("axi_clk", "core_clk")):
            found = search(path, rf"^crossing {launch} {capture} (-?\d+\.\d+) (-?\d+\.\d+)$")
            holds.setdefault((launch, capture), []).append((Decimal(found.group(2)), corner, path))
    return holds


def clocks(figures, build):
    section = "Clocks"

    # Round the room down, so that the guide never allows more skew than the views leave.
    for revision, label in (("petalite", "base"), ("petalite_eco", "production")):
        holds = crossing_holds(build, revision)
        for (launch, capture), side in ((("core_clk", "axi_clk"), "later"), (("axi_clk", "core_clk"), "earlier")):
            slack, corner, path = min(holds[(launch, capture)])
            figures.put(section, f"allowed skew, {side}, {label}",
                        f"{rounded(slack, 3, ROUND_FLOOR)} ns (hold {launch} to {capture} {slack} ns, {corner})", path)

    # read the mean arrivals from sign-off and the register counts from the flow
    report, path = signoff_report(build, "petalite")
    clock_report = build / "petalite" / "reports" / "6_final_clocks.txt"
    for clock in CLOCKS:
        registers = search(clock_report, rf"^6_final slow {clock}: (\d+) registers").group(1)
        figures.put(section, f"insertion delay, {clock} registers", f"{int(registers):,}", clock_report)
        for corner in CORNERS:
            value = corner_figure(report, path, f"clock_arrival_{clock}_func", corner)
            figures.put(section, f"insertion delay, {clock} {corner}", f"{rounded(value)} ns", path)
    for clock in CLOCKS:
        offset = search(clock_report, rf"^6_final slow {clock}: .*port registers within ([+-]\d+\.\d+) ns").group(1)
        figures.put(section, f"port registers at slow, {clock}", f"within {rounded(abs(Decimal(offset)))} ns of the mean",
                    clock_report)


def picoseconds(value):
    return f"{value * 1000:.1f}"


def latencies(path):
    found = {}
    for clock, side, value in re.findall(r"^#\s+(core_clk|axi_clk)\s+(min|max)\s+(\d+\.\d+)\s+\S+$", text_of(path), re.M):
        found[(clock, side)] = Decimal(value)
    if len(found) != 4:
        raise Missing(f"{len(found)} of 4 latencies in the header of {path}")
    return found


def budgets(figures, build):
    section = "Port budgets"
    base = {}
    for corner in CORNERS:
        path = build / "petalite" / f"petalite_func_{corner}.sdc"
        base[corner] = latencies(path)
        for clock in CLOCKS:
            early, late = base[corner][(clock, "min")], base[corner][(clock, "max")]
            figures.put(section, f"latency early / late, {clock} {corner}", f"{rounded(early)} / {rounded(late)} ns", path)

    # take the worked example from the slow-corner file
    path = build / "petalite" / "petalite_func_slow.sdc"
    delays = {}
    for side in ("max", "min"):
        pattern = rf"^set_input_delay (\S+) -clock \[get_clocks \{{core_clk\}}\] -{side} -add_delay \[get_ports \{{s_sample_tvalid\}}\]$"
        delays[side] = Decimal(search(path, pattern).group(1))
    late = base["slow"][("core_clk", "max")]
    figures.put(section, "example, s_sample_tvalid at slow",
                f"latest {delays['max']} ns ({delays['max'] - late} + {late}), earliest {delays['min']} ns", path)

    # compare every production file with the base's functional file of its corner
    largest = None
    for path in sorted((build / "petalite_eco").glob("petalite_*_*.sdc")):
        corner = path.stem.rsplit("_", 1)[1]
        if corner not in base:
            continue
        for key, value in latencies(path).items():
            difference = abs(value - base[corner][key])
            if largest is None or difference > largest[0]:
                largest = (difference, path, key)
    if largest is None:
        raise Missing(f"no standalone SDC in {build / 'petalite_eco'}")
    difference, path, (clock, side) = largest
    figures.put(section, "production latencies, largest difference",
                f"{picoseconds(difference)} ps ({clock} {side}, {path.name})", path)


def supply_drop(figures, build):
    report, path = signoff_report(build, "petalite")
    drop = signoff_figure(report, path, "ir_drop_pct")
    millivolts = signoff_figure(report, path, "ir_drop_mv")
    power = signoff_figure(report, path, "power_mw")
    figures.put("Supplies", "static drop inside the block", f"{rounded(drop)}% ({rounded(millivolts, 2)} mV)", path)
    figures.put("Supplies", "workload power", f"{rounded(power, 2)} mW", path)


def sdc_comparison(figures, section, folder, label, scenarios, sdc_check):
    if not sdc_check:
        figures.put(section, f"views-sdc-check, {label}", "not run (--no-sdc-check given)", folder)
        return
    compare = folder / "compare.txt"
    found = re.findall(r"^(\w+)\s+setup.*largest difference (\d+\.\d+)$", text_of(compare), re.M)
    if len(found) != scenarios:
        raise Missing(f"{len(found)} of {scenarios} scenarios compared in {compare}")
    largest = max(Decimal(value) for scenario, value in found)
    figures.put(section, f"views-sdc-check, {label}",
                f"{len(found)} standalone files against their source, largest difference {picoseconds(largest)} ps", compare)


def views(figures, build, sdc_check):
    section = "Views"
    pattern = r"^(\w+)_(slow|typ|fast)\s+setup\s+(-?\d+\.\d+)\s+hold\s+(-?\d+\.\d+)"
    worst_setup = {}
    for revision, label, modes in (("petalite", "Base", ("func", "shift")),
                                   ("petalite_eco", "Production", ("func", "shift", "func125"))):
        folder = build / revision / "views_check"
        if (folder / "summary.txt.part").exists():
            raise Missing(f"views-check failed on {revision}, see {folder / 'summary.txt.part'}")
        summary = folder / "summary.txt"
        rows = {(mode, corner): (setup, hold) for mode, corner, setup, hold in re.findall(pattern, text_of(summary), re.M)}
        for mode in modes:
            cells = []
            for corner in CORNERS:
                if (mode, corner) not in rows:
                    raise Missing(f"no {mode}_{corner} row in {summary}")
                setup, hold = rows[(mode, corner)]
                cells.append(f"{corner} {rounded(setup)} / {rounded(hold)}")
            figures.put(section, f"worst slack setup / hold, {label} {mode}", ", ".join(cells), summary)
        worst_setup[label] = min(Decimal(rows[("func", corner)][0]) for corner in CORNERS)

        sdc_comparison(figures, section, folder, label, len(rows), sdc_check)

    # read sign-off's own slacks
    for config, label in (("petalite", "base"), ("petalite_eco", "production")):
        report, path = signoff_report(build, config)
        cells = []
        for corner in CORNERS:
            setup = corner_figure(report, path, "setup_slack_func", corner)
            hold = corner_figure(report, path, "hold_slack_func", corner)
            cells.append(f"{corner} {rounded(setup)} / {rounded(hold)}")
        figures.put(section, f"sign-off setup / hold, {label} func ({report.get('verdict')})", ", ".join(cells), path)
    report, path = signoff_report(build, "petalite_eco_125")
    setup = corner_figure(report, path, "setup_slack_func", "slow")
    figures.put(section, f"sign-off setup at slow, grade func ({report.get('verdict')})", f"{rounded(setup)} ns", path)

    # compare the views with sign-off over its worst setup endpoints
    largest = Decimal(0)
    for revision, label in (("petalite", "base"), ("petalite_eco", "production")):
        path = build / revision / "views_check" / "correlation_func.txt"
        found = search(path, r"^slow\s+setup\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
        count, mean, most, least = found.groups()
        largest = max(largest, -Decimal(least))
        figures.put(section, f"correlation, {label} slow setup",
                    f"views worse by {rounded(-Decimal(mean))} ns on average and {rounded(-Decimal(least))} ns at most, "
                    f"over {count} endpoints", path)
    margin = min(worst_setup.values())
    figures.put(section, "least func setup slack of the views, above the largest difference",
                f"{'yes' if margin > largest else 'no'}, {margin} against {largest} ns", "the figures above")


# derivative with two butterflies


def revision_label(revision):
    return "ECO" if revision.endswith("_eco") else "base"


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


def sdc_statements(path):
    return [" ".join(line.split()) for line in text_of(path).replace("\\\n", " ").split("\n")]


def sdc_periods(path):
    periods = {}
    for statement in sdc_statements(path):
        found = re.match(r"create_clock -name (\w+) -period (\S+)", statement)
        if found:
            periods[found.group(1)] = Decimal(found.group(2))
    for statement in sdc_statements(path):
        found = re.match(r"create_generated_clock -name (\w+) -source \[get_ports \{(\w+)\}\] -divide_by (\d+)", statement)
        if found:
            if found.group(2) not in periods:
                raise Missing(f"{found.group(1)} is generated from {found.group(2)}, which has no period in {path}")
            periods[found.group(1)] = periods[found.group(2)] * int(found.group(3))
    if set(periods) != set(CLOCKS):
        raise Missing(f"clocks {sorted(periods)} in {path}, not {' and '.join(CLOCKS)}")
    return periods


def megahertz(period):
    return f"{Decimal(1000) / period:.2f}".rstrip("0").rstrip(".")


def port_slacks(path):
    slacks = {}
    for name, direction, setup, hold in re.findall(r"^port (\S+) (input|output) (\S+) (\S+)$", text_of(path), re.M):
        slacks[name] = (direction, setup, hold)
    if not slacks:
        raise Missing(f"no port lines in {path}")
    return slacks


def signed(value):
    text = rounded(value)
    return text.lstrip("-") if Decimal(text) == 0 else (text if text.startswith("-") else f"+{text}")


def pin_groups(rows):
    return {(side, port, width, direction, layer, size) for side, port, width, direction, layer, position, size in rows}


def ports_order(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def derivative_opening(figures, build, work, base, eco):
    section = "Derivative"
    odb, table, boxes = layout(build, work, base, True)
    die, core = boxes["die"], boxes["core"]
    figures.put(section, "die (um)", f"{microns(die[2] - die[0])} x {microns(die[3] - die[1])}", odb)
    figures.put(section, "core (um)", f"{microns(core[2] - core[0])} x {microns(core[3] - core[1])}", odb)
    figures.put(section, "core inset west / east (um)", f"{microns(core[0] - die[0])} / {microns(die[2] - core[2])}", odb)
    figures.put(section, "core inset south / north (um)", f"{microns(core[1] - die[1])} / {microns(die[3] - core[3])}", odb)

    # count butterflies, macros and cells of synthesis
    cells_file = build / base / "reports" / "synth_cells.txt"
    cells = int(search(cells_file, r"^cells (\d+)$").group(1))
    macros = int(search(cells_file, r"^macros (\d+)$").group(1))
    butterflies = int(search(cells_file, r"^butterflies (\d+)$").group(1))
    figures.put(section, "butterflies", butterflies, cells_file)
    figures.put(section, "SRAM macros", macros, cells_file)
    figures.put(section, "cells from synthesis (cells less macros)", f"{cells - macros:,}", cells_file)

    # read the band from the floorplan log
    log = build / base / "logs" / "2_1_floorplan.log"
    band = search(log, r"^floorplan: .*band ([\d.]+) um between their pin edges").group(1)
    figures.put(section, "band between the transform pin rows (um)", band, log)

    # find the layers that carry signal wire, and the utilization
    report, path = wire_layers(figures, section, build, base)
    figures.put(section, "utilization", f"{rounded(signoff_figure(report, path, 'utilisation_pct'), 1)}%", path)

    # name the sign-off runs
    for config in (base, eco):
        for run in (config, f"{config}_release"):
            report, path = signoff_report(build, run)
            figures.put(section, f"sign-off {run}", f"{report.get('verdict')}, release {report.get('release')}", path)


def derivative_pins(figures, build, work, base, eco):
    section = "Derivative, outline and pins"
    odb, table, boxes = layout(build, work, base, True)
    rows = list_rows(text_of(table), "   * - Side", 7)
    if not rows:
        raise Missing(f"no pin rows in {table}")

    # summarize each edge
    sides = {}
    for side, port, width, direction, layer, position, size in rows:
        places = [Decimal(value) for value in position.split(" to ")]
        entry = sides.setdefault(side, {"layers": set(), "sizes": set(), "pins": 0, "groups": 0, "places": []})
        entry["layers"].add(layer)
        entry["sizes"].add(size)
        entry["pins"] += int(width)
        entry["groups"] += 1
        entry["places"] += places
    for side in ("west", "north", "east", "south"):
        if side not in sides:
            figures.put(section, f"pins, {side} edge", "none", table)
            continue
        entry = sides[side]
        figures.put(section, f"pins, {side} edge",
                    f"{', '.join(sorted(entry['layers']))}, {entry['pins']} pins in {entry['groups']} groups, "
                    f"centres {min(entry['places'])} to {max(entry['places'])} um, {', '.join(sorted(entry['sizes']))} um", table)

    # compare the groups with the released block's table
    guide = Path("doc/integration.rst")
    released = list_rows(text_of(guide), "   * - Side", 7)
    ours, theirs = pin_groups(rows), pin_groups(released)
    if ours == theirs:
        moved = len({(row[1], row[5]) for row in rows} - {(row[1], row[5]) for row in released})
        figures.put(section, "against the released pin table",
                    f"same {len(ours)} groups, sides, layers, widths, directions and pin sizes; {moved} groups at other positions", guide)
    else:
        figures.put(section, "against the released pin table",
                    f"only in the derivative: {sorted(ours - theirs)}; only in the released block: {sorted(theirs - ours)}", guide)

    closest_pins(figures, section, build / base / "views_check" / "lef.txt")

    # hold the ECO's pins to the base's
    pin_lines = {}
    for revision in (base, eco):
        path = build / revision / "views_check" / "lef.txt"
        pin_lines[revision] = [line for line in text_of(path).splitlines() if line.startswith(("pin ", "size "))]
        if not pin_lines[revision]:
            raise Missing(f"no pin lines in {path}")
    differing = set(pin_lines[base]) ^ set(pin_lines[eco])
    count = sum(line.startswith("pin ") for line in pin_lines[eco])
    figures.put(section, "ECO LEF against the base LEF",
                f"{count} pins, {len(differing)} lines differ", build / eco / "views_check" / "lef.txt")

    keep_outs(figures, build, work, base, section)


def derivative_clocks(figures, build, work, base, eco):
    section = "Derivative, clocks"

    # take the periods from the standalone constraints
    for mode in ("func", "shift"):
        periods = {}
        for revision in (base, eco):
            path = build / revision / f"petalite_{mode}_slow.sdc"
            periods[revision] = sdc_periods(path)
        if periods[base] != periods[eco]:
            raise Missing(f"{mode} periods differ between {base} ({periods[base]}) and {eco} ({periods[eco]})")
        for clock in CLOCKS:
            period = periods[base][clock]
            figures.put(section, f"period, {mode} {clock}", f"{period} ns ({megahertz(period)} MHz)",
                        build / base / f"petalite_{mode}_slow.sdc")

    # read the register counts and the port registers from the flow
    clock_report = build / base / "reports" / "6_final_clocks.txt"
    for clock in CLOCKS:
        found = search(clock_report, rf"^6_final slow {clock}: (\d+) registers.*port registers within ([+-]\d+\.\d+) ns.*limit (\d+\.\d+) ns")
        figures.put(section, f"{clock} registers", f"{int(found.group(1)):,}", clock_report)
        figures.put(section, f"port registers at slow, {clock}",
                    f"within {rounded(abs(Decimal(found.group(2))))} ns of the mean, limit {found.group(3)} ns", clock_report)

    # read the mean arrivals from sign-off
    for revision in (base, eco):
        report, path = signoff_report(build, revision)
        for clock in CLOCKS:
            cells = [f"{corner} {rounded(corner_figure(report, path, f'clock_arrival_{clock}_func', corner))}" for corner in CORNERS]
            figures.put(section, f"mean insertion, {revision_label(revision)} {clock} (ns)", ", ".join(cells), path)

    # Round the room down, so that the guide never allows more skew than the views leave.
    for revision in (base, eco):
        holds = crossing_holds(build, revision)
        for (launch, capture), side in ((("core_clk", "axi_clk"), "later"), (("axi_clk", "core_clk"), "earlier")):
            slack, corner, path = min(holds[(launch, capture)])
            figures.put(section, f"allowed skew, {side}, {revision_label(revision)}",
                        f"{rounded(slack, 3, ROUND_FLOOR)} ns (hold {launch} to {capture} {slack} ns, {corner})", path)

    # give the latency window at the ports of each corner
    for revision in (base, eco):
        for corner in CORNERS:
            path = build / revision / f"petalite_func_{corner}.sdc"
            found = latencies(path)
            cells = [f"{clock} {rounded(found[(clock, 'min')])} / {rounded(found[(clock, 'max')])}" for clock in CLOCKS]
            figures.put(section, f"latency early / late, {revision_label(revision)} {corner} (ns)", ", ".join(cells), path)


def derivative_ports(figures, build, work, base, eco):
    section = "Derivative, port timing"

    # derive each group's budget from the slow-corner standalone constraints
    for mode in ("func", "shift"):
        path = build / base / f"petalite_{mode}_slow.sdc"
        periods = sdc_periods(path)
        late = {clock: value for (clock, side), value in latencies(path).items() if side == "max"}
        group_budgets = {}
        for statement in sdc_statements(path):
            found = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -max -add_delay \[get_ports \{(\S+)\}\]",
                                 statement)
            if found:
                kind, delay, clock, port = found.groups()
                budget = Decimal(delay) - late[clock] if kind == "input" else Decimal(delay) + late[clock]
                group_budgets.setdefault(port_group(port) or port, set()).add((clock, rounded(budget)))
                continue
            found = re.fullmatch(r"set_max_delay -ignore_clock_latency -from \[list (.*)\] (\S+)", statement)
            if found:
                for port in re.findall(r"get_ports \{(\S+?)\}", found.group(1)):
                    group_budgets.setdefault(port_group(port) or port, set()).add(("bound", found.group(2)))
        for group, pattern in PORT_GROUPS:
            if group not in group_budgets:
                raise Missing(f"no {group} port delays in {path}")
            if len(group_budgets[group]) != 1:
                figures.put(section, f"budget, {mode} {group}", f"differs by port: {sorted(group_budgets[group])}", path)
                continue
            clock, value = next(iter(group_budgets[group]))
            if clock == "bound":
                figures.put(section, f"budget, {mode} {group}", f"max delay {value} ns from the port, no hold check", path)
            else:
                share = rounded(100 * Decimal(value) / periods[clock], 1)
                figures.put(section, f"budget, {mode} {group}", f"{clock}, {share}% of {periods[clock]} ns, {value} ns", path)
        others = sorted(name for name in group_budgets if name not in dict(PORT_GROUPS))
        if others:
            raise Missing(f"ports with delays in no group of {path}: {others}")

    # take the worst slack of each group at each corner, with both cell Liberty revisions
    for revision in (base, eco):
        both = {}
        for prefix, liberty in (("timing", "0.1.4"), ("platform", "0.1.3")):
            worst = both.setdefault(liberty, {})
            untimed = set()
            for corner in CORNERS:
                path = build / revision / "views_check" / f"{prefix}_func_{corner}.txt"
                for name, (direction, setup, hold) in port_slacks(path).items():
                    if setup == "INF" and hold == "INF":
                        untimed.add(name)
                        continue
                    group = port_group(name)
                    if group is None:
                        raise Missing(f"port {name} is timed in {path} but belongs to no group")
                    entry = worst.setdefault((group, corner), [None, None])
                    for index, value in enumerate((setup, hold)):
                        if value != "INF" and (entry[index] is None or Decimal(value) < entry[index]):
                            entry[index] = Decimal(value)
            for group, pattern in PORT_GROUPS:
                cells = []
                for corner in CORNERS:
                    if (group, corner) not in worst:
                        raise Missing(f"no timed {group} port in {prefix}_func_{corner}.txt of {revision}")
                    setup, hold = worst[(group, corner)]
                    cells.append(f"{corner} {rounded(setup)} / {'none' if hold is None else rounded(hold)}")
                figures.put(section, f"port slack setup / hold, {revision_label(revision)} {group} ({liberty})", ", ".join(cells),
                            build / revision / "views_check" / f"{prefix}_func_*.txt")
            figures.put(section, f"untimed ports, {revision_label(revision)} ({liberty})", " ".join(sorted(untimed, key=ports_order)),
                        build / revision / "views_check" / f"{prefix}_func_*.txt")

        # compare the two revisions over every group and corner
        cells = []
        for index, check in enumerate(("setup", "hold")):
            gains = [both["0.1.3"][key][index] - both["0.1.4"][key][index] for key in both["0.1.4"]
                     if both["0.1.4"][key][index] is not None and both["0.1.3"].get(key, [None, None])[index] is not None]
            cells.append(f"{check} {signed(min(gains))} to {signed(max(gains))} ns")
        figures.put(section, f"port slack with 0.1.3 less 0.1.4, {revision_label(revision)}", ", ".join(cells),
                    build / revision / "views_check")


def derivative_supplies(figures, build, work, base, eco):
    section = "Derivative, supplies"
    straps(figures, build, work, base, section)

    # summarize the grid by layer, from the longest shapes of each net
    odb, table, boxes = layout(build, work, base, True)
    longest = {}
    for net, layer, direction, width, shapes, lines, pitch, length in boxes["grid"]:
        if (net, layer) not in longest or Decimal(length) > longest[(net, layer)][-1]:
            longest[(net, layer)] = (direction, width, int(shapes), int(lines), pitch, Decimal(length))
    for (net, layer), (direction, width, shapes, lines, pitch, length) in sorted(longest.items(), key=lambda item: (item[0][1], item[0][0])):
        figures.put(section, f"grid, {net} {layer}",
                    f"{direction}, {width} um wide, {lines} lines at a pitch of {pitch} um, {shapes} shapes, {length} um", odb)

    # read drop and power from sign-off
    for revision in (base, eco):
        report, path = signoff_report(build, revision)
        drop = signoff_figure(report, path, "ir_drop_pct")
        millivolts = signoff_figure(report, path, "ir_drop_mv")
        power = signoff_figure(report, path, "power_mw")
        figures.put(section, f"static drop inside the block, {revision_label(revision)}", f"{rounded(drop)}% ({rounded(millivolts, 2)} mV)", path)
        figures.put(section, f"workload power, {revision_label(revision)}", f"{rounded(power, 2)} mW", path)


def liberty_revision(folder, corner):
    path = folder / f"sg13g2_stdcell_{CORNER_NAMES[corner]}.lib"
    header = text_of(path)[:4000]
    revision = re.search(r'revision : "\$Revision: (\S+) \$"', header)
    date = re.search(r'date : "\$Date: (.+?) \$"', header)
    if not revision or not date:
        raise Missing(f"no revision or date in the header of {path}")
    return revision.group(1), date.group(1), path


def derivative_views(figures, build, work, base, eco, sdc_check):
    section = "Derivative, views"

    # check that every delivered view is there
    for revision in (base, eco):
        folder = build / revision
        views = ["6_final.gds", "petalite.lef", "6_final.v"]
        views += [f"petalite_{corner}.lib" for corner in CORNERS]
        views += [f"6_final_{corner}.spef" for corner in CORNERS]
        views += [f"petalite_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
        absent = [name for name in views if not (folder / name).is_file()]
        if absent:
            raise Missing(f"{folder} lacks {' '.join(absent)}")
        figures.put(section, f"delivered views, {revision_label(revision)}", f"{len(views)} files: {' '.join(views)}", folder)

    # name the cell Liberty revision behind each set of figures
    for variable, folder, prefix, name in (("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib", "timing", "kit"),
                                           ("FLOW_HOME", "platforms/ihp-sg13g2/lib", "platform", "platform")):
        if variable not in os.environ:
            raise Missing(f"{variable} is not set")
        headers = [liberty_revision(Path(os.environ[variable]) / folder, corner) for corner in CORNERS]
        revisions = {revision for revision, date, path in headers}
        if len(revisions) != 1:
            raise Missing(f"the {name} cell Liberty has mixed revisions {sorted(revisions)}")
        revision = revisions.pop()
        days = sorted({" ".join(date.split()[1:3] + date.split()[4:5]) for revision, date, path in headers})
        logs = [build / config / "views_check" / f"{prefix}_{mode}_{corner}.log"
                for config in (base, eco) for mode in ("func", "shift") for corner in CORNERS]
        for log in logs:
            search(log, rf"^views: .*, {name} cell Liberty$")
        figures.put(section, f"{name} cell Liberty, read by {prefix}_*", f"revision {revision} of {', '.join(days)}, named in {len(logs)} logs",
                    Path(os.environ[variable]) / folder)

    # tabulate the views' worst slacks with both revisions
    pattern = r"^(\w+)_(slow|typ|fast)\s+setup\s+(-?\d+\.\d+)\s+hold\s+(-?\d+\.\d+)\s+platform setup\s+(-?\d+\.\d+)\s+hold\s+(-?\d+\.\d+)"
    for revision in (base, eco):
        folder = build / revision / "views_check"
        if (folder / "summary.txt.part").exists():
            raise Missing(f"views-check failed on {revision}, see {folder / 'summary.txt.part'}")
        summary = folder / "summary.txt"
        rows = {(mode, corner): values for mode, corner, *values in re.findall(pattern, text_of(summary), re.M)}
        for mode in ("func", "shift"):
            for liberty, offset in (("0.1.4", 0), ("0.1.3", 2)):
                cells = []
                for corner in CORNERS:
                    if (mode, corner) not in rows:
                        raise Missing(f"no {mode}_{corner} row with platform figures in {summary}")
                    values = rows[(mode, corner)]
                    cells.append(f"{corner} {rounded(values[offset])} / {rounded(values[offset + 1])}")
                figures.put(section, f"worst slack setup / hold, {revision_label(revision)} {mode} ({liberty})", ", ".join(cells), summary)
        setup = Decimal(rows[("func", "slow")][0])
        figures.put(section, f"slow func setup of the views against the {SETUP_FLOOR} ns floor, {revision_label(revision)}",
                    f"{'above' if setup >= SETUP_FLOOR else 'under'}, {rounded(setup)} ns", summary)

        sdc_comparison(figures, section, folder, revision_label(revision), len(rows), sdc_check)

        path = folder / "correlation_func.txt"
        found = search(path, r"^slow\s+setup\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
        count, mean, most, least = found.groups()
        figures.put(section, f"correlation, {revision_label(revision)} slow setup",
                    f"views worse by {rounded(-Decimal(mean))} ns on average and {rounded(-Decimal(least))} ns at most, "
                    f"over {count} endpoints", path)

    # read sign-off's own slacks and set the views with revision 0.1.3 beside them
    for revision in (base, eco):
        report, path = signoff_report(build, revision)
        summary = build / revision / "views_check" / "summary.txt"
        rows = {corner: values for mode, corner, *values in re.findall(pattern, text_of(summary), re.M) if mode == "func"}
        cells, differences = [], []
        for corner in CORNERS:
            setup = corner_figure(report, path, "setup_slack_func", corner)
            hold = corner_figure(report, path, "hold_slack_func", corner)
            cells.append(f"{corner} {rounded(setup)} / {rounded(hold)}")
            differences.append(f"{corner} {signed(Decimal(rows[corner][2]) - Decimal(str(setup)))} / "
                               f"{signed(Decimal(rows[corner][3]) - Decimal(str(hold)))}")
        figures.put(section, f"sign-off setup / hold, {revision_label(revision)} func ({report.get('verdict')})", ", ".join(cells), path)
        figures.put(section, f"views with 0.1.3 less sign-off, setup / hold, {revision_label(revision)} func", ", ".join(differences),
                    f"{summary} and {path}")


def main():
    global PIN_THREADS
    parser = argparse.ArgumentParser(description="Print the build-dependent figures of doc/integration.rst.")
    parser.add_argument("build", type=Path, help="build folder with petalite/, petalite_eco/ and signoff/")
    parser.add_argument("--work", type=Path, help="folder for the pin table and its log (default: a new temporary folder)")
    parser.add_argument("--no-sdc-check", action="store_true",
                        help="the build ran no views-sdc-check: say so instead of failing on the missing compare.txt")
    parser.add_argument("--config", choices=("petalite", *DERIVATIVES), default="petalite",
                        help="petalite for the released block, petalite_b2 for the derivative's folders and chapter")
    parser.add_argument("--threads", type=int, default=PIN_THREADS, help="OpenROAD threads for the pin script")
    arguments = parser.parse_args()
    if not Path("scripts/integration_pins.tcl").is_file():
        sys.exit("integration figures: FAIL (run from the repository's top folder)")
    build = arguments.build.resolve()
    work = arguments.work or Path(tempfile.mkdtemp(prefix="integration_figures_"))
    work.mkdir(parents=True, exist_ok=True)
    PIN_THREADS = arguments.threads
    progress(f"reading {build} for {arguments.config}, pin table in {work}")

    figures = Figures()
    print("section | row | value | source")
    if arguments.config in DERIVATIVES:
        folders = DERIVATIVES[arguments.config]
        figures.section("derivative", derivative_opening, build, work, *folders)
        figures.section("derivative pins", derivative_pins, build, work, *folders)
        figures.section("derivative clocks", derivative_clocks, build, work, *folders)
        figures.section("derivative port timing", derivative_ports, build, work, *folders)
        figures.section("derivative supplies", derivative_supplies, build, work, *folders)
        figures.section("derivative views", derivative_views, build, work, *folders, not arguments.no_sdc_check)
        finish(figures)
        return

    figures.section("opening paragraph", opening, build, work)
    figures.section("pins", pins, build, work)
    figures.section("clocks", clocks, build)
    figures.section("port budgets", budgets, build)
    figures.section("supply straps", straps, build, work)
    figures.section("supply drop", supply_drop, build)
    figures.section("routing keep-outs", keep_outs, build, work)
    figures.section("antennas", antennas, build)
    figures.section("views", views, build, not arguments.no_sdc_check)
    finish(figures)


def finish(figures):
    if figures.failures:
        for failure in figures.failures:
            progress(f"FAIL {failure}")
        progress(f"FAIL ({len(figures.failures)} sections incomplete, {figures.count} figures printed)")
        sys.exit(1)
    progress(f"PASS ({figures.count} figures)")


if __name__ == "__main__":
    main()
