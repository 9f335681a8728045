#!/usr/bin/env python3
"""Latencies of the status events, BLOCK_DONE and a block's first pair, from a probe log."""

import bisect
import sys

PERIOD = 11.76
LINK_PERIOD = 10.0
PAIRS_PER_BLOCK = 69120
SUBCARRIERS_PER_BLOCK = {"16qam": 34560, "qpsk": 69120, "bpsk": 138240}
EVENT_BITS = {0: "SLOT_START", 3: "LINK_OVERFLOW", 4: "SEQ_ERROR"}


def fail(message):
    print(f"latency: FAIL {message}")
    sys.exit(1)


def cycles(later, earlier):
    return (later - earlier) / PERIOD


# read the log
def read_log(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            rows.setdefault(fields[0], []).append((float(fields[1]), [int(field) for field in fields[2:]]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {line.strip()}")
    return rows


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[2:] and sys.argv[2] not in SUBCARRIERS_PER_BLOCK:
        fail("usage: latency.py LOG [16qam|qpsk|bpsk], with the modulation for a run of one slot from reset")
    path = sys.argv[1]
    modulation = sys.argv[2] if len(sys.argv) == 3 else None
    rows = read_log(path)
    sampled = [time - LINK_PERIOD for time, _ in rows.get("E", [])]
    takes = rows.get("T", [])
    take_times = [time for time, _ in takes]
    if rows.get("X"):
        fail(f"{path}: {len(rows['X'])} entries dropped, so the log cannot pair entries with takes")
    if len(sampled) != len(takes):
        fail(f"{path}: {len(sampled)} entries formed but {len(takes)} taken")

    def take_at(time):
        index = bisect.bisect_left(take_times, time - 0.01)
        if index == len(take_times) or abs(take_times[index] - time) > 0.01:
            fail(f"{path}: no take on the edge at {time:.3f} ns")
        return index

    # status events, set on the edge after the take
    worst_event = 0.0
    events = 0
    for time, (bits,) in rows.get("S", []):
        for bit in EVENT_BITS:
            if bits >> bit & 1:
                index = take_at(time - 2 * PERIOD)
                worst_event = max(worst_event, cycles(time - PERIOD, sampled[index]))
                events += 1

    # lock, two edges after the take of the last pair that completes the counts
    worst_lock = 0.0
    for time, _ in rows.get("L", []):
        index = take_at(time - 3 * PERIOD)
        worst_lock = max(worst_lock, cycles(time - PERIOD, sampled[index]))
    print(f"latency: {path}: {events} status events, at most {worst_event:.1f} core cycles after the edge that samples "
          f"the entry's last word; {len(rows.get('L', []))} rises of lock, at most {worst_lock:.1f}")

    # pairs at the pins, each one edge before its log line
    pairs = [(time - PERIOD, start) for time, (start,) in rows.get("P", [])]
    starts = [index for index, (_, start) in enumerate(pairs) if start]
    last_writes = [time for time, _ in rows.get("W", [])]
    block_done = [time for time, _ in rows.get("D", [])]
    issues = [time for time, _ in rows.get("I", [])]
    pops = [time for time, _ in rows.get("C", [])]
    pushes = rows.get("G", [])
    pilot_issues = [time for time, _ in rows.get("K", [])]
    grid_loads = [time for time, fields in takes if fields[5]]

    for block, first in enumerate(starts):
        first_time = pairs[first][0]
        write = [time for time in last_writes if time < first_time]
        if not write:
            fail(f"{path}: block {block} starts with no last write before it")
        line = f"latency: {path}: block {block}, first pair {cycles(first_time, write[-1]):.1f} cycles after its last write"

        # BLOCK_DONE before the block's last pair
        last = first + PAIRS_PER_BLOCK - 1
        if last < len(pairs):
            last_time = pairs[last][0]
            done = [time for time in block_done if first_time < time <= last_time]
            if len(done) != 1:
                fail(f"{path}: block {block} has {len(done)} BLOCK_DONE events")
            to_come = sum(1 for time, _ in pairs[first:last + 1] if time >= done[0])
            line += f"; BLOCK_DONE {cycles(last_time, done[0]):.1f} cycles and {to_come} pairs before its last pair"

        # follow the block's last data subcarrier back to the pilot pair whose grid it waited for
        if modulation is None:
            print(line)
            continue
        issue = (block + 1) * SUBCARRIERS_PER_BLOCK[modulation] - 1
        if issue >= len(issues):
            fail(f"{path}: block {block} has no data issue {issue}")
        pop = bisect.bisect_right(pops, issues[issue]) - 1
        push_time, (from_pilot,) = pushes[pop]
        if from_pilot:
            pilot = bisect.bisect_right(pilot_issues, push_time - 4 * PERIOD + 0.01) - 1
            load = bisect.bisect_left(grid_loads, pilot_issues[pilot] - 0.01) - 1
            index = take_at(grid_loads[load])
            symbol, subcarrier = takes[index][1][3:5]
            line += (f"; completed by pair {subcarrier} of symbol {symbol}, taken {cycles(first_time, take_times[index]):.1f} "
                     f"and sampled {cycles(first_time, sampled[index]):.1f} cycles before the first pair")
        else:
            ends = [index for index, (time, fields) in enumerate(takes)
                    if time < first_time and not fields[0] and fields[3] == 52 and fields[4] == 3075]
            if not ends:
                fail(f"{path}: block {block} waits for a read pass, but no last pair of symbol 52 came before it")
            line += (f"; from symbol 52's read pass, first pair {cycles(first_time, sampled[ends[-1]]):.0f} cycles "
                     f"after the edge that samples symbol 52's last word")
        print(line)


if __name__ == "__main__":
    main()
