#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACRO_MODEL = os.path.join(ROOT, "tb/fakeregfile_128x64.sv")
TESTBENCH = os.path.join(ROOT, "tests/scan_shift_tb.sv")
CHAINS = 16
MARGIN = 100    # cycles shifted beyond the longest chain

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL scan_shift: {message}", flush=True)


def finish(start, summary):
    seconds = time.time() - start
    if problems:
        print(f"FAIL scan_shift: {len(problems)} problems, {seconds:.0f} s", flush=True)
        sys.exit(1)
    print(f"PASS scan_shift: {summary}, {seconds:.0f} s", flush=True)


def plain(name):
    return name.replace("\\", "")


# CHAIN LIST
Chain = collections.namedtuple("Chain", "index clock length inverted flops")
HEADER = re.compile(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inverted ([01])$")


def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if line.startswith("chain "):
                match = HEADER.match(line)
                if not match or len({match.group(1), match.group(3), match.group(4)}) != 1:
                    fail(f"{path}:{number}: unreadable chain line '{line}'")
                    continue
                if match.group(2) not in ("core_clk", "fabric_clk"):
                    fail(f"{path}:{number}: chain {match.group(1)} is on an unknown clock {match.group(2)}")
                chains.append(Chain(int(match.group(1)), match.group(2), int(match.group(5)),
                                    int(match.group(6)), []))
            elif line:
                if not chains:
                    fail(f"{path}:{number}: flop before the first chain line")
                    continue
                chains[-1].flops.append(plain(line))
    if [chain.index for chain in chains] != list(range(CHAINS)):
        fail(f"{path} lists chains {[chain.index for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        if len(chain.flops) != chain.length:
            fail(f"chain {chain.index} has length {chain.length} but {len(chain.flops)} flops in the list")
    return chains


# CELL MODELS
# The platform's models exist in the R flavour only. Every L and SL cell of the
# netlist gets a wrapper around its R twin, which has the same function.
# empty.v holds the physical-only cells that a routed netlist can name.
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)


def read_cell_models():
    models = {}
    files = sorted(os.path.join(CELL_DIR, name) for name in os.listdir(CELL_DIR)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v") or name == "empty.v")
    for path in files:
        with open(path) as model:
            for match in MODULE.finditer(model.read()):
                outputs = set()
                for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                    outputs.update(pin.strip() for pin in declaration.group(1).split(","))
                pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
                models[match.group(1)] = (pins, outputs, path)
    return models, files


def write_wrappers(cell_types, models, path):
    with open(path, "w") as wrappers:
        wrappers.write("`timescale 1ns/10ps\n")
        for cell_type in sorted(cell_types):
            match = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", cell_type)
            pins, outputs, _ = models[match.group(1)]
            inputs = [pin for pin in pins if pin not in outputs]

            # Flop outputs are delayed by 100 ps, so that clock gates and clock
            # buffers, which take no time here, cannot race a shift path.
            delay = "#0.1 " if match.group(1).startswith(("DFF", "SDF")) else ""
            wrappers.write(f"\nmodule {cell_type} ({', '.join(pins)});\n")
            if outputs:
                wrappers.write(f"  output {', '.join(sorted(outputs))};\n")
            if inputs:
                wrappers.write(f"  input {', '.join(inputs)};\n")
            for pin in sorted(outputs):
                wrappers.write(f"  wire {pin}_cell;\n")
            connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
            wrappers.write(f"  {match.group(1)}_ASAP7_75t_R twin ({connections});\n")
            for pin in sorted(outputs):
                wrappers.write(f"  assign {delay}{pin} = {pin}_cell;\n")
            wrappers.write("endmodule\n")


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    return instances, aliases


# STRUCTURE
# Each chain is walked back from its scan_out port to its scan_in port, over
# buffers and inverters between stages. The flops met must be the listed ones
# in order, and the listed inversion must equal the number of stages plus
# inverters, taken modulo 2.
def check_structure(chain, instances, drivers, aliases):
    net = f"scan_out[{chain.index}]"
    flops = []
    inverters = 0
    visited = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain.index}]":
            break
        if net in visited:
            fail(f"chain {chain.index}: the scan path closes a loop at net {net}")
            return None
        visited.add(net)
        if net not in drivers:
            fail(f"chain {chain.index}: net {net} has no driver on the scan path")
            return None
        name, pin = drivers[net]
        cell_type, pins = instances[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
        if base.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif base.startswith(("BUF", "HB")) and pin == "Y":
            net = pins.get("A")
        elif base.startswith("INV") and pin == "Y":
            inverters += 1
            net = pins.get("A")
        else:
            fail(f"chain {chain.index}: {cell_type} {name} pin {pin} is on the scan path")
            return None
        if net is None:
            fail(f"chain {chain.index}: {name} has an open input on the scan path")
            return None
    flops.reverse()
    if flops != chain.flops:
        position = next((index for index, pair in enumerate(zip(flops, chain.flops)) if pair[0] != pair[1]),
                        min(len(flops), len(chain.flops)))
        found = flops[position] if position < len(flops) else "the scan_in port"
        listed = chain.flops[position] if position < len(chain.flops) else "the scan_in port"
        fail(f"chain {chain.index}: stage {position} is {found} in the netlist, {listed} in the list "
             f"({len(flops)} stages found)")
        return None
    if (len(flops) + inverters) % 2 != chain.inverted:
        fail(f"chain {chain.index}: {len(flops)} stages and {inverters} inverters, "
             f"but the list says inverted {chain.inverted}")
        return None
    return inverters


def lengths_text(chains, clock):
    counts = collections.Counter(chain.length for chain in chains if chain.clock == clock)
    return ", ".join(f"{length} x{count}" if count > 1 else str(length) for length, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/base/out/lompoc_kc.v")
    parser.add_argument("--chains", default="build/base/out/lompoc_kc.scan_chains.txt")
    parser.add_argument("--out", default="build/scan-shift")
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.netlist, arguments.chains, TESTBENCH, MACRO_MODEL):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not os.path.isdir(CELL_DIR):
        fail(f"no cell models in {CELL_DIR}")
    if problems:
        finish(start, "")
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("sim", "models.v", "chains.txt", "sim.log"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    chains = read_chains(arguments.chains)
    instances, aliases = read_netlist(arguments.netlist)
    models, model_files = read_cell_models()
    print(f"scan_shift: {arguments.netlist}, {len(instances)} cells, {len(chains)} chains in {arguments.chains}",
          flush=True)

    # MODELS FOR THE NETLIST
    cell_types = {cell_type for cell_type, _ in instances.values()}
    wrapped = set()
    for cell_type in sorted(cell_types):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", cell_type)
        if cell_type == "fakeregfile_128x64":
            continue
        if not match or match.group(1) not in models:
            fail(f"no model for {cell_type}")
        elif match.group(2) != "R":
            wrapped.add(cell_type)
    models_path = os.path.join(arguments.out, "models.v")
    write_wrappers(wrapped, models, models_path)

    # STRUCTURE OF EVERY CHAIN
    drivers = {}
    for name, (cell_type, pins) in instances.items():
        match = re.match(r"(\w+)_ASAP7_75t_\w+$", cell_type)
        outputs = models[match.group(1)][1] if match and match.group(1) in models else set()
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    inverters = 0
    for chain in chains:
        found = check_structure(chain, instances, drivers, aliases)
        inverters += found or 0
    print(f"scan_shift: structure of {len(chains)} chains checked, {inverters} inverters between stages",
          flush=True)

    # SIMULATION
    table_path = os.path.join(arguments.out, "chains.txt")
    with open(table_path, "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {chain.length} {chain.inverted} {int(chain.clock == 'fabric_clk')}\n")
    cycles = max((chain.length for chain in chains), default=0) + MARGIN
    binary = os.path.join(arguments.out, "sim")
    log_path = os.path.join(arguments.out, "sim.log")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                       *model_files, models_path, MACRO_MODEL, arguments.netlist, TESTBENCH]
    run_command = ["vvp", "-n", binary, f"+chains={table_path}", f"+cycles={cycles}"]
    with open(log_path, "w") as log:
        compiled = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            fail(f"iverilog exited with {compiled.returncode}, see {log_path}")
            finish(start, "")
        compile_seconds = time.time() - start
        print(f"scan_shift: compiled after {compile_seconds:.0f} s", flush=True)

        # The bench's lines are kept in the log and repeated here.
        run = subprocess.Popen(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        bench_passed = False
        for line in run.stdout:
            log.write(line)
            if line.startswith(("FAIL", "PASS", "chain ")):
                print(line.rstrip(), flush=True)
            if line.startswith("PASS scan_shift_tb:"):
                bench_passed = True
        run.wait()
    if run.returncode != 0 or not bench_passed:
        fail(f"simulation exited with {run.returncode} without a PASS line, see {log_path}")

    core = sum(1 for chain in chains if chain.clock == "core_clk")
    fabric = sum(1 for chain in chains if chain.clock == "fabric_clk")
    finish(start, f"{len(chains)} chains, core_clk {core} (lengths {lengths_text(chains, 'core_clk')}), "
                  f"fabric_clk {fabric} (lengths {lengths_text(chains, 'fabric_clk')}), "
                  f"{cycles} shift cycles, {arguments.netlist}")


if __name__ == "__main__":
    main()
