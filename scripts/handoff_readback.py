#!/usr/bin/env python3
# ==============================================================================
# handoff_readback.py -- every hand-off view read back once
# ==============================================================================
import argparse
import concurrent.futures
import os
import subprocess
import sys


# Endpoints that func mode reaches only through a written false path: the
# scan outputs, and the scan inputs of each chain's first flop or tile pin,
# which take data only from scan_in. The timer reads them as unconstrained.
FALSE_ENDS = {"func": "scan_out* */SI u_tile*/scan_in*", "shift": "none"}


def run(label, command, log, environment=None):
    """Runs one read-back and returns its verdict lines; a crash is a failure."""
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})}).returncode
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("handoff: ")]
    if not lines:
        lines = [f"handoff: {label} FAIL no verdict, exit {status}, see {log}"]
    elif status != 0 and not any(" FAIL " in line for line in lines):
        lines.append(f"handoff: {label} FAIL exit {status}, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--klayout-python", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--derate", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--breaks", default="")
    parser.add_argument("--break-level", default="rme_tile")
    options = parser.parse_args()

    logs = os.path.join(options.folder, "logs")
    faults = os.path.join(options.folder, "faults")
    os.makedirs(logs, exist_ok=True)
    os.makedirs(faults, exist_ok=True)

    def broken(kind, level, path):
        """The file itself, or a broken copy where HANDOFF_BREAK names its kind."""
        if kind != options.breaks or level != options.break_level:
            return path
        copy = os.path.join(faults, os.path.basename(path))
        python = options.klayout_python if kind == "gds" else sys.executable
        subprocess.run([python, "scripts/handoff_break.py", kind, path, copy], check=True)
        return copy

    jobs = []
    for level in ("rme_tile", "rme_top"):
        folder = os.path.join(options.folder, level)
        timing = {"HANDOFF_LEVEL": level, "HANDOFF_FOLDER": folder}
        layers = ["M1", "M2", "M3", "M4", "M5", "M6"] + (["M7"] if level == "rme_top" else [])
        blocks = ["rme_tile", "fakeram7_256x256"] if level == "rme_top" else []
        jobs.append((f"{level} layout",
                     [options.klayout_python, "scripts/handoff_layout.py", "--level", level,
                      "--gds", broken("gds", level, os.path.join(folder, f"{level}.gds")),
                      "--lef", broken("lef", level, os.path.join(folder, f"{level}.lef")),
                      "--def", os.path.join(options.build, level, "final", "final.def"),
                      "--tech", options.tech, "--routing-layers", *layers, "--blocks", *blocks], {}))
        settings = dict(timing, HANDOFF_VIEW="liberty")
        settings.update({f"HANDOFF_FILE_{corner}": broken("liberty", level, os.path.join(folder, f"{level}_{corner}.lib"))
                         for corner in ("slow", "typical", "fast")})
        jobs.append((f"{level} liberty", [options.timer, "-no_splash", "-exit", "scripts/handoff_timing.tcl"], settings))
        for netlist in (f"{level}.v", f"{level}_sim.v"):
            path = os.path.join(folder, netlist)
            if netlist.endswith("_sim.v"):
                path = broken("netlist", level, path)
            jobs.append((f"{level} netlist {netlist}", [options.timer, "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                         dict(timing, HANDOFF_VIEW="netlist", HANDOFF_FILE=path)))
        settings = dict(timing, HANDOFF_VIEW="spef")
        settings.update({f"HANDOFF_FILE_{corner}": broken("spef", level, os.path.join(folder, f"{level}_{corner}.spef"))
                         for corner in ("slow", "typical", "fast")})
        jobs.append((f"{level} spef", [options.timer, "-no_splash", "-exit", "scripts/handoff_timing.tcl"], settings))
        for mode in ("func", "shift"):
            path = broken("sdc", level, os.path.join(folder, f"{level}_{mode}.sdc"))
            jobs.append((f"{level} sdc {mode}", [options.timer, "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                         dict(timing, HANDOFF_VIEW="sdc", HANDOFF_MODE=mode, HANDOFF_FILE=path,
                              HANDOFF_FALSE_ENDS=FALSE_ENDS[mode])))

    # Port arcs of the top against its flat timing, the scan ports in shift
    # mode and the others in func mode.
    for corner in ("slow", "fast"):
        liberty = os.path.join(options.folder, "rme_top", f"rme_top_{corner}.lib")
        jobs.append((f"rme_top arcs {corner}",
                     [sys.executable, "scripts/handoff_arcs.py", "--cell", "rme_top", "--corner", corner,
                      "--liberty", broken("arcs", options.break_level, liberty) if options.breaks == "arcs" else liberty,
                      "--flat", *[os.path.join(options.folder, "arcs", f"flat_{corner}_{mode}.tsv")
                                  for mode in ("func", "shift")],
                      "--load", options.load, "--derate", options.derate], {}))

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(run, label, command,
                               os.path.join(logs, label.replace(" ", "_") + ".log"), environment)
                   for label, command, environment in jobs]
        results = [line for future in futures for line in future.result()]

    failed = sum(" FAIL " in line for line in results)
    for line in results:
        print(line)
    print(f"handoff: {len(results) - failed} read-backs passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
