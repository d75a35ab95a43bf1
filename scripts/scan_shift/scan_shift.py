#!/usr/bin/env python3
"""Scan shift simulation of the lane and top netlists; exits non-zero on any miss."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAIN_LIMIT = 1500
MATCH_WINDOW = 256
RESET_CYCLES = 4
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

failures = []
lines = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}
        self.span = None


class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(text) if not m.group().startswith("/")]
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[0] != expected:
            raise ValueError(f"expected '{expected}', found '{token[0]}' at offset {token[1]}")
        return token[0]

    def bit_range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = token.lstrip("\\")
        if self.peek() == "[":
            return range_bits(name, *self.bit_range())
        return port_bits(module, name)


def read_netlist(path):
    reader = Reader(open(path).read())
    modules = {}
    while reader.position < len(reader.tokens):
        reader.take("module")
        module = Module(reader.take())
        modules[module.name] = module
        while reader.take() != ";":
            pass
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in ("input", "output", "inout", "wire"):
                bits = reader.bit_range() if reader.peek() == "[" else None
                while True:
                    name = reader.take().lstrip("\\")
                    module.nets.add(name)
                    if bits:
                        module.ranges[name] = bits
                    if keyword != "wire":
                        module.ports.append(name)
                        module.directions[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                module.assigns.extend(zip(target, source))
            else:
                _, start, end = reader.tokens[reader.position]
                instance = Instance(keyword, reader.take().lstrip("\\"))
                instance.span = (start, end)
                module.instances[instance.name] = instance
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    start = reader.tokens[reader.position][1]
                    bits = [] if reader.peek() == ")" else reader.expression(module)
                    instance.spans[pin] = (start, reader.tokens[reader.position][1])
                    instance.pins[pin] = bits
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
        reader.take("endmodule")
    return modules, reader.text


def simulation_copy(path, modules, text, folder):
    """The netlist, or a copy whose instances no longer share a name with a net.

    The flow names some clock tree buffers after their output nets, which
    Verilator rejects, so such instances are renamed.
    """
    spans = [i.span for m in modules.values() for i in m.instances.values() if i.name in m.nets]
    if not spans:
        return path
    for start, end in sorted(spans, reverse=True):
        text = text[:end] + "_cell" + text[end:]
    copy = os.path.join(folder, f"{next(iter(modules))}_renamed.v")
    with open(copy, "w") as out:
        out.write(text)
    say(f"{path}: {len(spans)} instances named like a net renamed in {copy}")
    return copy


def range_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{k}]" for k in range(high, low + step, step)]


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    return range_bits(name, *module.ranges[name])


def bus_index(name):
    return int(name[name.rindex("[") + 1:-1])


# Cell models

def kit_libraries(vt):
    script = f"source {ROOT}/flow/common/kit.tcl\nputs [kit_libs SS {vt}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def cell_models(masters, folder):
    """Writes Yosys models of the kit's cells, a clock gate model, an SRAM stub and empty physical cells.

    masters maps each master to whether any of its instances has a connection. Returns pin directions.
    """
    vts = sorted({VT_NAMES[m.rsplit("_", 1)[1]] for m in masters if "_ASAP7_75t_" in m and m.rsplit("_", 1)[1] in VT_NAMES})
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for vt in vts for lib in kit_libraries(vt))
    models = os.path.join(folder, "cells.v")
    script += f"write_verilog -noattr {models}\n"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    directions = {}
    current = None
    for line in open(models):
        found = re.match(r"module (\S+)\(", line)
        if found:
            current = directions.setdefault(found.group(1), {})
        found = re.match(r"\s*(input|output) (\S+);", line)
        if found and current is not None:
            current[found.group(2)] = found.group(1)

    # read_liberty leaves the clock gates out, so they get a latch model here.
    # Icarus takes a rise from 0 to x as a clock edge, so an unknown enable
    # is reported rather than left to shift data as if the gate were open.
    extra = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            extra.append(
                f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable;\n"
                "  always_latch if (!CLK) enable <= ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "  always @(posedge CLK) if ($isunknown(enable)) $display(\"UNKNOWN ENABLE %m\");\n"
                "endmodule\n")
            directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    extra.append(
        "module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in,\n"
        "                       input [127:0] wd_in, output [127:0] rd_out);\n"
        "  assign rd_out = '0;\n"
        "endmodule\n")
    directions["fakeram_256x128"] = {"clk": "input", "ce_in": "input", "we_in": "input",
                                     "addr_in": "input", "wd_in": "input", "rd_out": "output"}
    for master, connected in sorted(masters.items()):
        if master not in directions and not connected:
            extra.append(f"module {master}();\nendmodule\n")
    with open(os.path.join(folder, "extra_cells.v"), "w") as out:
        out.writelines(extra)
    return directions


# Chain tracing

def drivers_of(module, directions, blocks):
    drivers = {}
    for name in module.ports:
        if module.directions[name] == "input":
            for bit in port_bits(module, name):
                drivers[bit] = ("port", bit)
    for target, source in module.assigns:
        drivers[target] = ("assign", source)
    for instance in module.instances.values():
        if instance.master in blocks:
            block = blocks[instance.master][0]
            for pin, bits in instance.pins.items():
                if block.directions.get(pin) == "output":
                    for bit, inner in zip(bits, port_bits(block, pin)):
                        drivers[bit] = ("instance", instance, inner)
            continue
        pins = directions.get(instance.master, {})
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("instance", instance, pin)
    return drivers


def trace_chain(drivers, scan_out, blocks):
    """Walks from a scan output back to its scan input; returns (error, start, flops, parity, route)."""
    flops = []
    route = []
    parity = 0
    net = scan_out
    while True:
        if net.startswith("1'b"):
            return f"ends on the constant {net}", net, flops, parity, route
        driver = drivers.get(net)
        if driver is None:
            return f"net {net} has no driver", net, flops, parity, route
        if driver[0] == "port":
            return None, net, flops, parity, route
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        if instance.master in blocks:
            block, chains = blocks[instance.master]
            if pin not in chains:
                return f"reaches {instance.name} pin {pin}", net, flops, parity, route
            if any(entry[:2] == (instance.name, pin) for entry in route):
                return f"loops back to {instance.name} pin {pin}", net, flops, parity, route
            start, count, inner_parity = chains[pin]
            route.append((instance.name, pin, count))
            flops.extend([None] * count)
            parity ^= inner_parity
            net = dict(zip(port_bits(block, "scan_in"), instance.pins["scan_in"]))[start]
        elif SCAN_FLOP.match(instance.master):
            if instance.name in flops:
                return f"loops back to {instance.name}", net, flops, parity, route
            flops.append(instance.name)
            parity ^= pin == "QN"
            net = instance.pins["SI"][0]
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            parity ^= bool(INVERTER.match(instance.master))
            net = instance.pins["A"][0]
        else:
            return f"reaches {instance.master} {instance.name} pin {pin}", net, flops, parity, route


def trace_level(module, directions, blocks):
    drivers = drivers_of(module, directions, blocks)
    chains = {}
    reached = []
    for bit in port_bits(module, "scan_out"):
        index = bus_index(bit)
        error, start, flops, parity, route = trace_chain(drivers, bit, blocks)
        reached += [name for name in flops if name is not None]
        if error:
            fail(f"{module.name} chain {index}: {error} after {len(flops)} flops")
        elif start != f"scan_in[{index}]":
            fail(f"{module.name} chain {index}: starts at {start}")
        else:
            chains[index] = (start, flops, parity, route)

    # Every flop on exactly one chain
    seen = set(reached)
    if len(seen) != len(reached):
        fail(f"{module.name}: {len(reached) - len(seen)} flops on more than one chain")
    flops = [i.name for i in module.instances.values() if SEQUENTIAL.match(i.master)]
    outside = [name for name in flops if name not in seen]
    if outside:
        fail(f"{module.name}: {len(outside)} of {len(flops)} flops on no chain, such as {outside[0]}")
    passes = {}
    for chain in chains.values():
        for name, pin, _ in chain[3]:
            passes[(name, pin)] = passes.get((name, pin), 0) + 1
    for instance in module.instances.values():
        if instance.master in blocks:
            for bit in port_bits(blocks[instance.master][0], "scan_out"):
                if passes.get((instance.name, bit), 0) != 1:
                    fail(f"{module.name}: {instance.name} {bit} is on {passes.get((instance.name, bit), 0)} chains")
    return chains


# Simulation

def write_bench(module, folder, chains, cycles):
    connections = []
    for name in module.ports:
        width = len(port_bits(module, name))
        if module.directions[name] == "output":
            connections.append(f".{name}(scan_out)" if name == "scan_out" else f".{name}()")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name.endswith("clk"):
            connections.append(f".{name}(clock)")
        elif name.endswith("rst_n"):
            connections.append(f".{name}(reset_n)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'b0)")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [{cycles}];
  integer log;

  {module.name} dut (
    {(','+chr(10)+'    ').join(connections)});

  always #5 clock = ~clock;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    log = $fopen("scan_out.log", "w");
    for (int t = 0; t < {cycles}; t++) begin
      @(negedge clock);
      if (t == {RESET_CYCLES}) reset_n = 1'b1;
      scan_in = stimulus[t];
      #1 $fdisplay(log, "%b", scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as out:
        out.write(bench)


def simulate(module, netlists, folder, chains, cycles, simulator, threads):
    rng = random.Random(f"{module.name} scan shift")
    stimulus = [[rng.randrange(2) for _ in range(chains)] for _ in range(cycles)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as out:
        for row in stimulus:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_bench(module, folder, chains, cycles)
    sources = [os.path.abspath(p) for p in [*netlists, os.path.join(folder, "cells.v"),
                                            os.path.join(folder, "extra_cells.v"),
                                            os.path.join(folder, "scan_shift_tb.sv")]]
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    if os.path.exists(os.path.join(folder, "scan_out.log")):
        os.remove(os.path.join(folder, "scan_out.log"))

    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
                 "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--top-module", "scan_shift_tb", "--Mdir", "obj", *sources]
        run = ["obj/Vscan_shift_tb", "+verilator+rand+reset+2", "+verilator+seed+7"]

        # Verilate the lane once as a block of its own at the top, which is many
        # times faster than flattening six copies of it.
        if module.name != "enc_lane":
            with open(os.path.join(folder, "scan_shift.vlt"), "w") as out:
                out.write('`verilator_config\nhier_block -module "enc_lane"\n')
            build += ["--hierarchical", "scan_shift.vlt"]
    else:
        build = ["iverilog", "-g2012", "-o", "obj/scan_shift.vvp", "-s", "scan_shift_tb", *sources]
        run = ["vvp", "-n", "obj/scan_shift.vvp"]
        os.makedirs(os.path.join(folder, "obj"))

    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(build, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{module.name}: {simulator} build failed, see {folder}/build.log")
            return None
    built = time.time()
    with open(os.path.join(folder, "run.log"), "w") as log:
        if subprocess.run(run, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{module.name}: simulation failed, see {folder}/run.log")
            return None
    say(f"{module.name}: {simulator}, build {built - started:.1f} s, {cycles} shift cycles {time.time() - built:.1f} s")
    gates = sorted({line.split()[2] for line in open(os.path.join(folder, "run.log")) if line.startswith("UNKNOWN ENABLE")})
    if gates:
        fail(f"{module.name}: {len(gates)} clock gates with an unknown enable in shift, such as {gates[0]}")

    rows = [line.strip() for line in open(os.path.join(folder, "scan_out.log")) if line.strip()]
    if len(rows) != cycles:
        fail(f"{module.name}: {len(rows)} of {cycles} shift cycles logged")
        return None
    observed = ["".join(row[chains - 1 - c] for row in rows).lower() for c in range(chains)]
    inputs = ["".join(str(row[c]) for row in stimulus) for c in range(chains)]
    return inputs, observed


def measure(inputs, outputs, flushed):
    """The shift length and inversion at which the output repeats the input, or an error."""
    inverted = inputs.translate(str.maketrans("01", "10"))
    for length in range(len(outputs) - MATCH_WINDOW + 1):
        seen = outputs[length:]
        if seen == inputs[:len(seen)]:
            return length, 0
        if seen == inverted[:len(seen)]:
            return length, 1
    text = f"no shift length up to {len(outputs) - MATCH_WINDOW} repeats the input"
    unknown = [k for k, bit in enumerate(outputs) if bit not in "01"]
    if unknown and unknown[-1] >= flushed:
        text += f", unknown values up to shift cycle {unknown[-1]}"
    return text


def check_level(module, netlists, folder, traced, simulator, threads):
    chains = len(port_bits(module, "scan_out"))

    # Shift long enough for the longest traced chain, or for one at the limit
    # where a chain could not be traced, and then a full match window.
    longest = max(len(c[1]) for c in traced.values()) if len(traced) == chains else CHAIN_LIMIT
    cycles = longest + 2 * MATCH_WINDOW
    simulated = simulate(module, netlists, folder, chains, cycles, simulator, threads)
    if simulated is None:
        return {}
    inputs, observed = simulated
    measured = {}
    for index in range(chains):
        result = measure(inputs[index], observed[index], len(traced[index][1]) if index in traced else 0)
        if isinstance(result, str):
            fail(f"{module.name} chain {index}: {result}")
            continue
        length, parity = result
        measured[index] = result
        route = ""
        if index in traced:
            start, flops, traced_parity, blocks = traced[index]
            if blocks:
                route = ", through " + " and ".join(f"{name} chain {bus_index(pin)}" for name, pin, _ in blocks)
                route += f" and {sum(1 for name in flops if name is not None)} flops of its own"
            if length != len(flops):
                fail(f"{module.name} chain {index}: shifts {length} flops, netlist has {len(flops)} on it")
            if parity != traced_parity:
                fail(f"{module.name} chain {index}: inversion {parity}, netlist gives {traced_parity}")
        if length > CHAIN_LIMIT:
            fail(f"{module.name} chain {index}: {length} flops, over the limit of {CHAIN_LIMIT}")
        say(f"{module.name} chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}{route}")
    return measured


# Bad copy for the failure demonstration

def damage(path, output):
    """Copies a lane netlist with one chain link cut and one clock gate's test enable tied low."""
    modules, text = read_netlist(path)
    module = next(iter(modules.values()))
    flops = [i for i in module.instances.values() if SCAN_FLOP.match(i.master)]
    gated = {}
    for instance in flops:
        gated.setdefault(instance.pins["CLK"][0], []).append(instance)
    gates = [i for i in module.instances.values() if CLOCK_GATE.match(i.master)]
    gate = max(gates, key=lambda g: len(gated.get(g.pins["GCLK"][0], [])))
    cut = flops[len(flops) // 2]
    edits = sorted([(cut.spans["SI"], "1'b0"), (gate.spans["SE"], "1'b0")], reverse=True)
    for (start, end), value in edits:
        text = text[:start] + value + text[end:]
    with open(output, "w") as out:
        out.write(text)
    say(f"cut the scan input of {cut.name}, tied the test enable of {gate.name} low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--damage", metavar="OUTPUT")
    arguments = parser.parse_args()

    if arguments.damage:
        damage(arguments.lane, arguments.damage)
        return 0

    levels = [("enc_lane", [arguments.lane])]
    if arguments.top:
        levels.append(("enc_top", [arguments.top, arguments.lane]))
    for path in dict.fromkeys(path for _, paths in levels for path in paths):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
    if not failures:
        check_levels(arguments, levels)
    say("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_shift.log"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def check_levels(arguments, levels):
    netlists = {path: read_netlist(path) for _, paths in levels for path in paths}
    lane = netlists[arguments.lane][0]["enc_lane"]
    blocks = {}
    for name, paths in levels:
        started = time.time()
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        module = netlists[paths[0]][0][name]
        masters = {}
        for instance in [*module.instances.values(), *(lane.instances.values() if name == "enc_top" else [])]:
            masters[instance.master] = masters.get(instance.master, False) or bool(instance.pins)
        directions = cell_models(masters, folder)
        traced = trace_level(module, directions, blocks)
        sources = [simulation_copy(path, *netlists[path], folder) for path in paths]
        measured = check_level(module, sources, folder, traced, arguments.simulator, arguments.threads)
        if name == "enc_lane":
            blocks["enc_lane"] = (lane, {f"scan_out[{index}]": (start, len(flops), parity)
                                         for index, (start, flops, parity, _) in traced.items()})
        lengths = [m[0] for m in measured.values()]
        if lengths:
            say(f"{name}: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
                f"{time.time() - started:.1f} s in all")


if __name__ == "__main__":
    sys.exit(main())
