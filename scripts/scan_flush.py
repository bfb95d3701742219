#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

SPARE_FLOP = re.compile(r"spare_\w+_flop_\d+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
PATTERN = "00110101" + "0001" + "0" * 12 + "1110" + "1" * 12
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def fail(message):
    print(f"scan flush: {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
    return directions


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, widths):
    """Return the net bits of one connection, msb first, and the next position."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            result += part
            if tokens[position] == ",":
                position += 1
        return result, position + 1
    if token[0].isdigit():
        return [None], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return bits(name, msb, lsb), position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in widths:
        return bits(name, *widths[name]), position
    return [name], position


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = {"ports": {}, "widths": {}, "instances": [], "aliases": {}}
        modules[tokens[position + 1]] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in (word for word in rest if word != ","):
                    name = name.lstrip("\\")
                    if msb is not None:
                        module["widths"][name] = (msb, lsb)
                    if keyword != "wire":
                        module["ports"][name] = (keyword, msb, lsb)
            elif keyword == "assign":
                equals = statement.index("=")
                left, _ = parse_expression(statement, 1, module["widths"])
                right, _ = parse_expression(statement, equals + 1, module["widths"])
                module["aliases"].update(zip(left, right))
            else:
                master, name = statement[0], statement[1].lstrip("\\")
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        if statement[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            pins[pin], index = parse_expression(statement, index + 3, module["widths"])
                            index += 1
                    else:
                        index += 1
                module["instances"].append((master, name, pins))
            position = statement_end + 1
    return modules


def pin_bits(pin, connected):
    if len(connected) == 1:
        return [(pin, connected[0])]
    width = len(connected)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(connected)]


class Design:
    def __init__(self, modules, lef_directions):
        self.modules = modules
        self.directions = dict(lef_directions)
        for name, module in modules.items():
            self.directions[name] = {}
            for port, (direction, msb, lsb) in module["ports"].items():
                for bit in bits(port, msb, lsb):
                    self.directions[name][bit] = direction
        self.drivers = {}
        self.connections = {}
        for name, module in modules.items():
            drivers = self.drivers[name] = {}
            connections = self.connections[name] = {}
            for master, instance, pins in module["instances"]:
                own = connections[instance] = {}
                for pin, connected in pins.items():
                    for bit, net in pin_bits(pin, connected):
                        own[bit] = net
                        direction = self.directions.get(master, {}).get(bit, self.directions.get(master, {}).get(pin))
                        if net is not None and direction == "output":
                            drivers[net] = (master, instance, bit)

    def is_scan_flop(self, master):
        return master.startswith("SDF")

    def trace(self, module_name, chain):
        """Follow scan_out[chain] back to scan_in[chain]: flop count, inversions and flop names."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        net = module["aliases"].get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops, inversions, names, seen = 0, 0, [], set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                raise ValueError(f"chain {chain} of {module_name} loops at net {net}")
            seen.add(net)
            if net in module["aliases"]:
                net = module["aliases"][net]
                continue
            if net not in drivers:
                raise ValueError(f"chain {chain} of {module_name} stops at net {net}, which has no driver")
            master, instance, pin = drivers[net]
            inputs = self.connections[module_name][instance]
            if self.is_scan_flop(master):
                flops += 1
                inversions += pin == "QN"
                names.append(instance)
                net = inputs["SI"]
            elif re.match(r"(BUF|HB)", master):
                net = inputs["A"]
            elif master.startswith("INV"):
                inversions += 1
                net = inputs["A"]
            elif master in self.modules and pin.startswith("scan_out["):
                inner = int(pin[9:-1])
                count, inner_inversions, _ = self.trace(master, inner)
                flops += count
                inversions += inner_inversions
                names.append(f"{instance}/chain{inner}")
                net = inputs[f"scan_in[{inner}]"]
            else:
                raise ValueError(f"chain {chain} of {module_name} meets {instance} ({master}) at net {net}")
        return flops, inversions, names

    def own_scan_flops(self, module_name):
        return {instance for master, instance, _ in self.modules[module_name]["instances"] if self.is_scan_flop(master)}

    def tied_scan_flops(self, module_name):
        """Scan flops whose clock, scan input and scan enable a tie-low cell drives: spares, off every chain."""
        tied = set()
        drivers = self.drivers[module_name]
        connections = self.connections[module_name]
        for master, instance, _ in self.modules[module_name]["instances"]:
            if not self.is_scan_flop(master):
                continue
            sources = [drivers.get(connections[instance].get(pin)) for pin in ("CLK", "SI", "SE")]
            if all(source is not None and source[0].startswith("TIELO") for source in sources):
                tied.add(instance)
        return tied


def write_cell_models(folder, own_models):
    """Copy the platform's RVT cell models once for each threshold flavour at run time."""
    own = set()
    for path in own_models:
        own |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
    stdcell_folder = os.path.join(PLATFORM, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell_folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(stdcell_folder, "empty.v")]
    if len(sources) < 2 or not os.path.isfile(sources[-1]):
        fail(f"no cell models under {PLATFORM}/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []
    for flavour in ("R", "L", "SL"):
        path = os.path.join(folder, f"asap7_cells_{flavour}.v")
        with open(path, "w") as out:
            for source in sources:
                keep = True
                for line in open(source):
                    line = line.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                    start = re.match(r"\s*(module|primitive)\s+(\w+)", line)
                    if start:
                        keep = not (start.group(2) in own or (start.group(1) == "primitive" and flavour != "R"))
                    # Give flop outputs 10 ps so that a clock tree of zero-delay buffers cannot race the chain.
                    line = re.sub(r"^(\s*buf\s*)\((QN?,\s*int_fwire_IQN?\))", r"\1#0.01 (\2", line)
                    if keep:
                        out.write(line)
                    if re.match(r"\s*end(module|primitive)", line):
                        keep = True
        written.append(path)
    return written


def write_testbench(path, design, top, chains):
    ports = design.modules[top]["ports"]
    lines = ["`timescale 1ns/10ps", "", "module scan_flush_tb;", ""]
    lines += ["  localparam int PATTERN_LENGTH = %d;" % len(PATTERN),
              "  localparam logic [PATTERN_LENGTH-1:0] PATTERN = %d'b%s;" % (len(PATTERN), PATTERN[::-1]), ""]
    width = ports["scan_in"][1] + 1
    lines += [f"  logic shift_clock = 1'b0;", f"  logic [{width - 1}:0] chain_in = '0;", f"  wire [{width - 1}:0] chain_out;", ""]
    lines += ["  // Run the tester clock at 10 ns", "  always #5 shift_clock = ~shift_clock;", ""]
    connections = []
    for port, (direction, msb, lsb) in sorted(ports.items()):
        if port == "scan_in":
            value = f"chain_in[{msb}:{lsb}]"
        elif port == "scan_out":
            value = f"chain_out[{msb}:{lsb}]"
        elif direction != "input":
            value = ""
        elif port in ("clk", "hclk"):
            value = "shift_clock"
        elif port in ("scan_en", "scan_mode") or re.search(r"(rst_n|resetn)$", port):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  int length [int];", "  int inverted [int];", "  int first_known [int];", "  int errors [int];", "  int longest;", ""]
    lines += ["  initial begin"]
    for index, (length, inversions) in sorted(chains.items()):
        lines.append(f"    length[{index}] = {length}; inverted[{index}] = {inversions % 2}; first_known[{index}] = -1; errors[{index}] = 0;")
    lines += ["    longest = 0;", "    foreach (length[i]) if (length[i] > longest) longest = length[i];", ""]
    lines += ["    // Shift the pattern in and compare each chain's output", "    for (int cycle = 0; cycle < longest + PATTERN_LENGTH + 4; cycle++) begin",
              "      foreach (length[i]) chain_in[i] = cycle < PATTERN_LENGTH ? PATTERN[cycle] : 1'b0;",
              "      #4;",
              "      foreach (length[i]) begin",
              "        if (first_known[i] < 0 && !$isunknown(chain_out[i])) first_known[i] = cycle;",
              "        if (cycle >= length[i] && cycle < length[i] + PATTERN_LENGTH && chain_out[i] !== (PATTERN[cycle - length[i]] ^ inverted[i])) errors[i]++;",
              "      end",
              "      @(posedge shift_clock);",
              "      #1;",
              "      if (cycle % 500 == 0) $display(\"shifted %0d of %0d cycles\", cycle, longest + PATTERN_LENGTH + 4);",
              "    end", ""]
    lines += ["    // Report each chain",
              "    foreach (length[i])",
              "      $display(\"chain %0d traced %0d measured %0d %s errors %0d %s\", i, length[i], first_known[i],",
              "               inverted[i] ? \"complement\" : \"true\", errors[i],",
              "               (errors[i] == 0 && first_known[i] == length[i]) ? \"PASS\" : \"FAIL\");",
              "    $display(\"scan flush simulation done\");", "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--chains", required=True, help="chain numbers at the top's ports, such as 0-3 or 16-19")
    parser.add_argument("--model", action="append", default=[], help="models of macros and of the clock gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()

    command = os.environ.get("SCAN_SIMULATE")
    if not command:
        fail("SCAN_SIMULATE gives no simulator command")
    if not os.path.isdir(PLATFORM):
        fail(f"no ASAP7 platform at {PLATFORM}; set FLOW_HOME")
    if not re.fullmatch(r"\d+(-\d+)?", arguments.chains):
        fail(f"--chains takes a number or a range, not {arguments.chains}")
    for path in arguments.netlist + arguments.model:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Read the netlists and the cells' pin directions
    print(f"scan flush: reading {', '.join(arguments.netlist)}", flush=True)
    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    design = Design(modules, read_lef_directions(lefs))

    # Trace every chain from its output back to its input
    first, _, last = arguments.chains.partition("-")
    chains = {}
    chained = set()
    for index in range(int(first), int(last or first) + 1):
        try:
            length, inversions, names = design.trace(arguments.top, index)
        except (ValueError, KeyError) as error:
            fail(f"trace: {error}")
        chains[index] = (length, inversions)
        chained.update(names)
        print(f"scan flush: chain {index} traced, {length} flops, {inversions} inversions", flush=True)
    tied = design.tied_scan_flops(arguments.top)
    spares = {name for name in tied if SPARE_FLOP.fullmatch(name)}
    if spares:
        print(f"scan flush: {len(spares)} spare scan flops with clock, scan input and scan enable tied low, on no chain",
              flush=True)

    # Exempt only the plan's spare flops, so that a tied functional flop still fails
    if tied - spares:
        fail(f"{len(tied - spares)} scan flops of {arguments.top} have clock, scan input and scan enable tied low "
             f"but are not spare flops, such as {sorted(tied - spares)[0]}")
    loose = design.own_scan_flops(arguments.top) - chained - spares
    if loose:
        fail(f"{len(loose)} scan flops of {arguments.top} are on no chain, such as {sorted(loose)[0]}")

    # Simulate the shift
    os.makedirs(arguments.out, exist_ok=True)
    cells = write_cell_models(os.path.join(arguments.out, "cells"), arguments.model)
    testbench = os.path.join(arguments.out, "scan_flush_tb.sv")
    write_testbench(testbench, design, arguments.top, chains)
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(["-v " + path for path in cells] + arguments.model + arguments.netlist + [testbench]) + "\n")
    log_path = os.path.join(arguments.out, "simulation.log")
    run = command.format(files=shlex.quote(files), top="scan_flush_tb")
    print(f"scan flush: simulating, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(run, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.seconds).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.seconds} s")

    # Judge each chain from the testbench's report
    results = {}
    done = False
    for line in open(log_path):
        if line.startswith("chain "):
            match = re.match(r"chain (\d+) traced (\d+) measured (-?\d+) (true|complement) errors (\d+) (PASS|FAIL)$", line.strip())
            if not match:
                fail(f"unparsed line in the simulation log: {line.strip()}")
            results[int(match.group(1))] = match.groups()
        done |= line.strip() == "scan flush simulation done"
    if status != 0 or not done:
        fail(f"the simulation ended with status {status} before its report; see {log_path}")
    passed = True
    for index in chains:
        if index not in results:
            fail(f"chain {index} is missing from the simulation report")
        _, traced, measured, polarity, errors, verdict = results[index]
        print(f"chain {index}: length {traced} traced, {measured} measured, out {polarity}, {errors} errors: {verdict}")
        passed &= verdict == "PASS"
    print("SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
