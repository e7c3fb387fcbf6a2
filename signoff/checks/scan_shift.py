#!/usr/bin/env python3

import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
SEED = 2024
CHECKS = Path(__file__).resolve().parent
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

failures = []


def result(passed, message):
    print(("PASS " if passed else "FAIL ") + message, flush=True)
    if not passed:
        failures.append(message)


def stop(message):
    result(False, "scan_shift: " + message)
    sys.exit(1)


def plain(name):
    """An instance name as openroad and the chain listing give it, without escapes."""
    return name.lstrip("\\").replace("\\", "")


# NETLIST

def read_netlist(path):
    tokens = TOKEN.findall(path.read_text())
    module = None
    ports = {}
    instances = {}
    assigns = []
    position = 0

    def net_at(index):
        """One net reference (name, name[bit], or a constant) and the index after it."""
        name = tokens[index]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        end = tokens.index(";", position)
        if word == "module":
            module = tokens[position + 1]
        elif word in ("input", "output", "inout"):
            width = 1
            name_index = position + 1
            if tokens[position + 1] == "[":
                width = int(tokens[position + 2]) - int(tokens[position + 4]) + 1
                name_index = position + 6
            ports[tokens[name_index]] = (word, width)
        elif word == "assign":
            target, index = net_at(position + 1)
            source, _ = net_at(index + 1)
            assigns.append((source, target))
        elif word != "wire" and tokens[position + 2] == "(":
            pins = {}
            index = position + 3
            while index < end:
                if tokens[index] == "." and tokens[index + 2] == "(":
                    pin = tokens[index + 1]
                    if tokens[index + 3] in ("{", ")"):
                        # Buses and open pins are not on any chain, so they are skipped whole
                        index += 2
                        depth = 0
                        while True:
                            if tokens[index] in ("(", "{"):
                                depth += 1
                            elif tokens[index] in (")", "}"):
                                depth -= 1
                                if depth == 0:
                                    break
                            index += 1
                    else:
                        pins[pin], index = net_at(index + 3)
                index += 1
            instances[tokens[position + 1]] = (word, pins)
        position = end + 1
    return module, ports, instances, assigns


# CHAIN TRACE

def trace_chains(ports, instances, assigns):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN"):
                loads.setdefault(net, []).append((name, pin))
    following = {}
    for source, target in assigns:
        following.setdefault(source, []).append(target)

    def next_stops(net):
        """Flops whose SI hangs on this net, or scan_out ports, through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append(("port", net, inverted))
            for target in following.get(net, []):
                pending.append((target, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif FOLLOWED.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ bool(INVERTING.match(master))))
        return stops

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        parity = 0
        problem = None
        visited = set()
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problem = f"{'branches' if stops else 'stops'} after {len(flops)} flops"
                break
            kind, name, inverted = stops[0]
            parity ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"reaches {name} after {len(flops)} flops"
                break
            if name in visited:
                problem = f"loops back to {plain(name)}"
                break
            visited.add(name)
            flops.append(name)
            parity ^= 1
            net = instances[name][1].get("QN")
            if net is None:
                problem = f"{plain(name)} drives nothing on QN"
                break
        chains.append({"flops": flops, "parity": parity, "problem": problem})
    return chains


def read_listing(path):
    listing = {}
    chain = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if header:
            chain = int(header.group(1))
            listing[chain] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.strip() and chain is not None:
            listing[chain]["flops"].append(plain(line.strip()))
    return listing


# MODELS

def write_models(work, database, netlist):
    """Write the netlist from the database and the slow-corner cell models from Liberty."""
    files = work / "libraries.txt"
    script = work / "write_netlist.tcl"
    script.write_text(f"""source signoff/checks/session.tcl
set files {{}}
rename ::read_liberty ::read_liberty_unused
proc ::read_liberty {{option corner file}} {{
  if {{$corner eq "slow"}} {{
    lappend ::files $file
  }}
}}
source flow/libraries.tcl
set listing [open {files} w]
puts $listing [join $files "\\n"]
close $listing
read_db {database}
write_verilog {netlist}
""")
    run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], work / "write_netlist.log")
    libraries = [line for line in files.read_text().split() if not Path(line).name.startswith("fake")]
    if not libraries:
        stop("flow/libraries.tcl names no slow-corner cell libraries")
    models = work / "cells.v"
    commands = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], work / "cells.log")
    return models


def run(command, log, timeout=1800):
    with open(log, "w") as output:
        finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if finished.returncode != 0:
        stop(f"{command[0]} failed, see {log}")


def extra_models(work, instances, models):
    """Clock gates take the hand-written model under their own names; cells without pins are empty."""
    known = set(re.findall(r"^module (\S+?)\s*\(", models.read_text(), re.M))
    known.add("fakeram7_256x256")
    known.add("fakeregfile_64x64")
    gate = (CHECKS / "icg_cell.v").read_text()
    text = []
    for master in sorted({master for master, _ in instances.values()} - known):
        connected = any(pins for used, pins in instances.values() if used == master)
        if master.startswith("ICG"):
            text.append(gate.replace("ICGx1_ASAP7_75t_R", master))
        elif not connected:
            text.append(f"module {master};\nendmodule\n")
        else:
            stop(f"no simulation model for {master}")
    path = work / "extra_cells.v"
    path.write_text("\n".join(text))
    return path


# TESTBENCH

def write_bench(work, module, ports, cycles):
    clocks = {clock["port"] for clock in json.loads(Path("design.json").read_text())["clocks"]}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'b0;", f"  wire [{CHAINS - 1}:0] scan_out;",
             f"  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("test_mode", "scan_en") or re.fullmatch(r"\w*rst_n\d*", name):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {module} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += ["",
              "  initial begin",
              f"    $readmemb(\"{work / 'stimulus.txt'}\", stimulus);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      #5 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      $display(\"OUT %0d %b\", cycle, scan_out);",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path


def simulate(work, sources):
    binary = work / "simulation"
    log = work / "simulation.log"
    simulator = os.environ.get("CHECK_SIMULATOR", "verilator")
    started = time.time()
    if simulator == "verilator":
        run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-Mdir", str(work / "verilator"), "-o", str(binary.resolve())]
            + [str(source) for source in sources], work / "build.log", timeout=3600)
        command = [str(binary)]
    else:
        run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(source) for source in sources],
            work / "build.log")
        command = ["vvp", "-n", str(binary)]
    run(command, log, timeout=3600)
    print(f"NOTE scan_shift: {simulator} built and ran in {time.time() - started:.0f} s", flush=True)
    outputs = {}
    for line in log.read_text().splitlines():
        match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1].lower()
    if "SHIFT DONE" not in log.read_text():
        stop(f"the simulation did not finish, see {log}")
    return outputs


# MAIN

def main():
    database = Path(os.environ.get("CHECK_DATABASE", ""))
    listing_path = Path(os.environ.get("CHECK_SCAN_CHAINS", ""))
    work = Path(os.environ.get("CHECK_WORK", "build/checks")) / "scan_shift"
    for variable, path in (("CHECK_DATABASE", database), ("CHECK_SCAN_CHAINS", listing_path)):
        if not str(path) or not path.is_file():
            stop(f"{variable} names no readable file ({path})")
    work.mkdir(parents=True, exist_ok=True)

    netlist = work / "netlist.v"
    models = write_models(work, database, netlist)
    module, ports, instances, assigns = read_netlist(netlist)
    # Spare flops are tied off and belong to no chain.
    spares = sum(1 for name, (master, _) in instances.items() if FLOP.match(master) and plain(name).startswith("spare_"))
    flops = sum(1 for master, _ in instances.values() if FLOP.match(master)) - spares
    print(f"NOTE scan_shift: {netlist} holds {len(instances)} instances, {flops} scan flops and {spares} spare flops",
          flush=True)

    # Chains in the netlist against the listing
    chains = trace_chains(ports, instances, assigns)
    listing = read_listing(listing_path)
    for chain, traced in enumerate(chains):
        order = [plain(name) for name in traced["flops"]]
        listed = listing.get(chain, {"flops": [], "length": 0})
        if traced["problem"]:
            result(False, f"scan_shift chain {chain} trace: {traced['problem']}")
        elif order != listed["flops"]:
            first = next((index for index, (a, b) in enumerate(zip(order, listed["flops"])) if a != b),
                         min(len(order), len(listed["flops"])))
            result(False, f"scan_shift chain {chain} order: netlist has {len(order)} flops, the listing "
                          f"{listed['length']}, first difference at position {first}")
    chained = sum(len(traced["flops"]) for traced in chains)
    result(chained == flops, f"scan_shift chained flops {chained} of {flops}")

    # Stimulus: ones, zeros and random bits, each as long as the longest chain, then zeros to flush
    longest = max(max((len(traced["flops"]) for traced in chains), default=0),
                  max((entry["length"] for entry in listing.values()), default=0), 1)
    generator = random.Random(SEED)
    streams = []
    for chain in range(CHAINS):
        bits = [1] * longest + [0] * longest + [generator.randint(0, 1) for _ in range(longest)] + [0] * longest
        streams.append(bits)
    cycles = 4 * longest
    with open(work / "stimulus.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    bench = write_bench(work, module, ports, cycles)
    extra = extra_models(work, instances, models)
    sources = [bench, netlist, models, extra, CHECKS / "fakeram7_256x256.v", Path("rtl/models/fakeregfile_64x64.v")]
    outputs = simulate(work, sources)
    if len(outputs) != cycles:
        stop(f"the simulation gave {len(outputs)} of {cycles} cycles")

    # Each scan_out against its scan_in, delayed by the chain length
    for chain, traced in enumerate(chains):
        length = len(traced["flops"]) if not traced["problem"] else listing.get(chain, {}).get("length", 0)
        parity = traced["parity"] if not traced["problem"] else length % 2
        stream = streams[chain]
        observed = [outputs[cycle][chain] for cycle in range(cycles)]
        compared = 0
        mismatches = 0
        first = None
        for cycle in range(max(length - 1, 0), cycles):
            expected = str(stream[cycle - length + 1] ^ parity)
            compared += 1
            if observed[cycle] != expected:
                mismatches += 1
                if first is None:
                    first = cycle
        clock = listing.get(chain, {}).get("clock", "?")
        if mismatches == 0 and compared and not traced["problem"]:
            result(True, f"scan_shift chain {chain} ({clock}): {length} flops, {compared} bits compared, 0 mismatches")
            continue
        # The delay at which the output does follow the input, if any
        seen = None
        for delay in range(1, cycles // 2):
            for inverted in (0, 1):
                if all(observed[cycle] == str(stream[cycle - delay + 1] ^ inverted)
                       for cycle in range(delay - 1, cycles)):
                    seen = (delay, inverted)
                    break
            if seen:
                break
        follows = f"the output follows the input after {seen[0]} flops" if seen else "the output follows no delay of the input"
        result(False, f"scan_shift chain {chain} ({clock}): {length} flops expected, {mismatches} of {compared} bits "
                      f"differ from cycle {first}; {follows}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
