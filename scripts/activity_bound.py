#!/usr/bin/env python3
# Bound propagated gate activity by the busiest input

import argparse
import sys
from collections import defaultdict, deque

GATE_CLASSES = {"logic", "repeater", "hold"}
ORIGINS = {"global", "input", "user", "vcd", "saif", "propagated", "clock", "constant", "defaulted", "unknown"}


def fail(message):
    print(f"activity_bound: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Limit each gate output's propagated transition density to that of "
                                     "its busiest input, and write the limits as set_power_activity commands.")
    parser.add_argument("--pins", required=True, help="instance, class, pin, direction, net, density, duty, origin")
    parser.add_argument("--out", required=True, help="Tcl file of set_power_activity commands")
    args = parser.parse_args()

    # read every connected pin with the activity the timer gave it
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    driver_of = {}
    class_of = {}
    with open(args.pins) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{args.pins}:{number}: expected 8 columns, found {len(fields)}")
            instance, kind, pin, direction, net, density, duty, origin = fields
            if origin not in ORIGINS:
                fail(f"{args.pins}:{number}: unknown activity origin '{origin}' of {pin}")
            try:
                entry = (pin, float(density), float(duty), origin, net)
            except ValueError:
                fail(f"{args.pins}:{number}: unreadable activity of {pin}")
            class_of[instance] = kind
            if direction == "input":
                inputs[instance].append(entry)
            elif direction == "output":
                outputs[instance].append(entry)
                driver_of[net] = instance
    if not outputs:
        fail(f"{args.pins} has no output pins")

    # order the gates from their sources, gate to gate
    gates = [instance for instance in outputs if class_of[instance] in GATE_CLASSES]
    gate_set = set(gates)
    waiting = {instance: 0 for instance in gates}
    fanout = defaultdict(list)
    for instance in gates:
        for pin, density, duty, origin, net in inputs[instance]:
            source = driver_of.get(net)
            if source in gate_set:
                waiting[instance] += 1
                fanout[source].append(instance)
    ready = deque(instance for instance in gates if waiting[instance] == 0)
    order = []
    while ready:
        instance = ready.popleft()
        order.append(instance)
        for load in fanout[instance]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(gates):
        fail(f"{len(gates) - len(order)} gates sit on combinational loops")

    # In a zero-delay simulation a gate output changes only in a cycle where an input changes,
    # and the registers that feed a cone load together, so its busiest input bounds it. The
    # timer's propagation instead adds up the reconverging paths of adders and multipliers.
    bounded = {}
    limits = []
    for instance in order:
        busiest = 0.0
        for pin, density, duty, origin, net in inputs[instance]:
            source = driver_of.get(net)
            busiest = max(busiest, bounded.get(net, density) if source in gate_set else density)
        for pin, density, duty, origin, net in outputs[instance]:
            value = density
            if origin == "propagated" and density > busiest:
                value = busiest
                limits.append((pin, value, duty))
            bounded[net] = value
    # the timer reports transitions per second and set_power_activity takes them per ns
    with open(args.out, "w") as out:
        for pin, density, duty in limits:
            out.write(f"set_power_activity -pins [get_pins {{{pin}}}] -density {density * 1e-9:.6g} -duty {duty:.6g}\n")
    print(f"activity_bound: {len(limits)} of {sum(len(outputs[g]) for g in gates)} gate outputs bounded by their "
          f"busiest input, {args.out}")


if __name__ == "__main__":
    main()
