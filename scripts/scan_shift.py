#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py -- shift simulation of a placed level's scan chains
# ==============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

KIT_GROUPS = ("INVBUF_{vt}_TT_nldm_220122.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
              "AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
              "SEQ_{vt}_TT_nldm_220123.lib")
KIT_FLAVOURS = ("LVT", "RVT", "SLVT")

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(")

# Past the marker, every chain shifts this pattern.
PATTERN = "1100"
MARGIN = 64


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def identifier(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    return [identifier(expression)]


def connections(text):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return pins
        depth = 1
        end = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pins[identifier(match.group(1))] = (text[match.end():end - 1], match.end(), end - 1)
        position = end


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", self.text, re.S)
        if not header:
            raise CheckError(f"{path}: no module")
        self.name = header.group(1)
        self.ports = {}
        self.insts = {}
        self.assigns = {}
        body_start = header.end()
        body_end = self.text.index("endmodule", body_start)
        for match in re.finditer(r"[^;]*;", self.text[body_start:body_end], re.S):
            raw = match.group(0)[:-1]
            statement = raw.strip()
            self.statement(statement, body_start + match.start() + len(raw) - len(raw.lstrip()))

    def statement(self, text, offset):
        if not text:
            return
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)$", text, re.S)
        if declaration:
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            for name in declaration.group(5).split(","):
                self.ports[identifier(name)] = (declaration.group(1), width)
            return
        if re.match(r"(wire|reg)\b", text):
            return
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", text, re.S)
        if assign:
            for left, right in zip(split_bits(assign.group(1)), split_bits(assign.group(2))):
                self.assigns[left] = right
            return
        inst = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", text)
        if not inst:
            raise CheckError(f"{self.path}: unparsed statement: {text[:80]}")
        pins = connections(text[inst.end() - 1:])
        base = offset + inst.end() - 1
        self.insts[identifier(inst.group(2))] = {
            "master": inst.group(1),
            "pins": {pin: (split_bits(net), base + begin, base + end) for pin, (net, begin, end) in pins.items()},
        }

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits.extend([f"{name}[{bit}]" for bit in range(width)] if width else [name])
        return bits


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# A chain is followed from its scan input through SI pins and repeaters. Blocks
# (the tile inside the top) are crossed by the chains already found in them.
class Tracer:
    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.loads = {}
        for name, inst in netlist.insts.items():
            for pin, (nets, _, _) in inst["pins"].items():
                for bit, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    self.loads.setdefault(net, []).append((name, key))
        self.aliases = {}
        for left, right in netlist.assigns.items():
            self.aliases.setdefault(right, []).append(left)

    def block_path(self, master, pin):
        for chain in self.blocks.get(master, []):
            if chain["input"] == pin:
                return chain
        return None

    def next_links(self, net, sink):
        """Chain steps leaving net: (kind, inst, pin, next net, flops, inversions, members)."""
        links = []
        for name, pin in self.loads.get(net, []):
            inst = self.netlist.insts[name]
            master = inst["master"]
            if SCAN_CELL.match(master) and pin == "SI":
                links.append(("flop", name, pin, inst["pins"]["QN"][0][0], 1, 1, [name]))
            elif REPEATER.match(master) and pin == "A":
                links.append(("repeater", name, pin, inst["pins"]["Y"][0][0], 0,
                              1 if INVERTER.match(master) else 0, []))
            elif master in self.blocks:
                chain = self.block_path(master, pin)
                if chain:
                    output = chain["output"]
                    match = re.match(r"(.+)\[(\d+)\]$", output)
                    nets = inst["pins"][match.group(1)][0] if match else inst["pins"][output][0]
                    out_net = nets[len(nets) - 1 - int(match.group(2))] if match else nets[0]
                    links.append(("block", name, pin, out_net, chain["flops"], chain["inversions"],
                                  [f"{name}/{member}" for member in chain["members"]]))
        return links

    def trace(self, source, sink):
        net = source
        flops, inversions, members = 0, 0, []
        seen = set()
        while True:
            if net == sink or sink in self.aliases.get(net, []):
                return {"input": source, "output": sink, "flops": flops, "inversions": inversions,
                        "members": members}
            if net in seen:
                raise CheckError(f"chain {source}: loops at net {net}")
            seen.add(net)
            links = [link for link in self.next_links(net, sink)
                     if link[0] != "repeater" or self.reaches(link[3], sink)]
            if len(links) != 1:
                names = ", ".join(f"{link[1]}/{link[2]}" for link in links) or "nothing"
                raise CheckError(f"chain {source}: net {net} after {flops} flops leads to {names}")
            _, _, _, net, step_flops, step_inversions, step_members = links[0]
            flops += step_flops
            inversions += step_inversions
            members.extend(step_members)

    # A repeater belongs to the chain only where its output leads on to an SI
    # pin, a block's scan input or the scan output; others serve logic.
    def reaches(self, net, sink):
        pending, seen = [net], {net}
        while pending:
            net = pending.pop()
            if net == sink or sink in self.aliases.get(net, []):
                return True
            for kind, _, _, next_net, _, _, _ in self.next_links(net, sink):
                if kind != "repeater":
                    return True
                if next_net not in seen:
                    seen.add(next_net)
                    pending.append(next_net)
        return False


def trace_chains(netlist, blocks):
    tracer = Tracer(netlist, blocks)
    chains = [tracer.trace(source, sink) for source, sink in chain_ports(netlist)]
    on_chains = sum(chain["flops"] for chain in chains)
    total = count_scan_flops(netlist, blocks)
    if on_chains != total:
        raise CheckError(f"{netlist.name}: {on_chains} of {total} scan flops are on the chains")
    print(f"scan-shift: {netlist.name}: {len(chains)} chains hold all {total} scan flops")
    return chains


def count_scan_flops(netlist, blocks):
    total = 0
    for inst in netlist.insts.values():
        if SCAN_CELL.match(inst["master"]):
            total += 1
        elif inst["master"] in blocks:
            total += sum(chain["flops"] for chain in blocks[inst["master"]])
    return total


# ------------------------------------------------------------------------------
# Deliberate break
# ------------------------------------------------------------------------------
# cut: the SI of a flop in the middle of the first chain is tied low.
# swap: the SI nets of flops at one third of the first chain and two thirds of
# the second are exchanged, so both chains change length.
def break_netlist(netlist, chains, mode, path):
    local = [[member for member in chain["members"] if "/" not in member] for chain in chains]
    edits = []
    if mode == "cut":
        victim = local[0][len(local[0]) // 2]
        _, begin, end = netlist.insts[victim]["pins"]["SI"]
        edits.append((begin, end, "1'b0"))
        note = f"SI of {victim} tied low"
    else:
        if len(local) < 2:
            raise CheckError("swap needs two chains")
        first = local[0][len(local[0]) // 3]
        second = local[1][2 * len(local[1]) // 3]
        first_net, first_begin, first_end = netlist.insts[first]["pins"]["SI"]
        second_net, second_begin, second_end = netlist.insts[second]["pins"]["SI"]
        edits.append((first_begin, first_end, second_net[0] + " "))
        edits.append((second_begin, second_end, first_net[0] + " "))
        note = f"SI of {first} and {second} exchanged"
    text = netlist.text
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return note


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def kit_liberty(platform_dir):
    files = []
    for flavour in KIT_FLAVOURS:
        for group in KIT_GROUPS:
            path = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=flavour))
            if not os.path.exists(path):
                raise CheckError(f"missing Liberty file {path}")
            files.append(path)
    return files


def cell_models(platform_dir, work, masters):
    """The kit's cells from Liberty, and models of what Liberty leaves out."""
    models = os.path.join(work, "kit_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};"
                      for path in kit_liberty(platform_dir))
    try:
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cell models from Liberty failed: {error}")
    if result.returncode != 0 or not os.path.exists(models):
        raise CheckError(f"cell models from Liberty failed: {result.stderr.strip()[-400:]}")
    with open(models) as handle:
        known = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))

    extra = []
    for master, connected in sorted(masters.items()):
        if master in known:
            continue
        if CLOCK_GATE.match(master):
            # Liberty describes the clock gate as a state table, which the
            # model reader skips: latch ENA or SE while CLK is low.
            extra.append(f"""module {master} (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK) enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
""")
        elif not connected:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model of {master}")
    own = os.path.join(work, "own_cells.v")
    with open(own, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py\n\n" + "\n".join(extra))
    return [models, own]


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
# Seven ones occur only at the start of a stream and seven zeros nowhere, so
# no stream, true or inverted, matches another or itself at another delay.
def marker(chain):
    return "1111111" + "0" + format(chain, "04b") + "0"


def stimulus(chain, cycles):
    bits = marker(chain)
    while len(bits) < cycles:
        bits += PATTERN
    return bits[:cycles]


def write_testbench(path, stimulus_path, top, netlist, clocks, enable, scan_in, scan_out, streams, cycles):
    lines = ["// Written by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    bindings = []
    for name, (kind, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"    {'reg ' if kind == 'input' else 'wire'} {vector}{name};")
        bindings.append(f".{name}({name})")
    lines += ["", f"    {top} dut ({', '.join(bindings)});", "",
              f"    reg [{len(scan_in) - 1}:0] stimulus [0:{cycles - 1}];", "    integer cycle;", "",
              "    initial begin",
              f"        $readmemb(\"{stimulus_path}\", stimulus);"]
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(len(scan_in)))) + "\n")
    for name, (kind, width) in netlist.ports.items():
        if kind == "input" and name not in clocks and name != enable:
            lines.append(f"        {name} = 0;")
    lines += [f"        {clock} = 0;" for clock in clocks]
    lines.append(f"        {enable} = 1;")
    inputs = ", ".join(reversed(scan_in))
    outputs = ", ".join(reversed(scan_out))
    lines += [
        "        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "            #1;",
        f"            {{{inputs}}} = stimulus[cycle];",
        "            #3;",
        f"            $display(\"shift %0d %b\", cycle, {{{outputs}}});",
        "            #1;",
    ]
    lines += [f"            {clock} = 1;" for clock in clocks]
    lines.append("            #5;")
    lines += [f"            {clock} = 0;" for clock in clocks]
    lines += ["        end", "        $display(\"shift done\");", "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
def expected(stream, cycle, length, inverted):
    bit = stream[cycle - length]
    return str(int(bit) ^ inverted)


def measured_length(outputs, stream, inverted, cycles):
    for delay in range(cycles - len(marker(0))):
        if all(outputs[cycle] == expected(stream, cycle, delay, inverted) for cycle in range(delay, cycles)):
            return delay
    return None


def judge(log_text, chains, streams, cycles):
    samples = {}
    for line in log_text.splitlines():
        match = re.match(r"\s*shift (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if "shift done" not in log_text or len(samples) != cycles:
        raise CheckError(f"simulation gave {len(samples)} of {cycles} cycles")
    failures = 0
    for index, chain in enumerate(chains):
        outputs = [samples[cycle][index] for cycle in range(cycles)]
        inverted = chain["inversions"] % 2
        length = chain["flops"]
        wrong = [cycle for cycle in range(length, cycles)
                 if outputs[cycle] != expected(streams[index], cycle, length, inverted)]
        seen = measured_length(outputs, streams[index], inverted, cycles)
        verdict = "PASS" if not wrong and seen == length else "FAIL"
        failures += verdict == "FAIL"
        polarity = "inverted" if inverted else "true"
        seen_text = "no shift seen" if seen is None else f"{seen} seen"
        if seen is None:
            for other, polarity_seen in [(other, bit) for other in range(len(streams)) for bit in (0, 1)]:
                delay = measured_length(outputs, streams[other], polarity_seen, cycles)
                if delay is not None:
                    owner = "its own" if other == index else f"chain {other}'s"
                    flipped = " with the opposite polarity" if polarity_seen != inverted else ""
                    seen_text = f"{owner} pattern seen after {delay}{flipped}"
                    break
        print(f"scan-shift: {verdict} chain {index} {chain['input']} -> {chain['output']}: "
              f"{length} flops and {chain['inversions']} inversions in the netlist ({polarity}), "
              f"{seen_text}, {len(wrong)} wrong cycles")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed netlist.")
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="placed netlist of a block inside the level (repeatable)")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro (repeatable)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} and {top} are filled in")
    parser.add_argument("--clock", action="append", required=True, help="clock port (repeatable)")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--break", dest="break_mode", choices=("cut", "swap"),
                        help="simulate a copy with one chain link broken; the check must fail")
    return parser.parse_args()


def chain_ports(netlist):
    scan_in = [bit for bit in netlist.port_bits("input") if bit.startswith("scan_in")]
    scan_out = [bit for bit in netlist.port_bits("output") if bit.startswith("scan_out")]
    if not scan_in or len(scan_in) != len(scan_out):
        raise CheckError(f"{netlist.name}: scan ports {scan_in} and {scan_out} do not pair")
    return sorted(zip(scan_in, scan_out), key=lambda pair: int(re.search(r"\d+", pair[0]).group(0)))


def main():
    arguments = parse_arguments()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    begin = time.time()

    # Chains of the blocks, then of the level
    blocks = {}
    block_netlists = []
    for path in arguments.block:
        block = Netlist(path)
        blocks[block.name] = trace_chains(block, {})
        block_netlists.append(block)
        for index, chain in enumerate(blocks[block.name]):
            print(f"scan-shift: {block.name} chain {index}: {chain['flops']} flops")
    netlist = Netlist(arguments.netlist)
    ports = chain_ports(netlist)
    chains = trace_chains(netlist, blocks)

    # Netlist to simulate
    simulated = arguments.netlist
    if arguments.break_mode:
        simulated = os.path.join(arguments.work, f"{netlist.name}_broken.v")
        note = break_netlist(netlist, chains, arguments.break_mode, simulated)
        print(f"scan-shift: simulating a broken copy, {note}")

    masters = {}
    for level in [netlist] + block_netlists:
        for inst in level.insts.values():
            connected = any(nets != [""] for nets, _, _ in inst["pins"].values())
            masters[inst["master"]] = masters.get(inst["master"], False) or connected
    for level in block_netlists:
        masters.pop(level.name, None)
    for path in arguments.model:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                masters.pop(name, None)
    files = cell_models(os.environ.get("PLATFORM_DIR", ""), arguments.work, masters)

    cycles = max(chain["flops"] for chain in chains) + MARGIN
    streams = [stimulus(index, cycles) for index in range(len(chains))]
    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_testbench(testbench, os.path.join(arguments.work, "stimulus.mem"), netlist.name, netlist, arguments.clock, arguments.enable,
                    [source for source, _ in ports], [sink for _, sink in ports], streams, cycles)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [os.path.abspath(path) for path in arguments.model + arguments.block] +
                               [os.path.abspath(simulated), testbench]) + "\n")

    # Simulation
    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(arguments.simulator)]
    log_path = os.path.join(arguments.work, "simulation.log")
    start = time.time()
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
    result = subprocess.CompletedProcess(command, process.returncode, stdout, stderr)
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CheckError(f"simulation exited {result.returncode} (log {log_path}):\n{tail}")
    print(f"scan-shift: {cycles} shift cycles simulated in {time.time() - start:.0f} s")

    failures = judge(result.stdout, chains, streams, cycles)
    print(f"scan-shift: {len(chains) - failures} of {len(chains)} chains shift, {time.time() - begin:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: FAIL {error}")
        sys.exit(1)
