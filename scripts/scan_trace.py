#!/usr/bin/env python3
"""Scan chains of a vru gate netlist against the flow's chain description.

    python3 scripts/scan_trace.py NETLIST.v SCAN_CHAINS.txt EXPECT.txt

EXPECT gets index, length and path inversion of each chain for tb/scan_shift_tb.v.
Exits 1 on a mismatch and 2 when an input can't be read.
"""

import glob
import os
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INVx")

failures = []


def fail(text):
    failures.append(text)
    print(f"scan_trace: {text}")


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


# output pins of every kit cell and macro model
def output_pins():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = glob.glob(os.path.join(kit, "*.v"))
    models += glob.glob(os.path.join(os.path.dirname(__file__), "..", "tb", "models", "*.v"))
    outputs = {}
    module = None
    for path in models:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = re.sub(r"_ASAP7_75t_[A-Z]+$", "", match.group(1))
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if match and module:
                    outputs[module].update(p.strip() for p in match.group(1).split(",") if p.strip())
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+vru\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError("no module vru")
    body = module.group(1)

    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+?)\s*;", body):
        aliases[plain(left)] = plain(right)

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            if not net.strip().startswith("{"):
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return aliases, instances


def read_description(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"length": int(fields[4]), "cells": []}
            else:
                chains[current]["cells"].append(plain(fields[0]))
    return chains


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    netlist, description, expect = sys.argv[1:]
    try:
        outputs = output_pins()
        aliases, instances = read_netlist(netlist)
        chains = read_description(description)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_trace: FAIL, can't read the inputs: {error}")
        return 2

    def resolve(net):
        seen = 0
        while net in aliases and seen < 16:
            net = aliases[net]
            seen += 1
        return net

    drivers = {}
    for name, (cell, pins) in instances.items():
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        for pin, net in pins.items():
            if pin in outputs.get(base, ()):
                drivers[resolve(net)] = (name, base, pin)

    # scan_en through its buffer tree
    def from_port(net, port):
        parity = 0
        for _ in range(64):
            net = resolve(net)
            if net == port:
                return parity == 0
            if net not in drivers:
                return False
            name, base, pin = drivers[net]
            if INVERTER.match(base):
                parity ^= 1
            elif not BUFFER.match(base):
                return False
            net = instances[name][1]["A"]
        return False

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    on_chains = set()
    lines = []
    for chain in range(CHAINS):
        cells = []
        parity = 0
        net = resolve(f"scan_out[{chain}]")
        steps = 0
        while net != f"scan_in[{chain}]":
            steps += 1
            if steps > 100000 or net not in drivers:
                fail(f"chain {chain} breaks at net {net} after {len(cells)} cells")
                break
            name, base, pin = drivers[net]
            pins = instances[name][1]
            if SCAN_FLOP.match(base):
                cells.append(name)
                parity ^= pin == "QN"
                if not from_port(pins.get("SE", ""), "scan_en"):
                    fail(f"chain {chain}: SE of {name} does not come from scan_en")
                net = resolve(pins.get("SI", ""))
            elif LATCH.match(base):
                cells.append(name)
                net = resolve(pins.get("D", ""))
            elif BUFFER.match(base) or INVERTER.match(base):
                parity ^= bool(INVERTER.match(base))
                net = resolve(pins.get("A", ""))
            else:
                fail(f"chain {chain} passes through {name} ({base})")
                break
        cells.reverse()
        flops = [name for name in cells if name in scan_flops]
        on_chains.update(flops)

        if chain not in chains:
            fail(f"chain {chain} is missing from {description}")
            continue
        listed = chains[chain]
        if len(flops) != listed["length"] or cells != listed["cells"]:
            first = next((n for n, (a, b) in enumerate(zip(cells, listed["cells"])) if a != b),
                         min(len(cells), len(listed["cells"])))
            fail(f"chain {chain}: netlist has {len(flops)} flops, description {listed['length']}, "
                 f"first difference at position {first}")
        lines.append(f"{chain} {listed['length']} {int(parity)}")

    loose = scan_flops - on_chains
    if loose:
        fail(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")

    with open(expect, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    state = "FAIL" if failures else "PASS"
    print(f"scan_trace: {state}, {len(on_chains)} of {len(scan_flops)} scan flops on {CHAINS} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
