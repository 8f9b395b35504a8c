# Petalite ECO compare check
import argparse
import os
import sys
import traceback

import odb

SEQUENTIAL_PREFIXES = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dlh", "sg13g2_dll")
CLOCK_GATE_PREFIXES = ("sg13g2_lgcp", "sg13g2_slgcp")


def load(path):
    print(f"eco_check: reading {path}", flush=True)
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise RuntimeError(f"{path} holds no cells")
    return block


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def is_sequential(master):
    return master.isSequential() or master.getName().startswith(SEQUENTIAL_PREFIXES)


# Collect the clock network: every net that CTS marked as a clock, and every net reached from a
# clock port through buffers, inverters, clock gates and other combinational cells. Registers
# and SRAMs end it.
def clock_nets(block):
    nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    queue = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getSigType() == "CLOCK" and bterm.getNet() is not None]
    queue += [block.findNet(name) for name in nets]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock() or (is_sequential(master) and not master.getName().startswith(CLOCK_GATE_PREFIXES)):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return seen | nets


def cells(block):
    table = {}
    for inst in block.getInsts():
        if is_fill(inst):
            continue
        x, y = inst.getLocation()
        table[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    return table


# Name every cell whose master or place must stay: flops, clock gates, SRAMs and every cell with
# a pin on a clock net.
def frozen_cells(block):
    names = {}
    clocks = clock_nets(block)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            names[inst.getName()] = "SRAM"
        elif is_sequential(master):
            names[inst.getName()] = "clock gate" if master.getName().startswith(CLOCK_GATE_PREFIXES) else "flop"
        elif any(iterm.getNet() is not None and iterm.getNet().getName() in clocks
                 and iterm.getSigType() not in ("POWER", "GROUND") for iterm in inst.getITerms()):
            names[inst.getName()] = "clock cell"
    return names, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--list", type=int, default=10)
    arguments = parser.parse_args()

    # read both databases
    base_block = load(arguments.base)
    eco_block = load(arguments.eco)
    base = cells(base_block)
    eco = cells(eco_block)
    units = base_block.getDbUnitsPerMicron()

    # compare cell by cell, fill left out
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(base) & set(eco)):
        master, x, y, orient = base[name]
        eco_master, eco_x, eco_y, eco_orient = eco[name]
        if master != eco_master:
            resized.append(name)
        if (x, y, orient) != (eco_x, eco_y, eco_orient):
            moved.append((name, (abs(eco_x - x) + abs(eco_y - y)) / units))
    moved.sort(key=lambda item: -item[1])
    share = 100.0 * (len(added) + len(moved)) / len(base)
    print(f"eco_check: {len(base)} cells in the base, {len(eco)} in the ECO (fill left out)")
    print(f"eco_check: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    if moved:
        print(f"eco_check: worst displacement {moved[0][1]:.2f} um ({moved[0][0]})")
    else:
        print("eco_check: worst displacement 0.00 um")
    print(f"eco_check: added and moved {share:.2f}% of the base's cells, limit {arguments.limit_pct:.2f}%")

    # cells that must keep master and place
    frozen, base_clocks = frozen_cells(base_block)
    eco_frozen, eco_clocks = frozen_cells(eco_block)
    counts = {}
    for kind in frozen.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("eco_check: frozen in the base: " + ", ".join(f"{counts[kind]} {kind}s" for kind in sorted(counts))
          + f", {len(base_clocks)} clock nets")
    broken = []
    for name, kind in sorted(frozen.items()):
        if name not in eco:
            broken.append(f"{kind} {name} removed")
        elif eco[name][0] != base[name][0]:
            broken.append(f"{kind} {name} changed master {base[name][0]} -> {eco[name][0]}")
        elif eco[name][1:] != base[name][1:]:
            broken.append(f"{kind} {name} moved from ({base[name][1] / units:.2f}, {base[name][2] / units:.2f}) "
                          f"to ({eco[name][1] / units:.2f}, {eco[name][2] / units:.2f})")
    for name, kind in sorted(eco_frozen.items()):
        if name not in frozen:
            broken.append(f"{kind} {name} added")
    if len(eco_clocks) != len(base_clocks):
        broken.append(f"clock nets {len(base_clocks)} -> {len(eco_clocks)}")
    for line in broken[:arguments.list]:
        print(f"eco_check: {line}")
    if len(broken) > arguments.list:
        print(f"eco_check: ... {len(broken) - arguments.list} more")

    failures = []
    if share > arguments.limit_pct:
        failures.append(f"{share:.2f}% added and moved")
    if broken:
        failures.append(f"{len(broken)} clock-tree cells, flops or SRAMs changed")
    if failures:
        print("eco_check: FAIL (" + "; ".join(failures) + ")")
        return 1
    print("eco_check: PASS")
    return 0


try:
    status = main()
except SystemExit as stop:
    status = stop.code if isinstance(stop.code, int) else 1
except Exception:
    traceback.print_exc()
    print("eco_check: FAIL (the check did not finish)")
    status = 1
sys.exit(status)
