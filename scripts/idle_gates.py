#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from bench_run import bench_inputs, build_bench

MONITORS = "tb/idle_gates.sv"
# Runs of the top's bench that end in a long stretch without targets or host traffic
RUNS = ["+test=idle", "+test=workload", "+test=sparse"]
MINIMUM_IDLE_CYCLES = {"+test=idle": 400}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/newberg_mgi.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="compile FILE in place of the design file RTL")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # SOURCES
    design, inputs = bench_inputs(arguments.design, arguments.replace, [MONITORS])
    if design is None:
        return 1

    # BUILD
    # The kit's Verilog cell model is used for the gate, so the latch behaves as the
    # kit describes it. Splitting and -O1 keep most files to minutes; the file
    # that holds the bench's processes is not split and takes about an hour.
    options = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", str(arguments.threads), "--output-split", "20000", "--output-split-cfuncs", "1000",
               "--output-groups", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"]
    executable = build_bench(design, inputs, arguments.build, options, arguments.timeout)
    if executable is None:
        return 1

    # RUNS
    failed = False
    for run in RUNS:
        name = run.lstrip("+").replace("=", "_")
        try:
            simulated = subprocess.run([executable, run], capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL: {run} ran past {arguments.timeout} s")
            failed = True
            continue
        output = simulated.stdout + simulated.stderr
        with open(os.path.join(arguments.build, f"{name}.log"), "w") as handle:
            handle.write(output)
        for line in output.splitlines():
            if line.startswith(("IDLE GATE", "BENCH FAIL")):
                print(f"{run}: {line}")
        counted = re.search(r"IDLE GATES: (\d+) idle cycles", output)
        idle_cycles = int(counted.group(1)) if counted else 0
        if simulated.returncode != 0 or "IDLE GATES PASS" not in output or not counted:
            print(f"FAIL: {run}")
            failed = True
        elif "BENCH PASS" not in output or "BENCH FAIL" in output:
            print(f"FAIL: {run}, the bench itself does not pass")
            failed = True
        elif idle_cycles < MINIMUM_IDLE_CYCLES.get(run, 1):
            print(f"FAIL: {run} has {idle_cycles} idle cycles, fewer than {MINIMUM_IDLE_CYCLES.get(run, 1)}")
            failed = True
    if failed:
        return 1
    print("PASS: idle clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
