#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py -- hand-off files, commit and sign-off runs
# ==============================================================================
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--verdicts", nargs="+", required=True)
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    lines = [f"commit   {commit}{' (dirty)' if dirty else ''}", ""]

    # The sign-off run must be of the layout that the GDS was merged from.
    faults = []
    for level in options.levels:
        report = os.path.join(options.signoff, level, "report.json")
        with open(report) as handle:
            run = json.load(handle)
        date = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
        verdict = f"SIGNOFF {run['verdict']}"
        lines.append(f"run      {level}: {verdict}, {date:%Y-%m-%d %H:%M} UTC, {report}")
        if run["verdict"] not in options.verdicts:
            faults.append(f"{level}: {verdict}")
        def_file = os.path.join(options.build, level, "final", "final.def")
        signed = {os.path.basename(os.path.dirname(os.path.dirname(path))): value
                  for path, value in run.get("inputs", {}).items() if path.endswith("final/final.def")}
        if signed.get(level) != digest(def_file):
            faults.append(f"{level}: the sign-off run read another DEF than {def_file}")
    lines.append("")

    for level in options.levels:
        folder = os.path.join(options.folder, level)
        for name in sorted(os.listdir(folder)):
            lines.append(f"{digest(os.path.join(folder, name))}  {level}/{name}")

    if faults:
        print(f"manifest: FAIL {'; '.join(faults)}")
        sys.exit(1)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {options.out}, {len(lines)} lines")


if __name__ == "__main__":
    main()
