#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import random
import sys

# SIZES
SLICES = 4
LINE_BITS = 188
BEAT_BYTES = 32
STRIP_BYTES = 14
SLOTS = 64
PAIRS = 256
TM_DEQ_DEPTH = 8
LOOKAHEAD = 4
INPUTS = 2

# PIPELINE TIMELINE (cycles after the grant)
# The grant is the router's decision cycle, registered two edges before the command leaves.
READ_DELAY = 6           # payload address of a chunk's first beat
ARRIVE_DELAY = 10        # beat at the egress slice's lane input register
CREDIT_DELAY = 3         # entry read to tag free again at the router
ENQUEUE_DELAY = 3        # last cell write to enqueue descriptor, links included
TM_DELAY = 2             # enqueue descriptor to the dequeue descriptor at the pins
CLAIM_DELAY = 2          # dequeue descriptor on the pins to its first cycle of choice
PAIR_RETURN_DELAY = 6    # last read of a pair to the pair back in the allocation queue

# RUN
WARMUP = 4000
WINDOW = 60000
SEED = 1
FULL_RATE_MARGIN = 0.5   # bits per cycle given to the finite window
CANDIDATES = (64, 65, 79, 96, 97, 111, 128, 129, 143, 160, 161, 175, 192, 193, 207, 224,
              225, 256, 257, 512, 1500, 9000)
TABLE_SIZES = (96, 97, 111, 128, 129, 1500, 9000)
TABLE_ENTRIES = 16
ENTRY_COUNTS = (8, 10, 11, 12, 16, 24)


def ceil_div(a, b):
    return -(-a // b)


class Packet:
    __slots__ = ("owner", "egress", "bits", "beats", "cells", "banks", "written", "taken", "left",
                 "ready")

    def __init__(self, owner, egress, size):
        self.owner = owner
        self.egress = egress
        self.bits = 8 * size
        self.beats = ceil_div(size, BEAT_BYTES)
        self.cells = ceil_div(size - STRIP_BYTES, BEAT_BYTES)
        self.banks = []         # bank of each pair's first cell
        self.written = 0
        self.taken = False      # last stream beat taken
        self.left = self.beats
        self.ready = 0


class Owner:
    def __init__(self):
        self.lane_free = 0
        self.held = False
        self.reads = {}         # cycle -> bank read
        self.pair_returns = collections.Counter()
        self.slot_returns = collections.Counter()
        self.free_pairs = PAIRS
        self.free_slots = SLOTS
        self.port = collections.deque()
        self.next_arrival = 0.0
        self.current = None     # packet on the ingress stream
        self.beat = 0
        self.pending = collections.deque()      # realigned cells waiting for a bank


class Egress:
    def __init__(self, entries):
        self.tm = collections.deque()
        self.tm_credits = TM_DEQ_DEPTH
        self.queue = collections.deque()
        self.progress = None
        self.free_tags = entries
        self.tag_returns = collections.Counter()
        self.input_free = [0] * INPUTS
        self.tracker = collections.deque()      # arrival cycle and packet of every granted beat
        self.credit_returns = collections.Counter()


def cells_done_by_beat(size, beat):
    """Payload cells complete once stream beat `beat` of the packet is taken."""
    bytes_in = min(size, BEAT_BYTES * (beat + 1))
    payload = max(0, bytes_in - STRIP_BYTES)
    cells = payload // BEAT_BYTES
    if bytes_in == size:
        cells = ceil_div(size - STRIP_BYTES, BEAT_BYTES)
    return cells


def simulate(size, entries, cycles=WARMUP + WINDOW, seed=SEED):
    rng = random.Random(seed * 1000003 + size * 31 + entries)
    owners = [Owner() for _ in range(SLICES)]
    egresses = [Egress(entries) for _ in range(SLICES)]
    interval = 8.0 * size / LINE_BITS
    ingress_bits = 0
    egress_bits = 0

    for t in range(cycles):
        counting = t >= WARMUP

        # RETURNS
        for owner in owners:
            owner.free_pairs += owner.pair_returns.pop(t, 0)
            owner.free_slots += owner.slot_returns.pop(t, 0)
        for egress in egresses:
            egress.free_tags += egress.tag_returns.pop(t, 0)
            egress.tm_credits += egress.credit_returns.pop(t, 0)

        # INGRESS
        for index, owner in enumerate(owners):
            while owner.next_arrival <= t:
                owner.port.append(Packet(index, rng.randrange(SLICES), size))
                owner.next_arrival += interval
            read_bank = owner.reads.pop(t, None)

            # cell writes, one per bank, never to the bank being read
            busy = {read_bank}
            while owner.pending:
                packet, cell = owner.pending[0]
                if cell % 2 == 0:
                    if owner.free_pairs == 0:
                        break
                    bank = 1 if read_bank == 0 else 0
                    if bank in busy:
                        bank = 1 - bank
                    if bank in busy:
                        break
                    if cell > 0:
                        owner.free_pairs -= 1
                    packet.banks.append(bank)
                else:
                    bank = 1 - packet.banks[-1]
                    if bank in busy:
                        break
                busy.add(bank)
                owner.pending.popleft()
                packet.written += 1
                if packet.written == packet.cells and packet.taken:
                    packet.ready = t + ENQUEUE_DELAY + TM_DELAY
                    egresses[packet.egress].tm.append(packet)

            # stream beat, taken while at most one realigned cell waits
            if owner.current is None and owner.port and owner.free_slots > 0 and owner.free_pairs > 0:
                owner.current = owner.port.popleft()
                owner.beat = 0
                owner.free_slots -= 1
                owner.free_pairs -= 1
            packet = owner.current
            if packet is None:
                continue
            if len(owner.pending) > 1:
                continue
            before = cells_done_by_beat(size, owner.beat - 1) if owner.beat > 0 else 0
            after = cells_done_by_beat(size, owner.beat)
            for cell in range(before, after):
                owner.pending.append((packet, cell))
            owner.beat += 1
            if owner.beat == packet.beats:
                owner.current = None
                packet.taken = True
                if counting:
                    ingress_bits += packet.bits
                if packet.written == packet.cells:
                    packet.ready = t + ENQUEUE_DELAY + TM_DELAY
                    egresses[packet.egress].tm.append(packet)

        # TM DEQUEUE LINKS
        for egress in egresses:
            if egress.tm and egress.tm_credits > 0 and egress.tm[0].ready <= t:
                packet = egress.tm.popleft()
                packet.ready = t + CLAIM_DELAY
                egress.queue.append(packet)
                egress.tm_credits -= 1

        # ROUTER
        start = t % SLICES
        for offset in range(SLICES):
            egress = egresses[(start + offset) % SLICES]
            inputs = [k for k in range(INPUTS) if egress.input_free[k] <= t]
            if not inputs or egress.free_tags == 0:
                continue
            if egress.progress is None:
                chosen = None
                seen = set()
                for position, packet in enumerate(egress.queue):
                    if position >= LOOKAHEAD:
                        break
                    owner = owners[packet.owner]
                    if packet.owner not in seen and packet.ready <= t and not owner.held \
                            and owner.lane_free <= t:
                        chosen = packet
                        break
                    seen.add(packet.owner)
                if chosen is None:
                    continue
                egress.queue.remove(chosen)
                egress.credit_returns[t + 1] += 1
                owners[chosen.owner].slot_returns[t + READ_DELAY] += 1
                egress.progress = chosen
            packet = egress.progress
            owner = owners[packet.owner]
            if owner.lane_free > t:
                continue
            beats = min(packet.left, egress.free_tags)
            first = packet.beats - packet.left
            for beat in range(first, first + beats):
                if beat < packet.cells:
                    bank = packet.banks[beat // 2] ^ (beat % 2)
                    owner.reads[t + READ_DELAY + beat - first] = bank
                    last_of_pair = beat % 2 == 1 or beat == packet.cells - 1
                    if last_of_pair:
                        owner.pair_returns[t + READ_DELAY + beat - first + PAIR_RETURN_DELAY] += 1
                egress.tracker.append((t + ARRIVE_DELAY + beat - first, packet, beat + 1 == packet.beats))
            if packet.cells == 0:
                owner.pair_returns[t + READ_DELAY + PAIR_RETURN_DELAY] += 1
            egress.free_tags -= beats
            egress.input_free[inputs[0]] = t + beats
            owner.lane_free = t + beats
            packet.left -= beats
            owner.held = packet.left > 0
            if packet.left == 0:
                egress.progress = None

        # EGRESS
        for egress in egresses:
            if egress.tracker and egress.tracker[0][0] < t:
                _, packet, last = egress.tracker.popleft()
                egress.tag_returns[t + CREDIT_DELAY] += 1
                if last and counting:
                    egress_bits += packet.bits

    window = cycles - WARMUP
    return ingress_bits / (SLICES * window), egress_bits / (SLICES * window)


def full_rate(rates):
    return min(rates) >= LINE_BITS - FULL_RATE_MARGIN


def run(job):
    size, entries, lookahead, queue = job
    globals()["LOOKAHEAD"] = lookahead
    globals()["TM_DEQ_DEPTH"] = queue
    return job, simulate(size, entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lookahead", type=int, default=LOOKAHEAD)
    parser.add_argument("--queue", type=int, default=TM_DEQ_DEPTH, help="dequeue queue per egress")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    lookahead = args.lookahead
    queue = max(args.queue, lookahead)

    jobs = sorted({(size, TABLE_ENTRIES, lookahead, queue) for size in TABLE_SIZES}
                  | {(size, entries, lookahead, queue) for size in CANDIDATES for entries in ENTRY_COUNTS})
    with multiprocessing.Pool(args.jobs) as pool:
        results = {job[:2]: rates for job, rates in pool.map(run, jobs)}

    print(f"Uniform traffic on {SLICES} slices, {STRIP_BYTES}-byte header, dequeue queue {queue}, "
          f"look-ahead {lookahead}, tag hold {ARRIVE_DELAY + 1 + CREDIT_DELAY} cycles, "
          f"{PAIRS} pairs per slice, seed {SEED}, {WINDOW} cycles measured after {WARMUP}")
    print()
    print(f"TRACKER_ENTRIES = {TABLE_ENTRIES}, bits per cycle per slice")
    print(f"{'bytes':>6} {'ingress':>8} {'egress':>8}")
    for size in TABLE_SIZES:
        rates = results[(size, TABLE_ENTRIES)]
        mark = "" if full_rate(rates) else "  below line rate"
        print(f"{size:>6} {rates[0]:>8.1f} {rates[1]:>8.1f}{mark}")
    print()

    # Jumbo packets are bound by the pair store, not by the tags, so the threshold is taken up
    # to 1,500 bytes and 9,000 bytes is shown beside it.
    print("Smallest packet carried at full rate with every candidate size up to 1,500 bytes")
    print(f"{'entries':>7} {'bytes':>6} {'at 97':>7} {'at 9000':>8}")
    for entries in ENTRY_COUNTS:
        passing = None
        for size in reversed([size for size in CANDIDATES if size <= 1500]):
            if not full_rate(results[(size, entries)]):
                break
            passing = size
        shown = f"{passing:>6}" if passing else f"{'none':>6}"
        print(f"{entries:>7} {shown} {min(results[(97, entries)]):>7.1f} "
              f"{min(results[(9000, entries)]):>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
