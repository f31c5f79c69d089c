# ==========================================================================
# farrow_design.py
# Farrow sub-filter design and coefficient package generator
# ==========================================================================

import argparse
import functools
import itertools
import sys

import numpy as np

FRACTION_BITS = 6
SCALE = 1 << FRACTION_BITS
ROWS = 4
TAP_COUNTS = (4, 5, 6)
BAND_EDGE = 0.8 * np.pi
BAND_POINTS = 161
COEF_LIMIT = 256
SAMPLE_MIN = -128
SAMPLE_MAX = 127
SUM_BITS = 16
RIDGE_STEPS = (0.0, 1e-5, 2e-5, 5e-5, 1e-4, 2e-4, 5e-4, 1e-3)

# Lagrange-based 4-tap table, columns x[a+1] to x[a-2]
INTERFACE_TABLE = (
    (0, 64, 0, 0),
    (-20, -32, 64, -12),
    (32, -64, 32, 0),
    (-12, 32, -32, 12),
)


# --------------------------------------------------------------------------
# Tap geometry
# --------------------------------------------------------------------------

def tap_offset(taps):
    return (taps + 1) // 2 - 1


def fine_min(taps):
    return tap_offset(taps)


def fine_max(taps):
    return 48 - taps // 2


def tap_positions(taps):
    # Tap k reads x[a + tap_offset - k]
    return np.array([tap_offset(taps) - k for k in range(taps)])


# --------------------------------------------------------------------------
# Canonical signed digits
# --------------------------------------------------------------------------

def csd_digits(value):
    digits = []
    position = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, position))
            value -= digit
        value >>= 1
        position += 1
    return digits


def csd_weight(value):
    return len(csd_digits(value))


@functools.lru_cache(maxsize=None)
def two_term_values(limit=COEF_LIMIT):
    return tuple(v for v in range(-limit, limit + 1) if csd_weight(v) <= 2)


# --------------------------------------------------------------------------
# Error measure
# --------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def response_basis(taps):
    # Rows of the grid are (mu, omega) pairs; columns are coefficient
    # C_m[k] in units of 1. The desired response is a delay of mu/64.
    fraction = np.arange(SCALE) / SCALE
    omega = np.linspace(0.0, BAND_EDGE, BAND_POINTS)
    t_grid, w_grid = np.meshgrid(fraction, omega, indexing="ij")
    t_flat = t_grid.ravel()
    w_flat = w_grid.ravel()
    positions = tap_positions(taps)
    columns = []
    for row in range(ROWS):
        for k in range(taps):
            columns.append(t_flat ** row * np.exp(1j * w_flat * positions[k]))
    basis = np.stack(columns, axis=1)
    desired = np.exp(-1j * w_flat * t_flat)
    return basis, desired


def interpolation_error(table):
    table = np.asarray(table, dtype=float)
    taps = table.shape[1]
    basis, desired = response_basis(taps)
    error = np.abs(basis @ table.ravel() - desired)
    return float(error.max()), float(np.sqrt(np.mean(error ** 2)))


def quadratic_form(taps):
    basis, desired = response_basis(taps)
    count = basis.shape[0]
    gram = np.real(basis.conj().T @ basis) / count
    linear = np.real(basis.conj().T @ desired) / count
    constant = float(np.mean(np.abs(desired) ** 2))
    return gram, linear, constant


def decibels(value):
    return 20.0 * np.log10(max(value, 1e-12))


# --------------------------------------------------------------------------
# Unquantized designs
# --------------------------------------------------------------------------

def lagrange_table(taps):
    # Polynomial in t of the Lagrange weight of each tap at position -t
    positions = tap_positions(taps)
    table = np.zeros((taps, taps))
    for k, node in enumerate(positions):
        weight = np.poly1d([1.0])
        for other in positions:
            if other != node:
                weight *= np.poly1d([-1.0, -other]) / (node - other)
        coefficients = weight.coeffs[::-1]
        table[: len(coefficients), k] = coefficients
    return table


def constraint_system(taps):
    # Rows 1 to 3: zero row sums (unit gain at DC for every mu) and column
    # sums equal to the step from x[a] to x[a-1] (exact at mu = 64).
    positions = tap_positions(taps)
    size = (ROWS - 1) * taps
    equations = []
    values = []
    for row in range(ROWS - 1):
        line = np.zeros(size)
        line[row * taps:(row + 1) * taps] = 1.0
        equations.append(line)
        values.append(0.0)
    for k in range(taps):
        line = np.zeros(size)
        line[k::taps] = 1.0
        equations.append(line)
        values.append(float(positions[k] == -1) - float(positions[k] == 0))
    return np.array(equations), np.array(values)


def identity_row(taps):
    row = np.zeros(taps)
    row[tap_offset(taps)] = 1.0
    return row


def least_squares_table(taps, ridge=0.0):
    gram, linear, _ = quadratic_form(taps)
    fixed = identity_row(taps)
    free = slice(taps, ROWS * taps)
    gram_free = gram[free, free] + ridge * np.eye((ROWS - 1) * taps)
    linear_free = linear[free] - gram[free, :taps] @ fixed

    equations, values = constraint_system(taps)
    particular = np.linalg.lstsq(equations, values, rcond=None)[0]
    _, singular, right = np.linalg.svd(equations)
    rank = int(np.sum(singular > 1e-9))
    null = right[rank:].T

    reduced = null.T @ gram_free @ null
    target = null.T @ (linear_free - gram_free @ particular)
    solution = particular + null @ np.linalg.solve(reduced, target)
    return np.vstack([fixed, solution.reshape(ROWS - 1, taps)])


# --------------------------------------------------------------------------
# Two-term rounding
# --------------------------------------------------------------------------

def nearest_candidates(value, count):
    values = np.array(two_term_values())
    order = np.argsort(np.abs(values - value), kind="stable")
    return values[order[:count]]


def row_candidates(real_row, count):
    choices = [nearest_candidates(v, count) for v in real_row]
    rows = np.array(list(itertools.product(*choices)))
    return rows[rows.sum(axis=1) == 0]


def round_two_term(real_table, count=4):
    # Rows 1 and 2 are searched over the nearest two-term values with zero
    # row sum; row 3 then follows from the column sums and must itself be
    # two-term. The mean-square error picks the winner.
    taps = real_table.shape[1]
    gram, linear, constant = quadratic_form(taps)
    scaled = real_table * SCALE
    _, column_values = constraint_system(taps)
    column_target = np.rint(column_values[ROWS - 1:] * SCALE).astype(int)
    allowed = set(two_term_values())

    for width in range(count, count + 4):
        first = row_candidates(scaled[1], width)
        second = row_candidates(scaled[2], width)
        pairs_first = np.repeat(first, len(second), axis=0)
        pairs_second = np.tile(second, (len(first), 1))
        third = column_target - pairs_first - pairs_second
        legal = np.all(np.isin(third, list(allowed)), axis=1)
        if not np.any(legal):
            continue
        count_legal = int(legal.sum())
        identity = np.tile(np.rint(scaled[0]).astype(int), (count_legal, 1))
        candidates = np.hstack([identity, pairs_first[legal], pairs_second[legal], third[legal]])
        vectors = candidates / SCALE
        cost = np.einsum("ij,jk,ik->i", vectors, gram, vectors) - 2.0 * vectors @ linear + constant
        best = candidates[int(np.argmin(cost))]
        return best.reshape(ROWS, taps)
    raise RuntimeError(f"no two-term table found for {taps} taps")


# --------------------------------------------------------------------------
# Designs
# --------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def design(taps):
    if taps == 4:
        real = lagrange_table(taps)
        quantized = np.array(INTERFACE_TABLE, dtype=int)
        method = "Lagrange"
    else:
        # A small penalty on the coefficient energy keeps every v within
        # 16 bits, as for 4 taps, at a small cost in error.
        for ridge in RIDGE_STEPS:
            real = least_squares_table(taps, ridge)
            quantized = round_two_term(real)
            if signed_bits(*word_ranges(quantized)["v"]) <= SUM_BITS:
                break
        method = f"least squares, penalty {ridge:g}"
    return {
        "taps": taps,
        "method": method,
        "real": real,
        "table": quantized,
        "error_real": interpolation_error(real),
        "error_table": interpolation_error(quantized / SCALE),
    }


def coefficient_table(taps):
    return [[int(c) for c in row] for row in design(taps)["table"]]


# --------------------------------------------------------------------------
# Word widths
# --------------------------------------------------------------------------

def horner(table, window, mu):
    # Bit-exact sub-filters and Horner steps, returns v and h lists
    sums = [sum(c * x for c, x in zip(row, window)) for row in table]
    partial = [0] * ROWS
    partial[ROWS - 1] = sums[ROWS - 1]
    for row in range(ROWS - 2, -1, -1):
        partial[row] = sums[row] + (partial[row + 1] * mu) // SCALE
    return sums, partial


def signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high < (1 << (bits - 1))):
        bits += 1
    return bits


def word_ranges(table):
    # Worst-case input patterns follow the sign of each effective weight of
    # h_m at every mu, so the ranges are reached, not just bounded.
    array = np.array(table, dtype=float) / SCALE
    low_v = [sum(SAMPLE_MIN * c if c > 0 else SAMPLE_MAX * c for c in row) for row in table]
    high_v = [sum(SAMPLE_MAX * c if c > 0 else SAMPLE_MIN * c for c in row) for row in table]
    low_h = [0] * ROWS
    high_h = [0] * ROWS
    for mu in range(SCALE):
        t = mu / SCALE
        for row in range(ROWS):
            weight = sum(array[j] * t ** (j - row) for j in range(row, ROWS))
            for sign in (1, -1):
                window = [SAMPLE_MAX if sign * w >= 0 else SAMPLE_MIN for w in weight]
                _, partial = horner(table, window, mu)
                low_h[row] = min(low_h[row], partial[row])
                high_h[row] = max(high_h[row], partial[row])
    return {
        "v": (min(low_v), max(high_v)),
        "h": (min(low_h), max(high_h)),
        "h0": (low_h[0], high_h[0]),
    }


# --------------------------------------------------------------------------
# Package generation
# --------------------------------------------------------------------------

def package_text():
    lines = [
        "// ==========================================================================",
        "// dsk_farrow_coef_pkg.sv",
        "// Farrow coefficients, generated by model/farrow_design.py",
        "// ==========================================================================",
        "",
        "package dsk_farrow_coef_pkg;",
        "",
        "    // Coefficient C_row[tap] in units of 1/64, tap k reading x[a + offset - k]",
        "    function automatic int farrow_coef(input int taps, input int row, input int tap);",
        "        int coef;",
        "        coef = 0;",
        "        if (row >= 0 && row < 4 && tap >= 0 && tap < taps) begin",
        "            case (100 * taps + 10 * row + tap)",
    ]
    for taps in TAP_COUNTS:
        table = coefficient_table(taps)
        for row in range(ROWS):
            for k in range(taps):
                key = 100 * taps + 10 * row + k
                lines.append(f"                {key}: coef = {table[row][k]};")
    lines += [
        "                default: coef = 0;",
        "            endcase",
        "        end",
        "        return coef;",
        "    endfunction",
        "",
        "    function automatic int farrow_tap_offset(input int taps);",
        "        return (taps + 1) / 2 - 1;",
        "    endfunction",
        "",
        "    function automatic int farrow_fine_min(input int taps);",
        "        return (taps + 1) / 2 - 1;",
        "    endfunction",
        "",
        "    function automatic int farrow_fine_max(input int taps);",
        "        return 48 - taps / 2;",
        "    endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(stream=sys.stdout):
    print("Farrow sub-filters, cubic in mu, coefficients in units of 1/64", file=stream)
    print(f"Error over mu = 0 to 63 and omega = 0 to {BAND_EDGE / np.pi:.1f} pi", file=stream)
    print("", file=stream)
    for taps in TAP_COUNTS:
        result = design(taps)
        table = coefficient_table(taps)
        positions = tap_positions(taps)
        heading = "  ".join(f"x[a{p:+d}]".replace("+0", "") for p in positions)
        print(f"{taps} taps ({result['method']}), tap offset {tap_offset(taps)}, "
              f"fine range {fine_min(taps)} to {fine_max(taps)}", file=stream)
        print(f"    row  {heading}", file=stream)
        for row in range(ROWS):
            cells = "  ".join(f"{c:6d}" for c in table[row])
            print(f"    C{row}   {cells}", file=stream)
        ranges = word_ranges(table)
        print(f"    v range {ranges['v'][0]} to {ranges['v'][1]} "
              f"({signed_bits(*ranges['v'])} bits), "
              f"h range {ranges['h'][0]} to {ranges['h'][1]} "
              f"({signed_bits(*ranges['h'])} bits), "
              f"output before saturation {ranges['h0'][0] / SCALE:.1f} "
              f"to {ranges['h0'][1] / SCALE:.1f}", file=stream)
        print("", file=stream)

    print("Interpolation error      peak      rms     peak dB   rms dB", file=stream)
    for taps in TAP_COUNTS:
        result = design(taps)
        for label, key in (("unquantized", "error_real"), ("two-term", "error_table")):
            peak, rms = result[key]
            print(f"{taps} taps {label:13s}  {peak:8.4f} {rms:8.4f}  "
                  f"{decibels(peak):8.1f} {decibels(rms):8.1f}", file=stream)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Farrow coefficient design")
    parser.add_argument("--package", help="write the SystemVerilog package to this path")
    args = parser.parse_args(argv)
    if args.package:
        with open(args.package, "w") as handle:
            handle.write(package_text())
    else:
        report()


if __name__ == "__main__":
    main()
