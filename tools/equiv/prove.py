#!/usr/bin/env python3
# ==============================================================================
# prove.py -- eqcheck proof of a level's netlist against its RTL
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_OUTPUTS = ["scan_out"]


# A proof that cannot start ends as eqcheck's own "could not run" (5), never as
# 1, which a broken netlist must give.
def stop(message):
    print(f"equiv: {message}", flush=True)
    sys.exit(5)


def kit_liberty(macros):
    if not os.environ.get("PLATFORM_DIR"):
        stop("PLATFORM_DIR is not set")
    lib_dir = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    files += [os.path.abspath(name) for name in macros]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        stop(f"missing library {missing[0]}")
    return files


def run(command, log, timeout=None):
    print("equiv:", " ".join(command), flush=True)
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            stop(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            return None


# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
# The scan outputs become plain wires, as the reference has none.
def drop_outputs(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        stop(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        stop(f"the netlist lacks one of the ports {ports}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            stop(f"no output declaration of {port}")
    return text


# One inverter in lane (0, 0) becomes a buffer, so the proof must fail.
def break_netlist(text):
    pattern = r"^(\s*)INVx1_(ASAP7_75t_\w+)(\s+\\g_row\[0\]\.g_column\[0\]\.u_lane\.\S+)"
    match = re.search(pattern, text, re.M)
    if not match:
        stop("no inverter in lane (0, 0) to break")
    print("equiv: breaking", match.group(3).strip(), flush=True)
    return text[:match.start()] + f"{match.group(1)}BUFx2_{match.group(2)}{match.group(3)}" + text[match.end():]


# The XOR2 or XNOR2 nearest the input of one register takes the other
# function, so that register loads the complement of its value.
def break_register(text, register):
    cells = list(re.finditer(r"^(\s*)(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S))
    drivers = {}
    for cell in cells:
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(4)):
            if pin in ("Y", "CON", "SN", "QN", "Q"):
                drivers[net.strip()] = cell
    name = "\\" + register
    flop = next((cell for cell in cells if cell.group(3).strip().startswith(name)), None)
    if not flop:
        stop(f"no register {register} to break")
    data = re.search(r"\.D\(([^()]*)\)", flop.group(4))
    queue = [data.group(1).strip()] if data else []
    seen = set()
    while queue:
        cell = drivers.get(queue.pop(0))
        if not cell or cell.start() in seen or cell.group(2).startswith(("DFF", "ICG")):
            continue
        seen.add(cell.start())
        swapped = re.sub(r"^X(N?)OR2", lambda found: "XOR2" if found.group(1) else "XNOR2", cell.group(2))
        if swapped != cell.group(2):
            print(f"equiv: breaking {cell.group(3).strip()} ({cell.group(2)} to {swapped}) before {register}", flush=True)
            return text[:cell.start(2)] + swapped + text[cell.end(2):]
        queue += [net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(4))
                  if pin not in ("Y", "CON", "SN")]
    stop(f"no XOR2 or XNOR2 before {register} to break")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--lib", action="append", default=[], help="Liberty view of a macro")
    parser.add_argument("--compare-scan-outputs", action="store_true", help="for a netlist from before scan stitching")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds")
    parser.add_argument("--break", dest="broken", action="store_true")
    parser.add_argument("--break-register", metavar="NAME")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # ----------------------------------------------------------------------------
    # Folders
    # ----------------------------------------------------------------------------
    # eqcheck refuses a path through a symbolic link and inputs in its working
    # folder, so it runs in the real folder with its inputs in in/.
    os.makedirs(options.work, exist_ok=True)
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("report.json", "eqcheck.log", "job.yaml"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    liberty = kit_liberty(options.lib)
    clocks = options.clock or ["clk"]
    removed = [] if options.compare_scan_outputs else SCAN_OUTPUTS

    # ----------------------------------------------------------------------------
    # Reference
    # ----------------------------------------------------------------------------
    command = ["gatesyn", "ref", "--top", options.top, "--ignore-assertions",
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for name in liberty:
        command += ["--lib", name]
    for module in options.blackbox:
        command += ["--blackbox", module]
    for port in removed:
        command += ["--remove-port", port]
    status = run(command + [os.path.abspath(name) for name in options.rtl], os.path.join(work, "ref.log"))
    if status != 0:
        stop(f"the reference was not written (exit {status}), see {work}/ref.log")

    with open(os.path.join(inputs, "ref.findings")) as stream:
        findings = [line.split()[0] for line in stream if line.strip() and not line.startswith("/*")]
    doubtful = sorted(set(findings) & {"z", "undriven", "latch", "full_case", "parallel_case", "stop"})
    if doubtful:
        stop(f"the reference has findings {doubtful}, see {inputs}/ref.findings")

    # An x of the reference, such as the default of a selection that covers
    # every case, stays free, so a pass holds for every value that it may take.
    if "x" in findings:
        print(f"equiv: the reference holds x, compared as free, see {inputs}/ref.findings", flush=True)

    # ----------------------------------------------------------------------------
    # Netlist copy and job
    # ----------------------------------------------------------------------------
    with open(options.netlist) as stream:
        text = drop_outputs(stream.read(), options.top, removed) if removed else stream.read()
    if options.broken:
        text = break_netlist(text)
    if options.break_register:
        text = break_register(text, options.break_register)
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(text)

    with open(os.path.join(HERE, "job.yaml")) as stream:
        job = stream.read().format(
            top=options.top,
            liberty=", ".join(f"'{name}'" for name in liberty),
            clocks=", ".join(f"'{name}'" for name in clocks),
            threads=options.threads,
            budget=options.budget)
    if len(clocks) > 1:
        job += "control_rule: off\n"
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write(f"# Written by tools/equiv/prove.py from tools/equiv/job.yaml.\n{job}")

    # ----------------------------------------------------------------------------
    # Proof
    # ----------------------------------------------------------------------------
    # The budget binds the checker; the time-out here only catches a hang.
    os.chdir(work)
    status = run(["eqcheck", "--config", "job.yaml"], "eqcheck.out", timeout=options.budget + 300)
    with open("eqcheck.out") as stream:
        verdicts = [line.strip() for line in stream if "Verdict:" in line]
    print(verdicts[-1] if verdicts else f"equiv: no verdict, see {work}/eqcheck.out")
    if os.path.exists("report.json"):
        with open("report.json") as stream:
            report = json.load(stream)
        comparison = report.get("comparison", {})
        counted = report.get("counted", {})
        differences = comparison.get("differences_found", 0)
        print(f"equiv: {comparison.get('compare_points_compared', 0)} compare points "
              f"({counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} block pins "
              f"among them), {differences} difference{'' if differences == 1 else 's'}, "
              f"{report.get('resources', {}).get('wall_s', 0):.1f} s", flush=True)
    if status is None:
        print(f"equiv: timed out after {options.budget + 300} s")
        return 2
    print(f"equiv: exit {status} ({'equivalent' if status == 0 else 'not proved'})")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        stop(str(error))
