#!/usr/bin/env python3
# ============================================================================
# check_suppression_measure.py : window floor and tap figure checks
# ============================================================================

import contextlib
import io
import os
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import float_model, suppression  # noqa: E402
from model.results import fit_floor  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "dp_suppression.json")
COUNT = 16384


def band_noise(rng, count, power_db=0.0):
    return float_model.bandlimited_noise(count, rng) * 10 ** (power_db / 20)


def window_output(rng, image_db, noise_db):
    """Output of a fitted window: wanted of unit gain, image image_db below it, chain noise noise_db."""
    wanted = band_noise(rng, COUNT)
    image = band_noise(rng, COUNT)
    output = wanted + 10 ** (-image_db / 20) * image + band_noise(rng, COUNT, noise_db)
    return output, wanted, image


# Window floor

def floor_matches_noise():
    """With no image, the fitted image power must sit at the floor (mean of 40 realizations)."""
    rng = np.random.default_rng(3)
    errors, floors = [], []
    for _ in range(40):
        output, wanted, image = window_output(rng, 300.0, -40.0)
        result = fit_floor(output, [wanted, image])
        errors.append(10 ** (-result["fit_image_db"] / 10))
        floors.append(result["floor_db"])
    measured = -10 * np.log10(np.mean(errors))
    print(f"  floor {np.mean(floors):.2f} dB, image fitted from noise alone {measured:.2f} dB")
    return abs(measured - np.mean(floors)) < 1.0


def floor_scales_with_noise():
    """10 dB more noise must lower the floor by 10 dB, and the floor must not depend on the image."""
    rng = np.random.default_rng(4)
    low = fit_floor(*reorder(window_output(rng, 300.0, -50.0)))["floor_db"]
    high = fit_floor(*reorder(window_output(rng, 300.0, -40.0)))["floor_db"]
    imaged = fit_floor(*reorder(window_output(rng, 45.0, -40.0)))["floor_db"]
    print(f"  floors {low:.2f}, {high:.2f} dB, with an image 45 dB down {imaged:.2f} dB")
    return abs(low - high - 10.0) < 0.5 and abs(imaged - high) < 0.5


def reorder(window):
    output, wanted, image = window
    return output, [wanted, image]


def fit_equals_measurement():
    """The floor's fit must be the fit of float_model.measured_suppression."""
    rng = np.random.default_rng(5)
    output, wanted, image = window_output(rng, 62.0, -45.0)
    result = fit_floor(output, [wanted, image])
    figure = float_model.measured_suppression(output, wanted, image)
    print(f"  measured {figure:.4f} dB, floor fit {result['fit_image_db']:.4f} dB, floor {result['floor_db']:.1f} dB")
    return abs(figure - result["fit_image_db"]) < 1e-6 and abs(figure - 62.0) < 1.0


def image_only_floor():
    """An empty carrier's floor is taken against the wanted gain given."""
    rng = np.random.default_rng(6)
    image = band_noise(rng, COUNT)
    output = 10 ** (-70 / 20) * image + band_noise(rng, COUNT, -60.0)
    result = fit_floor(output, [image], wanted_gain=1.0)
    figure = float_model.image_only_suppression(output, image, 1.0)
    print(f"  image-only figure {figure:.2f} dB, floor {result['floor_db']:.2f} dB")
    return abs(figure - result["fit_image_db"]) < 1e-6 and result["floor_db"] > figure


# Tap figures

def tap_line(index, taps_by_pair, bank=0):
    """One snapshot line as the testbench writes it, the same tap set in both banks."""
    fields = [f"{index:08x}", f"{0x8d8d8d8d8d8d8d8d:016x}"]
    for k in range(8):
        words = []
        for tap in taps_by_pair[k // 2]:
            re, im = int(round(tap.real)), int(round(tap.imag))
            words.append(f"{((re & 0x3FFFF) << 18) | (im & 0x3FFFF):09x}")
        fields.append(f"{bank}0")
        fields += words + words
    return " ".join(fields) + "\n"


def ideal_taps(setup, error=None):
    """Integer tap sets of the four pairs at nu / conj(mu), with an error added to one pair."""
    sets = []
    for pair in range(4):
        mu, nu = setup.mismatch[pair // 2]
        taps = np.zeros(5, dtype=complex)
        taps[2] = nu / np.conj(mu) / suppression.TAP_SCALE
        if error and error[0] == pair:
            taps[error[1]] += error[2]
        sets.append(taps)
    return sets


def run_tap_check(setup, lines):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "taps.txt")
        with open(path, "w") as handle:
            handle.writelines(lines)
        labels = setup.measured()
        summary = {k: {"window_lowest_db": 0.0, "window_floor_db": 0.0} for k in labels}
        figures = {name: {str(k): {} for k in labels} for name, _, _ in setup.windows}
        text = io.StringIO()
        with contextlib.redirect_stdout(text):
            try:
                misses = suppression.tap_check(setup, labels, figures, summary, path)
            except ValueError as error:
                print(f"error: {error}")
                misses = None
    return misses, text.getvalue(), summary


def snapshot_lines(setup, sets_at):
    every = suppression.TAP_EVERY
    return [tap_line(n, sets_at(n)) for n in range(every, setup.outputs, every)]


def ideal_taps_pass(setup):
    sets = ideal_taps(setup)
    misses, text, summary = run_tap_check(setup, snapshot_lines(setup, lambda n: sets))
    lowest = min(entry["tap_lowest_db"] for entry in summary.values())
    print(f"  ideal taps: {misses} misses, lowest {lowest:.1f} dB")
    return misses == 0 and "taps: PASS" in text and lowest > 80.0


def planted_tap_error_fails(setup):
    """An error of 200 LSB on lag 1 of pair 2 in the closing snapshots must fail carriers 4 and 5 alone."""
    good = ideal_taps(setup)
    bad = ideal_taps(setup, error=(2, 3, 200 + 0j))
    last = setup.outputs - 8 * suppression.TAP_EVERY
    misses, text, summary = run_tap_check(setup, snapshot_lines(setup, lambda n: bad if n >= last else good))
    print(f"  planted error: {misses} misses, carrier 5 lowest {summary[5].get('tap_lowest_db', float('nan')):.1f} dB")
    return (misses == 2 and "taps: FAIL, 2 of 7" in text and not summary[4]["tap_met"] and
            not summary[5]["tap_met"] and summary[0]["tap_met"])


def zero_taps_fail(setup):
    sets = [np.zeros(5, dtype=complex)] * 4
    misses, text, summary = run_tap_check(setup, snapshot_lines(setup, lambda n: sets))
    print(f"  zero taps: {misses} misses, carrier 0 {summary[0].get('tap_lowest_db', float('nan')):.1f} dB")
    mu, nu = setup.mismatch[0]
    return misses == 7 and abs(summary[0]["tap_lowest_db"] - 20 * np.log10(abs(mu) / abs(nu))) < 0.1


def missing_snapshot_fails(setup):
    sets = ideal_taps(setup)
    lines = snapshot_lines(setup, lambda n: sets)
    del lines[len(lines) // 2]
    misses, text, _ = run_tap_check(setup, lines)
    return misses is None and "snapshots, expected" in text


def malformed_line_fails(setup):
    sets = ideal_taps(setup)
    lines = snapshot_lines(setup, lambda n: sets)
    lines[3] = lines[3].replace(" 00 ", " 0x ", 1)
    misses, text, _ = run_tap_check(setup, lines)
    return misses is None and "is not a tap snapshot" in text


def missing_file_fails(setup):
    labels = setup.measured()
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        misses = suppression.tap_check(setup, labels, {}, {}, "/nonexistent/taps.txt")
    return misses == len(labels) and "taps: FAIL" in text.getvalue()


def pair_disagreement_fails(setup):
    """The two cancellers of a pair on one bank must hold the same taps."""
    sets = ideal_taps(setup)
    lines = snapshot_lines(setup, lambda n: sets)
    fields = lines[5].split()
    fields[3 + 11 * 3] = f"{int(fields[3 + 11 * 3], 16) ^ 1:09x}"
    lines[5] = " ".join(fields) + "\n"
    misses, text, _ = run_tap_check(setup, lines)
    return misses and "apply different taps" in text


def taps_round_trip(setup):
    """Tap parts of both signs must read back exactly, and each carrier's figure must be the float
    model's figure of its pair's set (the odd carrier applies the set reversed)."""
    sets = [np.round(taps) for taps in ideal_taps(setup, error=(0, 1, -40 + 10j))]
    sets[1] = np.array([-131072 + 131071j, 5 - 7j, -3, 2j, 0])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "taps.txt")
        with open(path, "w") as handle:
            handle.writelines(snapshot_lines(setup, lambda n: sets))
        taps = suppression.read_taps(path, suppression.TAP_EVERY, setup.outputs)
    exact = all(np.array_equal(taps.applied(k)[0] / suppression.TAP_SCALE, sets[k // 2]) for k in range(8))
    even = suppression.tap_figures(setup, taps, 0)[0]
    odd = suppression.tap_figures(setup, taps, 1)[0]
    mu, nu = setup.mismatch[0]
    direct = float_model.pair_suppression([sets[0] * suppression.TAP_SCALE], mu, nu)
    print(f"  lag -1 error: even {even:.3f} dB, odd {odd:.3f} dB, float model pair {direct[0]:.3f}, "
          f"{direct[1]:.3f} dB, parts exact {exact}")
    return exact and abs(even - direct[0]) < 1e-9 and abs(odd - direct[1]) < 1e-9


def main():
    setup = suppression.load_case(CASE)
    checks = [
        ("floor_matches_noise", floor_matches_noise),
        ("floor_scales_with_noise", floor_scales_with_noise),
        ("fit_equals_measurement", fit_equals_measurement),
        ("image_only_floor", image_only_floor),
        ("ideal_taps_pass", lambda: ideal_taps_pass(setup)),
        ("planted_tap_error_fails", lambda: planted_tap_error_fails(setup)),
        ("zero_taps_fail", lambda: zero_taps_fail(setup)),
        ("missing_snapshot_fails", lambda: missing_snapshot_fails(setup)),
        ("malformed_line_fails", lambda: malformed_line_fails(setup)),
        ("missing_file_fails", lambda: missing_file_fails(setup)),
        ("pair_disagreement_fails", lambda: pair_disagreement_fails(setup)),
        ("taps_round_trip", lambda: taps_round_trip(setup)),
    ]
    passed = failed = 0
    for name, check in checks:
        try:
            ok = bool(check())
        except Exception as error:  # a crash is a failure of the check
            print(f"  {type(error).__name__}: {error}")
            ok = False
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
