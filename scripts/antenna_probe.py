"""Antenna probe: the kit's antenna deck, made stricter, on a GDS.

The kit's antenna.drc counts a net as protected when any diffusion joins it, even one that only a
higher metal reaches, so a gate can collect charge on the lower metals before its driver is
joined. This writes a copy of the deck into the work folder in which a diode protects a metal
level only where it joins the net at that level, runs it in KLayout and lists each gate that it
flags, with its worst cumulative ratio. The kit's deck is read from $PDK_ROOT and not changed.

It reports figures; --limit turns it into a check that fails when a ratio is over the limit. It
fails when the deck cannot be rewritten, KLayout fails, or the report is missing or unreadable.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# each substitution must apply exactly as many times as given, or the deck has changed
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def fail(message):
    print(f"antenna probe: FAIL ({message})")
    sys.exit(1)


def strict_deck(kit_dir, out_path):
    with open(os.path.join(kit_dir, "antenna.drc")) as handle:
        deck = handle.read()
    for pattern, replacement, count in SUBSTITUTIONS:
        if replacement is None:
            replacement = f"script_dir = '{kit_dir}'"
        deck, made = re.subn(pattern, lambda _: replacement, deck, flags=re.M)
        if made != count:
            fail(f"the kit's deck has {made} places for '{pattern}', not {count}")
    with open(out_path, "w") as handle:
        handle.write(deck)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    gates = {}
    for item in items:
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = [float(v.split()[-1]) for v in values if re.match(r"\[#sum_m1_\w+\] float:", v)]
        if polygon is None or not ratios:
            fail(f"unparsed item in {category}: {values[:2]}")
        corner = re.match(r"polygon: \(([\d.]+),([\d.]+)", polygon)
        x, y = float(corner.group(1)), float(corner.group(2))
        # the fingers of one gate share its net, so its ratios, and lie side by side
        key = next((k for k in gates if abs(k[0] - x) < 3.0 and abs(k[1] - y) < 3.0
                    and abs(gates[k][0] - max(ratios)) < 1e-6), (x, y))
        worst, rules = gates.get(key, (0.0, set()))
        gates[key] = (max(worst, max(ratios)), rules | {category})
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="petalite")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, help="fail above this cumulative ratio")
    parser.add_argument("--report", help="read this report instead of running the deck")
    parser.add_argument("--threads", type=int, help="KLayout's threads (default: every core)")
    args = parser.parse_args()

    # KLayout takes a relative report path from the GDS's folder, so every path is made absolute
    args.gds = os.path.abspath(args.gds) if args.gds else ""
    args.work = os.path.abspath(args.work)
    report = args.report
    if report is None:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        kit_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
        if not os.path.isfile(os.path.join(kit_dir, "antenna.drc")):
            fail(f"no antenna.drc in {kit_dir}")
        os.makedirs(args.work, exist_ok=True)
        deck = os.path.join(args.work, "strict_antenna.drc")
        strict_deck(kit_dir, deck)
        report = os.path.join(args.work, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
        if args.threads:
            command += ["-rd", f"threads={args.threads}"]
        print(f"antenna probe: running the deck on {args.gds}")
        with open(os.path.join(args.work, "klayout.log"), "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            fail(f"klayout exited with {run.returncode}, see {args.work}/klayout.log")

    gates = read_report(report)
    print(f"antenna probe: {report}, {len(gates)} gates flagged")
    for (x, y), (worst, rules) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"antenna probe: gate near ({x:.1f}, {y:.1f}) um, cumulative ratio {worst:.1f}, "
              f"{len(rules)} rules ({', '.join(sorted(rules))})")
    if args.limit is not None:
        over = [worst for worst, _ in gates.values() if worst > args.limit]
        if over:
            fail(f"{len(over)} gates over a ratio of {args.limit:g}, worst {max(over):.1f}")
        print(f"antenna probe: PASS (no ratio over {args.limit:g})")


if __name__ == "__main__":
    main()
