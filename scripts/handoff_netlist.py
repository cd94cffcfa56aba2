#!/usr/bin/env python3
# ==============================================================================
# handoff_netlist.py -- netlist without physical-only cells
# ==============================================================================
import argparse
import collections
import re
import sys


def physical_masters(lef_files):
    """Masters whose pins are all supplies (taps, fill, decap)."""
    masters = set()
    for path in lef_files:
        name = None
        signal = False
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, signal = words[1], False
                elif words[0] == "PIN" and name:
                    use = "SIGNAL"
                elif words[0] == "USE" and name and use is not None:
                    use = words[1]
                elif words[0] == "END" and name and len(words) > 1:
                    if words[1] == name:
                        if not signal:
                            masters.add(name)
                        name = None
                    elif use is not None:
                        if use not in ("POWER", "GROUND"):
                            signal = True
                        use = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    masters = physical_masters(options.lef)
    if not masters:
        sys.exit("netlist: no physical-only master found in the LEF files")

    # The writer puts each physical-only instance on a line of its own,
    # with no connection. Any other form stops the script.
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")
    removed = collections.Counter()
    kept = []
    with open(options.netlist) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] in masters:
                if not instance.match(line):
                    sys.exit(f"netlist: physical-only instance not on one line: {line.strip()}")
                removed[words[0]] += 1
                continue
            kept.append(line)

    with open(options.out, "w") as handle:
        handle.write(f"// Written by scripts/handoff_netlist.py from {options.netlist}\n")
        handle.write(f"// without {sum(removed.values())} physical-only instances (taps, fill, decap)\n")
        handle.writelines(kept)

    summary = ", ".join(f"{master} {count}" for master, count in sorted(removed.items()))
    print(f"netlist: {options.out}: {sum(removed.values())} physical-only instances removed ({summary})")


if __name__ == "__main__":
    main()
