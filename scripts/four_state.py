#!/usr/bin/env python3
# Four-state simulation of the RTL top

import argparse
import glob
import os
import subprocess
import sys
import time


def fail(message):
    print(f"four_state: FAIL ({message})")
    sys.exit(1)


def run(command, log_path, what, allowed_failure=False):
    print(f"four_state: {what}")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"four_state: {what} took {time.time() - start:.1f} s")
    if result.returncode != 0 and not allowed_failure:
        with open(log_path) as log:
            print("\n".join(log.read().splitlines()[-15:]))
        fail(f"{what} stopped with exit code {result.returncode}, see {log_path}")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the RTL top is X or Z after reset.")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--testbench", default="tests/four_state_tb.sv")
    parser.add_argument("--clock-gate-model", default="tb/models/sg13g2_slgcp_1.sv")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--butterflies", default=os.environ.get("BUTTERFLIES", ""),
                        help="BUTTERFLIES of the top, as the flow takes it (empty keeps the RTL's)")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    # gather the sources and the kit's SRAM models
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not sources:
        fail(f"no RTL in {args.rtl}")
    for path in [args.testbench, args.clock_gate_model]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = f"{pdk_root}/ihp-sg13g2/libs.ref"
    sram_models = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                   f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                   f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
    sram_libs = [f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
    cell_lib = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    for path in sram_models + sram_libs + [cell_lib]:
        if not os.path.isfile(path):
            fail(f"missing kit view {path}")
    print(f"four_state: {len(sources)} RTL files from {args.rtl}, testbench {args.testbench}")
    models = sram_models + [args.clock_gate_model]
    binary = os.path.join(args.work, "four_state.vvp")
    compile_flags = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", binary]
    if args.butterflies:
        compile_flags.insert(3, f"-DPETALITE_BUTTERFLIES={args.butterflies}")

    # Try the RTL as it is first. Icarus 13 stops on parts of it (packed array parameters in
    # petalite_search, a variable index into an unpacked array on the left-hand side in
    # petalite_butterfly), so then Yosys reads it with slang and writes one flattened behavioural
    # module. Its flops keep their asynchronous resets and start at X, like the RTL's.
    direct_log = os.path.join(args.work, "iverilog_rtl.log")
    if args.butterflies:
        print(f"four_state: BUTTERFLIES = {args.butterflies}, through the define PETALITE_BUTTERFLIES")
    direct = run(compile_flags + sources + models + [args.testbench], direct_log,
                 "compiling the RTL in Icarus", allowed_failure=True)
    if direct:
        print("four_state: Icarus reads the RTL directly")
    else:
        with open(direct_log) as log:
            reasons = [line for line in log.read().splitlines() if "error" in line or "sorry" in line]
        print("four_state: Icarus cannot read the RTL:")
        for line in reasons[:10]:
            print(f"four_state:   {line}")
    if not direct:
        flat = os.path.join(args.work, "petalite_flat.v")
        script = os.path.join(args.work, "flatten.ys")
        parameters = f"-D PETALITE_BUTTERFLIES={args.butterflies} " if args.butterflies else ""
        with open(script, "w") as handle:
            handle.write(f"read_liberty -lib {cell_lib} {' '.join(sram_libs)}\n")
            handle.write(f"read_slang {parameters}{' '.join(sources)} --top petalite\n")
            handle.write("hierarchy -top petalite\nproc\nflatten\nbwmuxmap\nopt_clean\n")
            handle.write(f"write_verilog -noattr {flat}\n")
        run(["yosys", "-q", "-s", script], os.path.join(args.work, "flatten.log"),
            "converting the RTL with yosys read_slang to a flattened behavioural netlist")
        run(compile_flags + [flat] + models + [args.testbench], os.path.join(args.work, "iverilog_flat.log"),
            "compiling the flattened netlist in Icarus")

    # simulate and read the testbench's verdict
    print("four_state: simulating")
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        log.write(result.stdout)
    for line in lines:
        if line.startswith("four_state:"):
            print(line)
    print(f"four_state: total {time.time() - start:.1f} s")
    if result.returncode != 0:
        fail(f"vvp stopped with exit code {result.returncode}")
    if "four_state: PASS" not in lines:
        fail("the testbench reported no pass")


if __name__ == "__main__":
    main()
