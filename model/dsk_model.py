# ==========================================================================
# dsk_model.py
# Bit-exact model of the lane data path and estimator
# ==========================================================================

import argparse
import math
import sys

import numpy as np

from model import farrow_design

WORD_SAMPLES = 16
BUFFER_WORDS = 4
COARSE_MAX = 47
DELAY_BITS = 16
FRACTION_BITS = farrow_design.FRACTION_BITS
SCALE = farrow_design.SCALE
SAMPLE_MIN = -128
SAMPLE_MAX = 127
BASE_DELAY_RESET = 0x6000

TAP_COUNT = 128
TAP_MAX = 0xFFFF
TRIBUTARIES = 4
CORRECTION_BITS = 18
ERROR_MIN = -4096
ERROR_MAX = 4095
SPAN_MIN = 40

STATE_DISABLED = 0
STATE_ACQUISITION = 1
STATE_WAITING = 2
STATE_TRACKING = 3
STATE_NAMES = {0: "disabled", 1: "acquisition", 2: "waiting", 3: "tracking"}


# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------------------
# Farrow data path
# --------------------------------------------------------------------------

def farrow_window(samples, position, taps=4):
    offset = farrow_design.tap_offset(taps)
    return [samples[position + offset - k] for k in range(taps)]


def farrow_sample(window, mu, taps=4):
    table = farrow_design.coefficient_table(taps)
    _, partial = farrow_design.horner(table, window, mu)
    return saturate((partial[0] + SCALE // 2) // SCALE, 8)


def farrow_output(samples, n, delay, taps=4):
    # Output sample n at delay D, samples indexed by k = 16w + i
    integer = delay >> FRACTION_BITS
    mu = delay & (SCALE - 1)
    return farrow_sample(farrow_window(samples, n - integer, taps), mu, taps)


def farrow_array(windows, mu, taps=4):
    # Vectorized form of farrow_sample over rows of windows and mu
    table = np.array(farrow_design.coefficient_table(taps), dtype=np.int64)
    windows = np.asarray(windows, dtype=np.int64)
    mu = np.asarray(mu, dtype=np.int64)
    sums = windows @ table.T
    partial = sums[..., 3]
    for row in (2, 1, 0):
        partial = sums[..., row] + (partial * mu) // SCALE
    return np.clip((partial + SCALE // 2) // SCALE, SAMPLE_MIN, SAMPLE_MAX)


# --------------------------------------------------------------------------
# Delay control
# --------------------------------------------------------------------------

def delay_range(taps=4):
    low = farrow_design.fine_min(taps) * SCALE
    high = (COARSE_MAX * WORD_SAMPLES + farrow_design.fine_max(taps)) * SCALE
    return low, high


def clamp_delay(value, taps=4):
    low, high = delay_range(taps)
    return min(high, max(low, value))


def coarse_for(integer):
    return min(COARSE_MAX, max(0, integer // WORD_SAMPLES - 1))


class DelayControl:
    """Active delay of one lane, updated once per word."""

    def __init__(self, taps=4, delay=BASE_DELAY_RESET):
        self.taps = taps
        self.realignments = 0
        self.realign(delay)
        self.realignments = 0

    @property
    def integer(self):
        return self.delay >> FRACTION_BITS

    @property
    def mu(self):
        return self.delay & (SCALE - 1)

    @property
    def fine(self):
        return self.integer - WORD_SAMPLES * self.coarse

    def fine_ok(self, delay):
        fine = (delay >> FRACTION_BITS) - WORD_SAMPLES * self.coarse
        return farrow_design.fine_min(self.taps) <= fine <= farrow_design.fine_max(self.taps)

    def realign(self, target):
        self.delay = clamp_delay(target, self.taps)
        self.coarse = coarse_for(self.integer)
        self.realignments += 1

    def step(self, target, load=False):
        """Advance one word. Returns True when the word realigns."""
        target = clamp_delay(target, self.taps)
        if load:
            self.realign(target)
            return True
        if target == self.delay:
            return False
        following = self.delay + (1 if target > self.delay else -1)
        if not self.fine_ok(following):
            self.realign(target)
            return True
        self.delay = following
        return False


# --------------------------------------------------------------------------
# Lane at word level
# --------------------------------------------------------------------------

class Lane:
    """Read side of one lane: delay buffer, Farrow and valid marks.

    words[w] is (list of 16 samples, valid) for buffer write count w.
    """

    def __init__(self, words, taps=4, delay=BASE_DELAY_RESET):
        self.words = words
        self.taps = taps
        self.control = DelayControl(taps, delay)
        self.buffer = [[0] * WORD_SAMPLES for _ in range(BUFFER_WORDS)]
        self.marks = [False] * BUFFER_WORDS
        self.running = False
        self.force_realign = True

    def start(self):
        self.running = True
        self.force_realign = True

    def read(self, count, target, load=False, enable=True):
        """Form the output word for read count R. Returns (samples, valid, delay)."""
        control = self.control
        if enable:
            realigned = control.step(target, load or self.force_realign)
            self.force_realign = False
        else:
            realigned = False
            self.force_realign = True

        address = count - control.coarse
        if 0 <= address < len(self.words):
            data, valid = self.words[address]
        else:
            data, valid = [0] * WORD_SAMPLES, False
        self.buffer = [list(data)] + self.buffer[:-1]
        self.marks = [valid] + self.marks[:-1]
        if realigned:
            self.marks = [valid] + [False] * (BUFFER_WORDS - 1)

        # Buffer samples oldest first, 64 in all
        flat = [s for word in reversed(self.buffer) for s in word]
        newest = (BUFFER_WORDS - 1) * WORD_SAMPLES
        offset = farrow_design.tap_offset(self.taps)
        output = []
        for j in range(WORD_SAMPLES):
            position = newest + j - control.fine
            assert position + offset - (self.taps - 1) >= 0 and position + offset < len(flat)
            window = farrow_window(flat, position, self.taps)
            output.append(farrow_sample(window, control.mu, self.taps))
        out_valid = self.running and enable and all(self.marks)
        return output, out_valid, control.delay


# --------------------------------------------------------------------------
# Estimator arithmetic
# --------------------------------------------------------------------------

class Settings:
    def __init__(self, kp=8, ki=4, k=1, wait=2, span=48):
        self.kp = kp
        self.ki = ki
        self.k = k
        self.wait = wait
        self.span = span

    @classmethod
    def from_registers(cls, loop_gain=0x00000408, estimator=0x00300211):
        return cls(kp=loop_gain & 0xFF,
                   ki=(loop_gain >> 8) & 0xFF,
                   k=(estimator >> 4) & 0xF,
                   wait=(estimator >> 8) & 0xF,
                   span=(estimator >> 16) & 0x3F)

    def registers(self, enable=True):
        loop_gain = (self.ki << 8) | self.kp
        estimator = (self.span << 16) | (self.wait << 8) | (self.k << 4) | int(enable)
        return loop_gain, estimator

    def __repr__(self):
        return f"kp={self.kp} ki={self.ki} k={self.k} wait={self.wait} span={self.span}"


def profile_update(profile, snapshot, k, reload=False):
    snapshot = np.asarray(snapshot, dtype=np.int64)
    if reload or k == 0:
        return snapshot.copy()
    return profile + (snapshot - profile + (1 << (k - 1))) // (1 << k)


def correlation(reference, other, lag):
    if lag >= 0:
        return int(np.dot(reference[:TAP_COUNT - lag], other[lag:]))
    return int(np.dot(reference[-lag:], other[:TAP_COUNT + lag]))


def acquisition_lag(profile, tributary, span):
    span = max(SPAN_MIN, span)
    values = [correlation(profile[0], profile[tributary], lag) for lag in range(-span, span + 1)]
    return int(np.argmax(values)) - span


def tracking_error(profile, tributary):
    reference = profile[0]
    other = profile[tributary]
    shifted_up = np.concatenate([other[1:], [0]])
    shifted_down = np.concatenate([[0], other[:-1]])
    difference = int(np.dot(reference, shifted_up - shifted_down))
    energy = int(np.dot(reference, reference))
    if energy == 0:
        return 0
    return max(ERROR_MIN, min(ERROR_MAX, (4096 * difference) // energy))


# --------------------------------------------------------------------------
# Estimator sequence
# --------------------------------------------------------------------------

class Estimator:
    """Pass sequence and loop filters, one call per complete snapshot."""

    def __init__(self, settings=None, enable=True):
        self.settings = settings or Settings()
        self.enable = enable
        self.reset()

    def reset(self):
        self.profile = np.zeros((TRIBUTARIES, TAP_COUNT), dtype=np.int64)
        self.integral = [0] * TRIBUTARIES
        self.proportional = [0] * TRIBUTARIES
        self.correction = [0] * TRIBUTARIES
        self.lag = [0] * TRIBUTARIES
        self.error = [0] * TRIBUTARIES
        self.overrides = [None] * TRIBUTARIES
        self.mode = STATE_ACQUISITION
        self.snapshots = 0
        self.passes = 0
        self.stepped = False
        self.begin_wait()

    @property
    def state(self):
        if not self.enable:
            return STATE_DISABLED
        if self.waiting > 0:
            return STATE_WAITING
        return self.mode

    def begin_wait(self):
        self.waiting = self.settings.wait
        self.reload = True

    # Events between snapshots

    def step(self):
        self.begin_wait()

    def acquire(self):
        self.mode = STATE_ACQUISITION

    def lane_restart(self):
        # The restart realigns the lane, which is a step as well
        self.mode = STATE_ACQUISITION
        self.begin_wait()

    def set_enable(self, enable):
        if enable and not self.enable:
            self.mode = STATE_ACQUISITION
            self.begin_wait()
        self.enable = enable

    def set_override(self, tributary, value, base):
        """value None releases. base is T_0 at the time of the release."""
        if self.overrides[tributary] == value:
            return
        if value is None and tributary > 0:
            self.integral[tributary] = saturate(self.overrides[tributary] - base, CORRECTION_BITS)
            self.proportional[tributary] = 0
            self.correction[tributary] = self.integral[tributary]
        self.overrides[tributary] = value
        self.step()

    # Targets

    def base(self, base_delay=BASE_DELAY_RESET):
        return self.overrides[0] if self.overrides[0] is not None else base_delay

    def targets(self, base_delay=BASE_DELAY_RESET, taps=4):
        base = self.base(base_delay)
        result = [clamp_delay(base, taps)]
        for t in range(1, TRIBUTARIES):
            if self.overrides[t] is not None:
                result.append(clamp_delay(self.overrides[t], taps))
            else:
                result.append(clamp_delay(base + self.correction[t], taps))
        return result

    # Pass

    def process(self, snapshot, began_before_step=False):
        """Take one complete snapshot. Returns the pass kind or None when discarded."""
        self.snapshots += 1
        self.stepped = False
        if not self.enable or began_before_step:
            return None
        if self.waiting > 0:
            self.waiting -= 1
            return None

        settings = self.settings
        kind = "reload " if self.reload else ""
        self.profile = profile_update(self.profile, snapshot, settings.k, self.reload)
        self.reload = False
        self.passes += 1

        if self.mode == STATE_ACQUISITION:
            stepped = False
            energy = int(np.dot(self.profile[0], self.profile[0]))
            for t in range(1, TRIBUTARIES):
                if energy == 0:
                    self.lag[t] = 0
                    continue
                self.lag[t] = acquisition_lag(self.profile, t, settings.span)
                if self.lag[t] != 0 and self.overrides[t] is None:
                    self.integral[t] = saturate(self.integral[t] + SCALE * self.lag[t], CORRECTION_BITS)
                    self.correction[t] = saturate(self.integral[t] + self.proportional[t], CORRECTION_BITS)
                    stepped = True
            self.mode = STATE_TRACKING
            if stepped:
                self.stepped = True
                self.step()
            return kind + "acquisition"

        for t in range(1, TRIBUTARIES):
            self.error[t] = tracking_error(self.profile, t)
            if self.overrides[t] is not None:
                continue
            self.integral[t] = saturate(self.integral[t] + (settings.ki * self.error[t] + 128) // 256, CORRECTION_BITS)
            self.proportional[t] = (settings.kp * self.error[t] + 128) // 256
            self.correction[t] = saturate(self.integral[t] + self.proportional[t], CORRECTION_BITS)
        return kind + "tracking"

    # Register views

    def correction_register(self, tributary):
        return to_unsigned(self.correction[tributary], CORRECTION_BITS)

    def lag_register(self, tributary):
        return (to_unsigned(self.error[tributary], 13) << 16) | to_unsigned(self.lag[tributary], 8)


# --------------------------------------------------------------------------
# Equalizer profile model
# --------------------------------------------------------------------------

class EqualizerProfile:
    """Gaussian tap-magnitude profile per tributary, displaced by its output lag.

    The profile of snapshot n reflects the delays in force at snapshot n - lag.
    """

    def __init__(self, skews, width=2.0, lag=1, amplitude=20000, centre=64.0,
                 noise=0.01, seed=1):
        self.skews = list(skews)
        self.width = width
        self.lag = lag
        self.amplitude = amplitude
        self.centre = centre
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.history = []

    def output_lags(self, delays):
        # Output lag of t against XI in samples, positive when t is late
        return [self.skews[t] + (delays[t] - delays[0]) / SCALE for t in range(TRIBUTARIES)]

    def snapshot(self, delays):
        self.history.append(list(delays))
        seen = self.history[max(0, len(self.history) - 1 - self.lag)]
        lags = self.output_lags(seen)
        taps = np.arange(TAP_COUNT)
        rows = []
        for t in range(TRIBUTARIES):
            shape = np.exp(-((taps - self.centre + lags[t]) ** 2) / (2.0 * self.width ** 2))
            jitter = 1.0 + self.noise * self.random.standard_normal(TAP_COUNT)
            value = np.rint(self.amplitude * shape * jitter + self.amplitude * self.noise * 0.5)
            rows.append(np.clip(value, 0, TAP_MAX).astype(np.int64))
        return np.array(rows)


# --------------------------------------------------------------------------
# Closed loop
# --------------------------------------------------------------------------

def closed_loop(skews, settings, snapshots=120, equalizer_lag=1, width=2.0,
                skew_step=None, extra_steps=(), words_per_snapshot=4096, noise=0.01,
                taps=4, seed=1):
    """Closed-loop run. skew_step is (snapshot, tributary, change in samples).

    Acquisition steps are applied with delay_load. Returns one record per snapshot.
    """
    skew_steps = ([skew_step] if skew_step else []) + list(extra_steps)
    equalizer = EqualizerProfile(skews, width=width, lag=equalizer_lag, noise=noise, seed=seed)
    estimator = Estimator(settings)
    controls = [DelayControl(taps) for _ in range(TRIBUTARIES)]
    records = []
    for n in range(snapshots):
        for when, tributary, change in skew_steps:
            if n == when:
                equalizer.skews[tributary] += change

        delays = [control.delay for control in controls]
        snapshot = equalizer.snapshot(delays)
        kind = estimator.process(snapshot)

        # Slew or realign every lane over one snapshot period
        targets = estimator.targets(taps=taps)
        own_realignment = False
        for t, control in enumerate(controls):
            load = estimator.stepped and targets[t] != control.delay
            for word in range(words_per_snapshot):
                realigned = control.step(targets[t], load and word == 0)
                if realigned and not (load and word == 0):
                    own_realignment = True
                if control.delay == targets[t] and not realigned:
                    break
        if own_realignment:
            estimator.step()

        residual = equalizer.output_lags([control.delay for control in controls])
        records.append({
            "snapshot": n,
            "kind": kind or "discarded",
            "state": estimator.state,
            "correction": list(estimator.correction),
            "error": list(estimator.error),
            "lag": list(estimator.lag),
            "residual": residual,
            "realignments": [control.realignments for control in controls],
        })
    return records


def settling(records, tributary, start, tolerance):
    """First snapshot from which |residual| stays within tolerance, and the overshoot."""
    values = [record["residual"][tributary] for record in records[start:]]
    settled = None
    for index in range(len(values)):
        if all(abs(v) <= tolerance for v in values[index:]):
            settled = start + index
            break
    initial = values[0]
    if initial == 0:
        overshoot = 0.0
    else:
        overshoot = max(0.0, max(-v * math.copysign(1.0, initial) for v in values))
    return settled, overshoot


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

DEFAULT_SKEWS = (0.0, 10.3, -4.7, 2.2)
RESET = Settings.from_registers()
PLANNED = Settings(kp=0, ki=16, k=4, wait=2, span=48)
PROPOSED = RESET
NAMES = ("XI", "XQ", "YI", "YQ")
SETTLE_TOLERANCE = 0.1


def datapath_error(taps, count=4000, seed=3):
    """Bit-exact output error for a random signal band-limited to 0.4 fs."""
    random = np.random.default_rng(seed)
    tones = 24
    frequency = random.uniform(0.0, 0.8 * np.pi, tones)
    phase = random.uniform(0.0, 2.0 * np.pi, tones)
    amplitude = 30.0 / math.sqrt(tones / 2.0)

    def signal(time):
        return amplitude * np.cos(np.outer(time, frequency) + phase).sum(axis=1)

    base = np.arange(-8, count + 8)
    samples = np.clip(np.rint(signal(base)), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    positions = np.arange(count)
    mu = random.integers(0, SCALE, count)
    offset = farrow_design.tap_offset(taps)
    windows = np.stack([samples[positions + 8 + offset - k] for k in range(taps)], axis=1)
    output = farrow_array(windows, mu, taps)
    ideal = signal(positions - mu / SCALE)
    error = output - ideal

    # Same table evaluated without rounding, so only the arithmetic differs
    table = np.array(farrow_design.coefficient_table(taps), dtype=float) / SCALE
    powers = np.stack([(mu / SCALE) ** row for row in range(4)], axis=1)
    exact = np.clip(np.einsum("nr,rk,nk->n", powers, table, windows.astype(float)),
                    SAMPLE_MIN, SAMPLE_MAX)
    arithmetic = output - exact
    return {
        "error": float(np.sqrt(np.mean(error ** 2))),
        "signal": float(np.sqrt(np.mean(ideal ** 2))),
        "arithmetic": float(np.sqrt(np.mean(arithmetic ** 2))),
        "arithmetic_peak": float(np.abs(arithmetic).max()),
    }


def tracking_start(records):
    return next(i for i, r in enumerate(records) if r["kind"] == "reload tracking")


def loop_figures(records, start, tributaries=(1, 2, 3), tail=20):
    """Worst settling time, overshoot and final residual over the tributaries."""
    settle = 0
    overshoot = 0.0
    for t in tributaries:
        settled, excess = settling(records, t, start, SETTLE_TOLERANCE)
        settle = max(settle, 999 if settled is None else settled - start + 1)
        overshoot = max(overshoot, excess)
    final = max(abs(r["residual"][t]) for r in records[-tail:] for t in tributaries)
    return settle, overshoot, final


def print_trace(records, stream, rows):
    print("    snap  pass                  state         C_XQ   C_YI   C_YQ   "
          "res_XQ  res_YI  res_YQ", file=stream)
    for record in records:
        if record["snapshot"] not in rows:
            continue
        c = record["correction"]
        r = record["residual"]
        print(f"    {record['snapshot']:4d}  {record['kind']:20s}  "
              f"{STATE_NAMES[record['state']]:12s} {c[1]:6d} {c[2]:6d} {c[3]:6d}  "
              f"{r[1]:+7.3f} {r[2]:+7.3f} {r[3]:+7.3f}", file=stream)


def print_figures(label, figures, stream):
    settle, overshoot, final = figures
    settle_text = "never" if settle >= 999 else f"{settle:3d}"
    print(f"    {label:34s} settles in {settle_text} passes, overshoot {overshoot:.3f}, "
          f"final |residual| {final:.3f} sample", file=stream)


def report_loop(stream):
    print(f"Closed loop, skews XQ {DEFAULT_SKEWS[1]:+}, YI {DEFAULT_SKEWS[2]:+}, "
          f"YQ {DEFAULT_SKEWS[3]:+} samples, Gaussian profile of width 2 taps,", file=stream)
    print("1 % tap noise, equalizer lag 1 snapshot unless stated. Settling counts the tracking",
          file=stream)
    print(f"passes, from the reload pass on, until the residual stays within {SETTLE_TOLERANCE} sample.",
          file=stream)
    print("", file=stream)

    for title, settings in (("First planned settings", PLANNED), ("Reset settings", RESET)):
        print(f"{title} ({settings})", file=stream)
        records = closed_loop(DEFAULT_SKEWS, settings, snapshots=80)
        print_trace(records, stream, rows=set(range(12)) | {20, 40, 79})
        print_figures("acquisition and tracking", loop_figures(records, tracking_start(records)), stream)
        print("", file=stream)

    print(f"Reset settings, skew step at snapshot 40: XQ +1.5, YQ -0.8 samples", file=stream)
    records = closed_loop(DEFAULT_SKEWS, PROPOSED, snapshots=80, skew_step=(40, 1, 1.5),
                          extra_steps=((40, 3, -0.8),))
    print_trace(records, stream, rows=set(range(38, 50)) | {60, 79})
    print_figures("step", loop_figures(records, 40, tributaries=(1, 3)), stream)
    print("", file=stream)

    for title, wait in (("Reset settings, equalizer lag 4 > wait 2", 2),
                        ("Reset settings, equalizer lag 4, wait 4", 4)):
        settings = Settings(PROPOSED.kp, PROPOSED.ki, PROPOSED.k, wait, PROPOSED.span)
        print(f"{title} ({settings})", file=stream)
        records = closed_loop(DEFAULT_SKEWS, settings, snapshots=80, equalizer_lag=4)
        start = tracking_start(records)
        print_trace(records, stream, rows=set(range(start - 1, start + 8)) | {40, 79})
        print_figures("acquisition and tracking", loop_figures(records, start), stream)
        print("", file=stream)

    print("Sensitivity to profile width and equalizer lag, noiseless, residuals after", file=stream)
    print("acquisition above zero (A: +0.3, +0.3, +0.2) and below zero (B: -0.3, -0.3, -0.2).",
          file=stream)
    print("    settings  width  lag    A passes  overshoot  final    B passes  overshoot  final",
          file=stream)
    skews_below = (0.0, 10.7, -4.3, 2.8)
    for label, settings in (("planned", PLANNED), ("reset", RESET)):
        for width in (1.5, 2.0, 3.0):
            for lag in (0, 1, 2):
                cells = []
                for skews in (DEFAULT_SKEWS, skews_below):
                    records = closed_loop(skews, settings, snapshots=70, equalizer_lag=lag,
                                          width=width, noise=0.0)
                    settle, overshoot, final = loop_figures(records, tracking_start(records))
                    settle_text = "never" if settle >= 999 else f"{settle:5d}"
                    cells.append(f"{settle_text:>8s}  {overshoot:9.3f}  {final:5.3f}")
                print(f"    {label:8s}  {width:5.1f}  {lag:3d}  " + "  ".join(cells), file=stream)


def report(stream=sys.stdout):
    farrow_design.report(stream)
    print("", file=stream)
    signal = datapath_error(4)["signal"]
    print(f"Bit-exact data path, random signal band-limited to 0.4 fs, {signal:.0f} LSB rms",
          file=stream)
    for taps in farrow_design.TAP_COUNTS:
        figures = datapath_error(taps)
        ratio = 20 * math.log10(figures["signal"] / figures["error"])
        print(f"    {taps} taps: error {figures['error']:.2f} LSB rms ({ratio:.1f} dB below the "
              f"signal), arithmetic alone {figures['arithmetic']:.2f} LSB rms, "
              f"{figures['arithmetic_peak']:.2f} LSB peak", file=stream)
    print("", file=stream)
    report_loop(stream)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Skew aligner reference model")
    parser.add_argument("--report", action="store_true", help="print the design report")
    args = parser.parse_args(argv)
    if args.report:
        report()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
