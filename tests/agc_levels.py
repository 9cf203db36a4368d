#!/usr/bin/env python3
# ============================================================================
# agc_levels.py : logic levels into AGC registers and multiplier
# ============================================================================
"""Longest register-to-register logic paths of a synthesized ECP5 netlist.

A LUT4 counts one level, and a carry chain counts one level where it is
entered through a LUT input, while the ripple from CIN onwards counts as
carry hops only. Start points are flip-flop outputs, multiplier products and
module inputs. Endpoints are flip-flop D, CE and LSR pins and multiplier
A and B pins, grouped by the register name of their flip-flop.
"""

import argparse
import json
import re
import sys


def error(message):
    print(f"ERROR: {message}")
    sys.exit(2)

LUT_INPUTS = ("A", "B", "C", "D")
CARRY_SIDES = {
    "S0": ("A0", "B0", "C0", "D0"),
    "S1": ("A1", "B1", "C1", "D1"),
    "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"),
}


def load(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        error(f"module {top} not in {path}")
    return modules[top]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$") or net.get("hide_name", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{position}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    return {bit: label for bit, (hidden, label) in names.items()}


def analyse(module):
    drivers = {}
    start = {}
    endpoints = []
    known = {"LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D", "$scopeinfo"}

    for port in module["ports"].values():
        if port["direction"] == "input":
            for bit in port["bits"]:
                start[bit] = "input"

    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in known:
            error(f"cell {name} of type {kind} is not handled")
        pins = cell["connections"]
        if kind == "LUT4":
            drivers[pins["Z"][0]] = ("lut", [pins[p][0] for p in LUT_INPUTS if p in pins], [])
        elif kind == "CCU2C":
            for output, sides in CARRY_SIDES.items():
                if output in pins:
                    carry = [pins["CIN"][0]] if "CIN" in pins else []
                    drivers[pins[output][0]] = ("carry", [pins[p][0] for p in sides if p in pins], carry)
        elif kind == "TRELLIS_FF":
            start[pins["Q"][0]] = name
            for pin in ("DI", "CE", "LSR"):
                if pin in pins:
                    endpoints.append((name, pin, pins[pin][0], pins["Q"][0]))
        elif kind == "MULT18X18D":
            for pin, bits in pins.items():
                if re.fullmatch(r"P\d+", pin):
                    start[bits[0]] = name
                elif re.fullmatch(r"[AB]\d+", pin):
                    endpoints.append((name, pin, bits[0], None))
    return drivers, start, endpoints


def depth_of(drivers, start):
    memo = {}
    parent = {}

    def depth(bit):
        if bit in memo:
            return memo[bit]
        if isinstance(bit, str):
            memo[bit] = (-1000, 0, bit)
            return memo[bit]
        if bit in start or bit not in drivers:
            memo[bit] = (0, 0, bit)
            return memo[bit]
        memo[bit] = None
        kind, inputs, carry = drivers[bit]
        best = (-1000, 0, bit)
        for source in inputs:
            found = depth(source)
            if found is None:
                error(f"combinational loop through net {bit}")
            if (found[0] + 1, found[1]) > best[:2]:
                best = (found[0] + 1, found[1], found[2])
                parent[bit] = source
        for source in carry:
            found = depth(source)
            if found is None:
                error(f"combinational loop through net {bit}")
            if (found[0], found[1] + 1) > best[:2]:
                best = (found[0], found[1] + 1, found[2])
                parent[bit] = source
        memo[bit] = best
        return best

    depth.parent = parent
    return depth


def register_of(cell):
    return re.sub(r"(_TRELLIS_FF_Q.*|\[\d+\])$", "", cell.lstrip("\\"))


def group_of(endpoint):
    cell, pin, _, q_bit = endpoint
    if q_bit is None:
        return f"multiplier {pin[0]}"
    label = register_of(cell)
    return label if pin == "DI" else f"{label} ({pin})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rfe_agc")
    parser.add_argument("--limit", type=int, help="most LUT levels allowed into any endpoint of --group")
    parser.add_argument("--trace", help="print the deepest path into this endpoint group")
    parser.add_argument("--group", action="append", default=[],
                        help="endpoint group checked against --limit (regular expression)")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    names = bit_names(module)
    drivers, start, endpoints = analyse(module)
    if not endpoints:
        error("no endpoints found")
    depth = depth_of(drivers, start)
    origins = {bit: register_of(cell) if cell != "input" else names.get(bit, "input")
               for bit, cell in start.items()}

    groups = {}
    for endpoint in endpoints:
        levels, hops, source = depth(endpoint[2])
        if levels < 0:
            continue
        group = group_of(endpoint)
        if group not in groups or (levels, hops) > groups[group][:2]:
            groups[group] = (levels, hops, origins.get(source, "input"))

    if args.trace:
        worst = max((depth(endpoint[2])[:2], endpoint) for endpoint in endpoints
                    if group_of(endpoint) == args.trace)[1]
        bit = worst[2]
        while bit is not None:
            kind = drivers[bit][0] if bit in drivers else "start"
            print(f"  {kind:6s} {names.get(bit, bit)}")
            bit = depth.parent.get(bit)

    cells = module["cells"].values()
    luts = sum(1 for cell in cells if cell["type"] == "LUT4")
    carries = sum(1 for cell in cells if cell["type"] == "CCU2C")
    print(f"{args.top}: {luts} LUT4, {carries} CCU2C, {len(endpoints)} endpoint pins")
    print(f"{'endpoint':40s} {'levels':>6s} {'hops':>5s}  from")
    for group, (levels, hops, origin) in sorted(groups.items(), key=lambda item: (-item[1][0], item[0])):
        print(f"{group:40s} {levels:6d} {hops:5d}  {origin}")

    if args.limit is None:
        return 0
    status = 0
    for pattern in args.group:
        matched = [group for group in groups if re.search(pattern, group)]
        if not matched:
            error(f"no endpoint matches {pattern}")
        for group in matched:
            if groups[group][0] > args.limit:
                print(f"FAIL: {group} has {groups[group][0]} LUT levels, limit {args.limit}")
                status = 1
    print("levels: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
