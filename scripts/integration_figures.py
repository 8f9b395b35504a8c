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
def run_pins(build, work):
    odb = build / "petalite" / "6_final.odb"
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
        "}\n")
    log = work / "pins.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", str(driver)],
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
def layout(build, work):
    if (build, work) not in LAYOUTS:
        try:
            LAYOUTS[(build, work)] = run_pins(build, work)
        except Missing as problem:
            LAYOUTS[(build, work)] = problem
    if isinstance(LAYOUTS[(build, work)], Missing):
        raise LAYOUTS[(build, work)]
    return LAYOUTS[(build, work)]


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
    report, path = signoff_report(build, "petalite")
    lengths = {}
    for key, value in report["figures"].items():
        found = re.fullmatch(r"wire_length_(\w+)_um", key)
        if found:
            lengths[found.group(1)] = value
    if not lengths:
        raise Missing(f"no wire length by layer in {path}")
    used = [layer for layer, length in lengths.items() if length > 0]
    figures.put(opening, "signal layers with wire", ", ".join(used), path)
    figures.put(opening, "layers without signal wire", ", ".join(layer for layer in lengths if layer not in used) or "none", path)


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

    # measure the closest pin centres along each edge, in routing tracks
    lef_check = build / "petalite" / "views_check" / "lef.txt"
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


def straps(figures, build, work):
    section = "Supplies"
    odb, table, boxes = layout(build, work)
    rows = {row[0].strip("`"): row for row in list_rows(text_of(table), "   * - Net", 8)}
    if set(rows) != {"VDD", "VSS"}:
        raise Missing(f"strap table of {table} lists {sorted(rows)}, not VDD and VSS")
    for net, (name, layer, count, width, span, first, last, strap_pitch) in rows.items():
        figures.put(section, f"strap table, {net}",
                    f"{layer}, {count} straps, {width} um, x {span}, y {first} to {last}, pitch {strap_pitch}", table)
    spacing = abs(Decimal(rows["VDD"][5]) - Decimal(rows["VSS"][5]))
    figures.put(section, "VDD to VSS strap spacing (um)", spacing, table)


def keep_outs(figures, build, work):
    section = "Routing keep-outs"
    odb, table, boxes = layout(build, work)
    die, extent = boxes["die"], boxes["layout"]
    figures.put(section, "layout extent, x (um)", f"{microns(extent[0])} to {microns(extent[2])}", odb)
    lef = build / "petalite" / "petalite.lef"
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

        if sdc_check:
            compare = folder / "compare.txt"
            found = re.findall(r"^(\w+)\s+setup.*largest difference (\d+\.\d+)$", text_of(compare), re.M)
            if len(found) != len(rows):
                raise Missing(f"{len(found)} of {len(rows)} scenarios compared in {compare}")
            largest = max(Decimal(value) for scenario, value in found)
            figures.put(section, f"views-sdc-check, {label}",
                        f"{len(found)} standalone files against their source, largest difference {picoseconds(largest)} ps", compare)
        else:
            figures.put(section, f"views-sdc-check, {label}", "not run (--no-sdc-check given)", folder)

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


def main():
    parser = argparse.ArgumentParser(description="Print the build-dependent figures of doc/integration.rst.")
    parser.add_argument("build", type=Path, help="build folder with petalite/, petalite_eco/ and signoff/")
    parser.add_argument("--work", type=Path, help="folder for the pin table and its log (default: a new temporary folder)")
    parser.add_argument("--no-sdc-check", action="store_true",
                        help="the build ran no views-sdc-check: say so instead of failing on the missing compare.txt")
    arguments = parser.parse_args()
    if not Path("scripts/integration_pins.tcl").is_file():
        sys.exit("integration figures: FAIL (run from the repository's top folder)")
    build = arguments.build.resolve()
    work = arguments.work or Path(tempfile.mkdtemp(prefix="integration_figures_"))
    work.mkdir(parents=True, exist_ok=True)
    progress(f"reading {build}, pin table in {work}")

    figures = Figures()
    print("section | row | value | source")
    figures.section("opening paragraph", opening, build, work)
    figures.section("pins", pins, build, work)
    figures.section("clocks", clocks, build)
    figures.section("port budgets", budgets, build)
    figures.section("supply straps", straps, build, work)
    figures.section("supply drop", supply_drop, build)
    figures.section("routing keep-outs", keep_outs, build, work)
    figures.section("antennas", antennas, build)
    figures.section("views", views, build, not arguments.no_sdc_check)

    if figures.failures:
        for failure in figures.failures:
            progress(f"FAIL {failure}")
        progress(f"FAIL ({len(figures.failures)} sections incomplete, {figures.count} figures printed)")
        sys.exit(1)
    progress(f"PASS ({figures.count} figures)")


if __name__ == "__main__":
    main()
