#!/usr/bin/env python3
"""Power of one signed-off level by kind, by unit and by register group.

Reads what a sign-off run left in its folder (build/signoff/LEVEL/):
power/instances.tsv (each cell's internal, switching and leakage power),
layout/final.v (the routed netlist) and activity/activity.tcl (each net's
toggle rate and duty in the workload run). Nothing is simulated or timed here.

Kinds: macro (SRAMs), clock (clock gates and every buffer or inverter on the
clock network, traced from the clock ports), sequential (flip-flops and
latches), combinational (the rest: logic, repair and hold buffers, ties).

Units: a register's unit is its instance path without the register name, with
loop indices folded ([3] -> [*]); a register group is the register name without
its bit index. A combinational cell takes the group of the first register that
its output reaches through combinational cells (a breadth-first search); one
that reaches none is put under '(outputs)'. Clock cells keep the name of the
clock gate or the root they hang from.

Loads: for each register group, the rising edges seen at its clock pins and
the toggles of its outputs, both per second of the workload, from the
activity table. The share of clocked edges that load a new value is toggles
divided by edges; a register clocked on every cycle that changes in one of
ten shows 10 %.

Usage: power_breakdown.py SIGNOFF_DIR LEVEL OUT.rst [--period-ns 0.889]
Exits 1 if an input is missing or a line cannot be read.
"""

import argparse
import collections
import re
import sys

SEQ_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_GATE_PREFIXES = ("ICG",)
MACROS = ("fakeram", "rme_tile")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:6]]
            except ValueError:
                fail(f"{path}:{number}: unreadable figures")
            power[fields[0]] = (fields[1], values)
    return power


ACT_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rate = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach"):
                break
            match = ACT_RE.match(line)
            if not match:
                fail(f"{path}:{number}: unread line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rate[name] = float(match.group(2))
    return rate


CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, masters_known):
    """Returns {instance: (master, {pin: [nets]})} for cells in the power table."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if ");" in text else fail(f"{path}: no module header")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "inout")):
            continue
        match = CELL_RE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3) + " "
        connections = {}
        for pin, net in PIN_RE.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                nets = [clean(n) for n in net[1:-1].split(",") if n.strip()]
            else:
                nets = [clean(net)] if net else []
            connections[pin] = nets
        cells[name] = (master, connections)
    missing = [n for n, m in masters_known.items() if n not in cells and not m.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        fail(f"{path}: {len(missing)} cells of the power table are not in the netlist, e.g. {missing[:3]}")
    return cells


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "res_valid", "res_data", "scan_out"}


def kind_of(master, name, clock_cells):
    if master.startswith(MACROS):
        return "macro"
    if name in clock_cells or master.startswith(CLOCK_GATE_PREFIXES):
        return "clock"
    if master.startswith(SEQ_PREFIXES):
        return "sequential"
    return "combinational"


BIT_RE = re.compile(r"\[\d+\]")


def group_of(name):
    base = name.split("$", 1)[0]
    return BIT_RE.sub("[*]", base)


def unit_of(group):
    parts = group.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("--period-ns", type=float, default=0.889)
    args = parser.parse_args()

    base = f"{args.signoff_dir}/{args.level}"
    try:
        power = read_power(f"{base}/power/instances.tsv")
        rate = read_activity(f"{base}/activity/activity.tcl")
        cells = read_netlist(f"{base}/layout/final.v", {n: v[0] for n, v in power.items()})
    except OSError as error:
        fail(str(error))

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and not master.startswith("rme_tile") or (master.startswith("rme_tile") and pin in {"res_valid", "res_data", "scan_out"}):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Clock network: from the clock ports through buffers, inverters and gates
    clock_cells = set()
    clock_nets = set()
    frontier = [n for n in ("clk", "pclk") if n in loads]
    if not frontier:
        fail("no clock port among the nets")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            master = cells[name][0]
            if master.startswith(CLOCK_GATE_PREFIXES) and pin == "CLK" or master.startswith(("BUF", "INV", "HB", "CKINV")):
                clock_cells.add(name)
                for opin, nets in cells[name][1].items():
                    if opin in ("Y", "GCLK"):
                        frontier.extend(nets)

    # Register groups and the combinational cells behind them
    group = {}
    for name, (master, pins) in cells.items():
        if master.startswith(SEQ_PREFIXES):
            group[name] = group_of(name)
        elif master.startswith(MACROS):
            group[name] = name
        elif name in clock_cells:
            gate = name if master.startswith(CLOCK_GATE_PREFIXES) else None
            group[name] = "(clock) " + (group_of(gate) if gate else "tree")
    # Reverse search from the registers' and macros' inputs
    queue = collections.deque()
    for name in list(group):
        if name in clock_cells:
            continue
        for pin, nets in cells[name][1].items():
            if pin in OUTPUT_PINS or pin == "CLK" or pin == "clk":
                continue
            for net in nets:
                queue.append((net, group[name]))
    while queue:
        net, owner = queue.popleft()
        if net not in driver:
            continue
        name, _ = driver[net]
        if name in group:
            continue
        group[name] = owner
        for pin, nets in cells[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for n in nets:
                queue.append((n, owner))

    f_hz = 1e9 / args.period_ns
    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    groups = collections.defaultdict(lambda: {"p": [0.0, 0.0, 0.0], "cells": 0, "flops": 0, "edges": 0.0, "toggles": 0.0, "kind": collections.Counter()})
    for name, (master, values) in power.items():
        if name not in cells:
            continue
        kind = kind_of(master, name, clock_cells)
        entry = kinds[kind]
        entry[0] += values[0]; entry[1] += values[1]; entry[2] += values[2]; entry[3] += 1
        owner = group.get(name, "(outputs)")
        g = groups[owner]
        for i in range(3):
            g["p"][i] += values[i]
        g["cells"] += 1
        g["kind"][kind] += values[3]
        if master.startswith(SEQ_PREFIXES):
            pins = cells[name][1]
            clock = f"{name}.CLK"
            out = f"{name}.QN" if "QN" in pins else f"{name}.Q"
            if clock not in rate or out not in rate:
                fail(f"{name}: no activity for {clock} or {out}")
            g["flops"] += 1
            g["edges"] += rate[clock] / 2.0
            g["toggles"] += rate[out]

    total = sum(sum(v[:3]) for v in kinds.values())
    lines = []
    lines.append(f"{args.level}: {total * 1e3:.2f} mW in {sum(v[3] for v in kinds.values())} cells of the power table ({base}/power/instances.tsv)")
    lines.append("")
    lines.append("By kind (mW)")
    lines.append("")
    lines.append(f"{'kind':16s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s} {'cells':>7s}")
    for kind in ("clock", "sequential", "combinational", "macro"):
        v = kinds.get(kind, [0, 0, 0, 0])
        t = sum(v[:3])
        lines.append(f"{kind:16s} {v[0]*1e3:9.3f} {v[1]*1e3:9.3f} {v[2]*1e3:8.4f} {t*1e3:8.3f} {100*t/total:5.1f}% {v[3]:7d}")
    s = [sum(v[i] for v in kinds.values()) for i in range(3)]
    lines.append(f"{'all':16s} {s[0]*1e3:9.3f} {s[1]*1e3:9.3f} {s[2]*1e3:8.4f} {total*1e3:8.3f} {100.0:5.1f}% {sum(v[3] for v in kinds.values()):7d}")

    units = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0])
    for owner, g in groups.items():
        u = unit_of(owner) if not owner.startswith("(") else owner.split(" ")[0]
        e = units[u]
        e[0] += sum(g["p"]); e[1] += g["flops"]; e[2] += g["edges"]; e[3] += g["toggles"]; e[4] += g["cells"]
    lines.append("")
    lines.append("By unit, largest first (mW; a unit's logic is what feeds its registers)")
    lines.append("")
    lines.append(f"{'unit':44s} {'total':>8s} {'share':>6s} {'flops':>6s} {'clocked':>8s} {'loads':>6s}")
    for u, e in sorted(units.items(), key=lambda x: -x[1][0])[:30]:
        clocked = e[2] / (e[1] * f_hz) if e[1] else 0.0
        load = e[3] / e[2] if e[2] else 0.0
        lines.append(f"{u[:44]:44s} {e[0]*1e3:8.3f} {100*e[0]/total:5.1f}% {e[1]:6d} {100*clocked:7.1f}% {100*load:5.1f}%")

    lines.append("")
    lines.append("Register groups, largest first (mW; clocked: share of cycles with a clock edge; loads: share of those edges that change the output)")
    lines.append("")
    lines.append(f"{'group':52s} {'total':>8s} {'seq':>7s} {'comb':>7s} {'flops':>6s} {'clocked':>8s} {'loads':>6s}")
    for owner, g in sorted(groups.items(), key=lambda x: -sum(x[1]["p"]))[:40]:
        t = sum(g["p"])
        clocked = g["edges"] / (g["flops"] * f_hz) if g["flops"] else 0.0
        load = g["toggles"] / g["edges"] if g["edges"] else 0.0
        lines.append(f"{owner[:52]:52s} {t*1e3:8.3f} {g['kind']['sequential']*1e3:7.3f} {g['kind']['combinational']*1e3:7.3f} {g['flops']:6d} {100*clocked:7.1f}% {100*load:5.1f}%")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
