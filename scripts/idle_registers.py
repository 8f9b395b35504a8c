#!/usr/bin/env python3
"""Idle registers on the workload"""

import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="List the register groups that take a clock edge on most cycles but change in "
        "few, from the power and activity files of a signoff run.")
    parser.add_argument("signoff", help="signoff output folder of one design, e.g. build/signoff/petalite")
    parser.add_argument("--frequency", type=float, default=117.5e6, help="core clock in Hz")
    parser.add_argument("--toggle", type=float, default=0.06, help="largest Q toggle fraction listed")
    parser.add_argument("--power", type=float, default=20e-6, help="least group power listed, in W")
    args = parser.parse_args()

    # toggle rates of every pin
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    path = f"{args.signoff}/activity/activity.tcl"
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    activity[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        sys.exit(f"idle_registers: FAIL (cannot read {path}: {error})")
    print(f"idle_registers: {len(activity)} pin activities from {path}", file=sys.stderr)

    # flop power, grouped by register
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    path = f"{args.signoff}/power/instances.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"idle_registers: FAIL (cannot read {path}: {error})")
    flops = 0
    for row in rows:
        if not row["cell"].startswith("sg13g2_sdfrbp"):
            continue
        name = row["instance"]
        if f"{name}.CLK" not in activity or f"{name}.Q" not in activity:
            sys.exit(f"idle_registers: FAIL (no activity for {name})")
        register = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))
        group = groups[register]
        group[0] += 1
        group[1] += float(row["total_w"])
        group[2] += activity[f"{name}.CLK"] / 2 / args.frequency
        group[3] += activity[f"{name}.Q"] / args.frequency
        flops += 1
    if flops == 0:
        sys.exit(f"idle_registers: FAIL (no flip-flop in {path})")
    print(f"idle_registers: {flops} flip-flops in {len(groups)} registers", file=sys.stderr)

    # the groups clocked on most cycles that seldom change
    print("register\tflops\tpower_uw\tclock_fraction\tq_toggle_fraction")
    for register, (count, power, clock, toggle) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if power < args.power or clock / count < 0.45 or toggle / count > args.toggle:
            continue
        print(f"{register}\t{count}\t{power * 1e6:.1f}\t{clock / count:.3f}\t{toggle / count:.4f}")


if __name__ == "__main__":
    main()
