#!/usr/bin/env python3
# Workload SAIF named after a netlist's cells

import argparse
import re
import sys

# Yosys names a flop after its register bit, with the cell type after a dollar sign
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
NET_LINE = re.compile(r"^\((\S+)((?: \(T[0-9A-Z]+ \d+\))+)\)$")
TIME_FIELD = re.compile(r"\((T[0-9A-Z]+) (\d+)\)")


def fail(message):
    print(f"netlist_saif: FAIL ({message})")
    sys.exit(1)


def read_saif(path, scope):
    """Return the header lines and every net under the scope, keyed by its dotted path."""
    header = []
    nets = {}
    stack = []
    in_nets = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets:
                match = NET_LINE.match(text)
                if not match:
                    fail(f"{path}:{number}: cannot read net line {text[:80]}")
                if stack[:len(scope)] == scope:
                    name = ".".join(stack[len(scope):] + [match.group(1).replace("\\", "")])
                    nets[name] = dict(TIME_FIELD.findall(match.group(2)))
            elif text.startswith(("(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE",
                                  "(DURATION")):
                header.append(text)
            elif text != "(SAIFILE":
                fail(f"{path}:{number}: cannot read {text[:80]}")
    return header, nets


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_line(name, times):
    fields = " ".join(f"({key} {times[key]})" for key in ("T0", "T1", "TX", "TC") if key in times)
    return f"    ({escaped(name)} {fields})\n"


def main():
    parser = argparse.ArgumentParser(description="Rename the RTL nets of a workload SAIF to the pins of a flat netlist.")
    parser.add_argument("--saif", required=True, help="SAIF of the RTL simulation")
    parser.add_argument("--classes", required=True, help="instance, cell and class of every leaf cell")
    parser.add_argument("--scope", default="petalite_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    header, nets = read_saif(args.saif, scope)
    if not nets:
        fail(f"{args.saif} has no nets under {args.scope}")
    if not any(line.startswith("(DURATION") for line in header):
        fail(f"{args.saif} has no DURATION")
    print(f"netlist_saif: {len(nets)} RTL nets under {args.scope}")

    # group the nets by their scope, for the cells that the RTL instantiates by name
    scopes = {}
    for name, times in nets.items():
        parent, _, leaf = name.rpartition(".")
        scopes.setdefault(parent, []).append((leaf, times))

    # find each flop's register bit, and each clock gate's and SRAM's own ports
    cells = []
    flops = 0
    flops_found = 0
    named = {}
    with open(args.classes) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        if columns[:3] != ["instance", "cell", "class"]:
            fail(f"{args.classes} does not start with instance, cell and class")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{args.classes}:{number}: expected {len(columns)} columns")
            instance, cell, kind = fields[:3]
            if kind == "flop":
                flops += 1
                register = FLOP_SUFFIX.sub("", instance)
                if register in nets:
                    flops_found += 1
                    times = nets[register]
                    inverted = dict(times, T0=times.get("T1", "0"), T1=times.get("T0", "0"))
                    cells.append((instance, [("Q", times), ("Q_N", inverted)]))
            elif instance in scopes:
                cells.append((instance, scopes[instance]))
                named[cell] = named.get(cell, 0) + 1
    if not flops:
        fail(f"{args.classes} lists no flops")
    print(f"netlist_saif: {flops_found} of {flops} flops found as RTL register bits")
    for cell, count in sorted(named.items()):
        print(f"netlist_saif: {count} {cell} found as RTL instances")

    # write the ports at the scope, and one instance per leaf cell below it
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n" + "".join(line + "\n" for line in header))
        for depth, name in enumerate(scope):
            out.write(" " * depth + f"(INSTANCE {name}\n")
        out.write("  (NET\n" + "".join(net_line(leaf, times) for leaf, times in scopes.get("", [])) + "  )\n")
        for instance, pins in cells:
            out.write(f"  (INSTANCE {escaped(instance)}\n   (NET\n")
            out.write("".join(net_line(pin, times) for pin, times in pins))
            out.write("   )\n  )\n")
        out.write(")\n" * len(scope) + ")\n")
    print(f"netlist_saif: wrote {args.out}")


if __name__ == "__main__":
    main()
