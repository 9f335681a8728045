#!/usr/bin/env python3
# Deinterleaver schedule sweep

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

BODY_MODULUS = 8447
SOURCE = "model/dint_schedule.cpp"
BINARY = "build/model/dint_schedule"
MODULATIONS = {2: "16QAM", 1: "QPSK", 0: "BPSK"}
CHUNKS = {2: 2, 1: 4, 0: 8}
BANK_FUNCTIONS = {0: "f(x) = 0", 1: "f(x) = x mod 5"}
TILE_READS = 384 * 90


def stride_period():
    stride = 96
    period = 1
    while stride != 1:
        stride = stride * 96 % BODY_MODULUS
        period += 1
    return period


def build():
    os.makedirs(os.path.dirname(BINARY), exist_ok=True)
    command = ["g++", "-O2", "-std=c++17", "-Wall", "-Wextra", "-o", BINARY, SOURCE]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)


def parse_fields(words):
    return {words[i]: int(words[i + 1]) if words[i + 1].lstrip("-").isdigit() else words[i + 1]
            for i in range(0, len(words) - 1, 2)}


def run(arguments):
    command = [BINARY] + [str(argument) for argument in arguments]
    started = time.time()
    finished = subprocess.run(command, capture_output=True, text=True)
    pairs = []
    total = None
    for line in finished.stdout.splitlines():
        if line.startswith("pair "):
            pairs.append(parse_fields(line.split()))
        elif line.startswith("total "):
            total = parse_fields(line.split()[1:])
    if finished.returncode != 0 or total is None:
        raise RuntimeError(f"{' '.join(command)} failed: {finished.stdout[-400:]} {finished.stderr[-400:]}")
    return command, pairs, total, time.time() - started


def sweep_jobs(period):
    jobs = []
    for modulation, chunks in CHUNKS.items():
        size = -(-period // chunks)
        for bank_function in BANK_FUNCTIONS:
            for first in range(0, period, size):
                last = min(period - 1, first + size - 1)
                jobs.append((modulation, bank_function, first, last))
    jobs.sort(key=lambda job: -(job[3] - job[2] + 1) * (4 >> job[0]))
    return jobs


def summarize(pairs, modulation, bank_function, period):
    blocks = sorted(pair["pair"] for pair in pairs)
    if blocks != list(range(period)):
        raise RuntimeError(f"{MODULATIONS[modulation]} {BANK_FUNCTIONS[bank_function]}: pairs missing")
    short = [pair["pair"] for pair in pairs if pair["reads"] != TILE_READS]
    worst_conflicts = max(pairs, key=lambda pair: pair["conflicts"])
    return {
        "pairs": len(pairs),
        "short_reads": short,
        "fifo_max": max(pair["fifo_max"] for pair in pairs),
        "queue_max": max(pair["queue_max"] for pair in pairs),
        "buffer_max": max(pair["buffer_max"] for pair in pairs),
        "stall_max": max(pair["stall_max"] for pair in pairs),
        "stall_cycles": sum(pair["stall_cycles"] for pair in pairs),
        "freed_waits": sum(pair["freed_waits"] for pair in pairs),
        "llr_gap_cycles": sum(pair["llr_gap_cycles"] for pair in pairs),
        "llr_gap_max": max(pair["llr_gap_max"] for pair in pairs),
        "conflicts": sum(pair["conflicts"] for pair in pairs),
        "conflicts_worst_pair": worst_conflicts["conflicts"],
        "conflicts_worst_block": worst_conflicts["pair"],
        "conflicts_worst_stride": worst_conflicts["stride"],
        "stale": sum(pair["stale"] for pair in pairs),
        "overwritten": sum(pair["overwritten"] for pair in pairs),
        "fifo_overflows": sum(pair["fifo_overflows"] for pair in pairs),
    }


def write_pairs(path, pairs):
    keys = list(pairs[0].keys())
    with open(path, "w") as handle:
        handle.write(",".join(keys) + "\n")
        for pair in sorted(pairs, key=lambda pair: pair["pair"]):
            handle.write(",".join(str(pair[key]) for key in keys) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sweep the deinterleaver schedule over every body stride")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", type=int, default=0, help="blocks to sweep (default: one stride period)")
    arguments = parser.parse_args()
    started = time.time()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build()
    period = arguments.period or stride_period()
    print(f"stride period of 96 mod {BODY_MODULUS}: {stride_period()} blocks, sweeping pairs (n, n+1) "
          f"for n = 0 .. {period - 1}", flush=True)

    # sweep every stride at the three link peaks with both bank functions
    jobs = sweep_jobs(period)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        futures = {pool.submit(run, ["--modulation", modulation, "--bank-function", bank_function,
                                     "--first", first, "--last", last, "--queue", 8]): (modulation, bank_function)
                   for modulation, bank_function, first, last in jobs}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            key = futures[future]
            command, pairs, total, seconds = future.result()
            results.setdefault(key, []).extend(pairs)
            print(f"[{done}/{len(jobs)}] {' '.join(command[1:])}: {seconds:.0f} s, conflicts {total['conflicts']}, "
                  f"stale {total['stale']}, overflows {total['fifo_overflows']}", flush=True)

    print("\nresults per modulation and bank function")
    header = (f"{'modulation':10} {'bank function':15} {'FIFO':>4} {'queue':>5} {'buffer':>6} {'stall':>5} "
              f"{'freed':>5} {'LLR gap':>7} {'conflicts':>10} {'worst pair':>10} {'stale':>5} {'overflow':>8}")
    print(header)
    summaries = {}
    passed = True
    for modulation in MODULATIONS:
        for bank_function in BANK_FUNCTIONS:
            pairs = results[(modulation, bank_function)]
            write_pairs(f"build/model/pairs_m{modulation}_f{bank_function}.csv", pairs)
            summary = summarize(pairs, modulation, bank_function, period)
            summaries[(modulation, bank_function)] = summary
            print(f"{MODULATIONS[modulation]:10} {BANK_FUNCTIONS[bank_function]:15} {summary['fifo_max']:4d} "
                  f"{summary['queue_max']:5d} {summary['buffer_max']:6d} {summary['stall_max']:5d} "
                  f"{summary['freed_waits']:5d} {summary['llr_gap_cycles']:7d} {summary['conflicts']:10d} "
                  f"{summary['conflicts_worst_pair']:10d} {summary['stale'] + summary['overwritten']:5d} "
                  f"{summary['fifo_overflows']:8d}")
            print(f"{'':26} worst conflicts at block {summary['conflicts_worst_block']} "
                  f"(stride {summary['conflicts_worst_stride']})")
            if summary["short_reads"] or summary["stale"] or summary["overwritten"] or summary["fifo_overflows"]:
                passed = False
            if summary["queue_max"] >= 8 or summary["fifo_max"] >= 16:
                passed = False

    # choose the bank function: fewest conflicts, then the smallest worst queue
    score = {bank_function: (sum(summaries[(modulation, bank_function)]["conflicts"] for modulation in MODULATIONS),
                             max(summaries[(modulation, bank_function)]["queue_max"] for modulation in MODULATIONS))
             for bank_function in BANK_FUNCTIONS}
    chosen = min(BANK_FUNCTIONS, key=lambda bank_function: score[bank_function])
    for bank_function, (conflicts, queue) in score.items():
        print(f"{BANK_FUNCTIONS[bank_function]}: {conflicts} conflicts in all, worst queue {queue}")
    print(f"chosen bank function: {BANK_FUNCTIONS[chosen]}")

    # broken schedules must fail
    print("\nbroken schedules")
    broken = [
        ("soft-bit-wide words, bank = word mod 5, 4-entry queue, 16QAM blocks 0 to 199",
         ["--soft-bit", "--queue", 4, "--modulation", 2, "--bank-function", 0, "--first", 0, "--last", 199],
         lambda total: total["fifo_overflows"] > 0),
    ]
    for modulation in MODULATIONS:
        for lead in (8, 96, 384):
            broken.append((f"read starts {lead} lane writes before the block's last write, "
                           f"{MODULATIONS[modulation]} blocks 0 to 3",
                           ["--read-lead", lead, "--modulation", modulation, "--bank-function", chosen,
                            "--first", 0, "--last", 3],
                           (lambda total: total["stale"] > 0) if lead == 384 else None))
    for title, command, must_fail in broken:
        command, pairs, total, seconds = run(command)
        failing = [pair["pair"] for pair in pairs if pair["fifo_overflows"] or pair["stale"] or pair["overwritten"]]
        print(f"{title}\n  {' '.join(command)}\n  fifo_overflows {total['fifo_overflows']} stale {total['stale']} "
              f"overwritten {total['overwritten']} stall_max {total['stall_max']} conflicts {total['conflicts']}; "
              f"failing pairs {len(failing)} of {len(pairs)}" + (f", first {failing[0]}" if failing else ""))
        if must_fail is not None:
            seen = must_fail(total)
            print(f"  {'fails as it must' if seen else 'FAIL: the broken schedule was not caught'}")
            passed &= seen

    print(f"\n{'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
