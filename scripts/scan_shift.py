#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 40
RESET_CYCLES = 4
SEED = 2718

# Only the inputs below are driven. The clock ports share the tester's shift clock, and every
# other input is held low.
DRIVEN_INPUTS = ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "test_mode", "scan_in")

CLOCK_GATE_MODELS = {
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_latched;
  always @(*)
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
""",
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable_latched;
  always @(*)
    if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
""",
}


def fail(message):
    print(f"scan_shift: FAIL ({message})")
    sys.exit(1)


def run(command, log_path, what):
    print(f"scan_shift: {what}")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} stopped with exit code {result.returncode}, see {log_path}")
    print(f"scan_shift: {what} took {time.time() - start:.0f} s")


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list {path}: {error}")
    chains = []
    for line in lines:
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(line.strip())
        else:
            fail(f"unexpected line in {path}: {line!r}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            fail(f"chain {chain['index']} declares {chain['length']} flops and lists {len(chain['members'])}")
    return chains


def netlist_ports(netlist):
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", netlist, re.M | re.S)
    if not header:
        fail("no module header in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", netlist, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return header.group(1), ports


def write_models(cell_types, liberty, macro_liberties, work):
    # map the Liberty functions of every used cell to Verilog
    models_path = os.path.join(work, "cell_models.v")
    boxes_path = os.path.join(work, "macro_boxes.v")
    script_path = os.path.join(work, "cell_models.ys")
    own = sorted(cell for cell in cell_types if cell in CLOCK_GATE_MODELS)
    from_liberty = sorted(cell for cell in cell_types if cell not in CLOCK_GATE_MODELS)
    with open(script_path, "w") as script:
        script.write(f"read_liberty -ignore_miss_func {liberty}\n")
        for path in macro_liberties:
            script.write(f"read_liberty -lib {path}\n")
        script.write("select " + " ".join("=" + cell for cell in from_liberty) + " %%\n")
        script.write(f"write_verilog -noattr -selected {models_path}\n")
        script.write(f"write_verilog -noattr -blackboxes -selected {boxes_path}\n")
    run(["yosys", "-q", "-s", script_path], os.path.join(work, "cell_models.log"),
        f"generating models of {len(from_liberty)} cell types from the Liberty")
    with open(models_path) as handle:
        text = handle.read()
    with open(boxes_path) as handle:
        text += handle.read()
    with open(models_path, "w") as handle:
        handle.write(text)
    modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    missing = [cell for cell in from_liberty if cell not in modeled]
    if missing:
        fail("no model for " + ", ".join(missing))
    with open(models_path, "a") as handle:
        for cell in own:
            handle.write("\n" + CLOCK_GATE_MODELS[cell])
    macros = [cell for cell in from_liberty if cell.startswith("RM_")]
    print(f"scan_shift: {len(own)} clock gate model(s) added, macros black-boxed: {', '.join(macros) or 'none'}")
    return models_path


def write_testbench(top, ports, chain_count, cycles, work):
    # connect the driven inputs and hold every other input low
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("core_clk", "axi_clk"):
            connections.append(f".{name}(shift_clock)")
        elif name in ("core_rst_n", "axi_rst_n"):
            connections.append(f".{name}(reset_n)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
    half = SHIFT_PERIOD_NS // 2
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clock = 1'b0;
  logic reset_n = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  logic [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer out_file;

  {top} dut ({", ".join(connections)});

  always #{half} shift_clock = ~shift_clock;

  initial begin
    $readmemh("pattern.hex", pattern);
    out_file = $fopen("scan_out.hex", "w");
    repeat ({RESET_CYCLES}) @(negedge shift_clock);
    reset_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $fwrite(out_file, "%h\\n", scan_out);
      scan_in = pattern[cycle];
      @(negedge shift_clock);
    end
    $fclose(out_file);
    $finish;
  end
endmodule
""")
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--database", help="OpenROAD database to write the netlist from")
    parser.add_argument("--netlist", help="gate-level netlist (in place of --database)")
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if bool(args.database) == bool(args.netlist):
        fail("give exactly one of --database and --netlist")
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # find the kit views
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    liberty = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    sram_lib = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    for path in [liberty, sram_lib]:
        if not os.path.exists(path):
            fail(f"missing kit view {path}")

    # write the netlist from the database
    if args.database:
        if not os.path.isfile(args.database):
            fail(f"cannot read the database {args.database}")
        netlist_path = os.path.join(work, "netlist.v")
        tcl_path = os.path.join(work, "write_netlist.tcl")
        with open(tcl_path, "w") as handle:
            handle.write(f"read_db {os.path.abspath(args.database)}\nwrite_verilog {netlist_path}\n")
        run(["openroad", "-exit", "-no_splash", tcl_path], os.path.join(work, "write_netlist.log"),
            f"writing the netlist of {args.database}")
    else:
        netlist_path = os.path.abspath(args.netlist)
    try:
        with open(netlist_path) as handle:
            netlist = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist {netlist_path}: {error}")

    # read the chains and the netlist's ports and cells
    chains = read_chains(args.chains)
    top, ports = netlist_ports(netlist)
    for name in DRIVEN_INPUTS + ("scan_out",):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    width = re.match(r"\[(\d+):0\]", ports["scan_in"][1])
    chain_count = int(width.group(1)) + 1 if width else 1
    if len(chains) != chain_count:
        fail(f"{len(chains)} chains listed for {chain_count} scan_in ports")
    cell_types = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.M)) - {"module", "assign"}
    instances = len(re.findall(r"^\s*\w+\s+\\?\S+\s*\(\.", netlist, re.M))
    print(f"scan_shift: {netlist_path}: top {top}, {instances} instances of {len(cell_types)} cell types")

    # match every listed flop to a netlist instance
    instance_names = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\.", netlist, re.M))
    for chain in chains:
        escaped = ["\\" + name.replace("\\[", "[").replace("\\]", "]") for name in chain["members"]]
        absent = [name for name, netlist_name in zip(chain["members"], escaped)
                  if name not in instance_names and netlist_name not in instance_names]
        if absent:
            fail(f"chain {chain['index']} lists {len(absent)} flops that the netlist lacks, for example {absent[0]}")
        print(f"scan_shift: chain {chain['index']} on {chain['clock']}: {chain['length']} flops listed, all in the netlist")

    # make the cell models and the testbench
    macro_liberties = []
    for cell in sorted(cell_types):
        if cell.startswith("RM_"):
            path = f"{sram_lib}/{cell}_slow_1p08V_125C.lib"
            if not os.path.exists(path):
                fail(f"no Liberty view for the macro {cell}")
            macro_liberties.append(path)
    models_path = write_models(cell_types, liberty, macro_liberties, work)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 64
    testbench_path = write_testbench(top, ports, chain_count, cycles, work)

    # draw a random stream for every chain
    generator = random.Random(SEED)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(chain_count))
            handle.write(f"{word:x}\n")

    # build and run the simulation
    binary_dir = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
         "-O1", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", binary_dir,
         testbench_path, models_path, netlist_path],
        os.path.join(work, "verilator.log"), f"building the simulation in Verilator ({args.threads} threads)")
    output_path = os.path.join(work, "scan_out.hex")
    if os.path.exists(output_path):
        os.remove(output_path)
    # start every flop and latch from a random value
    simulation = subprocess.run([os.path.join(binary_dir, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{SEED}"], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if simulation.returncode != 0:
        print(simulation.stdout[-2000:])
        fail(f"the simulation stopped with exit code {simulation.returncode}")
    try:
        with open(output_path) as handle:
            words = [int(line, 16) for line in handle.read().split()]
    except (OSError, ValueError) as error:
        fail(f"cannot read the simulation output {output_path}: {error}")
    if len(words) != cycles:
        fail(f"{len(words)} output cycles recorded for {cycles} shifted")
    print(f"scan_shift: shifted {cycles} cycles at {SHIFT_PERIOD_NS} ns with scan_en = 1 and test_mode = 1")

    # compare each chain's output with its input delayed by the chain length
    misses = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        sent = streams[index]
        received = [(word >> index) & 1 for word in words]
        compared = cycles - length
        errors = [cycle for cycle in range(length, cycles) if received[cycle] != sent[cycle - length]]
        cleared = received[:length].count(0)
        if not errors:
            print(f"scan_shift: chain {index}: ok, {length} flops, {compared} bits out exactly as sent")
            # The first bits out are the contents after reset. Flops with a synchronous clear keep
            # their random start value, so this is reported and not judged.
            kept = [chain["members"][length - 1 - cycle] for cycle in range(length) if received[cycle]]
            note = f", for example {', '.join(kept[:3])}" if kept else ""
            print(f"scan_shift: chain {index}: {cleared} of {length} flops cleared by the reset{note}")
            continue
        misses += 1
        measured = None
        for delay in range(cycles - 32):
            if all(received[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
                measured = delay
                break
        inverted = not any(received[cycle] == sent[cycle - length] for cycle in range(length, cycles))
        if measured is not None:
            detail = f"shifts through {measured} flops, {length} listed"
        elif inverted:
            detail = f"data come out inverted after {length} cycles"
        else:
            detail = f"{len(errors)} of {compared} bits wrong, first at cycle {errors[0]}"
        print(f"scan_shift: chain {index}: FAIL, {detail}")

    print(f"scan_shift: total {time.time() - start:.0f} s")
    if misses:
        fail(f"{misses} of {len(chains)} chains wrong")
    print(f"scan_shift: PASS ({len(chains)} chains, {sum(chain['length'] for chain in chains)} flops)")


if __name__ == "__main__":
    main()
