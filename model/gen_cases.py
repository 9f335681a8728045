#!/usr/bin/env python3
# Test vector generator

import argparse
import hashlib
import os
import sys

import numpy as np

import demod_model as model

SEED = 61
SNR_DB = 24.0
SYMBOL_WORDS = 1 + 4 * model.USED_SUBCARRIERS
GENERATOR = "model/gen_cases.py"


def symbol_start(number, first=0):
    return (number - first) * SYMBOL_WORDS


class Stream:
    def __init__(self, name, slot, modulation, first, last, words, description):
        self.name = name
        self.slot = slot
        self.modulation = modulation
        self.first = first
        self.last = last
        self.words = words
        self.description = description

    def segment(self, start=0, end=None):
        end = len(self.words) if end is None else end
        return (self, start, end)


class Case:
    def __init__(self, name, segments, mod_next, avg_depth, llr_scale, description):
        self.name = name
        self.segments = segments
        self.mod_next = mod_next
        self.avg_depth = avg_depth
        self.llr_scale = llr_scale
        self.description = description

    def words(self):
        return np.concatenate([stream.words[start:end] for stream, start, end in self.segments])


def build_streams(transmitter):
    streams = {}
    words, _ = transmitter.slot_words(5, 2)
    streams["a"] = Stream("a", 5, 2, 0, 52, words,
                          "One full slot: slot 5, symbols 0 to 52, 16QAM data.")
    words, _ = transmitter.slot_words(9, 2, last=14)
    streams["b"] = Stream("b", 9, 2, 0, 14, words,
                          "The first 15 symbols of slot 9 (symbols 0 to 14), 16QAM data. "
                          "Slot 9 does not follow slot 5. The stream is cut after symbol 14 "
                          "to keep the folder small; symbol 14 delivers the pilots that "
                          "release the slot's first 16QAM block.")
    words, _ = transmitter.slot_words(4, 0, first=50)
    streams["c"] = Stream("c", 4, 0, 50, 52, words,
                          "The tail of slot 4: symbols 50 to 52, BPSK data. After a reset the "
                          "sorter discards it, because it holds no symbol-0 header.")
    return streams


def build_cases(streams):
    a = streams["a"]
    b = streams["b"]
    c = streams["c"]
    cut = symbol_start(20) + 1 + 4 * 1000
    return [
        Case("a_qam16_k2_s21", [a.segment()], [2], 2, 21,
             "Stream a demapped as 16QAM: four blocks."),
        Case("a_qpsk_k1_s22", [a.segment()], [1], 1, 22,
             "Stream a demapped as QPSK: two blocks."),
        Case("ca_bpsk_k3_s22", [c.segment(), a.segment()], [0], 3, 22,
             "Streams c and a back to back after reset, demapped as BPSK. The sorter discards "
             "stream c and restarts at the symbol-0 header of stream a: one block, the same "
             "LLRs as stream a alone at these settings."),
        Case("ab_bpsk_qam16_k2_s21", [a.segment(), b.segment()], [0, 2], 2, 21,
             "Streams a and b back to back: two slots that are not consecutive. Slot 5 is "
             "BPSK (block 0, stride 1, head area 0) and slot 9 is 16QAM (block 1, stride 96, "
             "head area 1). MOD_NEXT is 0 at the symbol-0 header of slot 5 and 2 at that of "
             "slot 9, so it must be written between the two. The pilot average is not "
             "restarted at slot 9, so symbol 0 of slot 9 takes the odd phase as averaged "
             "up to its symbol 1."),
        Case("acut_b_qam16_k0_s21",
             [a.segment(0, cut), a.segment(symbol_start(21), symbol_start(22)), b.segment()],
             [2], 0, 21,
             "Stream a up to pair 1,000 of symbol 20, then the header and pairs of symbol 21 "
             "of stream a, then stream b. The header of symbol 21 arrives before symbol 20 is "
             "complete, a sequence error, so the sorter discards until the symbol-0 header "
             "of stream b and restarts there. Block 0 is emitted from slot 5. Block 1 was "
             "unfinished at the restart, so it starts again with the same number (stride 96, "
             "head area 1) and is filled from slot 9."),
        Case("aseq_b_qam16_k3_s21",
             [a.segment(0, symbol_start(10)), b.segment(symbol_start(10), symbol_start(11)),
              a.segment(0, symbol_start(2)), b.segment()],
             [2], 3, 21,
             "Stream a symbols 0 to 9, then slot 9's symbol 10 (the next symbol number but "
             "another slot: out of sequence, discard), then stream a symbols 0 and 1 (a "
             "restart from discard), then stream b, whose symbol-0 header follows symbol 1: "
             "out of sequence, so the sorter restarts at once. Block 0 is cut twice and "
             "filled from slot 9 in the end: one block."),
    ]


def write_lines(path, values, digits):
    text = "".join(f"{value:0{digits}x}\n" for value in values.tolist())
    with open(path, "w") as handle:
        handle.write(text)


def soft_histogram(pairs):
    nibbles = np.concatenate([pairs & 0xF, (pairs >> 4) & 0xF])
    soft = np.where(nibbles >= 8, nibbles - 16, nibbles)
    return np.bincount(soft + model.SOFT_LIMIT, minlength=2 * model.SOFT_LIMIT + 1)


def stream_text(stream, transmitter):
    return "\n".join([
        f"stream: {stream.name}",
        f"file: {stream.name}.link.hex",
        f"words: {len(stream.words)}",
        f"slot: {stream.slot}",
        f"symbols: {stream.first} to {stream.last}",
        f"data modulation: {model.MODULATION_NAMES[stream.modulation]}",
        f"scrambled with SCRAMBLE_INIT: 0x{transmitter.scramble_init:03x}",
        f"channel: two antennas, static multipath per antenna, SNR {transmitter.snr_db:.0f} dB, "
        f"12-bit words at about -12 dBFS RMS, seed {transmitter.seed}",
        f"description: {stream.description}",
        f"generated by: python3 {GENERATOR}",
        "",
    ])


def case_text(case, result, taps):
    lines = [f"case: {case.name}"]
    for stream, start, end in case.segments:
        lines.append(f"link: {stream.name}.link.hex words {start} to {end - 1}")
    lines += [
        f"link words: {sum(end - start for _, start, end in case.segments)}",
        "MOD_NEXT per slot start: " + ", ".join(str(value) for value in case.mod_next),
        f"AVG_DEPTH: {case.avg_depth}",
        f"LLR_SCALE: {case.llr_scale}",
        "SCRAMBLE_INIT: 0x001",
        f"FREQ_TAPS: {taps}",
        f"blocks: {result.blocks}",
        f"pairs: {len(result.pairs)}",
        "soft bit histogram (-7 .. 7): " + " ".join(str(value) for value in soft_histogram(result.pairs)),
        f"description: {case.description}",
        "The link segments are played in the order listed, from reset, with any pacing.",
        f"generated by: python3 {GENERATOR}",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors")
    parser.add_argument("--taps", type=int, default=4, help="FREQ_TAPS of the design")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "tests", "cases"))
    arguments = parser.parse_args()
    output = os.path.normpath(arguments.output)
    os.makedirs(output, exist_ok=True)

    # clear the vectors of an earlier run
    for name in os.listdir(output):
        if name.endswith((".link.hex", ".llr.hex", ".txt")):
            os.remove(os.path.join(output, name))

    # generate the link streams
    transmitter = model.Transmitter(SEED, snr_db=SNR_DB)
    streams = build_streams(transmitter)
    for stream in streams.values():
        path = os.path.join(output, f"{stream.name}.link.hex")
        write_lines(path, stream.words, 4)
        with open(os.path.join(output, f"{stream.name}.txt"), "w") as handle:
            handle.write(stream_text(stream, transmitter))
        print(f"stream {stream.name}: {len(stream.words)} words", flush=True)

    # run the model for every case
    for case in build_cases(streams):
        result = model.run_model(case.words(), mod_next=case.mod_next, avg_depth=case.avg_depth,
                                 llr_scale=case.llr_scale, scramble_init=0x001, taps=arguments.taps)
        write_lines(os.path.join(output, f"{case.name}.llr.hex"), result.pairs, 3)
        with open(os.path.join(output, f"{case.name}.txt"), "w") as handle:
            handle.write(case_text(case, result, arguments.taps))
        digest = hashlib.sha256(result.pairs.tobytes()).hexdigest()[:12]
        print(f"case {case.name}: {result.blocks} blocks, {len(result.pairs)} pairs, sha256 {digest}",
              flush=True)
        if result.blocks == 0:
            print(f"FAIL case {case.name} emits no block")
            return 1

    total = sum(os.path.getsize(os.path.join(output, name)) for name in os.listdir(output))
    print(f"wrote {output}: {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
