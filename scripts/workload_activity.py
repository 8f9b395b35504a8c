#!/usr/bin/env python3
# Workload activity of the RTL as SAIF

import argparse
import json
import os
import re
import subprocess
import sys
import time

DUMP = "scripts/workload_activity.sv"
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.sv"


def fail(message):
    print(f"workload_activity: FAIL ({message})")
    sys.exit(1)


def run(command, log_path, what):
    print(f"workload_activity: {what}")
    start = time.time()
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"workload_activity: {what} took {time.time() - start:.1f} s")
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            print("\n".join(log.read().splitlines()[-15:]))
        fail(f"{what} stopped with exit code {result.returncode}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Simulate the bench's workload on the RTL with Verilator and write its SAIF.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="bench test, passed as +test=")
    parser.add_argument("--work", default="build/activity")
    parser.add_argument("--saif", default="build/activity/workload.saif")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.saif)), exist_ok=True)

    # gather the design, the bench, the clock gate model and the kit's SRAM models
    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"]
    bench = design["bench"]["files"]
    period_ns = design["clocks"][0]["period_ns"]
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", f"{kit}/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              f"{kit}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", CLOCK_GATE_MODEL]
    for path in models + sources + bench + [DUMP]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    print(f"workload_activity: {len(sources)} RTL files, bench {' '.join(bench)}, test {args.test}")

    # build as the sign-off bench does, with SAIF tracing compiled in
    object_folder = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--trace-saif",
               "--trace-underscore", "--top-module", design["bench"]["top"], "-o", "bench",
               "--Mdir", object_folder, "-j", str(args.threads)]
    command += [f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()]
    command += models + sources + bench + [DUMP]
    run(command, os.path.join(args.work, "build.log"), "building the bench with Verilator")
    binary = os.path.join(object_folder, "bench")
    if not os.path.isfile(binary):
        fail(f"no bench binary at {binary}")

    # run the test with the SAIF open from time 0
    if os.path.exists(args.saif):
        os.remove(args.saif)
    run_log = os.path.join(args.work, "run.log")
    run([binary, "+verilator+seed+1", f"+test={args.test}", f"+period_ns={period_ns}", f"+saif={args.saif}"],
        run_log, f"running +test={args.test}")
    with open(run_log, errors="replace") as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts[-1:] != ["BENCH PASS"]:
        fail(f"the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'}), see {run_log}")

    # check that the SAIF holds the design under the bench
    if not os.path.isfile(args.saif) or os.path.getsize(args.saif) == 0:
        fail(f"no SAIF written at {args.saif}")
    with open(args.saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1(\w+)\)", text)
    if not duration or not timescale or timescale.group(1) != "ps":
        fail(f"{args.saif} has no DURATION or no TIMESCALE of 1ps")
    dut_start = text.find("(INSTANCE dut\n")
    dut_nets = text[dut_start:text.find("(INSTANCE", dut_start + 1)] if dut_start >= 0 else ""
    clock = re.search(r"\(core_clk \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)", dut_nets)
    if not clock:
        fail(f"{args.saif} has no petalite_tb/dut scope with core_clk")
    seconds = int(duration.group(1)) * 1e-12
    clock_mhz = int(clock.group(1)) / 2 / seconds / 1e6
    nets = text.count("(T0 ")
    print(f"workload_activity: {nets} nets over {seconds * 1e3:.3f} ms, core_clk {clock_mhz:.2f} MHz, "
          f"{os.path.getsize(args.saif) / 1e6:.1f} MB")
    print(f"workload_activity: wrote {args.saif} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
