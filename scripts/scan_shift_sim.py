#!/usr/bin/env python3
# ==========================================================================
# scan_shift_sim.py
# Scan chain trace and shift simulation of netlists
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [os.path.join(ROOT, "rtl/model/fakeregfile_64x64.sv"),
                os.path.join(ROOT, "rtl/model/fakeram7_128x64.sv")]
TESTBENCHES = {"dsk_lane": "tb/scan/dsk_lane_scan_tb.sv", "dsk_top": "tb/scan/dsk_top_scan_tb.sv"}

# The kit's models exist for RVT only. The other flavours have the same
# function, so the simulation copy of a netlist names every cell RVT.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL|R)\b")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class ScanError(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port -> (direction, [bits])
        self.vectors = {}     # name -> [bits], MSB first
        self.instances = {}   # name -> (cell, {pin: [bits]})
        self.aliases = {}     # bit -> bit, from assign statements


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def parse_range(tokens, position):
    """Returns (msb, lsb) and the next position when a range [m:l] starts here."""
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    if tokens[position + 2] == ":":
        lsb = int(tokens[position + 3])
        return (msb, lsb), position + 5
    return (msb, msb), position + 3


def expand(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_expression(module, tokens, position):
    """Bits of a connection or assign operand, MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    selected, next_position = parse_range(tokens, position + 1)
    if selected is not None:
        return [bit_name(token, index) for index in expand(*selected)], next_position
    name = bit_name(token)
    if name in module.vectors:
        return list(module.vectors[name]), position + 1
    return [name], position + 1


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(bit_name(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            selected, position = parse_range(tokens, position + 1)
            while True:
                name = bit_name(tokens[position])
                bits = [bit_name(name, index) for index in expand(*selected)] if selected else [name]
                if selected:
                    module.vectors[name] = bits
                if token != "wire":
                    module.ports[name] = (token, bits)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            right, position = parse_expression(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
            position += 1
        elif module is not None:
            cell = bit_name(token)
            name = bit_name(tokens[position + 1])
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits = []
                    position += 4
                else:
                    bits, position = parse_expression(module, tokens, position + 3)
                    position += 1
                connections[pin] = bits
            module.instances[name] = (cell, connections)
            position += 2
        else:
            position += 1
    return modules


def output_pins(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration)
                pins.update(re.findall(r"\w+", declaration.split("input")[0]))
            outputs[name] = pins
    return outputs


def simulation_cell(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


# ---- Chain trace -----------------------------------------------------------

class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.drivers = {}
        self.flops = {}
        for name, module in modules.items():
            drivers = {}
            for port, (direction, bits) in module.ports.items():
                if direction == "input":
                    for bit in bits:
                        drivers[bit] = ("port", bit)
            for instance, (cell, connections) in module.instances.items():
                if cell in modules:
                    outputs = {port for port, (direction, _) in modules[cell].ports.items()
                               if direction == "output"}
                else:
                    outputs = cell_outputs.get(simulation_cell(cell), set())
                for pin, bits in connections.items():
                    if pin not in outputs:
                        continue
                    if len(bits) == 1:
                        drivers[bits[0]] = (instance, pin)
                        continue
                    for index, bit in enumerate(reversed(bits)):
                        drivers[bit] = (instance, f"{pin}[{index}]")
            self.drivers[name] = drivers
            self.flops[name] = {instance for instance, (cell, _) in module.instances.items()
                                if SCAN_FLOP.match(cell)}

    def resolve(self, module, bit):
        while bit in module.aliases:
            bit = module.aliases[bit]
        return bit

    def trace(self, module_name, port_bit, used):
        """Walks back from an output port bit to the input port bit that feeds it
        through scan flops, buffers, inverters and blocks. Returns the input
        port bit (None if the chain is broken), the flop count, the parity and
        the reason for a break."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        net = self.resolve(module, port_bit)
        length = 0
        parity = 0
        seen = set()
        while True:
            if net in seen:
                return None, length, parity, f"loop at {net}"
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None, length, parity, f"net {net} has no driver"
            instance, pin = driver
            if instance == "port":
                return pin, length, parity, ""
            cell, connections = module.instances[instance]
            if cell in self.modules:
                source, inner_length, inner_parity, reason = self.trace(cell, pin, used)
                length += inner_length
                parity ^= inner_parity
                if source is None:
                    return None, length, parity, f"{instance}: {reason}"
                bits = connections[source.split("[")[0]]
                index = int(source.split("[")[1][:-1]) if "[" in source else 0
                net = self.resolve(module, list(reversed(bits))[index])
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                used.setdefault(module_name, set()).add(instance)
                length += 1
                parity ^= 1
                if not connections.get("SI"):
                    return None, length, parity, f"SI of {instance} is not connected"
                net = self.resolve(module, connections["SI"][0])
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                parity ^= 1 if INVERTER.match(cell) else 0
                net = self.resolve(module, connections["A"][0])
                continue
            return None, length, parity, f"{net} is driven by {cell} {instance}/{pin}"


def trace_chains(design, top):
    module = design.modules[top]
    if "scan_out" not in module.ports:
        raise ScanError(f"{top} has no scan_out port")
    scan_out = list(reversed(module.ports["scan_out"][1]))
    chains = []
    used = {}
    for chain, bit in enumerate(scan_out):
        source, length, parity, reason = design.trace(top, bit, used)
        expected = f"scan_in[{chain}]"
        if source is not None and source != expected:
            reason = f"reaches {source}, not {expected}"
            source = None
        if source is not None and length == 0:
            reason = "no scan flop"
            source = None
        chains.append({"chain": chain, "length": length, "parity": parity,
                       "complete": source is not None, "reason": reason})
    orphans = {}
    for name in design.modules:
        missing = design.flops[name] - used.get(name, set())
        if missing:
            orphans[name] = sorted(missing)
    return chains, orphans


# ---- Simulation ------------------------------------------------------------

# Each scan flop gets a clock-to-output delay, so that a clock tree of any
# depth has reached every flop before the first QN changes. Without it a
# zero-delay simulation races between flops behind buffers or clock gates.
SHIFT_WRAPPER = """`timescale 1ns/1ps
module {cell}_shift (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    wire   state;
    {cell} flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.1 QN = state;
endmodule
"""


def write_simulation_netlist(source, target):
    with open(source) as handle:
        text = FLAVOUR.sub("_ASAP7_75t_R", handle.read())
    flops = sorted(set(re.findall(r"^\s*(SDFH\w+_ASAP7_75t_R)\s", text, re.M)))
    for cell in flops:
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\g<1>{cell}_shift\2", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    return set(flops)


def simulate(top, copies, chains, out):
    table = os.path.join(out, "chains.hex")
    with open(table, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length'] * 2 + chain['parity']:08x}\n")

    sources = []
    flops = set()
    for netlist, target in copies:
        flops |= write_simulation_netlist(netlist, target)
        sources.append(target)
    wrappers = os.path.join(out, "shift_cells.v")
    with open(wrappers, "w") as handle:
        for cell in sorted(flops):
            handle.write(SHIFT_WRAPPER.format(cell=cell))
    sources.append(wrappers)
    models = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    models.append(os.path.join(CELL_MODELS, "empty.v"))
    testbench = [os.path.join(ROOT, "tb/scan/dsk_scan_check.sv"), os.path.join(ROOT, TESTBENCHES[top])]

    binary = os.path.join(out, "scan_tb.vvp")
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", os.path.basename(TESTBENCHES[top])[:-3],
               *testbench, *sources, *MACRO_MODELS, *models]
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise ScanError(f"iverilog failed, see {compile_log}")

    sim_log = os.path.join(out, "sim.log")
    with open(sim_log, "w") as log:
        subprocess.run(["vvp", "-n", binary, f"+chains={table}"], stdout=log, stderr=subprocess.STDOUT)
    results = {}
    verdict = None
    with open(sim_log) as log:
        for line in log:
            found = re.match(r"SCAN RESULT chain (\d+) length (\d+) parity (\d+) checked (\d+) "
                             r"mismatches (\d+) unknown (\d+)", line)
            if found:
                chain, length, parity, checked, mismatches, unknown = map(int, found.groups())
                results[chain] = (checked, mismatches, unknown)
            elif line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                verdict = line.split()[1]
    if verdict is None:
        raise ScanError(f"the simulation ended without a verdict, see {sim_log}")
    return results


# ---- Main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist of the top module")
    parser.add_argument("--top", required=True, choices=sorted(TESTBENCHES))
    parser.add_argument("--block", action="append", default=[],
                        help="stitched netlist of a block that the top instantiates")
    parser.add_argument("--out", required=True, help="folder for the simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    netlists = [arguments.netlist, *arguments.block]
    modules = {}
    copies = []
    for netlist in netlists:
        parsed = parse_netlist(netlist)
        if not parsed:
            raise ScanError(f"no module in {netlist}")
        modules.update(parsed)
        copies.append((netlist, os.path.join(arguments.out, f"{next(iter(parsed))}.v")))
    if arguments.top not in modules:
        raise ScanError(f"{arguments.top} is not in {arguments.netlist}")
    models = [os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
              if name.endswith(".v")] + MACRO_MODELS
    design = Design(modules, output_pins(models))

    chains, orphans = trace_chains(design, arguments.top)
    complete = [chain for chain in chains if chain["complete"]]
    if not complete:
        for chain in chains:
            print(f"FAIL  chain {chain['chain']:2d}  {chain['reason']}")
        print(f"FAIL  no scan chain in {arguments.netlist}")
        return 1

    results = simulate(arguments.top, copies, chains, arguments.out)

    failures = 0
    for chain in chains:
        checked, mismatches, unknown = results.get(chain["chain"], (0, 0, 0))
        problems = []
        if not chain["complete"]:
            problems.append(f"broken: {chain['reason']}")
        if chain["length"] and not checked:
            problems.append("not simulated")
        if mismatches:
            problems.append(f"{mismatches} mismatches")
        if unknown:
            problems.append(f"{unknown} unknown")
        failures += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'}  chain {chain['chain']:2d}  "
              f"{chain['length']:5d} flops  parity {chain['parity']}  "
              f"{checked:5d} bits checked  {', '.join(problems) if problems else 'matches'}")
    for module, names in orphans.items():
        failures += 1
        print(f"FAIL  {len(names)} scan flops of {module} on no chain, e.g. {names[0]}")
    print(f"{'FAIL' if failures else 'PASS'}  {len(chains)} chains, "
          f"{sum(chain['length'] for chain in chains)} flops traced from scan_out, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
