"""Bit-exact reference model of the SIENA-ACQ preamble acquisition."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "siena_pkg.sv"

# symbol and schedule
CHIPS = 508
CODE_LENGTH = 127
LANES = 5
SLICES = 4
SLICE_LAGS = 127
PASS_WORDS = 102
FINE_WORDS = 4877
FINE_WINDOWS = 48
FINE_LAGS = 4
HYPOTHESES = 4
HISTORY_WORDS = 6144

# widths and limits
WORD_BITS = 60
ACCUM_MIN = -(1 << 15)
ACCUM_MAX = (1 << 15) - 1
LANE_MIN = -2048
LANE_MAX = 2047
ENGINE_MIN = -(1 << 19)
ENGINE_MAX = (1 << 19) - 1
SUM_MAX = (1 << 32) - 1
NO_LAG = 511

# register addresses
COARSE_BLOCKS = 0x02
THRESHOLD_RATIO = 0x03
SEARCH_WINDOW = 0x04
PEAK_MIN = 0x05
DRIFT_CENTRE = 0x06
DRIFT_SPACING = 0x07
FINE_PASSES = 0x08
CODE0 = 0x20
CODE_WORDS = 8
CODE_ENTRY_VALUE = {0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}


def read_engines(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no ENGINES localparam in {package}")
    engines = int(match.group(1))
    if not 12 <= engines <= 20:
        raise ValueError(f"ENGINES = {engines} in {package} is outside 12 to 20")
    return engines


@dataclass(frozen=True)
class Geometry:
    engines: int

    @property
    def passes(self):
        return -(-SLICE_LAGS // self.engines)

    @property
    def block_symbols(self):
        return self.passes + 1

    def pass_lags(self, slice_index, pass_index):
        first = pass_index * self.engines
        last = min(first + self.engines, SLICE_LAGS)
        return [SLICE_LAGS * slice_index + offset for offset in range(first, last)]

    def coarse_words(self, blocks):
        return -(-blocks * self.block_symbols * CHIPS // LANES)

    def freeze_word(self, blocks):
        return max(FINE_WORDS, self.coarse_words(blocks))


# register file

@dataclass
class Settings:
    code_words: list = field(default_factory=lambda: [0] * CODE_WORDS)
    coarse_blocks: int = 4
    threshold_ratio: int = 64
    search_window: int = 64
    peak_min: int = 0
    drift_centre: int = 0
    drift_spacing: int = 64
    fine_passes: int = 1

    @property
    def code(self):
        return decode_code(self.code_words)

    def write(self, address, data):
        """Store one register write as the register port would; other addresses are ignored."""
        data &= 0xFFFFFFFF
        if address == COARSE_BLOCKS:
            self.coarse_blocks = max(1, data & 0xF)
        elif address == THRESHOLD_RATIO:
            self.threshold_ratio = data & 0xFF
        elif address == SEARCH_WINDOW:
            self.search_window = min(CHIPS - 1, data & 0x1FF)
        elif address == PEAK_MIN:
            self.peak_min = data
        elif address == DRIFT_CENTRE:
            self.drift_centre = data & 0xFFFF
        elif address == DRIFT_SPACING:
            self.drift_spacing = data & 0xFFFF
        elif address == FINE_PASSES:
            self.fine_passes = min(4, max(1, data & 0x7))
        elif CODE0 <= address < CODE0 + CODE_WORDS:
            self.code_words[address - CODE0] = data


def apply_writes(writes, settings=None):
    settings = Settings() if settings is None else settings
    for address, data in writes:
        settings.write(address, data)
    return settings


def encode_code(code, zero=0b00):
    if len(code) != CODE_LENGTH:
        raise ValueError(f"code has {len(code)} entries, not {CODE_LENGTH}")
    words = [0] * CODE_WORDS
    for index, value in enumerate(code):
        if value == 1:
            bits = 0b01
        elif value == -1:
            bits = 0b11
        elif value == 0:
            bits = zero
        else:
            raise ValueError(f"code entry {index} is {value}, not ternary")
        words[index // 16] |= bits << (2 * (index % 16))
    return words


def decode_code(words):
    return [CODE_ENTRY_VALUE[(words[index // 16] >> (2 * (index % 16))) & 3] for index in range(CODE_LENGTH)]


def expand_code(code):
    reference = np.zeros(CHIPS, dtype=np.int64)
    reference[::4] = np.asarray(code, dtype=np.int64)
    return reference


def correlation_matrix(reference, first_chip=0, lags=None):
    """Matrix M with y = x @ M, where x[i] sits at chip first_chip + i and column j holds lag lags[j]."""
    lags = np.arange(CHIPS) if lags is None else np.asarray(lags)
    chips = (first_chip + np.arange(CHIPS))[:, None]
    return reference[(chips - lags[None, :]) % CHIPS]


# ADC words

def pack_words(in_phase, quadrature):
    in_phase = np.asarray(in_phase, dtype=np.int64).reshape(-1, LANES)
    quadrature = np.asarray(quadrature, dtype=np.int64).reshape(-1, LANES)
    for lanes in (in_phase, quadrature):
        if lanes.size and (lanes.min() < -32 or lanes.max() > 31):
            raise ValueError("sample outside the 6-bit range")
    words = np.zeros(in_phase.shape[0], dtype=np.int64)
    for lane in range(LANES):
        words |= (in_phase[:, lane] & 63) << (12 * lane)
        words |= (quadrature[:, lane] & 63) << (12 * lane + 6)
    return words


def unpack_words(words, count=None):
    """Samples of words 0 .. count-1; words past the end of the stream are zero."""
    words = np.asarray(words, dtype=np.int64)
    if words.size and (words.min() < 0 or words.max() >= 1 << WORD_BITS):
        raise ValueError("ADC word wider than 60 bits")
    count = len(words) if count is None else count
    padded = np.zeros(count, dtype=np.int64)
    padded[:min(count, len(words))] = words[:count]
    lanes = np.stack([(padded >> (12 * lane)) & 0xFFF for lane in range(LANES)], axis=1)
    in_phase = lanes & 63
    quadrature = lanes >> 6
    in_phase = np.where(in_phase >= 32, in_phase - 64, in_phase)
    quadrature = np.where(quadrature >= 32, quadrature - 64, quadrature)
    return in_phase.reshape(-1), quadrature.reshape(-1)


# coarse phase

@dataclass
class Coarse:
    block_i: np.ndarray
    block_q: np.ndarray
    engine_i: np.ndarray
    engine_q: np.ndarray
    power: np.ndarray
    lag_sums: np.ndarray


def accumulate_blocks(in_phase, quadrature, geometry, blocks):
    symbols = blocks * geometry.block_symbols
    shape = (blocks, geometry.block_symbols, CHIPS)
    block_i = in_phase[:symbols * CHIPS].reshape(shape).sum(axis=1)
    block_q = quadrature[:symbols * CHIPS].reshape(shape).sum(axis=1)
    for block in (block_i, block_q):
        if block.min() < ACCUM_MIN or block.max() > ACCUM_MAX:
            raise ValueError("accumulator field overflow")
    return np.clip(block_i, LANE_MIN, LANE_MAX), np.clip(block_q, LANE_MIN, LANE_MAX)


def engine_sums(block_i, block_q, reference):
    matrix = correlation_matrix(reference)
    engine_i = block_i @ matrix
    engine_q = block_q @ matrix
    for sums in (engine_i, engine_q):
        if sums.min() < ENGINE_MIN or sums.max() > ENGINE_MAX:
            raise ValueError("engine sum outside 20 bits")
    return engine_i, engine_q


def accumulate_lag_sums(power):
    lag_sums = power[0].copy()
    for block_power in power[1:]:
        lag_sums = np.minimum(SUM_MAX, lag_sums + block_power)
    return lag_sums


def coarse_phase(in_phase, quadrature, reference, geometry, blocks):
    block_i, block_q = accumulate_blocks(in_phase, quadrature, geometry, blocks)
    engine_i, engine_q = engine_sums(block_i, block_q, reference)
    power = (engine_i * engine_i + engine_q * engine_q) >> 8
    return Coarse(block_i, block_q, engine_i, engine_q, power, accumulate_lag_sums(power))


# search

@dataclass
class Search:
    slice_peaks: list
    peak_lag: int
    peak_sum: int
    found: bool
    threshold: int
    candidates: list
    first_slice: int | None


def distance(peak, lag):
    return (peak - lag) % CHIPS


def slice_range(slice_index):
    return range(SLICE_LAGS * slice_index, SLICE_LAGS * (slice_index + 1))


def search_phase(lag_sums, settings):
    sums = [int(value) for value in lag_sums]

    # slice peaks, ties to the lowest lag
    slice_peaks = []
    for slice_index in range(SLICES):
        best = slice_range(slice_index)[0]
        for lag in slice_range(slice_index):
            if sums[lag] > sums[best]:
                best = lag
        slice_peaks.append((best, sums[best]))

    # global peak, ties to the lowest slice
    peak_lag, peak_sum = slice_peaks[0]
    for lag, value in slice_peaks[1:]:
        if value > peak_sum:
            peak_lag, peak_sum = lag, value

    found = peak_sum > settings.peak_min
    threshold = (peak_sum * settings.threshold_ratio) >> 8
    candidates = [(NO_LAG, 0)] * SLICES
    first_slice = None
    if found:
        for slice_index in range(SLICES):
            best = None
            for lag in slice_range(slice_index):
                near = distance(peak_lag, lag) <= settings.search_window
                if sums[lag] >= threshold and near and (best is None or distance(peak_lag, lag) > distance(peak_lag, best)):
                    best = lag
            if best is not None:
                candidates[slice_index] = (best, sums[best])

        # first path: the candidate furthest before the peak
        for slice_index, (lag, _) in enumerate(candidates):
            if lag == NO_LAG:
                continue
            if first_slice is None or distance(peak_lag, lag) > distance(peak_lag, candidates[first_slice][0]):
                first_slice = slice_index
    return Search(slice_peaks, peak_lag, peak_sum, found, threshold, candidates, first_slice)


# fine phase

PHASOR_COS = np.array([round(511 * math.cos(2 * math.pi * index / 256)) for index in range(256)], dtype=np.int64)
PHASOR_SIN = np.array([round(511 * math.sin(2 * math.pi * index / 256)) for index in range(256)], dtype=np.int64)


@dataclass
class FinePass:
    centre: int
    spacing: int
    lags: list
    steps: list
    power: np.ndarray
    hypothesis: int
    peak_power: int
    threshold: int
    lag_index: int

    @property
    def lag(self):
        return self.lags[self.lag_index]

    @property
    def drift(self):
        return self.steps[self.hypothesis]

    @property
    def mag(self):
        return int(self.power[self.lag_index, self.hypothesis])


def replay_first_word(freeze):
    return freeze - FINE_WORDS


def replay_chip(freeze):
    return LANES * replay_first_word(freeze) % CHIPS


def fine_lags(candidate):
    return [(candidate - 1 + k) % CHIPS for k in range(FINE_LAGS)]


def window_sums(in_phase, quadrature, freeze, reference, lags):
    """Sums of the 48 common windows of 508 replayed samples, shape (lag, window)."""
    first = LANES * replay_first_word(freeze)
    count = FINE_WINDOWS * CHIPS
    windows_i = in_phase[first:first + count].reshape(FINE_WINDOWS, CHIPS)
    windows_q = quadrature[first:first + count].reshape(FINE_WINDOWS, CHIPS)
    matrix = correlation_matrix(reference, replay_chip(freeze), lags)
    return (windows_i @ matrix).T, (windows_q @ matrix).T


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def hypothesis_steps(centre, spacing):
    return [(centre + (2 * h - 3) * spacing) & 0xFFFF for h in range(HYPOTHESES)]


def rotate_accumulate(sums_i, sums_q, steps):
    """Coherent accumulators a(k, h) after all windows, I and Q, 32-bit wrapped."""
    windows = np.arange(sums_i.shape[1], dtype=np.int64)
    accum_i = np.zeros((sums_i.shape[0], len(steps)), dtype=np.int64)
    accum_q = np.zeros_like(accum_i)
    for h, step in enumerate(steps):
        index = ((windows * step) & 0xFFFF) >> 8
        cosine = PHASOR_COS[index]
        sine = PHASOR_SIN[index]
        accum_i[:, h] = (sums_i * cosine - sums_q * sine).sum(axis=1)
        accum_q[:, h] = (sums_i * sine + sums_q * cosine).sum(axis=1)

    # The sum of the wrapped adds equals the wrapped sum, so one wrap at the end is exact.
    return wrap32(accum_i), wrap32(accum_q)


def select_result(power, ratio):
    """Best drift and the earliest lag at or above the threshold there, from power[k, h]."""
    # hypothesis outer, lag inner, first strictly larger
    hypothesis = 0
    peak_power = int(power[0, 0])
    for h in range(HYPOTHESES):
        for k in range(FINE_LAGS):
            if power[k, h] > peak_power:
                hypothesis, peak_power = h, int(power[k, h])

    threshold = (peak_power * ratio) >> 8
    lag_index = next(k for k in range(FINE_LAGS) if power[k, hypothesis] >= threshold)
    return hypothesis, peak_power, threshold, lag_index


def fine_pass(sums_i, sums_q, lags, centre, spacing, ratio):
    steps = hypothesis_steps(centre, spacing)
    accum_i, accum_q = rotate_accumulate(sums_i, sums_q, steps)
    power = np.minimum(SUM_MAX, (accum_i >> 12) ** 2 + (accum_q >> 12) ** 2)
    return FinePass(centre, spacing, list(lags), steps, power, *select_result(power, ratio))


def fine_phase(in_phase, quadrature, freeze, reference, candidate, settings):
    lags = fine_lags(candidate)
    sums_i, sums_q = window_sums(in_phase, quadrature, freeze, reference, lags)
    passes = []
    centre = settings.drift_centre
    spacing = settings.drift_spacing
    for _ in range(settings.fine_passes):
        result = fine_pass(sums_i, sums_q, lags, centre, spacing, settings.threshold_ratio)
        passes.append(result)
        centre = result.drift
        spacing >>= 1
    return passes


# whole acquisition

@dataclass
class Acquisition:
    settings: Settings
    geometry: Geometry
    freeze: int
    coarse: Coarse
    search: Search
    fine: dict

    @property
    def found(self):
        return self.search.found

    @property
    def final(self):
        return self.fine[self.search.first_slice][-1] if self.found else None

    @property
    def lag(self):
        return self.final.lag if self.found else 0

    @property
    def drift(self):
        return self.final.drift if self.found else 0

    @property
    def mag(self):
        return self.final.mag if self.found else self.search.peak_sum

    @property
    def res_data(self):
        return self.mag | self.drift << 32 | self.lag << 48 | int(self.found) << 57

    def expect_words(self):
        words = [self.res_data, self.search.peak_sum, self.search.peak_lag, self.freeze]
        words += [lag << 32 | value for lag, value in self.search.slice_peaks]
        words += [lag << 32 | value for lag, value in self.search.candidates]
        return words


def acquire(writes, words, engines=None):
    settings = apply_writes(writes)
    geometry = Geometry(read_engines() if engines is None else engines)
    freeze = geometry.freeze_word(settings.coarse_blocks)
    in_phase, quadrature = unpack_words(words, freeze)
    reference = expand_code(settings.code)

    coarse = coarse_phase(in_phase, quadrature, reference, geometry, settings.coarse_blocks)
    search = search_phase(coarse.lag_sums, settings)

    # every slice with a candidate runs its fine passes
    fine = {}
    if search.found:
        for slice_index, (candidate, _) in enumerate(search.candidates):
            if candidate != NO_LAG:
                fine[slice_index] = fine_phase(in_phase, quadrature, freeze, reference, candidate, settings)
    return Acquisition(settings, geometry, freeze, coarse, search, fine)
