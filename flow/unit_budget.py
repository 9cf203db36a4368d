#!/usr/bin/env python3
# ============================================================================
# unit_budget.py : per-chain decimator resources against their budget
# ============================================================================
import argparse
import json
import os
import re
import sys

CHAINS = range(8)
UNIT = "datapath.chain[%d].front.decimator."
COLUMNS = ["lut4", "ff", "dp16kd", "mult18x18d"]

# Budget of a decimation chain
GROWTH_DIVISOR = 10
MULTIPLIER_LIMIT = 5
BLOCK_RAM_LIMIT = 8

# LUT4 equivalents as the specification and flow/utilisation.py count them
WEIGHTS = {
    "LUT4":            {"lut4": 1},
    "CCU2C":           {"lut4": 2},
    "TRELLIS_DPR16X4": {"lut4": 6},
    "TRELLIS_FF":      {"ff": 1},
    "DP16KD":          {"dp16kd": 1},
    "PDPW16KD":        {"dp16kd": 1},
    "MULT18X18D":      {"mult18x18d": 1},
    "$scopeinfo":      {},
}

# A register from these sources must be named inside a decimator, and a
# register named inside one must come from them or from the technology map.
# The 40-tap build reads a copy of the tree, so the path may have a prefix.
UNIT_SOURCES = re.compile(r"(^|/)rtl/dsp/(rfe_cic|rfe_channel_fir|rfe_decimator)\.v:")
SHARED_SOURCES = re.compile(r"(^|/)rtl/dsp/(rfe_mult18|rfe_hold)\.v:")
RTL_SOURCE = re.compile(r"(^|/)rtl/")


class BudgetError(Exception):
    pass


def flat_cells(modules, module, prefix=""):
    """Every primitive of a module with its hierarchical name, through kept submodules."""
    for name, cell in modules[module]["cells"].items():
        kind = modules.get(cell["type"])
        if kind is not None and not kind.get("attributes", {}).get("blackbox"):
            yield from flat_cells(modules, cell["type"], prefix + name + ".")
        else:
            yield prefix + name, cell


def count_netlist(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise BudgetError("%s: %d top modules" % (path, len(tops)))

    units = {c: dict.fromkeys(COLUMNS, 0) for c in CHAINS}
    design = dict.fromkeys(COLUMNS, 0)
    misplaced = []
    for name, cell in flat_cells(modules, tops[0]):
        kind = cell["type"]
        chain = next((c for c in CHAINS if name.startswith(UNIT % c)), None)
        if kind not in WEIGHTS:
            if chain is not None:
                raise BudgetError("%s: cell %s of type %s has no budget column" % (path, name, kind))
            continue
        for column, weight in WEIGHTS[kind].items():
            design[column] += weight
            if chain is not None:
                units[chain][column] += weight

        # Register attribution by source line
        if kind == "TRELLIS_FF":
            source = cell.get("attributes", {}).get("src", "")
            own = UNIT_SOURCES.search(source)
            foreign = RTL_SOURCE.search(source) and not own and not SHARED_SOURCES.search(source)
            if (chain is None and own) or (chain is not None and foreign):
                misplaced.append(name)

    if misplaced:
        raise BudgetError("%s: %d flip-flops whose name and source disagree on the unit, first %s" % (
            path, len(misplaced), sorted(misplaced)[0]))
    for c in CHAINS:
        if not units[c]["lut4"] or not units[c]["ff"]:
            raise BudgetError("%s: no logic found under %s" % (path, UNIT % c))

    # The walk must reproduce Yosys's own design totals
    stat_path = os.path.join(os.path.dirname(path), "stat.json")
    with open(stat_path) as handle:
        stat = json.load(handle)["design"]["num_cells_by_type"]
    totals = dict.fromkeys(COLUMNS, 0)
    for kind, weights in WEIGHTS.items():
        for column, weight in weights.items():
            totals[column] += weight * stat.get(kind, 0)
    if totals != design:
        raise BudgetError("%s: walk gives %s, %s gives %s" % (path, design, stat_path, totals))
    return units


def read_counts(path):
    units = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or text == "chain," + ",".join(COLUMNS):
                continue
            fields = text.split(",")
            if len(fields) != 1 + len(COLUMNS) or not all(field.isdigit() for field in fields):
                raise BudgetError("%s:%d: unparsed line %r" % (path, number, text))
            chain = int(fields[0])
            if chain not in CHAINS or chain in units:
                raise BudgetError("%s:%d: chain %d unexpected or repeated" % (path, number, chain))
            units[chain] = dict(zip(COLUMNS, map(int, fields[1:])))
    if sorted(units) != list(CHAINS):
        raise BudgetError("%s: chains %s, expected 0 to 7" % (path, sorted(units)))
    return units


def load(path):
    return count_netlist(path) if path.endswith(".json") else read_counts(path)


def write_reference(units, origin, output):
    with open(output, "w") as handle:
        handle.write("# Decimator resources of each chain in a 32-tap netlist, generated by\n")
        handle.write("# flow/unit_budget.py reference from %s.\n" % origin)
        handle.write("chain," + ",".join(COLUMNS) + "\n")
        for c in CHAINS:
            handle.write("%d,%s\n" % (c, ",".join(str(units[c][column]) for column in COLUMNS)))


def check(before, after):
    faults = []
    header = "%-5s  %11s %6s %7s  %9s %6s %7s  %13s %6s  %11s %6s"
    row = "%-5d  %11d %6d %+6.1f%%  %9d %6d %+6.1f%%  %13d %6d  %11d %6d"
    print(header % ("Chain", "LUT4 before", "after", "growth", "FF before", "after", "growth",
                    "DP16KD before", "after", "MULT before", "after"))
    for c in CHAINS:
        old, new = before[c], after[c]
        growth = {column: 100.0 * (new[column] - old[column]) / old[column] for column in ("lut4", "ff")}
        print(row % (c, old["lut4"], new["lut4"], growth["lut4"], old["ff"], new["ff"], growth["ff"],
                     old["dp16kd"], new["dp16kd"], old["mult18x18d"], new["mult18x18d"]))
        for column, label in (("lut4", "LUT4"), ("ff", "flip-flops")):
            if GROWTH_DIVISOR * (new[column] - old[column]) > old[column]:
                faults.append("chain %d %s grow by %.1f %%, over a tenth" % (c, label, growth[column]))
        if new["mult18x18d"] > MULTIPLIER_LIMIT:
            faults.append("chain %d has %d multipliers, over %d" % (c, new["mult18x18d"], MULTIPLIER_LIMIT))
        if new["dp16kd"] > BLOCK_RAM_LIMIT:
            faults.append("chain %d has %d block RAMs, over %d" % (c, new["dp16kd"], BLOCK_RAM_LIMIT))
    for fault in faults:
        print("budget: " + fault)
    print("budget: %s" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    reference = sub.add_parser("reference")
    reference.add_argument("netlist")
    reference.add_argument("output")
    reference.add_argument("--origin", required=True, help="where the netlist came from, for the header")
    compare = sub.add_parser("check")
    compare.add_argument("before")
    compare.add_argument("after")
    options = parser.parse_args()

    try:
        if options.command == "reference":
            units = count_netlist(options.netlist)
            # A 32-tap filter has four product lanes
            lanes = sorted(set(units[c]["mult18x18d"] for c in CHAINS))
            if lanes != [4]:
                raise BudgetError("%s: decimators with %s multipliers, a 32-tap reference has 4" % (
                    options.netlist, lanes))
            write_reference(units, options.origin, options.output)
            return 0
        return check(load(options.before), load(options.after))
    except (BudgetError, OSError, KeyError, ValueError) as error:
        print("budget: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
