#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# PLAN
# Chains of each level and their clocks. The top's scan ports 5k..5k+4 are
# lane k's chains 0..4.
LEVELS = {
    "pmod_lane": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "lane_clk"},
    "pmod": {20: "core_clk", 21: "core_clk", 22: "pclk"},
}
LANES = 4
LANE_CHAINS = 5
LANE_MODULE = "pmod_lane"

SCAN_FLOP = re.compile(r"SDFH")
SHIFT_PERIOD_NS = 10.0
CLOCK_TO_OUTPUT_NS = 0.1
PEEK_CYCLES = 16
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan_shift_sim: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# NETLIST
class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            for port in match.group(4).split(","):
                self.ports.append((plain(port), match.group(1), width))
        self.cells = {}
        self.pins = {}
        pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
        for match in re.finditer(pattern, body, re.M | re.S):
            if match.group(1) in KEYWORDS:
                continue
            name = plain(match.group(2))
            self.cells[name] = match.group(1)
            connections = dict((pin, plain(net)) for pin, net in
                               re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", match.group(3)))
            self.pins[name] = connections


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


# CHAIN LIST
def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        fail(f"{path}: the header is not 'chain clock position instance'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: expected four tab-separated fields")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), plain(fields[3])
        entry = chains.setdefault(chain, {"clock": clock, "flops": {}})
        if entry["clock"] != clock:
            fail(f"{path}:{number}: chain {chain} mixes {entry['clock']} and {clock}")
        if position in entry["flops"]:
            fail(f"{path}:{number}: chain {chain} lists position {position} twice")
        entry["flops"][position] = instance
    for chain, entry in chains.items():
        if sorted(entry["flops"]) != list(range(len(entry["flops"]))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(entry['flops']) - 1}")
        entry["flops"] = [entry["flops"][position] for position in range(len(entry["flops"]))]
    return chains


# Every scan flop of the module is listed once, and each listed flop takes
# its SI from the QN of the one before, directly or through buffers that
# repair has added. Links to the ports are left to the simulation.
def check_list(module, chains, label):
    problems = []
    flops = {name for name, cell in module.cells.items() if SCAN_FLOP.match(cell)}
    buffered = {}
    for name, cell in module.cells.items():
        if re.match(r"(BUF|HB)", cell) and "Y" in module.pins[name]:
            buffered[module.pins[name]["Y"]] = module.pins[name].get("A")
    flop_of = dict((module.pins[name].get("QN"), name) for name in flops)

    def source(net):
        for step in range(64):
            if net not in buffered:
                break
            net = buffered[net]
        return flop_of.get(net, f"net {net}")

    listed = {}
    for chain, entry in chains.items():
        for position, name in enumerate(entry["flops"]):
            if name in listed:
                problems.append(f"{label}: {name} is on chains {listed[name]} and {chain}")
            listed[name] = chain
            if name not in module.cells:
                problems.append(f"{label}: chain {chain} position {position}: {name} is not in the netlist")
            elif name not in flops:
                problems.append(f"{label}: chain {chain} position {position}: {name} is a {module.cells[name]}")
            elif position > 0:
                driver = source(module.pins[name].get("SI"))
                if driver != entry["flops"][position - 1]:
                    problems.append(f"{label}: chain {chain} position {position}: SI of {name} comes from "
                                    f"{driver}, not from position {position - 1}")
    for name in sorted(flops - set(listed)):
        problems.append(f"{label}: scan flop {name} is on no chain")
    return problems


# KIT MODELS
# The cell models exist only as RVT, so the LVT and SLVT names are made by
# renaming, and primitives shared by the files are kept once. Flop and latch
# outputs get a small delay: the models have no clock tree delay, and a zero
# clock-to-output delay would let a flop on a later clock leaf take the new
# value of the flop before it. Icarus rejects the specify block of the
# fakeram models, which are copied without it.
def cell_models(cell_types, path):
    platform = Path(os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "") + "/platforms/asap7"))
    primitives = {}
    modules = {}
    for file_name in CELL_FILES:
        source = platform / "verilog" / "stdcell" / file_name
        if not source.exists():
            fail(f"no cell models at {source}")
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    pieces = ["`timescale 1ns/1ps"] + list(primitives.values())
    missing = []
    for cell in sorted(cell_types):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
        if match and match.group(1) in modules:
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + match.group(2), modules[match.group(1)])
            text = re.sub(r"\bbuf\s*\((Q\w*),\s*(int_fwire_IQ\w*)\)", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2)", text)
            pieces.append(text)
            continue
        macro = platform / "verilog" / (cell + ".v")
        if macro.exists():
            pieces.append(re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", macro.read_text(), flags=re.S))
            continue
        missing.append(cell)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    Path(path).write_text("\n\n".join(pieces) + "\n")


# BENCH
def write_bench(path, top, module, chains, cycles, stream_file):
    width = dict((name, port_width) for name, direction, port_width in module.ports)["scan_in"]
    lengths = [len(chains[chain]["flops"]) if chain in chains else 0 for chain in range(width)]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PEEK_FROM = {cycles - PEEK_CYCLES};",
        "",
        "  logic              clock = 0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stream [CYCLES];",
        "  int                length [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "  int                output_errors [CHAINS];",
        "  int                flop_errors [CHAINS];",
        "",
        f"  always #({SHIFT_PERIOD_NS / 2}) clock = ~clock;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, direction, port_width in module.ports:
        if direction == "input" and re.search(r"clk", name):
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // SCAN OUTPUTS",
        "  // A chain of n inverting stages shows the input of n - 1 cycles before, inverted when n is odd",
        "  task automatic check_outputs(input int cycle);",
        "    logic expected;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (length[chain] > 0 && cycle >= length[chain] - 1) begin",
        "        expected = stream[cycle - length[chain] + 1][chain] ^ length[chain][0];",
        "        if (scan_out[chain] !== expected) begin",
        "          output_errors[chain]++;",
        "          if (output_errors[chain] <= 3)",
        "            $display(\"scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,",
        "                     scan_out[chain], expected);",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // FLOP STATES",
        "  task automatic check_flop(input int chain, input int position, input logic value, input int cycle);",
        "    logic expected;",
        "    expected = stream[cycle - position][chain] ^ ~position[0];",
        "    if (value !== expected) begin",
        "      flop_errors[chain]++;",
        "      if (flop_errors[chain] <= 3)",
        "        $display(\"scan_shift_tb: chain %0d position %0d cycle %0d: QN %b, expected %b\", chain, position,",
        "                 cycle, value, expected);",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops(input int cycle);",
    ]
    for chain in sorted(chains):
        for position, reference in enumerate(chains[chain]["paths"]):
            lines.append(f"    check_flop({chain}, {position}, dut.{reference}.QN, cycle);")
    lines += [
        "  endtask",
        "",
        "  // SHIFT",
        "  initial begin",
        "    int errors;",
        f"    $readmemb(\"{stream_file}\", stream);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stream[cycle];",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      // Falling-edge flops at a chain head capture at the negative edge, so the",
        "      // checks and the next scan input wait a quarter period past it.",
        f"      #({SHIFT_PERIOD_NS / 4});",
        "      check_outputs(cycle);",
        "      if (cycle >= PEEK_FROM)",
        "        check_flops(cycle);",
        "    end",
        "    errors = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (length[chain] > 0)",
        "        $display(\"scan_shift_tb: chain %0d %0d flops, %0d scan_out and %0d flop mismatches\", chain,",
        "                 length[chain], output_errors[chain], flop_errors[chain]);",
        "      errors += output_errors[chain] + flop_errors[chain];",
        "    end",
        "    $display(\"scan_shift_tb: %0d cycles, %0d mismatches\", CYCLES, errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--level", choices=sorted(LEVELS), help="take the netlist and chain list from the build")
    parser.add_argument("--stage", default="6_final", help="netlist stage under the build folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist, instead of the level's")
    parser.add_argument("--chains", help="chain list, instead of the level's")
    parser.add_argument("--lane-netlist", help="lane netlist linked into the top")
    parser.add_argument("--lane-chains", help="lane chain list")
    parser.add_argument("--top", help="module to simulate, the netlist's last by default")
    parser.add_argument("--out", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path(args.build)
    netlist = Path(args.netlist or build / (args.level or "") / f"{args.stage}.v")
    chain_file = Path(args.chains or netlist.parent / "scan_chains.tsv")
    out_dir = Path(args.out or build / "scan_shift" / (args.level or netlist.stem))
    out_dir.mkdir(parents=True, exist_ok=True)
    files = [netlist]
    if args.level == "pmod":
        lane_netlist = Path(args.lane_netlist or build / LANE_MODULE / f"{args.stage}.v")
        lane_chain_file = Path(args.lane_chains or lane_netlist.parent / "scan_chains.tsv")
        files.append(lane_netlist)
    for path in files + [chain_file] + ([lane_chain_file] if args.level == "pmod" else []):
        if not path.exists():
            fail(f"{path} does not exist")

    # CHAINS
    modules = read_netlists(files)
    top_names = re.findall(r"^module\s+(\S+)", netlist.read_text(), re.M)
    top = args.top or top_names[-1]
    if top not in modules:
        fail(f"no module {top} in {netlist}")
    module = modules[top]
    chains = read_chains(chain_file)
    problems = check_list(module, chains, netlist.name)
    for chain in chains.values():
        chain["paths"] = [escaped(name) for name in chain["flops"]]

    if args.level == "pmod":
        if LANE_MODULE not in modules:
            fail(f"no module {LANE_MODULE} in {lane_netlist}")
        lane_chains = read_chains(lane_chain_file)
        problems += check_list(modules[LANE_MODULE], lane_chains, lane_netlist.name)
        lanes = sorted(name for name, cell in module.cells.items() if cell == LANE_MODULE)
        if lanes != [f"u_lane{k}" for k in range(LANES)]:
            fail(f"lane instances are {' '.join(lanes)}, not u_lane0 to u_lane{LANES - 1}")
        for lane in range(LANES):
            for index in range(LANE_CHAINS):
                if index not in lane_chains:
                    fail(f"{lane_chain_file}: no chain {index}")
                source = lane_chains[index]
                clock = source["clock"] + (str(lane) if source["clock"] == "lane_clk" else "")
                chains[LANE_CHAINS * lane + index] = {
                    "clock": clock,
                    "flops": source["flops"],
                    "paths": [f"u_lane{lane}." + escaped(name) for name in source["flops"]],
                }
    if args.level:
        planned = dict(LEVELS[args.level])
        if args.level == "pmod":
            for lane in range(LANES):
                for index, clock in LEVELS[LANE_MODULE].items():
                    planned[LANE_CHAINS * lane + index] = clock + (str(lane) if clock == "lane_clk" else "")
        found = dict((chain, entry["clock"]) for chain, entry in chains.items())
        if found != planned:
            problems.append(f"chains and clocks are {sorted(found.items())}, planned {sorted(planned.items())}")
    ports = dict((name, width) for name, direction, width in module.ports)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{top} has no scan_in and scan_out ports")
    if max(chains) >= ports["scan_in"]:
        fail(f"chain {max(chains)} has no scan port")

    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    longest = max(len(entry["flops"]) for entry in chains.values())
    flops = sum(len(entry["flops"]) for entry in chains.values())
    print(f"scan_shift_sim: {top}, {len(chains)} chains, {flops} flops, longest {longest}, "
          f"{len(problems)} chain list problems")

    # STREAM
    cycles = max(2 * longest, longest - 1 + PEEK_CYCLES)
    generator = random.Random(args.seed)
    stream_file = out_dir / "stream.txt"
    with open(stream_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(generator.randint(0, 1)) for chain in range(ports["scan_in"])) + "\n")

    # COMPILE AND RUN
    cell_types = set()
    for name in modules.values():
        cell_types.update(name.cells.values())
    cell_types -= set(modules)
    models = out_dir / "cells.v"
    cell_models(cell_types, models)
    bench = out_dir / "scan_shift_tb.sv"
    write_bench(bench, top, module, chains, cycles, stream_file)
    image = out_dir / "scan_shift.vvp"
    log = out_dir / "scan_shift.log"
    start = time.time()
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(models)]
                                 + [str(path) for path in files] + [str(bench)], capture_output=True, text=True)
    compile_lines = [line for line in (compile_run.stdout + compile_run.stderr).splitlines()
                     if "sorry: ifnone with an edge-sensitive path" not in line]
    with open(log, "w") as handle:
        handle.write("\n".join(compile_lines) + "\n")
        if compile_run.returncode != 0:
            print("\n".join(compile_lines[-20:]))
            fail("Icarus did not compile the netlist")
        compiled = time.time()
        handle.flush()
        subprocess.run(["vvp", "-n", str(image)], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("scan_shift_tb:"):
            print("  " + line[len("scan_shift_tb: "):])
    print(f"scan_shift_sim: compiled in {compiled - start:.0f} s, simulated {cycles} cycles in "
          f"{time.time() - compiled:.0f} s, log {log}")

    result = re.search(r"scan_shift_tb: (\d+) cycles, (\d+) mismatches", text)
    if not result:
        fail("the simulation did not finish")
    if int(result.group(2)) or problems:
        fail(f"{result.group(2)} mismatches in the simulation, {len(problems)} chain list problems")
    print(f"scan_shift_sim: PASS, {len(chains)} chains shift {cycles} cycles as listed")


if __name__ == "__main__":
    main()
