#!/usr/bin/env python3
"""Bench scenarios for SIENA-ACQ: channel stimulus and model expectations under tests/cases."""

import argparse
import math
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import siena_model as model  # noqa: E402

RUN_CYCLE_LIMIT = 40000
ORDINARY_AMPLITUDE = 6.0
ORDINARY_NOISE = 3.0
PREAMBLE_SYMBOLS_SHORT = 64


def preamble_code():
    """Weight-64 ternary code with cyclic autocorrelation 64 at lag 0 and 0 or +-4 elsewhere.

    The nonzero entries sit where the m-sequence of x^7 + x + 1 is one, and the sign is minus where
    the m-sequence of x^7 + x^3 + 1 is one (both registers start from 0000001). A search over such
    products of two degree-7 m-sequences, at every relative shift, found none with a peak sidelobe below 4.
    """
    def m_sequence(taps):
        bits = [0] * 6 + [1]
        while len(bits) < model.CODE_LENGTH:
            start = len(bits) - 7
            bits.append(sum(bits[start + tap] for tap in taps) % 2)
        return bits

    support = m_sequence((0, 1))
    sign = m_sequence((0, 3))
    return [present * (1 - 2 * negative) for present, negative in zip(support, sign)]


# channel

@dataclass
class Tap:
    lag: int
    amplitude: float
    phase: float = 0.0


@dataclass
class Channel:
    taps: list
    noise: float = ORDINARY_NOISE
    drift: int = 0
    seed: int = 0
    preamble_symbols: int | None = None


def synthesize(channel, code, count):
    """ADC words 0 .. count-1 of a repeated preamble through the channel, quantized to 6 bits with clipping.

    The drift is the carrier rotation per 508 samples in units of 2^-16 cycle, with the sign the
    rotator removes, so a frame with drift D is best matched by the hypothesis step D.
    """
    samples = np.arange(count * model.LANES)
    reference = model.expand_code(code)
    signal = np.zeros(samples.size, dtype=complex)
    for tap in channel.taps:
        signal += tap.amplitude * np.exp(1j * tap.phase) * reference[(samples - tap.lag) % model.CHIPS]
    if channel.drift:
        signal *= np.exp(-2j * np.pi * channel.drift * samples / (65536 * model.CHIPS))
    if channel.preamble_symbols is not None:
        signal[samples >= channel.preamble_symbols * model.CHIPS] = 0

    rng = np.random.default_rng(channel.seed)
    noise = rng.normal(scale=channel.noise, size=(2, samples.size))
    in_phase = np.clip(np.floor(signal.real + noise[0] + 0.5), -32, 31).astype(np.int64)
    quadrature = np.clip(np.floor(signal.imag + noise[1] + 0.5), -32, 31).astype(np.int64)
    return model.pack_words(in_phase, quadrature)


def ordinary_channel(seed):
    """First path, a stronger path 1 to 24 chips later and a weak echo, random phases, small drift."""
    rng = np.random.default_rng(seed)
    first = int(rng.integers(0, model.CHIPS))
    stronger = (first + int(rng.integers(1, 25))) % model.CHIPS
    echo = (first + int(rng.integers(30, 60))) % model.CHIPS
    phases = rng.uniform(0, 2 * np.pi, size=3)
    taps = [
        Tap(first, ORDINARY_AMPLITUDE, phases[0]),
        Tap(stronger, 1.5 * ORDINARY_AMPLITUDE, phases[1]),
        Tap(echo, 0.5 * ORDINARY_AMPLITUDE, phases[2]),
    ]
    return Channel(taps, drift=int(rng.integers(-40, 41)), seed=seed)


# register writes

SETTING_ADDRESSES = {
    "coarse_blocks": model.COARSE_BLOCKS,
    "threshold_ratio": model.THRESHOLD_RATIO,
    "search_window": model.SEARCH_WINDOW,
    "peak_min": model.PEAK_MIN,
    "drift_centre": model.DRIFT_CENTRE,
    "drift_spacing": model.DRIFT_SPACING,
    "fine_passes": model.FINE_PASSES,
}


def register_writes(code, **overrides):
    settings = model.Settings()
    for name, value in overrides.items():
        setattr(settings, name, value)
    writes = [(address, getattr(settings, name)) for name, address in SETTING_ADDRESSES.items()]
    writes += [(model.CODE0 + index, word) for index, word in enumerate(model.encode_code(code))]
    return writes


def estimate_cycles(geometry, settings, found=True):
    """Rough frame length from the trigger to the result, for run budgets only."""
    coarse_end = geometry.coarse_words(settings.coarse_blocks) + geometry.passes * model.PASS_WORDS + 200
    if not found:
        return coarse_end
    fine_start = max(coarse_end, geometry.freeze_word(settings.coarse_blocks) + 200)
    return fine_start + settings.fine_passes * (model.FINE_WORDS + 200)


# case checks

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def first_path(lag):
    def check(acquisition, words):
        require(acquisition.found, f"nothing found, first path {lag} expected")
        require(acquisition.lag == lag, f"result lag {acquisition.lag}, first path {lag} expected")
        return f"first path {lag}"
    return check


def global_peak(lag):
    def check(acquisition, words):
        require(acquisition.search.peak_lag == lag, f"global peak {acquisition.search.peak_lag}, {lag} expected")
        return f"global peak {lag}"
    return check


def slice_peaks(expected):
    def check(acquisition, words):
        for slice_index, lag in expected.items():
            found = acquisition.search.slice_peaks[slice_index][0]
            require(found == lag, f"slice {slice_index} peak {found}, {lag} expected")
        return "coarse peaks " + ", ".join(f"{lag} in slice {index}" for index, lag in expected.items())
    return check


def candidates(expected):
    def check(acquisition, words):
        for slice_index, lag in expected.items():
            found = acquisition.search.candidates[slice_index][0]
            require(found == lag, f"slice {slice_index} candidate {found}, {lag} expected")
        return "candidates " + ", ".join(f"{lag} in slice {index}" for index, lag in expected.items())
    return check


def first_slice(expected):
    def check(acquisition, words):
        require(acquisition.search.first_slice == expected,
                f"first-path slice {acquisition.search.first_slice}, {expected} expected")
        return f"first-path slice {expected}"
    return check


def fine_window(lags):
    def check(acquisition, words):
        require(acquisition.final.lags == lags, f"fine lags {acquisition.final.lags}, {lags} expected")
        return "fine lags " + " ".join(str(lag) for lag in lags)
    return check


def distance_to_peak(expected, window):
    def check(acquisition, words):
        distance = model.distance(acquisition.search.peak_lag, acquisition.lag)
        require(distance == expected, f"first path {distance} chips before the peak, {expected} expected")
        return f"first path {distance} chips before the peak with window {window}"
    return check


def stronger_later():
    def check(acquisition, words):
        final = acquisition.final
        strongest = int(np.argmax(final.power[:, final.hypothesis]))
        require(strongest > final.lag_index, "the strongest fine lag is not later than the result")
        share = final.power[final.lag_index, final.hypothesis] / final.peak_power
        return f"strongest fine lag {final.lags[strongest]} is later, result at {share:.2f} of its power"
    return check


def fine_drift(expected):
    def check(acquisition, words):
        require(acquisition.drift == expected, f"result drift {acquisition.drift}, {expected} expected")
        return f"drift {expected} from hypothesis {acquisition.final.hypothesis}"
    return check


def power_rule():
    def check(acquisition, words):
        final = acquisition.final
        skirt = int(final.power[0, final.hypothesis])
        require(skirt < final.threshold, "the skirt lag passes the power threshold")
        require(16 * skirt >= final.peak_power, "the skirt lag would also fail an amplitude threshold")
        share = math.sqrt(skirt / final.peak_power)
        return f"skirt at {share:.2f} of the peak amplitude passes an amplitude rule but not the power rule"
    return check


def drift_converges(target):
    def check(acquisition, words):
        passes = acquisition.fine[acquisition.search.first_slice]
        errors = [abs(((fine.drift - target + 32768) & 0xFFFF) - 32768) for fine in passes]
        for before, after in zip(errors, errors[1:]):
            require(after < before, f"drift errors {errors} do not shrink")
        require(errors[-1] <= passes[-1].spacing // 2, f"final drift error {errors[-1]} too large")
        return "drift " + " -> ".join(str(fine.drift) for fine in passes) + f" towards {target}"
    return check


def not_found():
    def check(acquisition, words):
        require(not acquisition.found, "a peak was found")
        return f"nothing found, peak sum {acquisition.search.peak_sum} against PEAK_MIN {acquisition.settings.peak_min}"
    return check


def noise_needs_peak_min():
    def check(acquisition, words):
        require(acquisition.search.peak_sum > 0, "the noise gives no lag sum, so PEAK_MIN is not tested")
        return "a zero PEAK_MIN would have reported this noise"
    return check


def below_saturation(channel, other_engines):
    def check(acquisition, words):
        largest = int(acquisition.coarse.lag_sums.max())
        require(largest < model.SUM_MAX, "the lag sums saturate")
        samples_i, samples_q = model.unpack_words(words, acquisition.freeze)
        reference = model.expand_code(preamble_code())
        positions = np.arange(samples_i.size)
        code_chips = reference[(positions - channel.taps[0].lag) % model.CHIPS] != 0
        at_limit = (np.abs(samples_i[code_chips]) >= 31) & (np.abs(samples_q[code_chips]) >= 31)
        require(at_limit.all(), "some code chips are not clipped")
        geometry = model.Geometry(other_engines)
        longer = synthesize(channel, preamble_code(), geometry.freeze_word(acquisition.settings.coarse_blocks))
        other = model.acquire(register_writes(preamble_code(), coarse_blocks=acquisition.settings.coarse_blocks),
                              longer, engines=other_engines)
        other_largest = int(other.coarse.lag_sums.max())
        return (f"largest lag sum {largest} of {model.SUM_MAX} ({100 * largest / model.SUM_MAX:.1f} %), "
                f"{other_largest} ({100 * other_largest / model.SUM_MAX:.1f} %) with the same input at "
                f"ENGINES {other_engines}")
    return check


def frozen_replay():
    """Replays the later passes from the history as it would be without the freeze and wants a clear loss.

    Without the freeze, capture goes on writing, so once the second pass starts (at least 4,877 cycles
    after the first) every replayed address holds the word written 6,144 words later.
    """
    def check(acquisition, words):
        passes = acquisition.fine[acquisition.search.first_slice]
        require(len(passes) >= 2, "needs at least two fine passes")
        preamble_end = -(-PREAMBLE_SYMBOLS_SHORT * model.CHIPS // model.LANES)
        require(acquisition.freeze <= preamble_end, "the frozen history is not all preamble")

        overwritten = np.zeros(acquisition.freeze, dtype=np.int64)
        first = model.replay_first_word(acquisition.freeze)
        later = words[first + model.HISTORY_WORDS:acquisition.freeze + model.HISTORY_WORDS]
        overwritten[first:first + len(later)] = later

        samples_i, samples_q = model.unpack_words(overwritten)
        reference = model.expand_code(acquisition.settings.code)
        sums_i, sums_q = model.window_sums(samples_i, samples_q, acquisition.freeze, reference, passes[1].lags)
        stale = model.fine_pass(sums_i, sums_q, passes[1].lags, passes[1].centre, passes[1].spacing,
                                acquisition.settings.threshold_ratio)
        require(4 * stale.mag < passes[1].mag, "a replay of overwritten words would still pass")
        return (f"preamble ends at word {preamble_end}, second pass on the frozen words gives mag "
                f"{passes[1].mag}, on overwritten words {stale.mag}")
    return check


def decoded_settings(expected):
    def check(acquisition, words):
        settings = acquisition.settings
        for name, value in expected.items():
            require(getattr(settings, name) == value, f"{name} stored {getattr(settings, name)}, {value} expected")
        require(settings.code == preamble_code(), "the code with 10 for zero entries does not decode")
        return "stored " + ", ".join(f"{name} {value}" for name, value in expected.items())
    return check


# scenarios

@dataclass
class Frame:
    description: str
    channel: Channel | None
    writes: list
    checks: list
    extra_words: int = 64
    adc_words: int | None = None


@dataclass
class Run:
    name: str
    summary: str
    frames: list = field(default_factory=list)


def ordinary_frame(seed, description="ordinary frame, default settings"):
    channel = ordinary_channel(seed)
    return Frame(description, channel, register_writes(preamble_code()), [first_path(channel.taps[0].lag)])


def phase_runs(geometry):
    """Frames whose replay starts at new chip phases, while the run stays within its cycle budget."""
    code = preamble_code()
    frames = []
    chips_covered = {model.replay_chip(geometry.freeze_word(4)) % 4, model.replay_chip(geometry.freeze_word(15)) % 4}
    late_blocks = [blocks for blocks in range(1, 16) if geometry.freeze_word(blocks) > model.FINE_WORDS]
    short = late_blocks[0]
    short_settings = model.Settings(coarse_blocks=short, fine_passes=2)
    short_cycles = estimate_cycles(geometry, short_settings)
    channel = Channel([Tap(157, 8.0, 0.7)], seed=701, preamble_symbols=PREAMBLE_SYMBOLS_SHORT)
    frames.append(Frame(
        f"preamble of {PREAMBLE_SYMBOLS_SHORT} symbols then noise, COARSE_BLOCKS {short}, FINE_PASSES 2",
        channel, register_writes(code, coarse_blocks=short, fine_passes=2),
        [first_path(157), frozen_replay()], adc_words=short_cycles + 64))
    chips_covered.add(model.replay_chip(geometry.freeze_word(short)) % 4)

    total = short_cycles
    for seed, blocks in enumerate(late_blocks[1:], start=702):
        chip = model.replay_chip(geometry.freeze_word(blocks))
        cycles = estimate_cycles(geometry, model.Settings(coarse_blocks=blocks))
        if chip % 4 in chips_covered or total + cycles > RUN_CYCLE_LIMIT:
            continue
        lag = int(np.random.default_rng(seed).integers(0, model.CHIPS))
        channel = Channel([Tap(lag, 7.0, 2.1)], seed=seed, drift=30)
        frames.append(Frame(f"COARSE_BLOCKS {blocks}, replay from chip {chip}", channel,
                            register_writes(code, coarse_blocks=blocks), [first_path(lag)]))
        chips_covered.add(chip % 4)
        total += cycles
    return frames


def scenarios(geometry):
    code = preamble_code()
    runs = []

    run = Run("workload", "three back-to-back frames with default settings")
    for seed in (101, 102, 103):
        run.frames.append(ordinary_frame(seed))
    runs.append(run)

    run = Run("registers", "one short frame written with unusual register values")
    writes = [(address, data) for address, data in register_writes(code) if address < model.CODE0]
    writes += [(model.CODE0 + index, word) for index, word in enumerate(model.encode_code(code, zero=0b10))]
    writes += [
        (model.COARSE_BLOCKS, 0),
        (model.FINE_PASSES, 0),
        (model.SEARCH_WINDOW, 0x1FF),
        (model.THRESHOLD_RATIO, 0xFFFFFF60),
        (model.DRIFT_SPACING, 0xABCD0040),
        (0x0A, 0x12345678),
        (0x14, 0xFFFFFFFF),
    ]
    expected = {"coarse_blocks": 1, "fine_passes": 1, "search_window": 507, "threshold_ratio": 96, "drift_spacing": 64}
    run.frames.append(Frame(
        "code zeros written as 10, COARSE_BLOCKS 0, FINE_PASSES 0, SEARCH_WINDOW 0x1FF, upper bits set, "
        "writes to an unmapped and a read-only address",
        Channel([Tap(415, 8.0, 1.0)], seed=201), writes, [decoded_settings(expected), first_path(415)]))
    runs.append(run)

    run = Run("boundary", "coarse lags at the slice 0/1 boundary and fine lags that wrap past 0")
    run.frames.append(Frame(
        "first path 126 (last lag of slice 0), stronger path 127 (first lag of slice 1)",
        Channel([Tap(126, 6.0, 0.3), Tap(127, 8.0, 2.0)], seed=301), register_writes(code),
        [slice_peaks({0: 126, 1: 127}), global_peak(127), first_slice(0), first_path(126)]))
    run.frames.append(Frame(
        "single path at lag 0, fine lags 507 0 1 2",
        Channel([Tap(0, 8.0, 1.2)], seed=302), register_writes(code),
        [global_peak(0), candidates({0: 0}), fine_window([507, 0, 1, 2]), first_path(0)]))
    run.frames.append(Frame(
        "first path 507 (slice 3) before the peak at 0 (slice 0), fine lags 506 507 0 1",
        Channel([Tap(507, 6.0, 2.5), Tap(0, 8.0, 0.4)], seed=303), register_writes(code),
        [slice_peaks({3: 507, 0: 0}), candidates({0: 0, 3: 507}), first_slice(3), fine_window([506, 507, 0, 1]),
         first_path(507)]))
    runs.append(run)

    run = Run("wrap", "search window wrapping past lag 0 into slice 3")
    run.frames.append(Frame(
        "global peak 20 (slice 0), first path 500 (slice 3), SEARCH_WINDOW 64",
        Channel([Tap(500, 6.0, 1.9), Tap(20, 8.0, 0.2)], seed=401), register_writes(code, search_window=64),
        [global_peak(20), candidates({3: 500}), first_slice(3), distance_to_peak(28, 64), first_path(500)]))
    edge = Channel([Tap(474, 6.0, 0.8), Tap(490, 6.0, 2.6), Tap(30, 8.0, 1.4)], seed=402)
    run.frames.append(Frame(
        "peak 30, paths at 474 (64 before) and 490, SEARCH_WINDOW 64: the window edge is inside",
        edge, register_writes(code, search_window=64), [global_peak(30), distance_to_peak(64, 64), first_path(474)]))
    run.frames.append(Frame(
        "the same input with SEARCH_WINDOW 63: 474 falls outside",
        edge, register_writes(code, search_window=63), [global_peak(30), distance_to_peak(48, 63), first_path(490)]))
    runs.append(run)

    run = Run("later_path", "a 6 dB stronger path 1 or 2 chips after the first, THRESHOLD_RATIO 32")
    for later, seed in ((302, 501), (301, 502)):
        run.frames.append(Frame(
            f"paths at 300 and {later}, the later one 6 dB stronger",
            Channel([Tap(300, 4.0, 0.9), Tap(later, 8.0, 2.2)], seed=seed),
            register_writes(code, threshold_ratio=32), [first_slice(2), first_path(300), stronger_later()]))
    run.frames.append(Frame(
        "paths at 99 and 100, the later one 6 dB stronger, drift 1536, SEARCH_WINDOW 0, DRIFT_SPACING 512: "
        "the candidate is the peak and the fine pass reports the earlier path from its first lag",
        Channel([Tap(99, 4.0, 0.6), Tap(100, 8.0, 2.4)], drift=1536, seed=503),
        register_writes(code, threshold_ratio=32, search_window=0, drift_spacing=512),
        [candidates({0: 100}), first_slice(0), first_path(99), fine_drift(1536)]))
    runs.append(run)

    run = Run("full_scale", "clipped full-scale preamble at the largest block count")
    clipped = Channel([Tap(333, 100.0 * math.sqrt(2), math.pi / 4)], noise=0.5, seed=601)
    run.frames.append(Frame(
        "I = Q = 31 or -32 on every code chip, COARSE_BLOCKS 15", clipped,
        register_writes(code, coarse_blocks=15), [first_path(333), below_saturation(clipped, 12)]))
    runs.append(run)

    runs.append(Run("phases", "fine passes from several history start phases", phase_runs(geometry)))

    run = Run("backpressure", "ordinary frames whose result is held by res_ready")
    for seed in (801, 802):
        run.frames.append(ordinary_frame(seed))
    runs.append(run)

    run = Run("retrigger", "ordinary frames with an extra trigger while busy")
    for seed in (901, 902):
        run.frames.append(ordinary_frame(seed))
    runs.append(run)

    run = Run("no_signal", "zero input and noise only")
    run.frames.append(Frame("zero input, PEAK_MIN 0", None, register_writes(code), [not_found()]))
    noise = Channel([], noise=ORDINARY_NOISE, seed=1001)
    settings = model.Settings()
    variance = noise.noise ** 2 + 1 / 12
    code_weight = sum(abs(value) for value in code)
    mean_sum = settings.coarse_blocks * 2 * code_weight * geometry.block_symbols * variance / 256
    peak_min = int(round(6 * mean_sum, -1))
    run.frames.append(Frame(
        f"noise only, PEAK_MIN {peak_min} (six times the mean noise lag sum)", noise,
        register_writes(code, peak_min=peak_min), [not_found(), noise_needs_peak_min()]))
    runs.append(run)

    run = Run("reset", "a frame cut by reset, then a complete frame")
    run.frames.append(ordinary_frame(1101, "ordinary frame, cut by reset (expectation not compared)"))
    run.frames.append(ordinary_frame(1102, "ordinary frame after the reset"))
    runs.append(run)

    run = Run("skirt", "pulse skirt beside the first path, and drift refinement")
    run.frames.append(Frame(
        "path at 200 with a skirt of 0.4 amplitude at 199, THRESHOLD_RATIO 64",
        Channel([Tap(200, 8.0, 1.1), Tap(199, 3.2, 1.1)], seed=1201), register_writes(code, threshold_ratio=64),
        [first_path(200), power_rule()]))
    run.frames.append(Frame(
        "path at 77 with drift 1792, DRIFT_SPACING 1024, FINE_PASSES 3",
        Channel([Tap(77, 8.0, 0.5)], drift=1792, seed=1202),
        register_writes(code, drift_spacing=1024, fine_passes=3), [first_path(77), drift_converges(1792)]))
    runs.append(run)
    return runs


# output

def signed16(value):
    return value - 65536 if value >= 32768 else value


def trace_lines(acquisition):
    settings = acquisition.settings
    search = acquisition.search
    lines = [
        "# Generated by model/make_cases.py: model trace of this frame for debugging, not read by the testbench",
        f"settings coarse_blocks {settings.coarse_blocks} threshold_ratio {settings.threshold_ratio} "
        f"search_window {settings.search_window} peak_min {settings.peak_min} drift_centre {settings.drift_centre} "
        f"drift_spacing {settings.drift_spacing} fine_passes {settings.fine_passes}",
        f"engines {acquisition.geometry.engines} passes {acquisition.geometry.passes} "
        f"block_symbols {acquisition.geometry.block_symbols}",
        f"freeze_word {acquisition.freeze} replay_first_word {model.replay_first_word(acquisition.freeze)} "
        f"replay_chip {model.replay_chip(acquisition.freeze)}",
    ]
    for index, (lag, value) in enumerate(search.slice_peaks):
        lines.append(f"slice {index} peak lag {lag} sum {value}")
    lines.append(f"global peak lag {search.peak_lag} sum {search.peak_sum} found {int(search.found)} "
                 f"threshold {search.threshold}")
    for index, (lag, value) in enumerate(search.candidates):
        lines.append(f"slice {index} candidate lag {lag} sum {value}")
    lines.append(f"first_slice {search.first_slice}")
    for index, passes in acquisition.fine.items():
        for number, fine in enumerate(passes):
            lines.append(
                f"slice {index} pass {number} centre {fine.centre} spacing {fine.spacing} "
                f"lags {' '.join(map(str, fine.lags))} steps {' '.join(map(str, fine.steps))} "
                f"hypothesis {fine.hypothesis} peak {fine.peak_power} threshold {fine.threshold} "
                f"lag {fine.lag} drift {fine.drift} mag {fine.mag}")
            for k in range(model.FINE_LAGS):
                lines.append(f"  lag {fine.lags[k]} power {' '.join(str(int(p)) for p in fine.power[k])}")
    lines.append(f"res_data {acquisition.res_data:016X}")
    return lines


def result_text(acquisition):
    search = acquisition.search
    if acquisition.found:
        outcome = (f"found lag {acquisition.lag} drift {acquisition.drift} ({signed16(acquisition.drift)}) "
                   f"mag {acquisition.mag}")
    else:
        outcome = f"not found, mag {acquisition.mag}"
    return (f"{outcome}; peak {search.peak_lag} sum {search.peak_sum}; F {acquisition.freeze}, "
            f"replay chip {model.replay_chip(acquisition.freeze)}")


def clear_run_folder(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for pattern in ("f*_regs.hex", "f*_adc.hex", "f*_expect.hex", "f*_trace.txt", "cases.txt"):
        for stale in folder.glob(pattern):
            stale.unlink()


def write_run(run, folder, geometry, code):
    clear_run_folder(folder)
    lines = [
        f"# Generated by model/make_cases.py at ENGINES {geometry.engines}; do not edit.",
        f"# {run.name}: {run.summary}.",
        "# Per frame F: fF_regs.hex, fF_adc.hex, fF_expect.hex (bench input) and fF_trace.txt (model trace).",
    ]
    total_cycles = 0
    for number, frame in enumerate(run.frames):
        settings = model.apply_writes(frame.writes)
        freeze = geometry.freeze_word(settings.coarse_blocks)
        count = frame.adc_words if frame.adc_words is not None else freeze + frame.extra_words
        if frame.channel is None:
            words = np.zeros(count, dtype=np.int64)
        else:
            words = synthesize(frame.channel, code, count)

        acquisition = model.acquire(frame.writes, words, geometry.engines)
        try:
            notes = [check(acquisition, words) for check in frame.checks]
        except CaseError as error:
            raise CaseError(f"{run.name} f{number}: {error}") from None

        cycles = estimate_cycles(geometry, settings, acquisition.found)
        total_cycles += cycles
        stem = folder / f"f{number}"
        regs = [f"{address:02X}{data & 0xFFFFFFFF:08X}" for address, data in frame.writes] + ["FFFFFFFFFF"]
        (stem.parent / f"{stem.name}_regs.hex").write_text("\n".join(regs) + "\n")
        (stem.parent / f"{stem.name}_adc.hex").write_text("\n".join(f"{int(word):015X}" for word in words) + "\n")
        expect = [f"{word:016X}" for word in acquisition.expect_words()]
        (stem.parent / f"{stem.name}_expect.hex").write_text("\n".join(expect) + "\n")
        (stem.parent / f"{stem.name}_trace.txt").write_text("\n".join(trace_lines(acquisition)) + "\n")
        lines.append(f"f{number}  {frame.description}. Shows: {'; '.join(notes)}. Expect: {result_text(acquisition)}. "
                     f"About {cycles} cycles, {count} ADC words.")

    if run.name == "phases":
        chips = {model.replay_chip(geometry.freeze_word(model.apply_writes(frame.writes).coarse_blocks))
                 for frame in run.frames}
        require(len(chips) == len(run.frames), f"phases: replay chips {sorted(chips)} repeat")
    if run.name != "full_scale":
        require(total_cycles <= RUN_CYCLE_LIMIT, f"{run.name}: about {total_cycles} cycles, over {RUN_CYCLE_LIMIT}")
    lines.append(f"# about {total_cycles} cycles in all")
    (folder / "cases.txt").write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the run folders (tests/cases)")
    parser.add_argument("--only", nargs="*", help="generate these runs only")
    arguments = parser.parse_args()

    started = time.monotonic()
    geometry = model.Geometry(model.read_engines())
    code = preamble_code()
    failed = False
    for run in scenarios(geometry):
        if arguments.only and run.name not in arguments.only:
            continue
        try:
            lines = write_run(run, arguments.out / run.name, geometry, code)
        except CaseError as error:
            print(f"FAIL {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{run.name}: {len(run.frames)} frames, {lines[-1][2:]}")
        for line in lines[3:-1]:
            print("  " + line)
    print(f"done in {time.monotonic() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
