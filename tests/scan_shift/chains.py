#!/usr/bin/env python3
"""Scan ports and flop count of a gate-level netlist, and the chain check of a shift trace."""
import re
import sys

LIMIT = 1200
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
SCAN_PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(scan_in|scan_out)\s*;")


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def read_modules(netlists):
    modules = {}
    current = None
    for path in netlists:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                if current is None:
                    match = MODULE.match(line)
                    if match:
                        current = {"cells": {}, "ports": {}}
                        modules[match.group(1)] = current
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                match = SCAN_PORT.match(line)
                if match:
                    width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                    current["ports"][match.group(4)] = width
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
                    cells = current["cells"]
                    cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return modules


def flop_count(modules, name, seen=()):
    if name in seen:
        fail(f"module {name} instantiates itself")
    total = 0
    for master, count in modules[name]["cells"].items():
        if master.startswith("SDFH"):
            total += count
        elif master in modules:
            total += count * flop_count(modules, master, seen + (name,))
    return total


def netlist_facts(level, netlists):
    modules = read_modules(netlists)
    if level not in modules:
        fail(f"no module {level} in {' '.join(netlists)}")
    ports = modules[level]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"module {level} has no scan_in or scan_out port")
    if ports["scan_in"] != ports["scan_out"]:
        fail(f"scan_in has {ports['scan_in']} bits but scan_out has {ports['scan_out']}")
    flops = flop_count(modules, level)
    if flops == 0:
        fail(f"no scan flops in {level}")
    return ports["scan_in"], flops


# Delay and polarity of one chain
# The first delay at which the whole flushed window matches, in either polarity, is taken. Any X or Z in the
# window fails to match, and a window of at least 256 cycles makes a chance match of random data unlikely.
def find_delay(pattern, response, longest):
    inverted = pattern.translate(str.maketrans("01", "10"))
    for delay in range(longest + 1):
        window = response[delay:]
        if window == pattern[:len(window)]:
            return delay, "true"
        if window == inverted[:len(window)]:
            return delay, "inverted"
    return None, None


def check(level, trace_path, netlists):
    chains, flops = netlist_facts(level, netlists)
    try:
        lines = open(trace_path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {trace_path}: {error.strerror}")
    inputs = []
    outputs = []
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
            fail(f"unparsed trace line {number}: {line}")
        inputs.append(fields[0])
        outputs.append(fields[1])
    cycles = len(inputs)
    longest = cycles - 256
    if longest < 2 * LIMIT:
        fail(f"trace has {cycles} cycles, too short to flush chains of {LIMIT}")

    total = 0
    broken = 0
    problems = []
    for chain in range(chains):
        column = chains - 1 - chain
        pattern = "".join(bits[column] for bits in inputs)
        response = "".join(bits[column] for bits in outputs)
        delay, polarity = find_delay(pattern, response, longest)
        if delay is None:
            unknown = sum(response[LIMIT:].count(bit) for bit in "xXzZ")
            print(f"chain {chain:2d}  length    -  scan_out does not follow scan_in ({unknown} X/Z after cycle {LIMIT})")
            problems.append(f"chain {chain} broken")
            broken += 1
            continue
        print(f"chain {chain:2d}  length {delay:4d}  polarity {polarity}")
        total += delay
        if delay > LIMIT:
            problems.append(f"chain {chain} has {delay} flops, over {LIMIT}")

    print(f"{chains} chains, {total} flops shifted, {flops} scan flops in {level}")
    if total != flops and broken == 0:
        problems.append(f"chains hold {total} flops but the netlist has {flops}")
    if problems:
        fail(", ".join(problems))
    print("SCAN SHIFT PASS")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "ports":
        chains, flops = netlist_facts(sys.argv[2], sys.argv[3:])
        print(chains, flops)
    elif len(sys.argv) >= 5 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        fail("usage: chains.py ports LEVEL NETLIST... | check LEVEL TRACE NETLIST...")


if __name__ == "__main__":
    main()
