#!/usr/bin/env python3
# ============================================================================
# gen_coeffs.py : channel FIR and NCO sine table generator
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

FS_BAND = 122.88e6
FS_FIR = 30.72e6
CIC_ORDER = 6
CIC_RATE = 4
FS_OUT = 15.36e6
TAPS = 40
PASS_EDGE = 4.68e6
ADJACENT_EDGE = 7.68e6
STOP_EDGE = 10.68e6

# Limits, and the margins that the design search keeps from them
RIPPLE_LIMIT_DB = 0.1
RIPPLE_TARGET_DB = 0.09
ADJACENT_LIMIT_DB = 70.0
STOPBAND_LIMIT_DB = 110.0
STOPBAND_TARGET_DB = 112.0
CIC_ALIAS_LIMIT_DB = 85.0

# Neighbour of the same bandwidth at 10 MHz spacing
CARRIER_HALF_WIDTH = 4.5e6
NEIGHBOUR_BAND = (5.0e6, 15.0e6)

COEF_BITS = 18
DC_GAIN = 1 << 17
TABLE_WORDS = 1024

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


# CIC and FIR responses

def cic_response(freq):
    x = np.pi * np.asarray(freq, dtype=float) / FS_BAND
    num = np.sin(CIC_RATE * x)
    den = CIC_RATE * np.sin(x)
    ratio = np.where(np.abs(den) < 1e-300, 1.0, num / np.where(den == 0, 1.0, den))
    return ratio ** CIC_ORDER


def fir_response(taps, freq):
    taps = np.asarray(taps, dtype=float)
    omega = 2 * np.pi * np.asarray(freq, dtype=float) / FS_FIR
    centre = (len(taps) - 1) / 2.0
    index = np.arange(len(taps)) - centre
    return np.cos(np.outer(omega, index)) @ taps


def full_taps(unique):
    unique = np.asarray(unique)
    return np.concatenate([unique, unique[::-1]])


# Minimax design by iteratively reweighted least squares

def design(taps, adjacent_db, stopband_db, ripple=0.0055, grid=800, iterations=300):
    # Errors are weighted by the inverse of the level wanted in each band, so
    # the result holds the three levels in proportion.
    half = taps // 2
    bands = [
        (np.linspace(0, PASS_EDGE, grid), 1.0, 1 / ripple),
        (np.linspace(ADJACENT_EDGE, STOP_EDGE, grid), 0.0, 10 ** (adjacent_db / 20)),
        (np.linspace(STOP_EDGE, FS_FIR / 2, grid), 0.0, 10 ** (stopband_db / 20)),
    ]
    freq = np.concatenate([band[0] for band in bands])
    target = np.concatenate([np.full(grid, band[1]) for band in bands])
    band_weight = np.concatenate([np.full(grid, band[2]) for band in bands])
    omega = 2 * np.pi * freq / FS_FIR
    centre = (taps - 1) / 2.0
    matrix = 2 * np.cos(np.outer(omega, centre - np.arange(half))) * cic_response(freq)[:, None]
    weight = np.ones(len(freq)) / len(freq)
    best = None
    for _ in range(iterations):
        root = np.sqrt(weight * band_weight ** 2)
        solution, *_ = np.linalg.lstsq(matrix * root[:, None], target * root, rcond=None)
        error = np.abs(matrix @ solution - target) * band_weight
        peak = error.max()
        if best is None or peak < best[0]:
            best = (peak, solution)
        weight = weight * error
        weight = weight / weight.sum()
    return best[1]


def quantize(unique):
    scale = DC_GAIN / (2 * unique.sum())
    ideal = unique * scale
    coeffs = np.round(ideal).astype(np.int64)
    residue = DC_GAIN // 2 - int(coeffs.sum())
    order = np.argsort(-np.abs(ideal - coeffs - np.sign(residue) * 0.5))
    for position in order[: abs(residue)]:
        coeffs[position] += int(np.sign(residue))
    assert coeffs.sum() * 2 == DC_GAIN
    assert np.all(np.abs(coeffs) < (1 << (COEF_BITS - 1)))
    return coeffs


# Figures of merit

def combined_response(taps, freq):
    return cic_response(freq) * fir_response(taps, freq)


def band_power(taps, low, high, points=4000):
    freq = np.linspace(low, high, points)
    return float(np.mean(np.abs(combined_response(taps, freq)) ** 2) * (high - low))


def neighbour_rejection(taps):
    # Flat carriers, the wanted one over +-4.5 MHz and the neighbour over 5 to
    # 15 MHz. Above 7.68 MHz the neighbour folds to 15.36 MHz less its
    # frequency, and only its part above 10.86 MHz lands on the wanted band.
    wanted = 2 * band_power(taps, 0, CARRIER_HALF_WIDTH)
    low, high = NEIGHBOUR_BAND
    total = band_power(taps, low, high)
    onto_wanted = band_power(taps, FS_OUT - CARRIER_HALF_WIDTH, high)
    return float(10 * np.log10(wanted / total)), float(10 * np.log10(wanted / onto_wanted))


def measure(coeffs):
    taps = full_taps(np.asarray(coeffs, dtype=float)) / DC_GAIN
    f_pass = np.linspace(0, PASS_EDGE, 4000)
    combined_db = 20 * np.log10(np.abs(combined_response(taps, f_pass)))
    f_stop = np.linspace(STOP_EDGE, FS_FIR / 2, 4000)
    fir_stop = np.abs(fir_response(taps, f_stop))
    f_adjacent = np.linspace(ADJACENT_EDGE, FS_FIR / 2, 8000)
    adjacent = np.abs(combined_response(taps, f_adjacent))

    # every band-rate frequency that folds into the output passband
    alias_bands = []
    for k in range(1, 5):
        low = max(k * FS_OUT - PASS_EDGE, 0)
        high = min(k * FS_OUT + PASS_EDGE, FS_BAND / 2)
        if low < high:
            alias_bands.append((k, np.linspace(low, high, 4000)))
    alias_worst = {}
    for k, freq in alias_bands:
        level = np.abs(combined_response(taps, freq))
        alias_worst[k] = float(-20 * np.log10(level.max()))
    cic_alias = []
    for k in (1, 2):
        freq = np.array([k * FS_FIR - PASS_EDGE])
        cic_alias.append(float(-20 * np.log10(abs(cic_response(freq)[0]))))
    neighbour_total, neighbour_onto_wanted = neighbour_rejection(taps)
    return {
        "taps": 2 * len(coeffs),
        "passband_ripple_db": float(combined_db.max() - combined_db.min()),
        "passband_max_db": float(combined_db.max()),
        "passband_min_db": float(combined_db.min()),
        "adjacent_rejection_db": float(-20 * np.log10(adjacent.max())),
        "stopband_rejection_db": float(min(alias_worst[k] for k in alias_worst if k % 2 == 1)),
        "fir_stopband_rejection_db": float(-20 * np.log10(fir_stop.max())),
        "alias_rejection_by_fold_db": {str(k): v for k, v in alias_worst.items()},
        "cic_alias_at_pass_edge_db": cic_alias[0],
        "neighbour_rejection_db": neighbour_total,
        "neighbour_onto_wanted_db": neighbour_onto_wanted,
    }


def refine(coeffs, taps, adjacent_db, stopband_db, passes=400):
    # Pairwise +1/-1 moves keep the DC gain exact. Each pass takes the move
    # that lowers the worst of the two stopband levels, each scaled by the
    # level wanted, most, and stops when none does.
    half = taps // 2
    centre = (taps - 1) / 2.0

    def basis(low, high, points):
        freq = np.linspace(low, high, points)
        omega = 2 * np.pi * freq / FS_FIR
        return 2 * np.cos(np.outer(omega, centre - np.arange(half))) * cic_response(freq)[:, None] / DC_GAIN

    adjacent_basis = basis(ADJACENT_EDGE, STOP_EDGE, 1500) * 10 ** (adjacent_db / 20)
    stop_basis = basis(STOP_EDGE, FS_FIR / 2, 1500) * 10 ** (stopband_db / 20)
    pass_basis = basis(0, PASS_EDGE, 300)
    moves = np.array([(i, j) for i in range(half) for j in range(half) if i != j])
    steps = [b[:, moves[:, 0]] - b[:, moves[:, 1]] for b in (adjacent_basis, stop_basis, pass_basis)]

    def cost(adjacent, stop, passband):
        level = np.maximum(np.abs(adjacent).max(axis=0), np.abs(stop).max(axis=0))
        passband_db = 20 * np.log10(np.abs(passband))
        ripple = passband_db.max(axis=0) - passband_db.min(axis=0)
        return np.where(ripple > RIPPLE_TARGET_DB, np.inf, level)

    coeffs = coeffs.copy()
    for _ in range(passes):
        responses = [b @ coeffs for b in (adjacent_basis, stop_basis, pass_basis)]
        current = cost(*(r[:, None] for r in responses))[0]
        trial = cost(*(r[:, None] + step for r, step in zip(responses, steps)))
        best = int(np.argmin(trial))
        if trial[best] >= current:
            break
        coeffs[moves[best, 0]] += 1
        coeffs[moves[best, 1]] -= 1
    return coeffs


# Design levels tried, (7.68 MHz, 10.68 MHz) in dB
DESIGN_LEVELS = [(74, 120), (76, 120), (76, 124), (78, 116), (78, 120), (78, 124)]


def best_filter(taps):
    # The search keeps the set with the best adjacent-carrier rejection that
    # holds every limit with the margins above
    best = None
    for adjacent_db, stopband_db in DESIGN_LEVELS:
        coeffs = refine(quantize(design(taps, adjacent_db, stopband_db)), taps, adjacent_db - 4, stopband_db - 8)
        figures = measure(coeffs)
        if (figures["passband_ripple_db"] > RIPPLE_TARGET_DB
                or figures["stopband_rejection_db"] < STOPBAND_TARGET_DB
                or figures["alias_rejection_by_fold_db"]["2"] < CIC_ALIAS_LIMIT_DB):
            continue
        if best is None or figures["adjacent_rejection_db"] > best[1]["adjacent_rejection_db"]:
            best = (coeffs, figures)
    if best is None:
        raise SystemExit(f"no {taps}-tap design holds the limits")
    return best


def sine_table():
    index = np.arange(TABLE_WORDS)
    return np.round(65535 * np.sin(2 * np.pi * (index + 0.5) / 4096)).astype(np.int64)


# Output files

def banner(name, text, comment="//"):
    rule = comment + " " + "=" * 76
    return f"{rule}\n{comment} {name} : {text}\n{rule}\n"


def vh_text(coeffs, figures):
    lines = [banner("fir_coeffs.vh", "channel FIR coefficients, made by model/gen_coeffs.py")]
    lines.append("// Generated file, rebuilt by python3 model/gen_coeffs.py.")
    lines.append(f"// Ripple {figures['passband_ripple_db']:.3f} dB p-p to 4.68 MHz with the CIC, rejection"
                 f" {figures['adjacent_rejection_db']:.1f} dB from 7.68 MHz and"
                 f" {figures['stopband_rejection_db']:.1f} dB from 10.68 MHz.")
    lines.append("")
    lines.append(f"localparam integer FIR_TAPS   = {2 * len(coeffs)};")
    lines.append(f"localparam integer FIR_UNIQUE = {len(coeffs)};")
    lines.append("")
    for i, value in enumerate(coeffs):
        sign = "-" if value < 0 else " "
        lines.append(f"localparam signed [17:0] FIR_H{i:<2d} = {sign}18'sd{abs(int(value)):6d};")
    lines.append("")
    lines.append("// h[i] at bits [18*i +: 18]")
    words = " ,\n    ".join(f"18'h{int(value) & 0x3FFFF:05x}" for value in coeffs[::-1])
    lines.append(f"localparam [{18 * len(coeffs) - 1}:0] FIR_COEFFS = {{\n    {words}\n}};")
    return "\n".join(lines) + "\n"


def table_text(table):
    lines = [banner("sine_table.hex", "quarter-wave NCO sine table, made by model/gen_coeffs.py")]
    lines.append("// T[i] = round(65535 * sin(2*pi*(i + 0.5) / 4096)), i = 0 to 1023")
    lines.extend(f"{int(value):04x}" for value in table)
    return "\n".join(lines) + "\n"


def limit_errors(coeffs):
    figures = measure(coeffs)
    errors = []
    if len(coeffs) != TAPS // 2 or 2 * int(coeffs.sum()) != DC_GAIN:
        errors.append(f"length or DC gain: {len(coeffs)} unique values summing to {int(coeffs.sum())}, "
                      f"expected {TAPS // 2} summing to 2^16")
    if np.any(np.abs(coeffs) >= 1 << (COEF_BITS - 1)):
        errors.append("width: a coefficient does not fit 18 bits")
    if figures["passband_ripple_db"] > RIPPLE_LIMIT_DB:
        errors.append(f"ripple {figures['passband_ripple_db']:.4f} dB above {RIPPLE_LIMIT_DB} dB")
    if figures["adjacent_rejection_db"] < ADJACENT_LIMIT_DB:
        errors.append(f"adjacent-carrier rejection {figures['adjacent_rejection_db']:.1f} dB from 7.68 MHz "
                      f"below {ADJACENT_LIMIT_DB} dB")
    if figures["stopband_rejection_db"] < STOPBAND_LIMIT_DB:
        errors.append(f"stopband rejection {figures['stopband_rejection_db']:.1f} dB from 10.68 MHz "
                      f"below {STOPBAND_LIMIT_DB} dB")
    if figures["alias_rejection_by_fold_db"]["2"] < CIC_ALIAS_LIMIT_DB:
        errors.append(f"CIC alias {figures['alias_rejection_by_fold_db']['2']:.1f} dB at 4.68 MHz "
                      f"below {CIC_ALIAS_LIMIT_DB} dB")
    return figures, errors


def summary(figures):
    return (f"{figures['taps']} taps: ripple {figures['passband_ripple_db']:.4f} dB p-p, "
            f"adjacent-carrier rejection {figures['adjacent_rejection_db']:.1f} dB from 7.68 MHz, "
            f"stopband {figures['stopband_rejection_db']:.1f} dB from 10.68 MHz "
            f"(FIR alone {figures['fir_stopband_rejection_db']:.1f} dB), "
            f"CIC alias {figures['alias_rejection_by_fold_db']['2']:.1f} dB, "
            f"10 MHz neighbour {figures['neighbour_rejection_db']:.1f} dB in all and "
            f"{figures['neighbour_onto_wanted_db']:.1f} dB onto the wanted band")


def check(json_path, vh_path=None, table_path=None):
    """Checks a coefficient file against the limits and, given their paths, the files made from it."""
    with open(json_path) as handle:
        committed = json.load(handle)
    coeffs = np.array(committed["unique"], dtype=np.int64)
    figures, errors = limit_errors(coeffs)
    generated = []
    if vh_path:
        generated.append((vh_path, vh_text(coeffs, figures)))
    if table_path:
        generated.append((table_path, table_text(sine_table())))
    for path, text in generated:
        with open(path) as handle:
            if handle.read() != text:
                errors.append(f"{path} differs from the text made from {json_path}")
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    print(summary(figures))
    if not errors:
        print("coefficients pass")
    return 1 if errors else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate channel FIR coefficients and the sine table")
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--compare", type=int, nargs="*", default=[],
                        help="other lengths to design and report, not written")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "dsp"))
    parser.add_argument("--model-dir", default=HERE)
    parser.add_argument("--check", action="store_true",
                        help="check the committed files instead of designing")
    parser.add_argument("--coefficients",
                        help="with --check, check the limits of this coefficient file alone")
    args = parser.parse_args(argv)

    json_path = os.path.join(args.model_dir, "fir_coeffs.json")
    vh_path = os.path.join(args.rtl_dir, "fir_coeffs.vh")
    table_path = os.path.join(args.rtl_dir, "sine_table.hex")
    if args.check:
        if args.coefficients:
            return check(args.coefficients)
        return check(json_path, vh_path, table_path)

    coeffs, figures = best_filter(args.taps)
    print(summary(figures))
    for taps in args.compare:
        print(summary(best_filter(taps)[1]))
    if args.taps != TAPS:
        print(f"{args.taps} taps reported only, the channel filter has {TAPS}")
        return 0

    result = {
        "generator": "model/gen_coeffs.py",
        "note": "generated file, rebuilt by python3 model/gen_coeffs.py",
        "taps": args.taps,
        "unique": [int(value) for value in coeffs],
        "dc_gain": DC_GAIN,
        "figures": figures,
    }
    os.makedirs(args.rtl_dir, exist_ok=True)
    with open(json_path, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    with open(vh_path, "w") as handle:
        handle.write(vh_text(coeffs, figures))
    with open(table_path, "w") as handle:
        handle.write(table_text(sine_table()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
