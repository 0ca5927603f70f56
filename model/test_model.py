#!/usr/bin/env python3
"""Quick checks of the SIENA-ACQ model against plain numpy correlations."""

import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import siena_model as model  # noqa: E402


def random_code(rng):
    return [int(value) for value in rng.choice([-1, 0, 1], size=model.CODE_LENGTH, p=[0.35, 0.3, 0.35])]


def textbook_samples(words):
    """Complex samples straight from the bit layout, one word at a time."""
    samples = []
    for word in words:
        for lane in range(model.LANES):
            field = (int(word) >> (12 * lane)) & 0xFFF
            real = field & 63
            imag = field >> 6
            samples.append(complex(real - 64 if real >= 32 else real, imag - 64 if imag >= 32 else imag))
    return np.array(samples)


def textbook_lag_sums(samples, code, engines, blocks):
    """y_k(L) = sum_q x_k[q] r[(q - L) mod 508] by rolling the reference, then summed power."""
    reference = np.zeros(model.CHIPS)
    reference[::4] = code
    symbols = math.ceil(127 / engines) + 1
    lag_sums = np.zeros(model.CHIPS, dtype=np.int64)
    for block in range(blocks):
        start = block * symbols * model.CHIPS
        block_sum = samples[start:start + symbols * model.CHIPS].reshape(symbols, model.CHIPS).sum(axis=0)
        y = np.array([np.dot(block_sum, np.roll(reference, lag)) for lag in range(model.CHIPS)])
        real = np.round(y.real).astype(np.int64)
        imag = np.round(y.imag).astype(np.int64)
        lag_sums += (real * real + imag * imag) >> 8
    return lag_sums


def textbook_fine_power(samples, code, freeze, lags, steps):
    """Window correlations by FFT, then complex rotation by the phasor table."""
    reference = np.zeros(model.CHIPS)
    reference[::4] = code
    first = 5 * (freeze - 4877)
    chip = first % model.CHIPS
    spectrum = np.conj(np.fft.fft(reference))
    power = np.zeros((len(lags), len(steps)), dtype=np.int64)
    accum = np.zeros((len(lags), len(steps)), dtype=complex)
    for window in range(48):
        aligned = np.roll(samples[first + 508 * window:first + 508 * window + 508], chip)
        correlation = np.fft.ifft(np.fft.fft(aligned) * spectrum)
        for h, step in enumerate(steps):
            index = (window * step % 65536) // 256
            phasor = complex(round(511 * math.cos(2 * math.pi * index / 256)),
                             round(511 * math.sin(2 * math.pi * index / 256)))
            for k, lag in enumerate(lags):
                value = complex(round(correlation[lag].real), round(correlation[lag].imag))
                accum[k, h] += value * phasor
    for k in range(len(lags)):
        for h in range(len(steps)):
            power[k, h] = (int(accum[k, h].real) >> 12) ** 2 + (int(accum[k, h].imag) >> 12) ** 2
    return power


def random_words(rng, count, amplitude=12):
    in_phase = rng.integers(-amplitude, amplitude + 1, size=count * 5)
    quadrature = rng.integers(-amplitude, amplitude + 1, size=count * 5)
    return model.pack_words(in_phase, quadrature)


# checks

def check_words():
    rng = np.random.default_rng(1)
    words = random_words(rng, 300, amplitude=31)
    words[0] = model.pack_words([31, -32, 0, 1, -1], [-32, 31, -1, 0, 1])[0]
    in_phase, quadrature = model.unpack_words(words)
    assert np.array_equal(in_phase + 1j * quadrature, textbook_samples(words))
    assert np.array_equal(model.pack_words(in_phase, quadrature), words)
    try:
        model.unpack_words([1 << 60])
    except ValueError:
        return "60-bit word layout, and a 61-bit word is refused"
    raise AssertionError("a 61-bit ADC word was accepted")


def check_registers():
    rng = np.random.default_rng(2)
    code = random_code(rng)
    for zero in (0b00, 0b10):
        assert model.decode_code(model.encode_code(code, zero)) == code
    assert model.encode_code(code)[7] >> 30 == 0
    settings = model.apply_writes([(0x02, 0), (0x08, 7), (0x04, 508), (0x03, 0x1FF), (0x0A, 5), (0x12, 9)])
    assert (settings.coarse_blocks, settings.fine_passes, settings.search_window, settings.threshold_ratio) == (1, 4, 507, 255)
    assert model.apply_writes([(0x02, 16)]).coarse_blocks == 1
    return "code encoding both ways, stored values of clamped registers"


def check_pass_lags():
    for engines in range(12, 21):
        geometry = model.Geometry(engines)
        lags = [lag for s in range(4) for j in range(geometry.passes) for lag in geometry.pass_lags(s, j)]
        assert sorted(lags) == list(range(model.CHIPS)), engines
        assert geometry.block_symbols <= 12
    return "every lag in exactly one (slice, pass, engine) at ENGINES 12 to 20"


def check_phasors():
    for index in range(256):
        for value in (511 * math.cos(2 * math.pi * index / 256), 511 * math.sin(2 * math.pi * index / 256)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6, index
    assert model.PHASOR_COS[0] == 511 and model.PHASOR_SIN[64] == 511 and model.PHASOR_COS[128] == -511
    return "phasor table has no rounding ties"


def check_code():
    code = np.array(make_cases.preamble_code())
    autocorrelation = [int(np.dot(code, np.roll(code, shift))) for shift in range(model.CODE_LENGTH)]
    assert autocorrelation[0] == 64 and max(abs(value) for value in autocorrelation[1:]) == 4
    return "preamble code: weight 64, cyclic sidelobes at most 4"


def coarse_matches(words, code, model_code, engines, blocks):
    geometry = model.Geometry(engines)
    freeze = geometry.freeze_word(blocks)
    in_phase, quadrature = model.unpack_words(words, freeze)
    coarse = model.coarse_phase(in_phase, quadrature, model.expand_code(model_code), geometry, blocks)
    expected = textbook_lag_sums(textbook_samples(words[:freeze]), code, engines, blocks)
    return np.array_equal(coarse.lag_sums, expected)


def check_coarse():
    rng = np.random.default_rng(3)
    code = random_code(rng)
    for engines, blocks in ((12, 2), (16, 3), (20, 1)):
        words = random_words(rng, model.Geometry(engines).freeze_word(blocks))
        assert coarse_matches(words, code, code, engines, blocks), (engines, blocks)
    return "coarse lag sums equal the rolled-reference correlation at ENGINES 12, 16, 20"


def check_wrong_code_caught():
    rng = np.random.default_rng(4)
    code = random_code(rng)
    wrong = list(code)
    wrong[60] = -wrong[60] if wrong[60] else 1
    words = random_words(rng, model.FINE_WORDS)
    assert not coarse_matches(words, code, wrong, 16, 2)
    return "a code with one wrong entry gives lag sums that the comparison rejects"


def check_fine():
    rng = np.random.default_rng(5)
    code = random_code(rng)
    reference = model.expand_code(code)
    for freeze, candidate in ((4877, 0), (5487, 507), (9144, int(rng.integers(1, 507)))):
        words = random_words(rng, freeze)
        in_phase, quadrature = model.unpack_words(words)
        lags = model.fine_lags(candidate)
        sums_i, sums_q = model.window_sums(in_phase, quadrature, freeze, reference, lags)
        centre = int(rng.integers(0, 65536))
        spacing = int(rng.integers(0, 4096))
        result = model.fine_pass(sums_i, sums_q, lags, centre, spacing, 64)
        expected = textbook_fine_power(textbook_samples(words), code, freeze, lags, result.steps)
        assert np.array_equal(result.power, expected), freeze
    return "fine powers equal an FFT window correlation rotated in complex arithmetic, 3 replay phases"


def check_fine_rule():
    # power[k, h]: a tie at h = 3 keeps h = 2, whose threshold picks k = 1
    power = np.array([[10, 200, 20, 401], [40, 100, 150, 60], [30, 90, 401, 70], [5, 30, 30, 80]])
    assert model.select_result(power, 64) == (2, 401, 100, 1)
    assert model.select_result(power, 96) == (2, 401, 150, 1)
    assert model.select_result(power, 97) == (2, 401, 151, 2)
    assert model.select_result(np.zeros((4, 4), dtype=np.int64), 64) == (0, 0, 0, 0)
    return "drift ties keep the first hypothesis, the lag threshold is inclusive"


def check_acquisition():
    code = make_cases.preamble_code()
    channel = make_cases.Channel([make_cases.Tap(500, 6.0, 1.9), make_cases.Tap(20, 8.0, 0.2)], drift=300, seed=8)
    writes = make_cases.register_writes(code, coarse_blocks=2, fine_passes=3, drift_spacing=256)
    words = make_cases.synthesize(channel, code, 4941)
    acquisition = model.acquire(writes, words, 16)

    # search by argmax over the rolled-reference lag sums
    samples = textbook_samples(words[:4877])
    lag_sums = textbook_lag_sums(samples, code, 16, 2)
    peaks = [127 * s + int(np.argmax(lag_sums[127 * s:127 * s + 127])) for s in range(4)]
    peak = peaks[int(np.argmax(lag_sums[peaks]))]
    threshold = int(lag_sums[peak]) * 64 >> 8
    distance = (peak - np.arange(508)) % 508
    eligible = (lag_sums >= threshold) & (distance <= 64)
    first = max((lag for lag in range(508) if eligible[lag]), key=lambda lag: distance[lag])

    # fine passes with stepped centre and halved spacing
    lags = [(first - 1 + k) % 508 for k in range(4)]
    centre, spacing = 0, 256
    for _ in range(3):
        steps = [(centre + (2 * h - 3) * spacing) % 65536 for h in range(4)]
        power = textbook_fine_power(samples, code, 4877, lags, steps)
        best = int(np.argmax(power.T.reshape(-1)))
        hypothesis = best // 4
        fine_threshold = int(power.T.reshape(-1)[best]) * 64 >> 8
        k = int(np.argmax(power[:, hypothesis] >= fine_threshold))
        centre, spacing = steps[hypothesis], spacing // 2
    res_data = int(power[k, hypothesis]) | steps[hypothesis] << 32 | lags[k] << 48 | 1 << 57

    assert acquisition.expect_words()[:3] == [res_data, int(lag_sums[peak]), peak]
    assert [lag for lag, _ in acquisition.search.slice_peaks] == peaks
    assert acquisition.lag == 500
    return "a whole frame (3 fine passes) equals an argmax and FFT pipeline, res_data " + f"{res_data:016X}"


def check_case_point_caught():
    frame = make_cases.Frame("path at 126", make_cases.Channel([make_cases.Tap(126, 8.0)], seed=7),
                             make_cases.register_writes(make_cases.preamble_code()), [])
    words = make_cases.synthesize(frame.channel, make_cases.preamble_code(), 4941)
    acquisition = model.acquire(frame.writes, words, 16)
    assert make_cases.first_path(126)(acquisition, words) == "first path 126"
    try:
        make_cases.first_path(127)(acquisition, words)
    except make_cases.CaseError:
        return "a scenario whose first path is not the expected one fails generation"
    raise AssertionError("a wrong first path went through")


def main():
    checks = [check_words, check_registers, check_pass_lags, check_phasors, check_code, check_coarse,
              check_wrong_code_caught, check_fine, check_fine_rule, check_acquisition,
              check_case_point_caught]
    failed = 0
    for check in checks:
        started = time.monotonic()
        try:
            note = check()
        except Exception as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error!r}")
            continue
        print(f"ok   {check.__name__}: {note} ({time.monotonic() - started:.2f} s)")
    print(f"{len(checks) - failed} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
