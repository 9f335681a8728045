#!/usr/bin/env python3
# Reference model self-test

import sys
import time

import numpy as np

import demod_model as model

SEED = 2024
SNR_DB = 40.0

# Keep a separate copy of the continual pilots and the scrambler for the
# transmitter side, so that an error in the model's tables shows as bit errors.
CONTINUAL_PILOTS = [
    0, 22, 78, 92, 168, 174, 244, 274, 278, 344, 382, 424, 426, 496, 500, 564, 608, 650, 688, 712,
    740, 772, 846, 848, 932, 942, 950, 980, 1012, 1066, 1126, 1158, 1214, 1244, 1276, 1280, 1326,
    1378, 1408, 1508, 1537, 1538, 1566, 1666, 1736, 1748, 1794, 1798, 1850, 1860, 1916, 1948, 2008,
    2062, 2094, 2124, 2132, 2142, 2226, 2228, 2302, 2334, 2362, 2386, 2424, 2466, 2510, 2574, 2576,
    2648, 2650, 2692, 2732, 2800, 2802, 2872, 2876, 2906, 2976, 2982, 3058, 3075]


def scrambler(init):
    state = [(init >> bit) & 1 for bit in range(12)]
    outputs = []
    for _ in range(2 * model.USED_SUBCARRIERS):
        out = state[11] ^ state[10] ^ state[7] ^ state[5]
        outputs.append(out)
        state = [out] + state[:11]
    signs = 1 - 2 * np.array(outputs)
    return signs[0::2], signs[1::2]


def check(name, passed, detail=""):
    print(f"  {'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    return passed


def bit_errors(result, slots):
    reference = np.concatenate([model.deinterleave_bits(model.slot_bit_stream(bits)) for bits in slots])
    hard = model.hard_decisions(result.pairs)
    if len(hard) != len(reference):
        return None, len(reference)
    return int(np.sum(hard != reference)), len(reference)


def block_starts_ok(result):
    starts = np.flatnonzero(result.pairs & 0x100)
    expected = np.arange(result.blocks) * (model.BLOCK_SOFT_BITS // 2)
    return len(starts) == len(expected) and np.array_equal(starts, expected)


def test_coefficients():
    print("interpolation coefficients", flush=True)
    passed = True
    for taps in range(2, 7):
        table = model.coefficients(taps)
        identity = np.zeros(taps, dtype=np.int64)
        identity[-model.tap_range(taps)[0]] = 256
        sums = table.sum(axis=1)
        passed &= check(f"T={taps}", np.array_equal(table[0], identity) and np.all(np.abs(sums - 256) <= 2),
                        "row sums " + " ".join(str(value) for value in sums))
    return passed


def test_three_slots(transmitter):
    print("three slots back to back (16QAM, QPSK, BPSK)", flush=True)
    words = []
    slots = []
    for slot, modulation in ((5, 2), (9, 1), (12, 0)):
        slot_words, bits = transmitter.slot_words(slot, modulation)
        words.append(slot_words)
        slots.append(bits)
    result = model.run_model(np.concatenate(words), mod_next=[2, 1, 0], llr_scale=21)
    errors, total = bit_errors(result, slots)
    passed = check("blocks", result.blocks == 7, f"{result.blocks} blocks, {len(result.pairs)} pairs")
    passed &= check("block starts", block_starts_ok(result))
    passed &= check("bit errors", errors == 0, f"{errors} of {total}, BER {errors / total:.2e}"
                    if errors is not None else "length mismatch")
    return passed


def test_cut_and_restart(transmitter):
    print("slot cut in symbol 20, restart at the next slot", flush=True)
    first, first_bits = transmitter.slot_words(5, 2)
    second, second_bits = transmitter.slot_words(9, 2)
    cut = 20 * 12305 + 1 + 4 * 1000
    next_header = 21 * 12305
    words = np.concatenate([first[:cut], first[next_header:next_header + 12305], second])
    result = model.run_model(words, mod_next=2, llr_scale=21)
    block_zero = model.slot_bit_stream(first_bits)[:model.BLOCK_SOFT_BITS]
    reference = np.concatenate([model.deinterleave_bits(block_zero),
                                model.deinterleave_bits(model.slot_bit_stream(second_bits))])
    hard = model.hard_decisions(result.pairs)
    passed = check("blocks", result.blocks == 5, f"{result.blocks} blocks")
    passed &= check("bit errors", len(hard) == len(reference) and np.array_equal(hard, reference))
    return passed


def test_out_of_sequence(transmitter):
    print("header out of sequence, then a symbol-0 header", flush=True)
    first, _ = transmitter.slot_words(5, 1)
    second, second_bits = transmitter.slot_words(9, 1)
    words = np.concatenate([first[:10 * 12305], first[11 * 12305:12 * 12305], second])
    result = model.run_model(words, mod_next=1, llr_scale=22)
    errors, total = bit_errors(result, [second_bits])
    passed = check("blocks", result.blocks == 2, f"{result.blocks} blocks")
    passed &= check("bit errors", errors == 0, f"{errors} of {total}" if errors is not None else "length mismatch")
    return passed


def test_discard_after_reset(transmitter):
    print("tail of slot 4 after reset, then slot 5", flush=True)
    lead, _ = transmitter.slot_words(4, 0, first=50)
    slot, bits = transmitter.slot_words(5, 0)
    alone = model.run_model(slot, mod_next=0, llr_scale=22)
    result = model.run_model(np.concatenate([lead, slot]), mod_next=0, llr_scale=22)
    errors, total = bit_errors(result, [bits])
    passed = check("same output as slot 5 alone", np.array_equal(alone.pairs, result.pairs))
    passed &= check("bit errors", errors == 0, f"{errors} of {total}" if errors is not None else "length mismatch")
    return passed


def main():
    start = time.time()
    transmitter = model.Transmitter(SEED, snr_db=SNR_DB, continual_pilots=CONTINUAL_PILOTS, scrambler=scrambler)
    results = [
        test_coefficients(),
        test_three_slots(transmitter),
        test_cut_and_restart(transmitter),
        test_out_of_sequence(transmitter),
        test_discard_after_reset(transmitter),
    ]
    passed = all(results)
    print(f"{'PASS' if passed else 'FAIL'} ({sum(results)} of {len(results)} groups, {time.time() - start:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
