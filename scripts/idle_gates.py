#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

PDK = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram/verilog")
CELL_MODELS = [os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
               os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_udp.v")]
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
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
    if not os.path.isfile(arguments.design):
        print(f"FAIL: missing {arguments.design}")
        return 1
    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = list(design["files"])
    for replacement in arguments.replace:
        original, _, substitute = replacement.partition("=")
        if original not in sources:
            print(f"FAIL: {original} is not a source of {design['top']}")
            return 1
        sources[sources.index(original)] = substitute
    models = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in design["macros"] if macro.startswith("RM_")]
    models += [os.path.join(SRAM_MODELS, name) for name in CORE_MODELS]
    inputs = sources + design["bench"]["files"] + [MONITORS] + models + CELL_MODELS
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing " + ", ".join(missing))
        return 1
    os.makedirs(arguments.build, exist_ok=True)

    # BUILD
    # The kit's Verilog cell model is used for the gate, so the latch behaves as the
    # kit describes it. Splitting and -O1 keep most files to minutes; the file
    # that holds the bench's processes is not split and takes about an hour.
    executable = os.path.join(arguments.build, "obj", "bench")
    if os.path.exists(executable):
        os.remove(executable)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", str(arguments.threads), "--output-split", "20000", "--output-split-cfuncs", "1000",
               "--output-groups", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0",
               "--Mdir", os.path.join(arguments.build, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    command += inputs
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: build ran past {arguments.timeout} s")
        return 1
    with open(os.path.join(arguments.build, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0 or not os.path.isfile(executable):
        print("FAIL: build")
        print("\n".join([line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line][:20]))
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
