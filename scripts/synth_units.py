#!/usr/bin/env python3
# Cells and area by unit
import argparse
import json
import sys

UNITS = [
    ("ingress combiner", "u_ingress", ("u_ingress.u_tracker",)),
    ("interferer tracker", "u_ingress.u_tracker", ()),
    ("hop accumulator", "u_hop_accumulator", ("u_hop_accumulator.g_bank",)),
    ("accumulator banks", "u_hop_accumulator.g_bank", ()),
    ("bin normalizer", "u_search.u_normalizer", ()),
    ("butterflies", "u_search.g_butterfly", ()),
    ("search control and transform", "u_search", ("u_search.u_normalizer", "u_search.g_butterfly")),
    ("detector", "u_detector", ()),
    ("registers", "u_registers", ()),
    ("AXI slave", "u_axi_slave", ()),
    ("reset synchronizers", "u_", ()),
]


def unit_of(path):
    for label, prefix, exclude in UNITS:
        if path.startswith(prefix) and not any(path.startswith(other) for other in exclude):
            return label
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json", help="yosys stat -json of the mapped hierarchy (scripts/synth_units.tcl)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.stat_json) as handle:
        modules = json.load(handle)["modules"]
    print(f"synth_units: {len(modules)} modules in {args.stat_json}")

    # sum each module's own cells into its unit, macros and submodule instances apart
    totals = {label: [0, 0.0, 0] for label, _, _ in UNITS}
    totals["top"] = [0, 0.0, 0]
    for name, figures in modules.items():
        path = name.split("$petalite.", 1)[1] if "$petalite." in name else ""
        label = unit_of(path) if path else "top"
        cells = sum(count for cell, count in figures["num_cells_by_type"].items() if cell.startswith("sg13g2_"))
        if cells == 0:
            continue
        # a module's area counts its submodules, which are summed on their own
        nested = sum(count * modules[f"\\{cell}"]["area"] for cell, count in figures["num_cells_by_type"].items()
                     if f"\\{cell}" in modules)
        totals[label][0] += cells
        totals[label][1] += figures["area"] - nested
        totals[label][2] += sum(count for cell, count in figures["num_cells_by_type"].items()
                                if cell.startswith("sg13g2_dfrbp") or cell.startswith("sg13g2_sdfrbp"))
    if not any(values[0] for values in totals.values()):
        print("synth_units: FAIL, no kit cells found")
        sys.exit(1)

    # write the table
    all_cells = sum(values[0] for values in totals.values())
    all_area = sum(values[1] for values in totals.values())
    lines = [f"{'unit':30s} {'cells':>8s} {'area um2':>12s} {'flops':>7s}"]
    for label, (cells, area, flops) in totals.items():
        if cells:
            lines.append(f"{label:30s} {cells:8d} {area:12.0f} {flops:7d}")
    lines.append(f"{'total':30s} {all_cells:8d} {all_area:12.0f} {sum(v[2] for v in totals.values()):7d}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"synth_units: wrote {args.output}")


if __name__ == "__main__":
    main()
