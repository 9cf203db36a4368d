#!/usr/bin/env python3
# ============================================================================
# coverage.py : RTL line coverage of the Verilator testbenches
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join("build", "coverage")
TARGET_PERCENT = 90.0
PROCEDURAL = re.compile(r"\b(always|initial|function|task)\b")

# ============================================================================
# Runs and the coverage files that each must leave
# ============================================================================

# Every run writes one .dat file under the data folder. A run that is
# missing from a set fails the check, so these lists follow the scripts.
PHASES = ["0", "15", "4054", "4064", "4074", "4084", "1017", "2034", "3051",
          "5086", "6103", "7120", "8123", "8133"]

TOP_SHORT = ["tb_top_short/" + name for name in
             ["pattern", "capture", "resets", "gaps", "stop", "spi", "latency", "long",
              "phase_5", "phase_5_reload_5", "dp_resets", "reg_reset", "status_bits", "config_meet",
              "top_carriers", "top_carriers_dp_phase", "collisions", "band_latency", "top_split_commit",
              "est_resets", "est_resets_off", "link_resets", "delay_restore", "capture_resets"]]

TOP_FULL = ["tb_top_full/" + name for name in ["train", "long_full", "capture_512", "top_carriers_frame64",
                                                "top_carriers_events", "latency_step_flip", "train_collisions",
                                                "config_replace", "top_split_resets", "top_split_lock",
                                                "top_split_reg", "top_split_retune"]]
TOP_FULL += ["tb_top_full/phase_%s" % phase for phase in PHASES]
TOP_FULL += ["tb_top_full/phase_%s_reload_%s" % (phase, phase) for phase in PHASES]
TOP_FULL += ["tb_top_full/phase_4064_reload_4074", "tb_top_full/phase_4074_reload_4064"]

MODEL_CASES = ["dp_short", "nco_words_a", "nco_words_b"]
UNITS = ["tb_link/seed3_offset1000_lag1", "tb_dp_est/nominal"]
UNITS += ["tb_front_chain/" + case for case in ["dp_short", "front_gap", "front_reset"]]
UNITS += ["tb_front_agc/" + case for case in ["dp_short", "front_gap", "front_reset"]]
UNITS += ["tb_carrier_front/%s_pair%d" % (case, pair) for case in MODEL_CASES for pair in range(4)]
UNITS += ["tb_agc/dp_short"]
UNITS += ["tb_datapath/" + case for case in ["dp_short", "dp_changes_no_target", "dp_changes", "dp_gear",
                                                   "dp_resets", "dp_gear_limits", "dp_boost1", "dp_boost3"]]

SETS = [("top short", TOP_SHORT),
        ("top full", TOP_SHORT + TOP_FULL),
        ("merged", TOP_SHORT + TOP_FULL + UNITS)]

# Lanes run side by side, each a list of scripts run in turn. The top-level
# build takes three cores, so the unit lane adds at most one.
LANES = [[["tb/run.sh", "full"]],
         [["tests/run_model_tests.sh"], ["tb/unit/run_tb_link.sh"],
          ["tests/run_dsp_est_units.sh"], ["tests/run_front_units.sh"]]]


def run_lane(lane, data, out, results):
    environment = dict(os.environ, COVERAGE_DIR=os.path.abspath(data))
    for command in lane:
        name = os.path.basename(command[0]).replace(".sh", "") + "".join("_" + word for word in command[1:])
        log = os.path.join(out, name + ".log")
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        results.append((name, status, time.time() - start, log))


def run_all(data, out):
    shutil.rmtree(data, ignore_errors=True)
    os.makedirs(data)
    results = []
    threads = [threading.Thread(target=run_lane, args=(lane, data, out, results)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for name, status, seconds, log in results:
        verdict = "pass" if status == 0 else "FAIL (exit %d)" % status
        print("%-28s %-14s %6.0f s  %s" % (name, verdict, seconds, log))
    return results


# ============================================================================
# Coverage files
# ============================================================================

class CoverageError(Exception):
    pass


def parse_lines(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise ValueError("bad line list " + text)
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_dat(path):
    """Line and branch points of rtl/ as {(file, line, column, type, comment, lines): count}."""
    points = {}
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CoverageError("%s: %s" % (path, error))
    if not text or not text[0].startswith("# SystemC::Coverage-"):
        raise CoverageError("%s: no coverage header" % path)
    for number, line in enumerate(text[1:], 2):
        if line.startswith("#"):
            continue
        try:
            head, tail = line.rsplit("' ", 1)
            if not head.startswith("C '"):
                raise ValueError("not a point")
            count = int(tail)
            keys = {}
            for field in head[3:].split("\x01")[1:]:
                key, value = field.split("\x02", 1)
                keys[key] = value
            source = keys["f"]
            kind = keys["t"]
            start = int(keys["l"])
            spans = parse_lines(keys["S"]) if "S" in keys else set()
        except (ValueError, KeyError) as error:
            raise CoverageError("%s:%d: unparsable point (%s)" % (path, number, error))
        if kind not in ("line", "branch"):
            raise CoverageError("%s:%d: point of type %s, not a line coverage build" % (path, number, kind))
        source = os.path.relpath(os.path.join(ROOT, source), ROOT)
        if not source.startswith("rtl" + os.sep):
            continue
        key = (source, start, keys.get("n", ""), kind, keys.get("o", ""), tuple(sorted(spans)))
        points[key] = points.get(key, 0) + count
    if not points:
        raise CoverageError("%s: no point in rtl/" % path)
    return points


def line_table(points):
    """{file: {line: covered}}, a line being covered when every point spanning it was reached."""
    table = {}
    for (source, _, _, _, _, spans), count in points.items():
        lines = table.setdefault(source, {})
        for line in spans:
            lines[line] = lines.get(line, True) and count > 0
    return table


def merge(names, inputs, output):
    command = ["verilator_coverage", "--write", output] + [inputs[name] for name in names]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(os.path.join(ROOT, output)):
        raise CoverageError("verilator_coverage merge failed: " + (result.stderr or result.stdout).strip())
    return read_dat(os.path.join(ROOT, output))


def rtl_digest():
    digest = hashlib.sha256()
    for path in sorted(glob.glob("rtl/**/*.v", recursive=True)):
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="RTL line coverage of the Verilator testbenches")
    parser.add_argument("--no-run", action="store_true", help="use the .dat files of an earlier run")
    parser.add_argument("--data", default=os.path.join(BUILD, "data"), help="folder of the .dat files")
    parser.add_argument("--out", default=BUILD, help="folder of the logs, merged data and reports")
    parser.add_argument("--only", help="list of runs to read, each optionally with its own .dat path, "
                        "or 'all'; runs that it leaves out count as missing")
    args = parser.parse_args(argv)
    os.chdir(ROOT)
    out = args.out
    os.makedirs(out, exist_ok=True)

    # The runs take a quarter of an hour, and an RTL edit in that time would
    # merge points of two versions.
    start = time.time()
    errors = []
    if not args.no_run:
        before = rtl_digest()
        run_all(args.data, out)
        if rtl_digest() != before:
            errors.append("rtl/ changed during the runs")

    # Inputs
    inputs = {name: os.path.join(args.data, name + ".dat") for name in SETS[-1][1]}
    if args.only:
        chosen = {}
        with open(args.only) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words == ["all"]:
                    chosen.update(inputs)
                elif words:
                    chosen[words[0]] = words[1] if len(words) > 1 else inputs.get(words[0], words[0])
        inputs = {name: chosen[name] for name in inputs if name in chosen}

    # A run that the lists above do not know would be left out silently
    if not args.only:
        for path in sorted(glob.glob(os.path.join(args.data, "**", "*.dat"), recursive=True)):
            name = os.path.relpath(path, args.data)[:-4]
            if name not in inputs and "planted" not in name:
                errors.append("coverage file %s belongs to no set" % path)

    for name in SETS[-1][1]:
        if name not in inputs or not os.path.isfile(inputs[name]):
            errors.append("missing coverage file for %s" % name)
            inputs.pop(name, None)
            continue
        try:
            read_dat(inputs[name])
        except CoverageError as error:
            errors.append(str(error))
            inputs.pop(name)

    # Merges, per set and in total
    tables = {}
    for set_name, names in SETS:
        present = [name for name in names if name in inputs]
        if not present:
            errors.append("no coverage file of the %s set" % set_name)
            tables[set_name] = {}
            continue
        output = os.path.join(out, "merged_" + set_name.replace(" ", "_") + ".dat")
        try:
            tables[set_name] = line_table(merge(present, inputs, output))
        except CoverageError as error:
            errors.append(str(error))
            tables[set_name] = {}

    # Annotated sources and lcov file of the total
    merged = os.path.join(out, "merged_merged.dat")
    if tables["merged"]:
        annotated = os.path.join(out, "annotated")
        shutil.rmtree(annotated, ignore_errors=True)
        for command in (["verilator_coverage", "--annotate", annotated, "--annotate-all", merged],
                        ["verilator_coverage", "--write-info", os.path.join(out, "merged.info"), merged]):
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                errors.append("%s failed: %s" % (command[1], result.stderr.strip()))

    # Table
    sources = sorted(glob.glob("rtl/**/*.v", recursive=True))
    totals = {set_name: [0, 0] for set_name, _ in SETS}
    print("%-34s %6s %10s %10s %10s" % ("File", "Lines", "Top short", "Top full", "Merged"))
    uncovered_report = []
    for source in sources:
        row = []
        for set_name, _ in SETS:
            lines = tables[set_name].get(source, {})
            covered = sum(lines.values())
            totals[set_name][0] += covered
            totals[set_name][1] += len(lines)
            row.append("%9.1f%%" % (100.0 * covered / len(lines)) if lines else "%10s" % "-")
        # Continuous assignments and instances carry no line points, so only a
        # file with procedural code must appear in the merged data.
        lines = tables["merged"].get(source, {})
        if tables["merged"] and not lines and PROCEDURAL.search(open(source).read()):
            errors.append("no coverage point in %s" % source)
        missed = [line for line, covered in lines.items() if not covered]
        if missed:
            uncovered_report.append("%s: %s" % (source, ranges(missed)))
        print("%-34s %6d %s %s %s" % (source, len(lines), *row))
    row = []
    for set_name, _ in SETS:
        covered, total = totals[set_name]
        row.append("%9.1f%%" % (100.0 * covered / total) if total else "%10s" % "-")
    print("%-34s %6d %s %s %s" % ("Total", totals["merged"][1], *row))
    for set_name, _ in SETS:
        covered, total = totals[set_name]
        print("%s: %d of %d lines covered" % (set_name, covered, total))
    with open(os.path.join(out, "uncovered.txt"), "w") as handle:
        handle.write("\n".join(uncovered_report) + "\n")
    print("wall time %.0f s" % (time.time() - start))

    # Verdict. A file without data leaves its lines out of the total, so any
    # error makes the total invalid whatever its value.
    covered, total = totals["merged"]
    percent = 100.0 * covered / total if total else 0.0
    for error in errors:
        print("ERROR: " + error)
    if errors:
        print("FAIL: %d errors, merged line coverage %.1f%% of the lines with data is not valid"
              % (len(errors), percent))
        return 1
    if percent < TARGET_PERCENT:
        print("FAIL: merged line coverage %.1f%% (target %.0f%%)" % (percent, TARGET_PERCENT))
        return 1
    print("PASS: merged line coverage %.1f%% (target %.0f%%)" % (percent, TARGET_PERCENT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
