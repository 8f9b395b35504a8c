#!/usr/bin/env python3
# Power by class from a per-instance power table

import argparse
import sys

CLASSES = [("clock", "clock tree"), ("flop", "flops"), ("repeater", "repeaters"), ("hold", "hold cells"),
           ("sram", "SRAMs"), ("logic", "logic")]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_breakdown: FAIL ({message})")
    sys.exit(1)


def read_table(path, first_columns):
    """Return the header and the rows of a tab-separated table that starts with the given columns."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        columns = handle.readline().rstrip("\n").split("\t")
        if columns[:len(first_columns)] != first_columns:
            fail(f"{path} does not start with the columns {', '.join(first_columns)}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: expected {len(columns)} columns, found {len(fields)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def add_up(rows, class_of, path):
    """Sum the four powers and count the cells of each class, in watts."""
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    unclassified = []
    for row in rows:
        key = class_of(row)
        if key not in sums:
            unclassified.append(row["instance"])
            continue
        try:
            values = [float(row[column]) for column in POWER_COLUMNS[2:]]
        except ValueError:
            fail(f"{path}: unreadable power of {row['instance']}")
        sums[key][0] += 1
        for index, value in enumerate(values):
            sums[key][index + 1] += value
    if unclassified:
        fail(f"{len(unclassified)} instances of {path} have no class, for example {', '.join(unclassified[:3])}")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Split a per-instance power table (sign-off's instances.tsv) into the "
                                     "estimate's classes, and compare it with an estimate.")
    parser.add_argument("--instances", required=True, help="per-instance power, for example sign-off's instances.tsv")
    parser.add_argument("--classes", required=True, help="instance, cell and class of each cell of the same database")
    parser.add_argument("--estimate", help="an estimate's <stage>_power.tsv to set beside it")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    # class every instance by the database's class list
    classes = {row["instance"]: row["class"] for row in read_table(args.classes, ["instance", "cell", "class"])}
    print(f"power_breakdown: {len(classes)} classed cells in {args.classes}")
    rows = read_table(args.instances, POWER_COLUMNS)
    sums = add_up(rows, lambda row: classes.get(row["instance"].replace("\\", "")), args.instances)
    total = sum(values[4] for values in sums.values())
    estimate = None
    if args.estimate:
        estimate_rows = read_table(args.estimate, POWER_COLUMNS + ["class"])
        estimate = add_up(estimate_rows, lambda row: row["class"], args.estimate)
        estimate_total = sum(values[4] for values in estimate.values())

    # one line per class, in mW
    lines = [f"{args.instances}, classes of {args.classes}"]
    heading = f"{'class':<12} {'cells':>8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}"
    if estimate:
        lines.append(f"estimate {args.estimate}")
        heading += f" {'estimate mW':>12} {'cells':>8} {'difference':>11}"
    lines += ["", heading]
    for key, name in CLASSES:
        count, internal, switching, leakage, value = sums[key]
        line = (f"{name:<12} {count:>8} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} {leakage * 1e3:>11.3f} "
                f"{value * 1e3:>9.3f}")
        if estimate:
            guess = estimate[key][4]
            change = f"{100.0 * (guess - value) / value:+.1f}%" if value else "-"
            line += f" {guess * 1e3:>12.3f} {estimate[key][0]:>8} {change:>11}"
        lines.append(line)
    line = f"{'total':<12} {len(rows):>8} {'':>12} {'':>13} {'':>11} {total * 1e3:>9.3f}"
    if estimate:
        line += f" {estimate_total * 1e3:>12.3f} {len(estimate_rows):>8} {100.0 * (estimate_total - total) / total:>+10.1f}%"
    lines.append(line)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
