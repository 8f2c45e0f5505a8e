#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

from scan_trace import CHAINS, CheckError, cell_kind, coverage, read_netlists, trace_design

SHIFT_FACTOR = 2
STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = ["models/fakeregfile_128x64.v", "models/fakeram7_64x256.v"]
FLAVOURS = ["L", "SL"]

# Flops take 10 ps from clock to output in the simulation. The clock trees have no delay, so
# without it a flop behind a deeper branch takes the word that its neighbour has just loaded.
FLOP_DELAY = "#0.01"


# SIMULATION MODELS
# The platform models the RVT cells only. The netlist also uses LVT and SLVT cells of the same
# functions, so each of those gets a wrapper around its RVT model.

def model_ports(text):
    ports = {}
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule",
                             text, re.MULTILINE | re.DOTALL):
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        names = [name.strip() for name in match.group(2).split(",")]
        ports[match.group(1)] = [(name, directions[name]) for name in names]
    return ports


def write_cell_models(folder, stdcell_folder, platform_flops):
    models = os.path.join(folder, "cells")
    os.makedirs(models, exist_ok=True)
    paths = []
    all_ports = {}
    scan_flop_cells = []
    for file_name in STDCELL_FILES:
        source = os.path.join(stdcell_folder, file_name)
        if not os.path.isfile(source):
            raise CheckError(f"missing cell model {source}")
        with open(source) as handle:
            text = handle.read()
        text = without_timing(text)
        text = re.sub(r"buf \((QN|Q), int_fwire_(IQN|IQ)\);", rf"buf {FLOP_DELAY} (\1, int_fwire_\2);", text)
        scan_flop_cells.extend(re.findall(r"^module\s+(SDFH\w+)_ASAP7_75t_R\b", text, re.MULTILINE))
        if not platform_flops:
            text = re.sub(r"^module\s+SDFH\w+_ASAP7_75t_R\b.*?^endmodule", "", text,
                          flags=re.MULTILINE | re.DOTALL)
        target = os.path.join(models, file_name)
        with open(target, "w") as handle:
            handle.write(text)
        paths.append(target)
        all_ports.update(model_ports(text))
    if not scan_flop_cells:
        raise CheckError("the sequential cell models hold no SDFH flop")
    wrappers = os.path.join(models, "flavours.v")
    with open(wrappers, "w") as handle:
        for flavour in FLAVOURS:
            for cell, ports in sorted(all_ports.items()):
                handle.write(wrapper(cell, flavour, ports))
    paths.append(wrappers)
    if not platform_flops:
        paths.append(write_scan_flops(models, scan_flop_cells))
        for cell in scan_flop_cells:
            all_ports[cell] = [("QN", "output"), ("D", "input"), ("SE", "input"), ("SI", "input"),
                               ("CLK", "input")]
    return paths, all_ports


# In Icarus the platform's scan flop (gates and two UDPs) took 2.5 times as long as this model
# of its function, about 8 minutes for the top's flush against 3, with the same samples. An
# unknown clock edge leaves the flop unknown, as the UDP does.
def write_scan_flops(folder, cells):
    lines = ["`timescale 1ns / 10ps", ""]
    for cell in cells:
        for flavour in ["R"] + FLAVOURS:
            lines.extend([
                f"module {cell}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);",
                "  output reg QN;",
                "  input D, SE, SI, CLK;",
                "",
                "  always @(posedge CLK)",
                f"    QN <= {FLOP_DELAY} (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;",
                "endmodule",
                ""])
    path = os.path.join(folder, "scan_flops.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# The timing part of each model (timing gates, specify block) goes. With it, Icarus took twice
# as long over the flops. Its checks drove the delayed_* copies of the inputs, so the function
# reads the inputs themselves.
def without_timing(text):
    def module_without_timing(match):
        body = match.group(0)
        if "\t// Timing" not in body:
            raise CheckError(f"cell model without a timing part: {body.splitlines()[0]}")
        function = body[:body.index("\t// Timing")]
        function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
        return function + "endmodule"
    return re.sub(r"^module\b.*?^endmodule", module_without_timing, text,
                  flags=re.MULTILINE | re.DOTALL)


def wrapper(cell, flavour, ports):
    names = [name for name, _ in ports]
    lines = [f"module {cell}_ASAP7_75t_{flavour} ({', '.join(names)});"]
    lines.extend(f"    {direction} {name};" for name, direction in ports)
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"    {cell}_ASAP7_75t_R rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n\n"


# SHIFT CONE
# Only the cells that feed a scan flop's SI, SE or CLK pin, or a scan_out, are simulated. Every
# D pin of a scan flop is tied to X, so a flop whose SE is not 1 in shift loads X, and X reaches
# scan_out. The rest of the logic cannot reach a chain in shift. With all 132,000 cells of the
# top, Icarus took 22 minutes and gave the same samples.

MODEL_PORT = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?(\w+)")


def macro_directions(root):
    directions = {}
    for path in MACRO_MODELS:
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            raise CheckError(f"missing model {full}")
        with open(full) as handle:
            text = handle.read()
        name = re.search(r"^module\s+(\w+)", text, re.MULTILINE).group(1)
        header = text[:text.index(");")]
        directions[name] = {match.group(2): match.group(1) for match in MODEL_PORT.finditer(header)}
    return directions


class Directions:
    def __init__(self, modules, cell_ports, macros):
        self.modules = modules
        self.cells = {cell: dict(ports) for cell, ports in cell_ports.items()}
        self.macros = macros

    def of(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        if master in self.macros:
            return self.macros[master].get(pin)
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
        if base not in self.cells:
            raise CheckError(f"no model of cell {master}")
        return self.cells[base].get(pin)


def shift_cone(module, modules, directions, used_inputs):
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if directions.of(instance.master, pin) == "output":
                for bit in bits:
                    drivers[bit] = instance
    assigned = {left: right for left, right in module.assigns}
    input_bits = {bit for port in module.ports if module.directions.get(port) == "input"
                  for bit in module.bits_of(port)}

    queue = []
    if module.directions.get("scan_out") == "output":
        queue.extend(module.bits_of("scan_out"))
    for instance in module.instances:
        if cell_kind(instance.master, modules) == "scan_flop":
            for pin in ("SI", "SE", "CLK"):
                queue.extend(instance.pins.get(pin, []))

    kept = set()
    reached_inputs = set()
    seen = set(queue)
    while queue:
        bit = queue.pop()
        if bit in input_bits:
            reached_inputs.add(bit)
        if bit in assigned:
            sources = [assigned[bit]]
        elif bit in drivers:
            instance = drivers[bit]
            if instance.name in kept:
                continue
            kept.add(instance.name)
            sources = cone_inputs(instance, modules, directions, used_inputs)
        else:
            continue
        for source in sources:
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return kept, reached_inputs


def cone_inputs(instance, modules, directions, used_inputs):
    sources = []
    kind = cell_kind(instance.master, modules)
    for pin, bits in instance.pins.items():
        if directions.of(instance.master, pin) != "input":
            continue
        if kind == "scan_flop" and pin == "D":
            continue
        if kind == "block":
            port_bits = modules[instance.master].bits_of(pin)
            bits = [bit for bit, port_bit in zip(bits, port_bits)
                    if port_bit in used_inputs[instance.master]]
        sources.extend(bits)
    return sources


def verilog_bit(bit):
    if bit.startswith("\\"):
        return bit + " "
    return bit


def verilog_bits(bits):
    if len(bits) == 1:
        return verilog_bit(bits[0])
    return "{" + ", ".join(verilog_bit(bit) for bit in bits) + "}"


def write_reduced_module(module, modules, kept, directions, used_inputs):
    instances = [instance for instance in module.instances if instance.name in kept]
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    declared = set(module.ports)
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {module.directions[port]}{width} {verilog_bit(port)};")

    nets = set()
    for instance in instances:
        for bits in instance.pins.values():
            nets.update(bits)
    for left, right in module.assigns:
        nets.update((left, right))
    for net in sorted(nets):
        if net.startswith("1'b"):
            continue
        name = net if net.startswith("\\") else net.split("[")[0]
        if name in declared:
            continue
        declared.add(name)
        span = module.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  wire{width} {verilog_bit(name)};")

    for left, right in module.assigns:
        lines.append(f"  assign {verilog_bit(left)} = {verilog_bit(right)};")
    for instance in instances:
        kind = cell_kind(instance.master, modules)
        connections = []
        for pin, bits in instance.pins.items():
            if kind == "scan_flop" and pin == "D":
                connections.append(f".D(1'bx)")
            elif kind == "block" and directions.of(instance.master, pin) == "input":
                port_bits = modules[instance.master].bits_of(pin)
                if any(port_bit in used_inputs[instance.master] for port_bit in port_bits):
                    connections.append(f".{pin}({verilog_bits(bits)})")
            elif bits:
                connections.append(f".{pin}({verilog_bits(bits)})")
        lines.append(f"  {instance.master} {verilog_bit(instance.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Blocks first, so that the top knows which of their inputs reach a chain
def write_reduced(folder, top, modules, directions):
    order = []

    def visit(name):
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in order:
                visit(instance.master)
        if name not in order:
            order.append(name)
    visit(top)

    used_inputs = {}
    texts = []
    sizes = {}
    for name in order:
        kept, reached = shift_cone(modules[name], modules, directions, used_inputs)
        used_inputs[name] = reached
        sizes[name] = (len(kept), len(modules[name].instances))
        texts.append(write_reduced_module(modules[name], modules, kept, directions, used_inputs))
    path = os.path.join(folder, "shift_cone.v")
    with open(path, "w") as handle:
        handle.write("\n".join(texts))
    return path, sizes, used_inputs[top]


# The top's input ports whose bits reach a scan flop's SI, SE or CLK pin or a scan output.
# Every other input reaches only D pins, which carry nothing in shift: the exceptions of
# the shift constraints on such inputs rest on this list.
def cone_ports(bits):
    return sorted({re.sub(r"\[\d+\]$", "", str(bit)) for bit in bits})


# BENCH AND SIMULATION
# The bench drives the chain ends and clocks. The wrapper ties every other input of the
# design low; in shift the clock muxes take scan_clk, so those inputs reach no scan flop.

def write_wrapper(folder, top, module):
    lines = ["module scan_flush_dut (scan_clk, test_mode, scan_en, rst_n, scan_in, scan_out);",
             "    input scan_clk;",
             "    input test_mode;",
             "    input scan_en;",
             "    input rst_n;",
             f"    input [{CHAINS - 1}:0] scan_in;",
             f"    output [{CHAINS - 1}:0] scan_out;",
             "",
             f"    {top} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_clk", "test_mode", "scan_en", "rst_n", "scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
        elif direction == "input":
            connections.append(f"        .{port}({len(module.bits_of(port))}'b0)")
        else:
            connections.append(f"        .{port}()")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    path = os.path.join(folder, "scan_flush_dut.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# One line a cycle, scan_in[7] first
def write_pattern(folder, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    path = os.path.join(folder, "pattern.txt")
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")
    return path, rows


def run_command(command, log, seconds, what):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise CheckError(f"{what} timed out after {seconds} s; see {log}")
    if status != 0:
        raise CheckError(f"{what} exited with {status}; see {log}")
    return time.time() - start


def simulate(arguments, folder, design, cells, wrapper, pattern, cycles):
    root = arguments.root
    bench = os.path.join(root, "tb", "scan_flush_tb.v")
    macros = [os.path.join(root, path) for path in MACRO_MODELS]
    for path in [bench] + macros:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    binary = os.path.join(folder, "flush.vvp")
    samples = os.path.join(folder, "samples.txt")
    if os.path.exists(samples):
        os.remove(samples)
    compile_command = ["iverilog", "-g2005", "-o", binary, "-s", "scan_flush_tb",
                       f"-Pscan_flush_tb.CYCLES={cycles}", bench, wrapper] + design + cells + macros
    build_seconds = run_command(compile_command, os.path.join(folder, "build.log"),
                                arguments.timeout, "iverilog")
    run_seconds = run_command(["vvp", "-n", binary, f"+pattern={pattern}", f"+samples={samples}"],
                              os.path.join(folder, "run.log"), arguments.timeout, "vvp")
    return samples, build_seconds, run_seconds


# COMPARISON
# After e rising edges a chain of L flops shows the bit shifted in before edge e - L + 1,
# inverted once for every flop and inverter on the way.

def read_samples(path, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"the bench wrote no samples ({path})")
    with open(path) as handle:
        lines = handle.read().split()
    if not lines or lines[-1] != "END":
        raise CheckError(f"{path} does not end with END: the run stopped early")
    rows = lines[:-1]
    if len(rows) != cycles:
        raise CheckError(f"{path} has {len(rows)} samples, not {cycles}")
    for number, row in enumerate(rows):
        if not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, row):
            raise CheckError(f"{path}:{number + 1}: cannot read '{row}'")
    return [[row[CHAINS - 1 - chain].lower() for chain in range(CHAINS)] for row in rows]


def as_integer(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit == 1:
            value |= 1 << position
    return value


# The delay and polarity at which the outputs match the inputs best, found without the trace.
# An unknown output bit counts as an error. The result is None unless some delay matches
# every bit.
def measured_delay(inputs, outputs):
    cycles = len(inputs)
    stream_in = as_integer(inputs)
    stream_out = as_integer([1 if bit == "1" else 0 for bit in outputs])
    known = as_integer([1 if bit in "01" else 0 for bit in outputs])
    unknown = as_integer([0 if bit in "01" else 1 for bit in outputs])
    best = None
    for delay in range(1, cycles // 2 + 1):
        mask = (known >> delay) << delay
        unknown_count = bin(unknown >> delay).count("1")
        for inverted in (0, 1):
            shifted = stream_in << delay
            if inverted:
                shifted = ~shifted
            errors = bin((shifted ^ stream_out) & mask).count("1") + unknown_count
            rate = errors / (cycles - delay)
            if best is None or rate < best[2]:
                best = (delay, inverted, rate)
    if best[2] > 0:
        return None, None, best[2]
    return best


def compare_chain(chain, traced, rows, samples, longest):
    segment, trace_error = traced
    inputs = [row[chain] for row in rows]
    outputs = [sample[chain] for sample in samples]
    delay, delay_inverted, error_rate = measured_delay(inputs, outputs)
    result = {"chain": chain, "measured_length": delay, "measured_inverted": delay_inverted,
              "measured_error_rate": error_rate, "trace_error": trace_error}
    faults = []
    if segment is None:
        faults.append(f"trace: {trace_error}")
        unknown = sum(1 for bit in outputs[longest:] if bit not in "01")
        result.update({"length": None, "inverted": None, "inverters_on_links": None, "segments": [],
                       "compared": 0, "mismatches": None, "unknown_after_fill": unknown,
                       "first_mismatch_cycle": None})
        if unknown:
            faults.append(f"{unknown} unknown bits on scan_out after cycle {longest}")
        if delay is None:
            faults.append(f"no delay matches the simulation ({error_rate:.0%} of bits wrong at best)")
        result["faults"] = faults
        return result

    length = len(segment.flops)
    inverted = (length + segment.inverters) % 2
    result.update({"length": length, "inverted": inverted, "inverters_on_links": segment.inverters,
                   "segments": segment.parts})
    unknown = 0
    compared = 0
    mismatches = 0
    first_mismatch = None
    for cycle in range(length, len(rows)):
        expected = str(inputs[cycle - length] ^ inverted)
        compared += 1
        if outputs[cycle] not in "01":
            unknown += 1
        elif outputs[cycle] != expected:
            mismatches += 1
            if first_mismatch is None:
                first_mismatch = cycle
    result.update({"compared": compared, "mismatches": mismatches, "unknown_after_fill": unknown,
                   "first_mismatch_cycle": first_mismatch})
    if length == 0:
        faults.append("length 0")
    if mismatches:
        faults.append(f"{mismatches} mismatches, first at cycle {first_mismatch}")
    if unknown:
        faults.append(f"{unknown} unknown bits after the chain filled")
    if delay is None:
        faults.append(f"no delay matches the simulation ({error_rate:.0%} of bits wrong at best); "
                      f"the trace gives length {length}")
    elif delay != length or delay_inverted != inverted:
        faults.append(f"the simulation shows length {delay}, inverted {delay_inverted}; "
                      f"the trace gives length {length}, inverted {inverted}")
    result["faults"] = faults
    return result


# REPORT

def short_name(flop):
    return flop.replace("\\", "")


def write_report(path, level, netlists, sizes, results, outside, seconds, cycles, ports):
    lines = [f"Scan flush of {level}", ""]
    lines.extend(f"netlist {netlist}" for netlist in netlists)
    if sizes:
        lines.extend(f"simulated {name}: {kept} of {total} cells, the shift cone"
                     for name, (kept, total) in sizes.items())
        lines.append(f"inputs of {level} in the shift cone: {' '.join(ports)}")
    else:
        lines.append("simulated: every cell")
    lines.append(f"shift cycles {cycles}")
    lines.append(f"trace {seconds['trace']:.1f} s, models {seconds['models']:.1f} s, "
                 f"compile {seconds['build']:.1f} s, run {seconds['run']:.1f} s")
    lines.append("")
    lines.append(f"{'chain':>5} {'length':>7} {'inverted':>8} {'measured':>8} {'compared':>8} "
                 f"{'mismatches':>10} {'unknown':>7}  segments")
    for result in results:
        segments = " ".join(f"{name}:{count}" for name, count in result["segments"])
        fields = [result[key] for key in ("chain", "length", "inverted", "measured_length", "compared",
                                           "mismatches", "unknown_after_fill")]
        fields = ["-" if field is None else field for field in fields]
        lines.append(f"{fields[0]:>5} {fields[1]:>7} {fields[2]:>8} {fields[3]:>8} {fields[4]:>8} "
                     f"{fields[5]:>10} {fields[6]:>7}  {segments}")
    lines.append("")
    lines.append(f"scan flops in no traced chain: {len(outside)}")
    lines.extend(f"  {short_name(flop)}" for flop in outside[:20])
    for result in results:
        for fault in result["faults"]:
            lines.append(f"chain {result['chain']}: {fault}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def read_arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--top", required=True, help="module at the top of the netlists")
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed or clock-tree netlist; once for each level")
    parser.add_argument("--folder", required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true",
                        help="simulate every cell, not only the shift cone")
    parser.add_argument("--platform-flops", action="store_true",
                        help="the platform's models of the scan flops, not the model of their function")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    return parser.parse_args()


def main():
    arguments = read_arguments()
    folder = os.path.abspath(arguments.folder)
    os.makedirs(folder, exist_ok=True)
    seconds = {}
    netlists = [os.path.abspath(path) for path in arguments.netlist]

    # TRACE
    start = time.time()
    modules = read_netlists(netlists)
    chains = trace_design(arguments.top, modules)
    outside = coverage(arguments.top, modules, chains)
    seconds["trace"] = time.time() - start

    # MODELS, CONE AND PATTERN
    start = time.time()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    stdcells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cells, cell_ports = write_cell_models(folder, stdcells, arguments.platform_flops)
    if arguments.whole:
        design = netlists
        sizes = {}
        ports = []
    else:
        directions = Directions(modules, cell_ports, macro_directions(arguments.root))
        cone, sizes, reached = write_reduced(folder, arguments.top, modules, directions)
        ports = cone_ports(reached)
        design = [cone]
    wrapper = write_wrapper(folder, arguments.top, modules[arguments.top])
    longest = max(len(segment.flops) for segment, _ in chains if segment is not None)
    cycles = SHIFT_FACTOR * longest + CHAINS
    pattern, rows = write_pattern(folder, cycles, arguments.seed)
    seconds["models"] = time.time() - start

    # SHIFT AND COMPARE
    samples, seconds["build"], seconds["run"] = simulate(arguments, folder, design, cells, wrapper,
                                                         pattern, cycles)
    sampled = read_samples(samples, cycles)
    results = [compare_chain(chain, chains[chain], rows, sampled, longest) for chain in range(CHAINS)]

    report = os.path.join(folder, "scan_flush.rpt")
    lines = write_report(report, arguments.top, netlists, sizes, results, outside, seconds, cycles, ports)
    with open(os.path.join(folder, "scan_flush.json"), "w") as handle:
        json.dump({"top": arguments.top, "cycles": cycles, "seconds": seconds, "chains": results,
                   "cone_inputs": ports,
                   "simulated_cells": sizes, "outside": [short_name(flop) for flop in outside]},
                  handle, indent=1)
    print("\n".join(lines))
    failed = [result for result in results if result["faults"]]
    if failed or outside:
        print(f"SCAN FLUSH FAIL: {len(failed)} chains with faults, "
              f"{len(outside)} scan flops in no traced chain")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
