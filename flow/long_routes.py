#!/usr/bin/env python3
# ============================================================================
# long_routes.py : routed nets with long sink delays, by driver
# ============================================================================
# Inside nextpnr (--post-route flow/long_routes.py) it writes the routed
# delay of every sink above $LONG_ROUTES_FLOOR ns (default 1) to $LONG_ROUTES
# (default long_routes.json).
# Run alone, it lists the nets above --above ns from that file, grouped by
# driver, with the endpoint arrival times of a --detailed-timing-report.
import argparse
import collections
import json
import os
import re
import sys

DUMP_FLOOR_NS = float(os.environ.get("LONG_ROUTES_FLOOR", "1.0"))


def dump(context, path):
    nets = []
    for name, net in context.nets:
        driver = net.driver
        if driver.cell is None or not net.users:
            continue
        # Global clock and constant nets are not fabric routes
        if str(driver.port) in ("GLBOUT", "CLKO") or name.startswith("$PACKER_"):
            continue
        sinks = []
        for user in net.users:
            delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            if delay >= DUMP_FLOOR_NS:
                location = context.getBelLocation(user.cell.bel)
                sinks.append([user.cell.name, str(user.port), round(delay, 3), location.x, location.y])
        if sinks:
            location = context.getBelLocation(driver.cell.bel)
            nets.append({"net": name, "driver": driver.cell.name, "port": str(driver.port),
                         "location": [location.x, location.y], "fanout": len(net.users),
                         "sinks": sinks})
    with open(path, "w") as handle:
        json.dump(nets, handle)
    print(f"long_routes: {len(nets)} nets with a sink above {DUMP_FLOOR_NS} ns written to {path}")


def block_of(cell):
    """Hierarchy of a packed cell, without its own leaf name."""
    cell = re.sub(r"\$.*$", "", cell)
    head, _, _ = cell.rpartition(".")
    return head or "(top)"


def arrivals(report_path):
    """Latest arrival at every timing endpoint (cell, port)."""
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit(f"long_routes: {report_path} has no detailed_net_timings, "
                 "run nextpnr with --detailed-timing-report")
    latest = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            latest[key] = max(latest.get(key, 0.0), endpoint["delay"][1])
    return latest


def listing(args):
    with open(args.routes) as handle:
        nets = json.load(handle)
    latest = arrivals(args.timing) if args.timing else {}

    # Long sinks, one group per driver, worst first
    groups = collections.defaultdict(list)
    for net in nets:
        long_sinks = [sink for sink in net["sinks"] if sink[2] > args.above]
        if long_sinks:
            groups[block_of(net["driver"])].append((max(s[2] for s in long_sinks), net, long_sinks))
    if not groups:
        print(f"long_routes: no sink above {args.above} ns")
        return 0

    total_nets = sum(len(entries) for entries in groups.values())
    total_sinks = sum(len(entry[2]) for entries in groups.values() for entry in entries)
    print(f"{total_nets} nets from {len(groups)} driver blocks have {total_sinks} sinks above {args.above} ns")

    order = sorted(groups.items(), key=lambda item: -max(entry[0] for entry in item[1]))
    for block, entries in order[:args.drivers]:
        entries.sort(key=lambda entry: -entry[0])
        print()
        print(f"{entries[0][0]:6.2f} ns  {len(entries)} nets  {block}")
        for worst, net, long_sinks in entries[:args.nets]:
            print(f"   {worst:6.2f}  fan-out {net['fanout']:5d}  long {len(long_sinks):5d}  "
                  f"from {tuple(net['location'])}  {net['net']}")
            sink_blocks = collections.defaultdict(list)
            for sink in long_sinks:
                sink_blocks[block_of(sink[0])].append(sink)
            ranked = sorted(sink_blocks.items(), key=lambda item: -max(s[2] for s in item[1]))
            for sink_block, sinks in ranked[:args.blocks]:
                worst_sink = max(sinks, key=lambda s: s[2])
                ports = sorted({s[1] for s in sinks})
                arrival = latest.get((worst_sink[0], worst_sink[1]))
                arrival_text = f"arrives {arrival:5.2f}" if arrival is not None else ""
                print(f"            {worst_sink[2]:6.2f}  {len(sinks):4d} x {','.join(ports)[:16]:<16} "
                      f"to {tuple(worst_sink[3:5])}  {arrival_text:14} {sink_block}")
            if len(ranked) > args.blocks:
                print(f"            {len(ranked) - args.blocks} more sink blocks")
        if len(entries) > args.nets:
            print(f"   {len(entries) - args.nets} more nets")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routes", help="file written by this script inside nextpnr")
    parser.add_argument("--timing", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--above", type=float, default=2.5, help="routed sink delay in ns")
    parser.add_argument("--drivers", type=int, default=60, help="driver blocks listed")
    parser.add_argument("--nets", type=int, default=4, help="nets listed per driver block")
    parser.add_argument("--blocks", type=int, default=4, help="sink blocks listed per net")
    return listing(parser.parse_args())


if "ctx" in globals():
    dump(globals()["ctx"], os.environ.get("LONG_ROUTES", "long_routes.json"))
elif __name__ == "__main__":
    sys.exit(main())
