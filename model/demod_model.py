#!/usr/bin/env python3
# Demodulator reference model

import argparse
import functools
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

USED_SUBCARRIERS = 3076
SCATTERED_PILOTS = 384
DATA_PER_SYMBOL = 2610
LAST_SYMBOL = 52
LAST_SLOT = 39
SLOT_DATA_LIMIT = 138240
BLOCK_ROWS = 384
BLOCK_COLUMNS = 360
BLOCK_SOFT_BITS = BLOCK_ROWS * BLOCK_COLUMNS
LOWER_HALF_TOP = 1537
HALF_ORIGIN = (1, 1539)
GRID_POINTS = 384
SOFT_LIMIT = 7

# 81/128 is the 16QAM decision level 2/sqrt(10). The extra shift of 3 undoes the
# three fractional bits that the grid gives H, because Z carries H once and P twice.
THRESHOLD_MULTIPLIER = 81
THRESHOLD_SHIFT = 10

BITS_PER_SUBCARRIER = {0: 1, 1: 2, 2: 4, 3: 4}
MODULATION_NAMES = {0: "bpsk", 1: "qpsk", 2: "qam16", 3: "qam16"}

CONTINUAL_PILOTS = np.array([
    0, 22, 78, 92, 168, 174, 244, 274, 278, 344, 382, 424, 426, 496, 500, 564, 608, 650, 688,
    712, 740, 772, 846, 848, 932, 942, 950, 980, 1012, 1066, 1126, 1158, 1214, 1244, 1276,
    1280, 1326, 1378, 1408, 1508, 1537, 1538, 1566, 1666, 1736, 1748, 1794, 1798, 1850, 1860,
    1916, 1948, 2008, 2062, 2094, 2124, 2132, 2142, 2226, 2228, 2302, 2334, 2362, 2386, 2424,
    2466, 2510, 2574, 2576, 2648, 2650, 2692, 2732, 2800, 2802, 2872, 2876, 2906, 2976, 2982,
    3058, 3075])


# subcarrier map

def scattered_positions(phase):
    p = np.arange(SCATTERED_PILOTS)
    return np.where(p < 192, 8 * p + 1 + 4 * phase, 8 * p + 3 + 4 * phase)


def data_positions_for(continual, phase):
    is_data = np.ones(USED_SUBCARRIERS, dtype=bool)
    is_data[continual] = False
    is_data[scattered_positions(phase)] = False
    positions = np.flatnonzero(is_data)
    assert len(positions) == DATA_PER_SYMBOL
    return positions


@functools.lru_cache(maxsize=None)
def data_positions(phase):
    return data_positions_for(CONTINUAL_PILOTS, phase)


@functools.lru_cache(maxsize=None)
def scrambler_signs(init):
    register = init & 0xFFF
    bits = np.empty(2 * USED_SUBCARRIERS, dtype=np.int64)
    for step in range(len(bits)):
        out = ((register >> 11) ^ (register >> 10) ^ (register >> 7) ^ (register >> 5)) & 1
        bits[step] = out
        register = ((register << 1) | out) & 0xFFF
    signs = 1 - 2 * bits
    return signs[0::2], signs[1::2]


def wrap(values, width):
    half = 1 << (width - 1)
    return ((values + half) & ((1 << width) - 1)) - half


# frequency interpolation coefficients

def tap_range(taps):
    low = -((taps - 1) // 2)
    return low, low + taps - 1


def round_half_away(value):
    magnitude = (abs(value.numerator) * 2 + value.denominator) // (2 * value.denominator)
    return magnitude if value >= 0 else -magnitude


@functools.lru_cache(maxsize=None)
def coefficients(taps):
    low, high = tap_range(taps)
    nodes = range(low, high + 1)
    table = np.zeros((4, taps), dtype=np.int64)
    for delta in range(4):
        for column, j in enumerate(nodes):
            if delta == 0:
                table[delta, column] = 256 if j == 0 else 0
                continue
            weight = Fraction(256)
            for i in nodes:
                if i != j:
                    weight *= Fraction(delta - 4 * i, 4 * (j - i))
            table[delta, column] = round_half_away(weight)
    assert np.all(table >= -512) and np.all(table <= 511)
    return table


@dataclass
class InterpolationPlan:
    grid_index: np.ndarray
    weights: np.ndarray
    needed_pilot: np.ndarray


@functools.lru_cache(maxsize=None)
def interpolation_plan(phase, taps):
    low, high = tap_range(taps)
    m = data_positions(phase)
    half = (m > LOWER_HALF_TOP).astype(np.int64)
    u = m - np.where(half == 1, HALF_ORIGIN[1], HALF_ORIGIN[0])
    k = u // 4
    delta = u % 4
    offsets = np.arange(low, high + 1)
    index = np.clip(k[:, None] + offsets[None, :], 0, GRID_POINTS - 1)
    needed = 192 * half + index[:, -1] // 2
    assert np.all(np.diff(needed) >= 0)
    return InterpolationPlan(index + GRID_POINTS * half[:, None], coefficients(taps)[delta], needed)


# link receiver

@dataclass
class Segment:
    lost: bool
    slot: int
    symbol: int
    pairs: np.ndarray


def link_segments(words):
    words = np.asarray(words, dtype=np.int64)
    headers = np.flatnonzero(words & 0x1000)
    segments = []

    # reset value of the lost flag is 1
    lost = True
    for order, start in enumerate(headers):
        end = headers[order + 1] if order + 1 < len(headers) else len(words)
        data = wrap(words[start + 1:end] & 0xFFF, 12)
        count = len(data) // 4
        header = int(words[start] & 0xFFF)
        segments.append(Segment(lost, header >> 6, header & 0x3F, data[:4 * count].reshape(count, 4)))

        # mark a partial pair cut by the next header
        lost = len(data) % 4 != 0 and order + 1 < len(headers)
    return segments


# subcarrier sorter

@dataclass
class TakenSymbol:
    slot: int
    number: int
    slot_key: int
    modulation: int
    pairs: np.ndarray

    @property
    def complete(self):
        return len(self.pairs) == USED_SUBCARRIERS


def setting_for_slot(setting, slot_key):
    if isinstance(setting, (list, tuple)):
        return setting[min(slot_key, len(setting) - 1)]
    return setting


def sort_symbols(segments, mod_next):
    runs = []
    run = None
    state = "discard"
    previous = None
    slot_key = -1
    for segment in segments:
        restart = False
        taken = False
        if state == "discard":
            restart = segment.symbol == 0
            taken = restart
        elif state == "in_symbol":
            restart = segment.symbol == 0
            taken = restart
        else:
            in_sequence = (not segment.lost and segment.slot <= LAST_SLOT
                           and segment.symbol <= LAST_SYMBOL
                           and ((segment.symbol == previous.number + 1 and segment.slot == previous.slot)
                                or (previous.number == LAST_SYMBOL and segment.symbol == 0)))
            restart = not in_sequence and segment.symbol == 0
            taken = in_sequence or restart
        if not taken:
            state = "discard"
            run = None
            continue

        # open a run at a restart, a slot at every symbol 0
        if restart:
            run = []
            runs.append(run)
        if segment.symbol == 0:
            slot_key += 1
            modulation = setting_for_slot(mod_next, slot_key)
        else:
            modulation = previous.modulation
        previous = TakenSymbol(segment.slot, segment.symbol, slot_key, modulation,
                               segment.pairs[:USED_SUBCARRIERS])
        run.append(previous)

        # a pair beyond 3,076 ends the run after a complete symbol
        if len(segment.pairs) < USED_SUBCARRIERS:
            state = "in_symbol"
        elif len(segment.pairs) == USED_SUBCARRIERS:
            state = "expect_header"
        else:
            state = "discard"
            run = None
    return runs


# descrambler

def descramble(pairs, scramble_init):
    count = len(pairs)
    sign_i, sign_q = scrambler_signs(scramble_init)
    sign_i = sign_i[:count, None]
    sign_q = sign_q[:count, None]
    x_i = pairs[:, 0::2]
    x_q = pairs[:, 1::2]
    y = np.empty_like(pairs)

    # 13-bit results wrap only for -2048 on both inputs
    y[:, 0::2] = wrap(x_i * sign_i + x_q * sign_q, 13)
    y[:, 1::2] = wrap(x_q * sign_i - x_i * sign_q, 13)
    return y


# equalizer and demapper

def demap(h, y, modulation, llr_scale):
    z_i = h[:, 0] * y[:, 0] + h[:, 1] * y[:, 1] + h[:, 2] * y[:, 2] + h[:, 3] * y[:, 3]
    z_q = h[:, 0] * y[:, 1] - h[:, 1] * y[:, 0] + h[:, 2] * y[:, 3] - h[:, 3] * y[:, 2]
    power = np.sum(h * h, axis=1)
    threshold = (power * THRESHOLD_MULTIPLIER) >> THRESHOLD_SHIFT
    if modulation == 0:
        raw = [z_i]
    elif modulation == 1:
        raw = [z_i, z_q]
    else:
        raw = [z_i, z_q, threshold - np.abs(z_i), threshold - np.abs(z_q)]
    raw = np.stack(raw, axis=1)
    return np.clip(raw >> llr_scale, -SOFT_LIMIT, SOFT_LIMIT)


# pilot estimator, interpolator, equalizer and demapper over one run

def pilot_count(symbol):
    positions = scattered_positions(symbol.number % 2)
    return int(np.searchsorted(positions, len(symbol.pairs)))


def run_soft_bits(run, avg_depth, llr_scale, scramble_init, taps):
    history = np.zeros((2, SCATTERED_PILOTS, 4), dtype=np.int64)
    loaded = [False, False]
    snapshots = []
    descrambled = []
    received_pilots = []

    # update the pilot history symbol by symbol
    for symbol in run:
        phase = symbol.number % 2
        y = descramble(symbol.pairs, scramble_init)
        count = pilot_count(symbol)
        estimate = y[scattered_positions(phase)[:count]] << 3
        if loaded[phase]:
            old = history[phase, :count]
            history[phase, :count] = old + ((estimate - old) >> avg_depth)
        else:
            history[phase, :count] = estimate
        if symbol.complete:
            loaded[phase] = True
        snapshots.append(history[phase].copy())
        descrambled.append(y)
        received_pilots.append(count)

    output = []
    for order, symbol in enumerate(run):
        if not symbol.complete:
            continue

        # find how many grid points the next symbol delivered
        if symbol.number == LAST_SYMBOL:
            available = SCATTERED_PILOTS
        elif order + 1 < len(run):
            available = received_pilots[order + 1]
        else:
            available = 0
        if available == 0:
            continue

        # form the grid, with the other phase taken in time
        own = snapshots[order]
        if symbol.number == 0:
            other = snapshots[order + 1]
        elif symbol.number == LAST_SYMBOL:
            other = snapshots[order - 1]
        else:
            other = (snapshots[order - 1] + snapshots[order + 1]) >> 1
        phase = symbol.number % 2
        even, odd = (own, other) if phase == 0 else (other, own)
        grid = np.empty((2 * GRID_POINTS, 4), dtype=np.int64)
        grid[0::2] = even
        grid[1::2] = odd

        # interpolate the processable data subcarriers
        plan = interpolation_plan(phase, taps)
        ready = int(np.searchsorted(plan.needed_pilot, available))
        first_index = DATA_PER_SYMBOL * symbol.number
        ready = min(ready, max(0, SLOT_DATA_LIMIT - first_index))
        if ready == 0:
            continue
        points = grid[plan.grid_index[:ready]]
        weights = plan.weights[:ready, :, None]
        h = np.clip((np.sum(weights * points, axis=1) + 128) >> 8, -32768, 32767)
        y = descrambled[order][data_positions(phase)[:ready]]
        soft = demap(h, y, symbol.modulation, llr_scale)
        output.append((symbol.slot_key, symbol.modulation, soft.reshape(-1)))
    return output


# deinterleaver and LLR port

def block_pairs(soft_bits):
    rows = soft_bits.reshape(BLOCK_COLUMNS, BLOCK_ROWS).T
    low = rows[:, 0::2] & 0xF
    high = rows[:, 1::2] & 0xF
    pairs = (high << 4 | low).reshape(-1)
    pairs[0] |= 0x100
    return pairs


@dataclass
class ModelResult:
    pairs: np.ndarray
    blocks: int
    slots: list = field(default_factory=list)


def run_model(words, mod_next=2, avg_depth=2, llr_scale=24, scramble_init=0x001, taps=4):
    runs = sort_symbols(link_segments(words), mod_next)
    streams = {}
    for run in runs:
        for slot_key, modulation, soft in run_soft_bits(run, avg_depth, llr_scale, scramble_init, taps):
            streams.setdefault(slot_key, (modulation, []))[1].append(soft)

    # emit every completed block, dropping the unfinished one at a slot start
    blocks = []
    slots = []
    for slot_key in sorted(streams):
        modulation, parts = streams[slot_key]
        soft = np.concatenate(parts)
        complete = len(soft) // BLOCK_SOFT_BITS
        slots.append((slot_key, modulation, len(soft), complete))
        for block in range(complete):
            blocks.append(block_pairs(soft[block * BLOCK_SOFT_BITS:(block + 1) * BLOCK_SOFT_BITS]))
    pairs = np.concatenate(blocks) if blocks else np.zeros(0, dtype=np.int64)
    return ModelResult(pairs, len(blocks), slots)


def hard_decisions(pairs):
    low = pairs & 0xF
    high = (pairs >> 4) & 0xF
    nibbles = np.stack([low, high], axis=1).reshape(-1)
    return (nibbles >= 8).astype(np.int64)


def deinterleave_bits(bits):
    blocks = bits.reshape(-1, BLOCK_COLUMNS, BLOCK_ROWS)
    return blocks.transpose(0, 2, 1).reshape(-1)


# link stream generator

def map_symbols(bits, modulation):
    if modulation == 0:
        return (1.0 - 2.0 * bits[:, 0]).astype(complex)
    if modulation == 1:
        return ((1.0 - 2.0 * bits[:, 0]) + 1j * (1.0 - 2.0 * bits[:, 1])) / np.sqrt(2.0)
    level_i = (1.0 - 2.0 * bits[:, 0]) * (1.0 + 2.0 * bits[:, 2])
    level_q = (1.0 - 2.0 * bits[:, 1]) * (1.0 + 2.0 * bits[:, 3])
    return (level_i + 1j * level_q) / np.sqrt(10.0)


class Transmitter:
    """Two-antenna static multipath channel feeding the link at 12 bits."""

    def __init__(self, seed, snr_db=30.0, scramble_init=0x001, level_dbfs=-12.0, paths=6, max_delay=24,
                 continual_pilots=CONTINUAL_PILOTS, scrambler=scrambler_signs):
        rng = np.random.default_rng(seed)
        self.continual_pilots = np.asarray(continual_pilots)
        self.data_positions = [data_positions_for(self.continual_pilots, phase) for phase in range(2)]
        self.seed = seed
        self.snr_db = snr_db
        self.scramble_init = scramble_init

        # draw a static channel per antenna on the 4,096-point FFT grid
        m = np.arange(USED_SUBCARRIERS)
        frequency = np.where(m <= LOWER_HALF_TOP, m - 1538, m - 1537)
        self.response = np.zeros((2, USED_SUBCARRIERS), dtype=complex)
        for antenna in range(2):
            delays = np.sort(rng.uniform(0, max_delay, paths))
            delays[0] = 0.0
            power = np.exp(-delays / (max_delay / 3.0))
            gains = np.sqrt(power / power.sum() / 2) * (rng.standard_normal(paths) + 1j * rng.standard_normal(paths))
            self.response[antenna] = np.exp(-2j * np.pi * np.outer(frequency, delays) / 4096) @ gains

        # fix the BPSK values of the continual pilots
        self.continual_values = 1.0 - 2.0 * rng.integers(0, 2, len(self.continual_pilots))

        # set the gain for the requested RMS level per component
        signal_power = np.mean(np.abs(self.response) ** 2)
        self.noise_power = signal_power * 10 ** (-snr_db / 10)
        target = 2048 * 10 ** (level_dbfs / 20)
        self.gain = target / np.sqrt((signal_power + self.noise_power) / 2)
        sign_i, sign_q = scrambler(scramble_init)
        self.scrambling = (sign_i + 1j * sign_q) / np.sqrt(2.0)

    def slot_bits(self, slot, modulation, frame=0):
        rng = np.random.default_rng([self.seed, frame, slot, modulation])
        return rng.integers(0, 2, (LAST_SYMBOL + 1, DATA_PER_SYMBOL, BITS_PER_SUBCARRIER[modulation]))

    def symbol_words(self, slot, number, bits, modulation, frame=0):
        phase = number % 2
        values = np.zeros(USED_SUBCARRIERS, dtype=complex)
        values[self.continual_pilots] = self.continual_values
        values[scattered_positions(phase)] = 1.0
        values[self.data_positions[phase]] = map_symbols(bits[number], modulation)

        # pass both antennas through the channel, add noise and quantize
        rng = np.random.default_rng([self.seed, frame, slot, number, 7])
        sent = values * self.scrambling
        noise = rng.standard_normal((2, 2, USED_SUBCARRIERS)) * np.sqrt(self.noise_power / 2)
        received = self.response * sent[None, :] + noise[:, 0] + 1j * noise[:, 1]
        samples = np.empty((USED_SUBCARRIERS, 4))
        samples[:, 0] = received[0].real
        samples[:, 1] = received[0].imag
        samples[:, 2] = received[1].real
        samples[:, 3] = received[1].imag
        quantized = np.clip(np.round(samples * self.gain), -2047, 2047).astype(np.int64)
        header = 0x1000 | (slot << 6) | number
        return np.concatenate([[header], quantized.reshape(-1) & 0xFFF])

    def slot_words(self, slot, modulation, first=0, last=LAST_SYMBOL, frame=0):
        bits = self.slot_bits(slot, modulation, frame)
        words = [self.symbol_words(slot, number, bits, modulation, frame) for number in range(first, last + 1)]
        return np.concatenate(words), bits


def slot_bit_stream(bits):
    return bits.reshape(-1)[:SLOT_DATA_LIMIT * bits.shape[2]]


# command line

def print_coefficients():
    for taps in range(2, 7):
        low, high = tap_range(taps)
        table = coefficients(taps)
        print(f"FREQ_TAPS = {taps} (j = {low} .. {high})")
        for delta in range(4):
            print(f"  delta {delta}: " + " ".join(f"{value:5d}" for value in table[delta]))


def main():
    parser = argparse.ArgumentParser(description="Demodulator reference model")
    parser.add_argument("--coefficients", action="store_true", help="print the interpolation coefficients")
    arguments = parser.parse_args()
    if arguments.coefficients:
        print_coefficients()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
