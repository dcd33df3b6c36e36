#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist.

Usage: scan_shift.py WORK_DIR TOP NETLIST [NETLIST ...]
"""
import os
import pathlib
import re
import subprocess
import sys
import time

project = pathlib.Path(__file__).resolve().parents[2]
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
kit_models = flow_home / "platforms/asap7/verilog/stdcell"
memory_models = [project / "models/fakeregfile_64x64.sv", project / "models/fakeram_256x64.sv"]
bench = project / "tb/scan_shift_tb.sv"
extra_cycles = 256
time_limit = 1800
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# NETLIST PARSING
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin: [bits, msb first]})
        self.aliases = []


def tokens_of(text):
    return [t for t in token_pattern.findall(text) if not t.startswith("//") and not t.startswith("/*")]


def parse_netlist(path, modules):
    tokens = tokens_of(path.read_text())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        if token != value:
            raise SystemExit(f"SCAN-SHIFT FAIL {path}: expected {value!r}, found {token!r} (token {position})")

    def reference(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise SystemExit(f"SCAN-SHIFT FAIL {path}: bad concatenation near {token!r}")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:].zfill(int(width))
            return [f"1'b{digit}" for digit in digits]
        if token.startswith("\\"):
            return [token]
        if tokens[position] == "[":
            take()
            msb = int(take())
            lsb = msb
            if tokens[position] == ":":
                take()
                lsb = int(take())
            expect("]")
        elif token in module.ranges:
            msb, lsb = module.ranges[token]
        else:
            return [token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                while True:
                    name = take()
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = reference(module)
                expect("=")
                right = reference(module)
                expect(";")
                module.aliases += zip(left, right)
            else:
                name = take()
                expect("(")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise SystemExit(f"SCAN-SHIFT FAIL {path}: ordered connections in {name} are not read")
                    pin = take()
                    expect("(")
                    pins[pin] = reference(module) if tokens[position] != ")" else []
                    expect(")")
                expect(";")
                module.instances[name] = (keyword, pins)


# CELL MODELS
def cell_library(masters, out):
    kit = {}
    for path in sorted(kit_models.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" in path.name:
            continue
        for match in re.finditer(r"`celldefine\s*module (\w+)_ASAP7_75t_R\b.*?endmodule\s*`endcelldefine", path.read_text(), re.S):
            kit[match.group(1)] = match.group(0)

    outputs = {}
    text = ["`timescale 1ns/1ps"]
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if not match:
            raise SystemExit(f"SCAN-SHIFT FAIL no model for {master}")
        base, vt = match.groups()

        # The kit's flop and clock gate models need their timing checks to
        # drive the data inputs, so these two are written here. The flop output
        # moves 10 ps after the edge to avoid a race with the zero-delay clock tree.
        if base.startswith("SDFH"):
            body = (f"module {master} (QN, D, SE, SI, CLK);\n"
                    "  output reg QN;\n  input D, SE, SI, CLK;\n"
                    "  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);\nendmodule")
            outputs[master] = {"QN"}
        elif base.startswith("ICG"):
            body = (f"module {master} (GCLK, ENA, SE, CLK);\n"
                    "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                    "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                    "  assign GCLK = CLK & enable;\nendmodule")
            outputs[master] = {"GCLK"}
        elif base in kit:
            body = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", kit[base])
            body = body.replace("`timescale 1ns/10ps", "")
            declared = re.search(r"^\s*output ([^;]+);", body, re.M)
            outputs[master] = {name.strip() for name in declared.group(1).split(",")}
        else:
            raise SystemExit(f"SCAN-SHIFT FAIL no model for {master} in {kit_models}")
        text.append(body)
    out.write_text("\n\n".join(text) + "\n")
    return outputs


# CONNECTIVITY
class View:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            if master in modules:
                directions = {pin: modules[master].ports[pin][0] for pin in modules[master].ports}
                driving = {pin for pin, direction in directions.items() if direction == "output"}
            else:
                driving = outputs.get(master, set())
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    net = self.net(bit)
                    entry = (name, pin, len(bits) - 1 - offset)
                    if pin in driving:
                        self.drivers[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.output_ports = {}
        self.input_ports = {}
        for port, (direction, msb, lsb) in module.ports.items():
            bits = [port] if msb is None else [f"{port}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                target = self.output_ports if direction == "output" else self.input_ports
                target[self.net(bit)] = bit

    def net(self, bit):
        while bit in self.parent and self.parent[bit] != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, index):
        bits = self.module.instances[instance][1][pin]
        return self.net(bits[len(bits) - 1 - index])


# CHAIN TRACING
# A context is the list of instance names from the top down to a module.
def trace_chains(top, modules, outputs):
    views = {}

    def view(path):
        module = modules[top]
        for name in path:
            module = modules[module.instances[name][0]]
        if module.name not in views:
            views[module.name] = View(module, modules, outputs)
        return views[module.name]

    def reach(path, net, parity):
        here = view(path)
        found = []
        for instance, pin, index in here.loads.get(net, []):
            master = here.module.instances[instance][0]
            if master in modules:
                inner = path + [instance]
                inner_bit = pin if modules[master].ports[pin][1] is None else f"{pin}[{index}]"
                found += reach(inner, view(inner).net(inner_bit), parity)
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", path, instance, parity))
            elif re.match(r"(BUF|HB\d)", master) and pin == "A":
                found += reach(path, here.pin_net(instance, "Y", 0), parity)
            elif master.startswith("INV") and pin == "A":
                found += reach(path, here.pin_net(instance, "Y", 0), parity ^ 1)
        if net in here.output_ports:
            port = here.output_ports[net]
            if not path:
                if port.startswith("scan_out["):
                    found.append(("port", path, port, parity))
            else:
                above = view(path[:-1])
                name, _, index = port.partition("[")
                index = int(index[:-1]) if index else 0
                found += reach(path[:-1], above.pin_net(path[-1], name, index), parity)
        return found

    def clock_root(path, net):
        for _ in range(10000):
            here = view(path)
            if net in here.input_ports:
                port = here.input_ports[net]
                if not path:
                    return port
                name, _, index = port.partition("[")
                index = int(index[:-1]) if index else 0
                net = view(path[:-1]).pin_net(path[-1], name, index)
                path = path[:-1]
                continue
            if net not in here.drivers:
                return "undriven"
            instance, pin, index = here.drivers[net]
            master, pins = here.module.instances[instance]
            if master in modules:
                path = path + [instance]
                inner = view(path)
                bit = pin if modules[master].ports[pin][1] is None else f"{pin}[{index}]"
                net = inner.net(bit)
                continue
            source = "CLK" if "CLK" in pins else "A"
            if source not in pins or not re.match(r"(BUF|HB\d|INV|ICG)", master):
                return f"{instance} ({master})"
            net = here.net(pins[source][0])
        return "loop"

    root = view([])
    if "scan_in" not in modules[top].ports:
        raise SystemExit(f"SCAN-SHIFT FAIL {top} has no scan_in port")
    _, msb, lsb = modules[top].ports["scan_in"]
    chains = []
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        name = f"scan_in[{index}]"
        net = root.net(name)
        path, parity, length, clocks, visited = [], 0, 0, set(), set()
        end = None
        while end is None:
            found = reach(path, net, parity)
            if len(found) != 1:
                where = "the port" if length == 0 else f"stage {length}"
                names = "".join(f" {'/'.join(entry[1] + [entry[2]])}" for entry in found)
                fail(f"{name}: {len(found)} scan successors after {where}{names}")
                break
            kind, path, item, parity = found[0]
            if kind == "port":
                end = item
                break
            key = (tuple(path), item)
            if key in visited:
                fail(f"{name}: loop at {'/'.join(path + [item])}")
                break
            visited.add(key)
            length += 1
            parity ^= 1
            here = view(path)
            clocks.add(clock_root(path, here.pin_net(item, "CLK", 0)))
            net = here.pin_net(item, "QN", 0)
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            fail(f"{name}: chain ends at {end}")
            continue
        if len(clocks) != 1:
            fail(f"{name}: flops clocked from {sorted(clocks)}")
            continue
        chains.append({"index": index, "length": length, "invert": parity, "clock": clocks.pop()})

    # Every scan flop must sit on exactly one chain.
    def count_flops(module):
        total = 0
        for master, _ in module.instances.values():
            if master in modules:
                total += count_flops(modules[master])
            elif master.startswith("SDFH"):
                total += 1
        return total

    flops = count_flops(modules[top])
    traced = sum(chain["length"] for chain in chains)
    if not failures and traced != flops:
        fail(f"{flops - traced} of {flops} scan flops are on no chain")
    return chains, flops


# MAIN
def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    work = pathlib.Path(sys.argv[1])
    top = sys.argv[2]
    netlists = [pathlib.Path(name) for name in sys.argv[3:]]
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    modules = {}
    for path in netlists:
        if not path.is_file():
            raise SystemExit(f"SCAN-SHIFT FAIL missing netlist {path}")
        parse_netlist(path, modules)
    if top not in modules:
        raise SystemExit(f"SCAN-SHIFT FAIL {top} is not in {' '.join(map(str, netlists))}")

    macros = {path.stem for path in memory_models}
    masters = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            if master not in modules and master not in macros:
                masters.add(master)
    for module in modules.values():
        for master, _ in module.instances.values():
            if master not in modules and "_ASAP7_" not in master and master not in macros:
                raise SystemExit(f"SCAN-SHIFT FAIL no model for {master}")
    outputs = cell_library(masters, work / "cells.v")

    chains, flops = trace_chains(top, modules, outputs)
    print(f"traced {len(chains)} chains, {flops} scan flops ({time.time() - started:.0f} s)")
    if failures:
        print(f"SCAN-SHIFT FAIL {len(failures)} tracing faults")
        return 1

    for chain in chains:
        if chain["clock"] not in ("clk", "pclk"):
            print(f"SCAN-SHIFT FAIL scan_in[{chain['index']}] is clocked from {chain['clock']}")
            return 1
    table = work / "chains.txt"
    table.write_text("".join(f"{c['index']} {c['length']} {c['invert']} {('clk', 'pclk').index(c['clock'])}\n"
                             for c in chains))

    # SIMULATION
    width = max(chain["index"] for chain in chains) + 1
    cycles = max(chain["length"] for chain in chains) + extra_cycles
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       f"-DDUT={top}", f"-DCHAINS={width}", f"-DCYCLES={cycles}"]
    if top == "sfp_top":
        compile_command.append("-DTOP_PORTS")
    compile_command += [str(bench), str(work / "cells.v")] + [str(path) for path in memory_models]
    compile_command += [str(path) for path in netlists]
    # Any compiler message fails the run, because a width or port mismatch
    # in a netlist is only a warning to Icarus.
    try:
        with open(work / "compile.log", "w") as log:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN-SHIFT FAIL compile: {error}")
        return 1
    messages = (work / "compile.log").read_text()
    if result.returncode or messages.strip():
        print(messages[-3000:])
        print(f"SCAN-SHIFT FAIL compile exit {result.returncode}, see {work / 'compile.log'}")
        return 1
    print(f"compiled ({time.time() - started:.0f} s)")

    try:
        with open(work / "simulation.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+chains={table}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN-SHIFT FAIL simulation: {error}")
        return 1
    lines = (work / "simulation.log").read_text().splitlines()
    print(f"simulated {cycles} cycles ({time.time() - started:.0f} s)")

    # RESULTS
    results = {}
    finished = False
    for line in lines:
        match = re.fullmatch(r"SHIFT chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line == "SHIFT DONE":
            finished = True
        elif not re.match(r"\S+: \$finish called at \d+", line):
            fail(f"unparsed line: {line}")
    if result.returncode or not finished:
        fail(f"simulation ended without its summary (exit {result.returncode}), see {work / 'simulation.log'}")

    print(f"{'chain':<26} {'clock':<5} {'length':>6} {'inverts':>7} {'checked':>7} {'wrong':>6} {'unknown':>7}  result")
    for chain in chains:
        index = chain["index"]
        label = f"scan_in[{index}] > scan_out[{index}]"
        if index not in results:
            fail(f"{label}: no result from the testbench")
            continue
        length, checked, wrong, unknown, first = results[index]
        verdict = "PASS"
        if length != chain["length"] or checked < extra_cycles or wrong or unknown:
            verdict = "FAIL" if first < 0 else f"FAIL from cycle {first}"
            failures.append(label)
        print(f"{label:<26} {chain['clock']:<5} {chain['length']:>6} {'yes' if chain['invert'] else 'no':>7} "
              f"{checked:>7} {wrong:>6} {unknown:>7}  {verdict}")

    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"SCAN-SHIFT FAIL {len(failures)} of {len(chains)} chains or checks")
        return 1
    print(f"SCAN-SHIFT PASS chains {len(chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
