#!/usr/bin/env python3
# ==============================================================================
# reset_states.py -- four-state reset simulation of the top
# ==============================================================================

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, Netlist, cell_models  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tb", "rme_reset_states.sv")
TOP = "rme_reset_states_tb"
OUTPUTS = ("s_feat_tready", "m_res_tvalid", "apb_pready", "apb_pslverr", "irq")

# The deliberate break cuts rst_n off the core reset synchronizer.
CUT_INSTANCE = re.compile(r"^\\?u_rst_sync\.meta\b")
CUT_RTL = re.compile(r"(rme_sync\s+u_rst_sync\s*\([^;]*?\.d\s*\()\s*rst_n\s*(\))", re.S)
RESULT = re.compile(r"^reset-states: (\w+) known from cycle (-?\d+) on, (\d+) unknown samples in cycles (-?\d+) to (\d+)$")


# ------------------------------------------------------------------------------
# Deliberate break
# ------------------------------------------------------------------------------
def cut_netlist(netlist, path):
    victims = [name for name in netlist.insts if CUT_INSTANCE.match(name)]
    if len(victims) != 1 or "D" not in netlist.insts[victims[0]]["pins"]:
        raise CheckError(f"{netlist.path}: {len(victims)} first stages of the core reset synchronizer found, 1 expected")
    _, begin, end = netlist.insts[victims[0]]["pins"]["D"]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/reset_states.py from " + netlist.path + "\n")
        handle.write(netlist.text[:begin] + netlist.text[end:])
    return f"D of {victims[0]} left open"


def cut_rtl(source, path):
    with open(source) as handle:
        text = handle.read()
    text, count = CUT_RTL.subn(r"\1\2", text)
    if count != 1:
        raise CheckError(f"{source}: rst_n into u_rst_sync found {count} times, once expected")
    with open(path, "w") as handle:
        handle.write("// Written by scripts/reset_states.py from " + source + "\n")
        handle.write(text)
    return "rst_n of u_rst_sync left open"


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def gate_sources(arguments):
    blocks = [Netlist(path) for path in arguments.block]
    top = Netlist(arguments.netlist)
    if top.name != "rme_top":
        raise CheckError(f"{arguments.netlist}: module {top.name}, rme_top expected")
    simulated = os.path.abspath(arguments.netlist)
    if arguments.break_mode:
        simulated = os.path.join(arguments.work, "rme_top_cut.v")
        print(f"reset-states: simulating a broken copy, {cut_netlist(top, simulated)}")

    masters = {}
    for level in [top] + blocks:
        for inst in level.insts.values():
            connected = any(nets != [""] for nets, _, _ in inst["pins"].values())
            masters[inst["master"]] = masters.get(inst["master"], False) or connected
    for level in blocks:
        masters.pop(level.name, None)
    for path in arguments.model:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                masters.pop(name, None)
    models = cell_models(os.environ.get("PLATFORM_DIR", ""), arguments.work, masters)
    return models + [os.path.abspath(path) for path in arguments.model + arguments.block] + [simulated]


def rtl_sources(arguments):
    files = sorted(glob.glob(os.path.join(arguments.rtl, "*.v")))
    if not files:
        raise CheckError(f"no RTL in {arguments.rtl}")
    if arguments.break_mode:
        top = os.path.join(arguments.rtl, "rme_top.v")
        cut = os.path.join(arguments.work, "rme_top.v")
        print(f"reset-states: simulating a broken copy, {cut_rtl(top, cut)}")
        files = [cut if path == top else path for path in files]
    return [os.path.abspath(path) for path in arguments.model + files]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def simulate(arguments, file_list):
    command = [word.format(files=file_list, top=TOP) for word in shlex.split(arguments.simulator)]
    try:
        process = subprocess.Popen(command, cwd=arguments.work, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    try:
        stdout, stderr = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"simulation passed the time-out of {arguments.timeout} s")
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(log_path, "w") as handle:
        handle.write(stdout + stderr)
    return process.returncode, stdout, stderr, log_path


def judge(returncode, stdout, stderr, log_path):
    results = {}
    for line in stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[match.group(1)] = [int(value) for value in match.groups()[1:]]
    if "reset-states: done" not in stdout or sorted(results) != sorted(OUTPUTS):
        tail = "\n".join((stdout + stderr).strip().splitlines()[-10:])
        raise CheckError(f"simulation exited {returncode} with {len(results)} of {len(OUTPUTS)} outputs "
                         f"reported (log {log_path}):\n{tail}")
    failures = 0
    for name in OUTPUTS:
        known_from, unknown, first, last = results[name]
        verdict = "PASS" if unknown == 0 else "FAIL"
        failures += unknown != 0
        print(f"reset-states: {verdict} {name}: known from cycle {known_from} on, "
              f"{unknown} unknown samples in cycles {first} to {last}")
    if failures == 0 and returncode != 0:
        raise CheckError(f"simulation exited {returncode} (log {log_path})")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description="Four-state simulation of rme_top through reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of rme_top")
    source.add_argument("--rtl", help="folder of the RTL")
    parser.add_argument("--block", action="append", default=[],
                        help="gate-level netlist of a block inside the top (repeatable)")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro or kit cell (repeatable)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} and {top} are filled in")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--break", dest="break_mode", choices=("cut",),
                        help="simulate a copy with rst_n cut off the core reset synchronizer; the check must fail")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    begin = time.time()

    files = gate_sources(arguments) if arguments.netlist else rtl_sources(arguments)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [TESTBENCH]) + "\n")
    print(f"reset-states: {'netlist ' + arguments.netlist if arguments.netlist else 'RTL in ' + arguments.rtl}")

    start = time.time()
    returncode, stdout, stderr, log_path = simulate(arguments, file_list)
    print(f"reset-states: simulated in {time.time() - start:.0f} s")

    failures = judge(returncode, stdout, stderr, log_path)
    print(f"reset-states: {len(OUTPUTS) - failures} of {len(OUTPUTS)} control outputs known after reset, "
          f"{time.time() - begin:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset-states: FAIL {error}")
        sys.exit(1)
