#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

PDK = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram/verilog")
CELL_MODELS = [os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
               os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_udp.v")]
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def bench_inputs(design_path, replacements, extra_files=()):
    """The design and the files of its bench build, kit models last, or None after a FAIL line."""
    if not os.path.isfile(design_path):
        print(f"FAIL: missing {design_path}")
        return None, None
    with open(design_path) as handle:
        design = json.load(handle)
    sources = list(design["files"])
    for replacement in replacements:
        original, _, substitute = replacement.partition("=")
        if original not in sources:
            print(f"FAIL: {original} is not a source of {design['top']}")
            return None, None
        sources[sources.index(original)] = substitute
    models = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in design["macros"] if macro.startswith("RM_")]
    models += [os.path.join(SRAM_MODELS, name) for name in CORE_MODELS]
    inputs = sources + design["bench"]["files"] + list(extra_files) + models + CELL_MODELS
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing " + ", ".join(missing))
        return None, None
    return design, inputs


def build_bench(design, inputs, build, options, timeout):
    """Verilator's executable of the bench in build/obj, or None after a FAIL line."""
    os.makedirs(build, exist_ok=True)
    executable = os.path.join(build, "obj", "bench")
    if os.path.exists(executable):
        os.remove(executable)
    command = ["verilator", "--binary", "--timing"] + options
    command += ["--Mdir", os.path.join(build, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    command += inputs
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: build ran past {timeout} s")
        return None
    with open(os.path.join(build, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0 or not os.path.isfile(executable):
        print("FAIL: build")
        print("\n".join([line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line][:20]))
        return None
    return executable


def main():
    parser = argparse.ArgumentParser(description="Build the top's bench with Verilator and run some of its runs.")
    parser.add_argument("--design", default="designs/newberg_mgi.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="compile FILE in place of the design file RTL")
    parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS",
                        help="one run of the bench, for example +test=mbist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # SOURCES
    design, inputs = bench_inputs(arguments.design, arguments.replace)
    if design is None:
        return 1
    for run in arguments.run:
        if run not in design["bench"]["plusargs"]:
            print(f"FAIL: {run} is not a run of {design['bench']['top']}")
            return 1

    # BUILD
    # Without optimization the bench's main file, which Verilator cannot split,
    # compiles in minutes instead of an hour, and the runs stay within seconds.
    options = ["--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"]
    executable = build_bench(design, inputs, arguments.build, options, arguments.timeout)
    if executable is None:
        return 1

    # RUNS
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    failed = False
    for run in arguments.run:
        name = run.lstrip("+").replace("=", "_").replace(" ", "_")
        try:
            simulated = subprocess.run([executable] + run.split() + [period], capture_output=True, text=True,
                                       timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL: {run} ran past {arguments.timeout} s")
            failed = True
            continue
        output = simulated.stdout + simulated.stderr
        with open(os.path.join(arguments.build, f"{name}.log"), "w") as handle:
            handle.write(output)
        lines = output.rstrip().splitlines()
        for line in lines:
            if line.startswith("BENCH FAIL"):
                print(f"{run}: {line}")
        passed = simulated.returncode == 0 and "BENCH PASS" in lines and not any(
            line.startswith("BENCH FAIL") or "%Error" in line for line in lines)
        print(f"{'PASS' if passed else 'FAIL'}: {run}")
        failed = failed or not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
