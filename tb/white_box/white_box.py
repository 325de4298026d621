#!/usr/bin/env python3
import argparse
import importlib.util
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tb" / "white_box" / "ric_white_box.sv"
RUNS = ["+test=workload", "+test=gaps"]

bench_source = importlib.util.spec_from_file_location("bench", ROOT / "tb" / "bench.py")
bench = importlib.util.module_from_spec(bench_source)
bench_source.loader.exec_module(bench)

# MUTANTS
# The two survivors of the sign-off mutant draw, as the mutants check reports them. Each edit
# names a file of the RTL, the file it becomes in the copy and its text replacements.
# Mutant 100 touches lane 1 alone, so that lane gets its own renamed lane and feed
# modules, and the feed check is bound to the renamed feed as well.
MUTANTS = {
    "97": {
        "change": "rtl/ric_output.sv:200: u_output.empty stuck at 0 in '~empty', in the logic of u_output.busy",
        "message": "output clock gate open while the output unit is idle",
        "edits": [
            ("rtl/ric_output.sv", "ric_output.sv", [
                ("assign busy = (|block_valid) | (|stage_valid) | ~empty | out_valid",
                 "assign busy = (|block_valid) | (|stage_valid) | ~1'b0 | out_valid"),
            ]),
        ],
        "rebind": None,
    },
    "100": {
        "change": "rtl/ric_lane_feed.sv:46: the value after 'if (read_valid) begin' inverted, "
                  "in the logic of u_lane1.u_feed.beat_mid",
        "message": "u_lane1.u_feed.u_feed_check: beat_mid",
        "edits": [
            ("rtl/ric_lane_feed.sv", "ric_lane_feed_mutant.sv", [
                ("module ric_lane_feed (", "module ric_lane_feed_mutant ("),
                ("            beat_mid <= row_mid_reference;\n        end\n",
                 "        end\n        beat_mid <= ~(read_valid ? row_mid_reference : beat_mid);\n"),
            ]),
            ("rtl/ric_lane.sv", "ric_lane_mutant.sv", [
                ("module ric_lane #(", "module ric_lane_mutant #("),
                ("ric_lane_feed u_feed (", "ric_lane_feed_mutant u_feed ("),
            ]),
            ("rtl/ric_top.sv", "ric_top.sv", [
                ("ric_lane #(.STEP_COUNT(STEP_COUNT)) u_lane1 (", "ric_lane_mutant #(.STEP_COUNT(STEP_COUNT)) u_lane1 ("),
            ]),
        ],
        "rebind": ("ric_lane_feed", "ric_lane_feed_mutant"),
    },
}


def mutate(design, mutant, folder):
    copy = folder / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / path) for path in design["files"]]
    for source, target, replacements in mutant["edits"]:
        text = (ROOT / source).read_text()
        for old, new in replacements:
            found = text.count(old)
            if found != 1:
                sys.exit(f"{source}: expected the text {old!r} once, found it {found} times")
            text = text.replace(old, new)
        (copy / target).write_text(text)
        if Path(source).name == target:
            files[files.index(str(ROOT / source))] = str(copy / target)
        else:
            files.append(str(copy / target))
    design = dict(design, files=files)

    extra = []
    if mutant["rebind"]:
        original, renamed = mutant["rebind"]
        statement = re.search(rf"^bind {original} .*?\);\n", CHECKS.read_text(), re.M | re.S)
        if not statement:
            sys.exit(f"{CHECKS.name}: no bind statement for {original}")
        rebind = copy / "rebind.sv"
        rebind.write_text(statement[0].replace(f"bind {original} ", f"bind {renamed} ", 1))
        extra.append(rebind)
    return design, extra


def build(design, folder, extra, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    files = bench.sources(design, folder) + [CHECKS] + extra
    includes = [ROOT / path for path in design["bench"].get("inc", []) + design.get("inc", [])]

    # The C++ is compiled at -O0, which halves the build. Each run then takes about a second.
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"]
    command += [f"-I{path}" for path in includes] + [str(path) for path in files]

    program = folder / "obj" / "bench"
    program.unlink(missing_ok=True)
    log = folder / "build.log"
    started = time.time()
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=900)
    except FileNotFoundError:
        sys.exit("verilator is not installed")
    except subprocess.TimeoutExpired:
        sys.exit(f"{folder.name}: the build timed out")
    log.write_text(done.stdout)
    if done.returncode or not program.exists():
        errors = [line for line in done.stdout.splitlines() if line.startswith("%Error")]
        sys.exit(f"{folder.name}: the checks do not build: {errors[0] if errors else 'see ' + str(log)}")
    print(f"{folder.name}: built in {time.time() - started:.0f} s")
    return program


def run(program, plusargs, folder, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    command = [str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={bench.PERIOD_NS}"]
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\n%Error: timed out", 1
    log.write_text(output)

    # The checks print their counts after the bench's last line
    counts = re.findall(r"^WHITE BOX (\S+): (.*)$", output, re.M)
    rest = "\n".join(line for line in output.splitlines() if not re.match(r"WHITE BOX \S+: \d", line))
    return name, bench.verdict(rest, code), counts


def check_counts(counts):
    gates = [numbers for place, numbers in counts if place.endswith("u_output_gate_check")]
    feeds = [numbers for place, numbers in counts if place.endswith("u_feed_check")]
    if len(gates) != 1 or len(feeds) != 4:
        return f"expected counts from 1 gate check and 4 feed checks, got {len(gates)} and {len(feeds)}"
    for numbers in gates + feeds:
        values = [int(value) for value in re.findall(r"\d+", numbers)]
        if not values or min(values) == 0:
            return f"a check saw nothing to check ({numbers})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/white_box")
    parser.add_argument("--mutants", help="comma-separated mutant numbers, each of which must fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs in RUNS]
    if len(runs) != len(RUNS):
        sys.exit(f"design.json lacks some of the runs {', '.join(RUNS)}")
    top = Path(arguments.build).resolve()
    failed = 0

    # RTL
    if not arguments.mutants:
        folder = top / "rtl"
        program = build(design, folder, [], arguments.jobs)
        for plusargs in runs:
            name, problem, counts = run(program, plusargs, folder, arguments.timeout)
            problem = problem or check_counts(counts)
            failed += problem is not None
            print(f"rtl        {name:16s} {'PASS' if problem is None else 'FAIL'}  {problem or ''}")
            for place, numbers in counts:
                print(f"{'':28s}{place.removeprefix('ric_tb.dut.')}: {numbers}")

    # MUTANTS
    # A mutant is caught only when every run stops on the assertion that answers it.
    for number in (arguments.mutants.split(",") if arguments.mutants else []):
        if number not in MUTANTS:
            sys.exit(f"no edit is known for mutant {number}")
        mutant = MUTANTS[number]
        folder = top / f"mutant_{number}"
        print(f"mutant {number}: {mutant['change']}")
        mutated, extra = mutate(design, mutant, folder)
        program = build(mutated, folder, extra, arguments.jobs)
        for plusargs in runs:
            name, problem, counts = run(program, plusargs, folder, arguments.timeout)
            caught = problem is not None and "WHITE BOX FAIL" in problem and mutant["message"] in problem
            failed += not caught
            print(f"mutant {number:3s} {name:16s} {'caught' if caught else 'MISSED'}  {problem or 'the run passed'}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
