# ==========================================================================
# selftest.py
# Self-test of the reference model and its generated files
# ==========================================================================

import os
import re
import sys

import numpy as np

from model import dsk_model
from model import farrow_design
from model import gen_vectors

ROOT = gen_vectors.ROOT
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
PACKAGE = os.path.join(ROOT, "rtl", "dsk_farrow_coef_pkg.sv")


# --------------------------------------------------------------------------
# Coefficients
# --------------------------------------------------------------------------

def interface_table():
    rows = {}
    for line in open(INTERFACE):
        match = re.match(r"^C([0-3])\s+((?:-?\d+\s+){3}-?\d+)\s*$", line)
        if match:
            rows[int(match.group(1))] = [int(v) for v in match.group(2).split()]
    assert sorted(rows) == [0, 1, 2, 3], f"table rows found: {sorted(rows)}"
    return [rows[row] for row in range(4)]


def check_interface_table():
    documented = interface_table()
    assert farrow_design.coefficient_table(4) == documented, documented
    assert [list(row) for row in farrow_design.INTERFACE_TABLE] == documented


def check_two_terms():
    for taps in farrow_design.TAP_COUNTS:
        for row in farrow_design.coefficient_table(taps):
            for value in row:
                assert farrow_design.csd_weight(value) <= 2, (taps, value)


def check_sums():
    # Unit gain at every mu, identity at mu = 0 and exact at mu = 64
    for taps in farrow_design.TAP_COUNTS:
        table = np.array(farrow_design.coefficient_table(taps))
        offset = farrow_design.tap_offset(taps)
        assert list(table.sum(axis=1)) == [64, 0, 0, 0], (taps, table.sum(axis=1))
        identity = [64 if k == offset else 0 for k in range(taps)]
        assert list(table[0]) == identity, taps
        step = [64 if k == offset + 1 else 0 for k in range(taps)]
        assert list(table.sum(axis=0)) == step, (taps, table.sum(axis=0))


def check_identity():
    random = np.random.default_rng(7)
    for taps in farrow_design.TAP_COUNTS:
        offset = farrow_design.tap_offset(taps)
        for centre in range(-128, 128):
            for _ in range(4):
                window = [int(v) for v in random.integers(-128, 128, taps)]
                window[offset] = centre
                assert dsk_model.farrow_sample(window, 0, taps) == centre, (taps, window)


def check_vector_form():
    random = np.random.default_rng(8)
    for taps in farrow_design.TAP_COUNTS:
        windows = random.integers(-128, 128, (500, taps))
        mu = random.integers(0, 64, 500)
        fast = dsk_model.farrow_array(windows, mu, taps)
        for index in range(500):
            window = [int(v) for v in windows[index]]
            assert dsk_model.farrow_sample(window, int(mu[index]), taps) == fast[index]


def check_package():
    text = open(PACKAGE).read()
    assert text == farrow_design.package_text(), "package differs from the generator output"
    entries = dict((int(key), int(value)) for key, value in
                   re.findall(r"^\s+(\d{3}): coef = (-?\d+);", text, re.MULTILINE))
    for taps in farrow_design.TAP_COUNTS:
        table = farrow_design.coefficient_table(taps)
        for row in range(4):
            for k in range(taps):
                assert entries[100 * taps + 10 * row + k] == table[row][k], (taps, row, k)


# --------------------------------------------------------------------------
# Delay rule and lane
# --------------------------------------------------------------------------

def check_delay_rule():
    control = dsk_model.DelayControl(4, 0x6000)
    assert (control.coarse, control.fine, control.mu) == (23, 16, 0)
    assert dsk_model.delay_range(4) == (64, 51072)

    # Slewing with a carry into d
    control = dsk_model.DelayControl(4, 0x6000 + 62)
    assert not control.step(0x6000 + 70)
    assert not control.step(0x6000 + 70)
    assert control.delay == 0x6000 + 64 and control.fine == 17

    # Leaving the fine range realigns to the target at once
    control = dsk_model.DelayControl(4, 0x6000)
    target = 0x6000 - 16 * 64
    words = 0
    while not control.step(target):
        words += 1
    assert words == 15 * 64, words
    assert control.delay == target and control.coarse == 22 and control.fine == 16

    # Load wins over slewing, and targets are clamped
    control = dsk_model.DelayControl(4, 0x6000)
    assert control.step(0x6001, load=True) and control.delay == 0x6001
    control.step(0xFFFF, load=True)
    assert control.delay == 51072 and control.coarse == 47 and control.fine == 46
    control.step(0, load=True)
    assert control.delay == 64 and control.coarse == 0 and control.fine == 1


def check_lane():
    random = np.random.default_rng(9)
    count = 400
    words = []
    for w in range(count):
        valid = w not in (150, 151)
        words.append(([int(v) for v in random.integers(-128, 128, 16)], valid))
    samples = [s for data, _ in words for s in data]

    lane = dsk_model.Lane(words, 4, 0x0800)
    lane.start()
    targets = {0: 0x0800}
    targets.update({r: 0x0800 + 3 * 64 + 5 for r in range(40, 400)})
    loads = {300}
    target = 0x0800
    invalid = []
    checked = 0
    for count_read in range(8, count):
        target = targets.get(count_read, target)
        if count_read == 300:
            target = 0x0A00
        enable = count_read not in (350, 351, 352)
        output, valid, delay = lane.read(count_read, target, count_read in loads, enable)
        if not valid:
            invalid.append(count_read)
            continue
        for j in range(16):
            n = 16 * count_read + j
            assert output[j] == dsk_model.farrow_output(samples, n, delay, 4), (count_read, j)
            checked += 1

    runs = []
    for value in invalid:
        if runs and value == runs[-1][-1] + 1:
            runs[-1].append(value)
        else:
            runs.append([value])
    lengths = [len(run) for run in runs]
    # Start realignment, the two invalid words, the load, then three disabled
    # words followed by the realignment on re-enable
    assert lengths == [3, 5, 3, 6], (runs, lengths)
    assert lane.control.realignments == 3, lane.control.realignments
    assert checked > 5000


# --------------------------------------------------------------------------
# Estimator
# --------------------------------------------------------------------------

def check_profile_update():
    profile = np.zeros((4, 128), dtype=np.int64)
    snapshot = np.full((4, 128), 100, dtype=np.int64)
    for _ in range(200):
        profile = dsk_model.profile_update(profile, snapshot, 4)
    assert profile[0][0] == 93, profile[0][0]
    assert (dsk_model.profile_update(profile, snapshot, 4, reload=True) == snapshot).all()
    assert (dsk_model.profile_update(profile, snapshot, 0) == snapshot).all()


def check_signs():
    # A tributary lagging by e shows its profile at lower tap index
    taps = np.arange(128)
    for lag in (-7.0, -0.4, 0.4, 3.0):
        profile = np.array([np.rint(20000 * np.exp(-((taps - 64 + (lag if t else 0)) ** 2) / 8.0))
                            for t in range(4)], dtype=np.int64)
        found = dsk_model.acquisition_lag(profile, 1, 48)
        error = dsk_model.tracking_error(profile, 1)
        assert found == -round(lag), (lag, found)
        assert (error < 0) == (lag > 0), (lag, error)


def check_sequence():
    settings = dsk_model.Settings.from_registers()
    assert (settings.kp, settings.ki, settings.k, settings.wait, settings.span) == (8, 4, 1, 2, 48)
    equalizer = dsk_model.EqualizerProfile(dsk_model.DEFAULT_SKEWS, noise=0.0)
    estimator = dsk_model.Estimator(settings)
    delays = [0x6000] * 4
    kinds = []
    states = []
    for _ in range(5):
        kinds.append(estimator.process(equalizer.snapshot(delays)))
        states.append(estimator.state)
        delays = estimator.targets()
    assert kinds == [None, None, "reload acquisition", None, None], kinds
    assert states == [2, 1, 2, 2, 3], states
    assert estimator.correction[1:] == [-640, 320, -128], estimator.correction
    assert estimator.process(equalizer.snapshot(delays)) == "reload tracking"

    # Release of an override takes over its value
    estimator.set_override(2, 0x6180, 0x6000)
    assert estimator.state == 2
    estimator.set_override(2, None, 0x6000)
    assert estimator.correction[2] == 0x180 and estimator.proportional[2] == 0


def check_vectors():
    stale = gen_vectors.check()
    assert not stale, f"regenerate with python3 -m model.gen_vectors: {stale}"


CHECKS = [
    check_interface_table,
    check_two_terms,
    check_sums,
    check_identity,
    check_vector_form,
    check_package,
    check_delay_rule,
    check_lane,
    check_profile_update,
    check_signs,
    check_sequence,
    check_vectors,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        name = check.__name__.replace("check_", "")
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
