#!/usr/bin/env python3
"""Cycle estimate of the scatter, staging and emitter rate for uniform keys."""

import argparse
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import biskra_model as model  # noqa: E402

LANES = 8
PARTITIONS = 32
SLOTS = 4
BANKS = 8
OUTPUT_ENTRIES = 4

# cycle in which the first group sits in S1 (P2 registered at edge 5)
FIRST_S1_CYCLE = 5
FIRST_BEAT_EDGE = 1

FREE, OPEN, CLOSED, PICKED = range(4)


class Slot:
    __slots__ = ("state", "assigned", "written", "column", "data")

    def __init__(self):
        self.state = FREE
        self.assigned = 0
        self.written = 0
        self.column = 0
        self.data = [None] * 8


class Options:
    def __init__(self, window=24, partner=True, slot_check="needed",
                 head="allocated", room="registered"):
        self.window = window
        self.partner = partner
        self.slot_check = slot_check
        self.head = head
        self.room = room


def input_stream(desc, image):
    """S1 input in order: groups of up to eight (core, code) rows, and PV bubbles."""
    stream = []
    for cc in model.column_chunks(desc):
        data = model.read_bytes(image, cc.addr, cc.beats * model.BEAT_BYTES)
        codes = model.unpack_codes(data, desc.width, cc.rows)
        if cc.column == 0:
            ids = [model.core_id(desc, code) for code in codes]
        elif cc.column == 1:
            # PV macro turnaround between the key writes and the payload reads
            stream.append(None)
        groups = range(0, cc.rows, LANES)
        for start in groups:
            rows = list(zip(ids[start:start + LANES], codes[start:start + LANES]))
            last = start + LANES >= cc.rows
            stream.append((cc.column, rows, last, start))
    return stream


def simulate(desc, image, options, max_cycles=1_000_000):
    stream = input_stream(desc, image)
    slots = [[Slot() for _ in range(SLOTS)] for _ in range(PARTITIONS)]
    head = [0] * PARTITIONS
    tail = [0] * PARTITIONS
    fill = [0] * PARTITIONS
    window = []
    s3_rows = []
    picks = {}
    transfers = []
    sent = {core: [] for core in range(PARTITIONS)}
    rr_next = 0
    position = 0
    stats = {"stall_room": 0, "stall_slot": 0, "partner_blocks": 0,
             "clashes": 0, "bubbles": 0, "admits": []}
    total_rows = sum(len(item[1]) for item in stream if item is not None)
    rows_sent = 0
    cycle = 0

    while rows_sent < total_rows:
        if cycle > max_cycles:
            raise RuntimeError(f"no progress after {max_cycles} cycles")

        # registered flags
        room_rows = options.window - len(window)
        next_free = [slots[p][tail[p]].state == FREE for p in range(PARTITIONS)]

        # S2 picks the oldest pending row per bank
        s2_pick = {}
        for row in window:
            if row[0] not in s2_pick:
                s2_pick[row[0]] = row
        if options.room == "same_cycle":
            room_rows += len(s2_pick)

        # S1 admission
        admitted = None
        if cycle >= FIRST_S1_CYCLE and position < len(stream):
            item = stream[position]
            if item is None:
                position += 1
                stats["bubbles"] += 1
            else:
                needed = {core for core, _ in item[1]}
                if options.slot_check == "all":
                    slots_ok = all(next_free)
                else:
                    slots_ok = all(next_free[p] for p in needed)
                if room_rows < LANES:
                    stats["stall_room"] += 1
                elif not slots_ok:
                    stats["stall_slot"] += 1
                else:
                    admitted = item
                    position += 1
                    stats["admits"].append((cycle, item[3]))

        # emitter pick
        pick = None
        in_flight = sum(1 for back in range(1, 4) if cycle - back in picks)
        if in_flight < OUTPUT_ENTRIES:
            for offset in range(PARTITIONS):
                p = (rr_next + offset) % PARTITIONS
                s = head[p]
                if options.head == "unpicked":
                    for step in range(SLOTS):
                        s = (head[p] + step) % SLOTS
                        if slots[p][s].state != PICKED:
                            break
                slot = slots[p][s]
                if slot.state != CLOSED or slot.written != slot.assigned:
                    continue
                partner = slots[p][s ^ 2]
                if options.partner and partner.assigned != partner.written:
                    stats["partner_blocks"] += 1
                    continue
                pick = (p, s)
                rr_next = (p + 1) % PARTITIONS
                break

        # edge cycle + 1: bank writes of the rows S2 picked a cycle ago
        edge = cycle + 1
        written_addresses = set()
        for bank, p, s, value in s3_rows:
            slot = slots[p][s]
            slot.data[bank] = value
            slot.written += 1
            written_addresses.add((bank, p, s & 1))

        # bank read of the line picked a cycle ago, which frees its slot
        read = picks.get(cycle - 1)
        if read is not None:
            p, s = read
            clashes = [bank for bank in range(BANKS) if (bank, p, s & 1) in written_addresses]
            if clashes:
                stats["clashes"] += 1
                if options.partner:
                    raise AssertionError(f"read and write of bank {clashes[0]} address "
                                         f"{{{p}, {s & 1}}} at edge {edge}")
            slot = slots[p][s]
            transfers.append((cycle - 1 + 4, p, slot.column, slot.data[:slot.assigned]))
            slot.state = FREE
            slot.assigned = slot.written = 0
            slot.data = [None] * 8
            assert head[p] == s, "line read out of ring order"
            head[p] = (s + 1) % SLOTS

        # window update and S3 register
        picked_rows = set(id(row) for row in s2_pick.values())
        window = [row for row in window if id(row) not in picked_rows]
        s3_rows = list(s2_pick.values())

        if admitted is not None:
            column, rows, last, _ = admitted
            for p, value in rows:
                if fill[p] == 0:
                    s = tail[p]
                    assert slots[p][s].state == FREE, "slot allocated while in use"
                    slots[p][s].state = OPEN
                    slots[p][s].column = column
                    tail[p] = (s + 1) % SLOTS
                s = (tail[p] - 1) % SLOTS
                bank = fill[p]
                slots[p][s].assigned += 1
                window.append((bank, p, s, value))
                fill[p] += 1
                if fill[p] == 8:
                    slots[p][s].state = CLOSED
                    fill[p] = 0
            if last:
                for p in range(PARTITIONS):
                    if fill[p]:
                        slots[p][(tail[p] - 1) % SLOTS].state = CLOSED
                        fill[p] = 0

        if pick is not None:
            p, s = pick
            slots[p][s].state = PICKED
            picks[cycle] = pick

        # transfers seen at this edge
        while transfers and transfers[0][0] <= edge:
            transfer_edge, p, column, data = transfers.pop(0)
            sent[p].append((transfer_edge, column, data))
            rows_sent += len(data)

        cycle += 1

    last_edge = max(entry[0] for lines in sent.values() for entry in lines)
    return sent, rows_sent, last_edge - FIRST_BEAT_EDGE, stats


def check_against_reference(desc, image, sent):
    reference = model.partition(desc, image).lines
    for core in range(PARTITIONS):
        got = [(column, len(data), data) for _, column, data in sent[core]]
        want = [(line.column, line.words, line.data) for line in reference[core]]
        if got != want:
            raise AssertionError(f"core {core}: emitted lines differ from the reference")


def run(rows, seeds, options, check=True):
    """Rates per seed, with the phase rates averaged and the counters summed over seeds."""
    rates = []
    phases = []
    totals = {"stall_room": 0, "stall_slot": 0, "partner_blocks": 0, "clashes": 0}
    for seed in seeds:
        desc, image = model.random_case(rows, 32, 1, True, seed)
        sent, rows_sent, cycles, stats = simulate(desc, image, options)
        if check:
            check_against_reference(desc, image, sent)
        rates.append(rows_sent / cycles)
        phases.append(phase_rates(stats))
        for name in totals:
            totals[name] += stats[name]
    totals["first"] = statistics.mean(phase[0] for phase in phases)
    totals["rest"] = statistics.mean(phase[1] for phase in phases)
    return rates, totals


def phase_rates(stats):
    """S1 rows per cycle over the first 256 rows of each column chunk and over the rest."""
    admits = stats["admits"]
    cycles = [0, 0]
    groups = [0, 0]
    for index in range(1, len(admits)):
        late = admits[index][1] >= 256
        cycles[late] += admits[index][0] - admits[index - 1][0]
        groups[late] += 1
    return [LANES * groups[phase] / cycles[phase] for phase in (0, 1)]


CASES = [
    ("24-row window (specified)", {}),
    ("no partner rule", {"partner": False}),
    ("16-row window", {"window": 16}),
    ("no window (one group)", {"window": 8}),
    ("slot flag over all partitions", {"slot_check": "all"}),
    ("head skips picked lines", {"head": "unpicked"}),
    ("room counts this cycle's writes", {"room": "same_cycle"}),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=16384)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--only", type=int, help="run case N of the table only")
    parser.add_argument("--no-check", action="store_true",
                        help="skip the comparison with the functional model")
    args = parser.parse_args()

    start = time.time()
    seeds = range(1, args.seeds + 1)
    cases = CASES if args.only is None else [CASES[args.only]]
    print(f"rows {args.rows} per column, key and one payload column, hash of random "
          f"32-bit keys, seeds 1 to {args.seeds}, counts summed over the seeds")
    print(f"{'case':34} {'rows/cycle':>10} {'min':>6} {'max':>6} {'first 256':>9} "
          f"{'rest':>6} {'S1 room':>8} {'S1 slot':>8} {'partner':>8} {'clash':>6}")
    for name, settings in cases:
        options = Options(**settings)
        rates, stats = run(args.rows, seeds, options, check=not args.no_check)
        early, late = stats["first"], stats["rest"]
        print(f"{name:34} {statistics.mean(rates):10.3f} {min(rates):6.3f} "
              f"{max(rates):6.3f} {early:9.3f} {late:6.3f} "
              f"{stats['stall_room']:8d} {stats['stall_slot']:8d} "
              f"{stats['partner_blocks']:8d} {stats['clashes']:6d}")
    print(f"run time {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
