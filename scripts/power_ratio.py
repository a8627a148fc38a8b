#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_bist import SRAM_MODELS, SRAM_NAMES, compile_harness, run_harness  # noqa: E402

# Limits of the specification's power targets
IDLE_LIMIT = 0.15           # idle standard-cell power over the sustained workload's
ANNOTATION_LIMIT = 0.90     # pins annotated from the VCD

RUNS = {
    "idle": {"case": "idle", "window": "whole"},
    "workload": {"case": "workload", "window": "sustained"},
    "virus": {"case": "virus", "window": "sustained"},
}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")


def window_of(vcd, log_text):
    """Cut the dump at the end of the window and return its start and end in ps."""
    start = re.search(r"^FIGURE power_from_ns (\d+)", log_text, re.M)
    end = re.search(r"^FIGURE power_to_ns (\d+)", log_text, re.M)
    if not start or not end:
        raise SystemExit(f"power_ratio: no power window printed for {vcd}")
    size = vcd.stat().st_size
    with open(vcd, "rb+") as handle:
        tail = min(size, 256 << 20)
        handle.seek(size - tail)
        block = handle.read()
        cut = block.rfind(b"\n$dumpoff")
        if cut < 0:
            raise SystemExit(f"power_ratio: {vcd} has no end of window")
        stamps = re.findall(rb"^#(\d+)$", block[max(0, cut - (1 << 20)):cut], re.M)
        handle.truncate(size - tail + cut + 1)
    with open(vcd, "rb") as handle:
        head = handle.read(256 << 20)
    first = re.search(rb"^#(\d+)$", head, re.M)
    if not first or not stamps:
        raise SystemExit(f"power_ratio: {vcd} has no time stamps")
    first_ps, last_ps = int(first.group(1)), int(stamps[-1])
    # The figures are whole nanoseconds, the dump is in picoseconds.
    if abs(first_ps - 1000 * int(start.group(1))) >= 1000 or abs(last_ps - 1000 * int(end.group(1))) >= 1000:
        raise SystemExit(f"power_ratio: {vcd} covers {first_ps} to {last_ps} ps, the window is "
                         f"{start.group(1)} to {end.group(1)} ns")
    return first_ps, last_ps


def safe_identifiers(vcd):
    """Give every signal an identifier without brackets, which OpenSTA's VCD reader takes for a range, and
    drop the real variables of the SRAM models (access times), whose values the reader fails to parse
    ("Error: stoll"); they are not nets and carry no activity."""
    characters = [chr(code) for code in range(33, 127) if chr(code) not in "[]"]
    with open(vcd, "rb") as handle:
        header = []
        for line in handle:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        body_start = handle.tell()
    used = set()
    dropped = set()
    for line in header:
        fields = line.split()
        if fields[:1] == [b"$var"]:
            used.add(fields[3])
            if fields[1] in (b"real", b"realtime"):
                dropped.add(fields[3])
    renamed = {}
    counter = 0
    for identifier in sorted(used):
        if b"[" not in identifier and b"]" not in identifier:
            continue
        while True:
            number, new = counter, ""
            counter += 1
            while True:
                new += characters[number % len(characters)]
                number //= len(characters)
                if not number:
                    break
            new = new.encode()
            if new not in used:
                break
        used.add(new)
        renamed[identifier] = new
    if not renamed and not dropped:
        return 0
    fixed = vcd.with_suffix(".safe.vcd")
    with open(vcd, "rb") as source, open(fixed, "wb") as target:
        for line in header:
            fields = line.split()
            if fields[:1] == [b"$var"] and fields[3] in dropped:
                continue
            if fields[:1] == [b"$var"] and fields[3] in renamed:
                fields[3] = renamed[fields[3]]
                line = b" ".join(fields) + b"\n"
            target.write(line)
        source.seek(body_start)
        for line in source:
            first = line[:1]
            if first in b"bBrR":
                value, _, identifier = line.rstrip(b"\n").rpartition(b" ")
                if identifier in dropped:
                    continue
                if identifier in renamed:
                    line = value + b" " + renamed[identifier] + b"\n"
            elif first in b"01xzXZ":
                identifier = line[1:].rstrip(b"\n")
                if identifier in renamed:
                    line = first + renamed[identifier] + b"\n"
            target.write(line)
    fixed.replace(vcd)
    return len(renamed)


def simulate(name, run, compiled, args):
    build = Path(args.build)
    vcd = build / f"{name}.vcd"
    plusargs = ["+run=vectors", f"+case={args.vectors}/{run['case']}", f"+window={run['window']}", f"+vcd={vcd}"]
    if args.window_cycles:
        plusargs.append(f"+window_cycles={args.window_cycles}")
    text, seconds = run_harness(compiled, plusargs, build / f"{name}.sim.log", args.timeout)
    failures = [line for line in text.splitlines() if line.startswith("NETLIST FAIL")]
    if failures or "NETLIST PASS vectors" not in text:
        print("\n".join(failures[:10]))
        raise SystemExit(f"power_ratio: the {name} run on case {run['case']} failed, see {build / (name + '.sim.log')}")
    first_ps, last_ps = window_of(vcd, text)
    safe_identifiers(vcd)
    cycles = re.search(r"^FIGURE power_cycles (\d+)", text, re.M)
    print(f"{name}: case {run['case']}, {run['window']} window {first_ps / 1000:.0f} to {last_ps / 1000:.0f} ns "
          f"({cycles.group(1) if cycles else '?'} cycles), simulated in {seconds:.0f} s")
    return vcd


def analyse(name, vcd, args):
    build = Path(args.build)
    environment = dict(os.environ, TOP_NETLIST=args.top, CHANNEL_NETLIST=args.channel, SDC=args.sdc,
                       TOP_SPEF=args.top_spef if Path(args.top_spef).is_file() else "",
                       CHANNEL_SPEF=args.channel_spef if Path(args.channel_spef).is_file() else "",
                       SCOPE="netlist_tb/dut", VCD=str(vcd))
    log = build / f"{name}.power.log"
    start = time.time()
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/netlist_power.tcl"],
                                capture_output=True, text=True, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"power_ratio: sta on {name} ran past {args.timeout} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:10]))
        raise SystemExit(f"power_ratio: sta failed on {name}, see {log}")

    origins = dict((key, int(value)) for key, value in
                   re.findall(r"^(vcd|saif|user|propagated|clock|constant|default|input|unannotated)\s+(\d+)$",
                              text, re.M))
    if "vcd" not in origins:
        raise SystemExit(f"power_ratio: no activity annotation in {log}")
    powers = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            raise SystemExit(f"power_ratio: no {group} row in {log}")
        powers[group] = float(row.group(4))
    parasitics = re.search(r"^PARASITICS top (\d) channel (\d)", text, re.M)
    memories = re.search(r"^MEMORIES (\d+)", text, re.M)
    if not memories or int(memories.group(1)) != len(SRAM_NAMES):
        raise SystemExit(f"power_ratio: {memories.group(1) if memories else 'no'} SRAMs linked, "
                         f"{len(SRAM_NAMES)} expected")
    powers["cells"] = sum(powers[group] for group in CELL_GROUPS)
    powers["annotated"] = origins["vcd"] / sum(origins.values())
    powers["parasitics"] = "SPEF" if parasitics and parasitics.groups() == ("1", "1") else \
        ("partial SPEF" if parasitics and "1" in parasitics.groups() else "no SPEF")
    print(f"{name}: analysed in {time.time() - start:.0f} s")
    return powers



def main():
    results = "build/flow/results/ihp-sg13g2"
    parser = argparse.ArgumentParser(description="Idle and virus standard-cell power against the sustained workload")
    parser.add_argument("--top", default=f"{results}/newberg_mgi/base/6_final.v")
    parser.add_argument("--channel", default=f"{results}/mgi_channel/eco/6_final.v")
    parser.add_argument("--top-spef", default=f"{results}/newberg_mgi/base/6_final.spef")
    parser.add_argument("--channel-spef", default=f"{results}/mgi_channel/eco/6_final.spef")
    parser.add_argument("--sdc", default="constraints/newberg_mgi_func.sdc")
    parser.add_argument("--vectors", default="tests/cases/vectors")
    parser.add_argument("--runs", help="JSON file that names the case and window of each run")
    parser.add_argument("--build", default="build/checks/netlist/power")
    parser.add_argument("--window-cycles", type=int, default=0, help="shortens every window to this many cycles")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--analyse-only", action="store_true",
                        help="reuse the VCDs of an earlier run, which must have ended its simulations")
    args = parser.parse_args()

    runs = dict(RUNS)
    if args.runs:
        runs.update(json.loads(Path(args.runs).read_text()))
        print(f"runs taken from {args.runs}")
    if sorted(runs) != sorted(RUNS):
        raise SystemExit(f"power_ratio: runs must be exactly {', '.join(RUNS)}")

    start = time.time()
    Path(args.build).mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.analyse_only:
            vcds = {name: Path(args.build) / f"{name}.vcd" for name in runs}
            for name, vcd in vcds.items():
                if not vcd.is_file() or "NETLIST PASS vectors" not in (Path(args.build) / f"{name}.sim.log").read_text():
                    raise SystemExit(f"power_ratio: no finished simulation of {name} to reuse")
                print(f"{name}: reusing {vcd}, {safe_identifiers(vcd)} identifiers renamed")
        else:
            compiled = compile_harness(args.build, args.top, args.channel, SRAM_MODELS, "power")
            vcds = dict(zip(runs, pool.map(lambda name: simulate(name, runs[name], compiled, args), runs)))
        powers = dict(zip(runs, pool.map(lambda name: analyse(name, vcds[name], args), runs)))
    if not args.keep_vcd:
        for vcd in vcds.values():
            vcd.unlink()

    print()
    print(f"{'run':10} {'case':10} {'Sequential':>12} {'Combinational':>14} {'Clock':>10} {'cells':>10} "
          f"{'Macro':>10} {'annotated':>10}  parasitics")
    for name in RUNS:
        p = powers[name]
        print(f"{name:10} {runs[name]['case']:10} {p['Sequential'] * 1e3:10.3f}mW {p['Combinational'] * 1e3:12.3f}mW "
              f"{p['Clock'] * 1e3:8.3f}mW {p['cells'] * 1e3:8.3f}mW {p['Macro'] * 1e3:8.3f}mW "
              f"{100 * p['annotated']:9.1f}%  {p['parasitics']}")
    idle_ratio = powers["idle"]["cells"] / powers["workload"]["cells"]
    virus_ratio = powers["virus"]["cells"] / powers["workload"]["cells"]
    print()
    for name in RUNS:
        print(f"FIGURE {name}_cell_power_mw {powers[name]['cells'] * 1e3:.3f}")
    print(f"FIGURE idle_to_workload_pct {100 * idle_ratio:.1f}")
    print(f"FIGURE virus_to_workload_pct {100 * virus_ratio:.1f}")
    print(f"run time {time.time() - start:.0f} s")

    failures = []
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle standard-cell power is {100 * idle_ratio:.1f}% of the workload's, "
                        f"the limit is {100 * IDLE_LIMIT:.0f}%")
    if virus_ratio < 1.0:
        failures.append(f"virus standard-cell power is {100 * virus_ratio:.1f}% of the workload's, "
                        f"it must be at least 100%")
    for name in RUNS:
        if powers[name]["annotated"] < ANNOTATION_LIMIT:
            failures.append(f"{name}: only {100 * powers[name]['annotated']:.1f}% of the pins are annotated from the VCD")
    for failure in failures:
        print(f"POWER RATIO FAIL: {failure}")
    if not failures:
        print("POWER RATIO PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
