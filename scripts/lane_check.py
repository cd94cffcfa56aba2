#!/usr/bin/env python3
# ==============================================================================
# lane_check.py -- lane freeze and operand checks in the RTL testbench
# ==============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILE_LIST = os.path.join("tb", "rme_tb.f")
CHECKER = os.path.join("tb", "rme_lane_check.sv")
DESIGN = os.path.join("designs", "rme_top.json")
TOP = "rme_tb"
TESTS = ("gaps", "workload", "extremes")

FIELDS = ("decisions", "lane-edges", "operand-loads", "accumulates", "extreme-products", "pause-decisions",
          "reset-edges", "errors")
RESULT = re.compile(r"^lane-check: (\S+) " + " ".join(rf"{name} (\d+)" for name in FIELDS) + "$")
ERROR = re.compile(r"lane-check: (?!test=)(.*)")

# Broken copies: description and edits (file, text, replacement). Each must make
# the check fail. The last three are the sign-off command's mutants of the
# PAUSE term, of bit 14 of lane (0, 1)'s addend into its adder, and of
# hold_q's reset value.
BREAKS = {
    "hold": ("the tile's hold_q delayed by one more edge", [
        ("rme_tile.v", "    assign advance = ~hold_q;\n",
         "    reg hold_late;\n\n    always @(posedge clk) begin\n        hold_late <= hold_q;\n    end\n\n"
         "    assign advance = ~hold_late;\n")]),
    "operand": ("one more register, enabled alike, before the lane operand register", [
        ("rme_lane.v", "    always @(posedge operand_clk) begin\n        operand_q <= operand;\n    end\n",
         "    reg [7:0] operand_early;\n\n    always @(posedge operand_clk) begin\n"
         "        operand_early <= operand;\n        operand_q     <= operand_early;\n    end\n")]),
    "pause": ("~pause stuck at 1 in the advance decision", [
        ("rme_sequencer.v", "wire advance  = ~pause & (drain_go | mac_go | fill_go);",
         "wire advance  = 1'b1 & (drain_go | mac_go | fill_go);")]),
    "addend14": ("bit 14 of the addend into the adder stuck at 0 in lane (0, 1) of every tile", [
        ("rme_lane.v", "module rme_lane (", "module rme_lane #(\n    parameter BREAK = 0\n) ("),
        ("rme_lane.v", "assign sum    = accum_q + addend;",
         "assign sum    = accum_q + (BREAK ? addend & ~32'h4000 : addend);"),
        ("rme_tile.v", "rme_lane u_lane (", "rme_lane #(.BREAK(p == 0 && j == 1)) u_lane (")]),
    "holdreset": ("hold_q reset to 0", [
        ("rme_tile.v", "        if (!rst_n)\n            hold_q <= 1'b1;", "        if (!rst_n)\n            hold_q <= 1'b0;")]),
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def broken_copy(mode, work):
    description, edits = BREAKS[mode]
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for path in glob.glob(os.path.join(REPOSITORY, "rtl", "*.v")):
        shutil.copy(path, copy)
    for name, text, replacement in edits:
        target = os.path.join(copy, name)
        with open(target) as handle:
            source = handle.read()
        if source.count(text) != 1:
            raise CheckError(f"rtl/{name}: the text to break found {source.count(text)} times, once expected")
        with open(target, "w") as handle:
            handle.write(source.replace(text, replacement))
    changed = sorted({name for name, _, _ in edits})
    return copy, f"{description} ({', '.join('rtl/' + name for name in changed)})"


def write_file_list(work, rtl):
    with open(os.path.join(REPOSITORY, FILE_LIST)) as handle:
        words = handle.read().split()
    if "rtl" not in words:
        raise CheckError(f"{FILE_LIST}: no RTL folder")
    words = [rtl if word == "rtl" else word for word in words] + [CHECKER]
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return path


def bench_runs():
    with open(os.path.join(REPOSITORY, DESIGN)) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = [words for words in design["bench"]["plusargs"]
            if any(f"+test={test}" in words.split() for test in TESTS)]
    if not runs:
        raise CheckError(f"{DESIGN}: no bench run of {', '.join(TESTS)}")
    return [words.split() + [f"+period_ns={period}"] for words in runs]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def simulate(arguments, file_list, plusargs, log_path):
    command = [word.format(files=file_list, top=TOP) for word in shlex.split(arguments.simulator)] + plusargs
    try:
        process = subprocess.Popen(command, cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\nlane_check.py: time-out after {arguments.timeout} s\n"
    with open(log_path, "w") as handle:
        handle.write(output)
    return process.returncode, output


def judge(name, returncode, output, log_path):
    results = [RESULT.match(line.strip()) for line in output.splitlines()]
    results = [match for match in results if match]
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if len(results) != 1:
        tail = "\n".join(lines[-5:])
        print(f"lane-check: FAIL {name}: {len(results)} summary lines, exit {returncode} (log {log_path}):\n{tail}")
        return False
    label = results[0].group(1)
    counts = dict(zip(FIELDS, (int(value) for value in results[0].groups()[1:])))
    problems = []
    if counts["errors"]:
        problems.append(f"{counts['errors']} errors")
    if counts["decisions"] == 0 or counts["operand-loads"] == 0:
        problems.append("nothing checked")
    if not passed:
        problems.append("no BENCH PASS")
    if returncode != 0:
        problems.append(f"exit {returncode}")
    verdict = "FAIL" if problems else "PASS"
    print(f"lane-check: {verdict} {label} " + " ".join(f"{field} {counts[field]}" for field in FIELDS))
    if problems:
        print(f"lane-check:   {', '.join(problems)} (log {log_path})")
        for line in [line for line in lines if ERROR.search(line)][:3]:
            print(f"lane-check:   {line}")
    return not problems


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description="Lane freeze and operand checks in the RTL testbench.")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} and {top} are filled in, plusargs follow")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--break", dest="break_mode", choices=sorted(BREAKS),
                        help="simulate a broken copy of the RTL; the check must fail")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    begin = time.time()

    rtl = "rtl"
    if arguments.break_mode:
        rtl, description = broken_copy(arguments.break_mode, work)
        print(f"lane-check: simulating a broken copy, {description}")
    file_list = write_file_list(work, rtl)

    failures = 0
    runs = bench_runs()
    for plusargs in runs:
        name = ",".join(word[1:] for word in plusargs if not word.startswith("+period_ns="))
        log_path = os.path.join(work, name.replace("=", "_").replace(",", "_") + ".log")
        start = time.time()
        returncode, output = simulate(arguments, file_list, plusargs, log_path)
        failures += not judge(name, returncode, output, log_path)
        print(f"lane-check:   {name} simulated in {time.time() - start:.0f} s")

    print(f"lane-check: {len(runs) - failures} of {len(runs)} runs passed, {time.time() - begin:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lane-check: FAIL {error}")
        sys.exit(1)
