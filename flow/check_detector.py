#!/usr/bin/env python3
# ============================================================================
# check_detector.py : write pointer arrival spread at the start samplers
# ============================================================================
"""Reads a nextpnr report written with --detailed-timing-report and checks,
for each ADC band, that the routed write pointer reaches all sixteen sampler
flops of its elastic buffer (four Gray bits into the clk_dp and clk_dp90
samplers of both edges) within one arrival window."""

import argparse
import json
import re
import sys

BANDS = ["adc_a", "adc_b"]
SAMPLERS = ["rise_meta", "fall_meta", "quarter_rise_meta", "quarter_fall_meta"]
POINTER_BITS = 4


def band_arrivals(report, band):
    net_pattern = re.compile(r"^%s\.write_gray\[(\d)\]$" % re.escape(band))
    sampler_pattern = re.compile(r"^%s\.elastic\.(%s)_TRELLIS_FF_Q(_\d)?$" % (re.escape(band), "|".join(SAMPLERS)))
    arrivals = []
    for net in report.get("detailed_net_timings", []):
        if not net_pattern.match(net["net"]):
            continue
        for endpoint in net["endpoints"]:
            if sampler_pattern.match(endpoint["cell"]):
                arrivals.append((net["net"], endpoint["cell"], endpoint["delay"][0], endpoint["delay"][1]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--window-ns", type=float, default=1.0,
                        help="largest allowed spread of routed arrival at the samplers of a band")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"detector: FAIL, report not read ({error})")
        return 1
    if "detailed_net_timings" not in report:
        print("detector: FAIL, report has no detailed_net_timings section")
        return 1

    faults = 0
    for band in BANDS:
        arrivals = band_arrivals(report, band)
        expected = POINTER_BITS * len(SAMPLERS)
        if len(arrivals) != expected:
            print(f"{band}: FAIL, {len(arrivals)} routed sampler arrivals found, {expected} expected")
            faults += 1
            continue
        earliest = min(arrival[2] for arrival in arrivals)
        latest = max(arrival[3] for arrival in arrivals)
        spread = latest - earliest
        verdict = "met" if spread <= args.window_ns else "FAIL"
        print(f"{band}: write pointer reaches its 16 samplers between {earliest:.2f} and {latest:.2f} ns, "
              f"spread {spread:.2f} ns against {args.window_ns:.2f} ns, {verdict}")
        if spread > args.window_ns:
            faults += 1

    print(f"detector: {'pass' if faults == 0 else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
