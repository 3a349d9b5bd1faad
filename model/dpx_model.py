#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

# SIZES
GROUPS = 4
CONTAINERS = 32
TEMPLATES = 8
ENTRY_WORDS = 8
BEAT_BYTES = 32
MAX_PAYLOAD = 9216
STRIP_MIN = 14
STRIP_MAX = 64
ID_VALUE = 0x44505831

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_ERROR_STATUS = 0x008
COUNTER_NAMES = ["ENQUEUED", "EGRESSED", "MALFORMED", "REJECTED", "DISCARDED", "DROPPED"]
ENQUEUED, EGRESSED, MALFORMED, REJECTED, DISCARDED, DROPPED = range(6)
FLAG_MALFORMED, FLAG_REJECTED, FLAG_ENQ_CREDIT, FLAG_DEQ_CREDIT, FLAG_DROPPED = range(5)
OKAY = 0
SLVERR = 2

# PACKET SHAPES, numbered as in the testbench
WELL_FORMED, BAD_STRIP, NO_PAYLOAD, BAD_BYTES, SHORT_BEAT, INNER_SOP, OVERSIZE, STRAY = range(8)


def counter_addr(group, counter):
    return 0x100 + 0x20 * group + 4 * counter


def count_addr(template):
    return 0x200 + 0x40 * template


def entry_addr(template, word):
    return 0x204 + 0x40 * template + 4 * word


# DESCRIPTORS

def pack_enqueue(owner, slot, pair, bank, length, strip, error):
    return (owner | slot << 2 | pair << 8 | bank << 16 | length << 17 | strip << 31 | int(error) << 38)


def unpack_enqueue(desc):
    return {
        "owner": desc & 0x3,
        "slot": desc >> 2 & 0x3F,
        "pair": desc >> 8 & 0xFF,
        "bank": desc >> 16 & 0x1,
        "length": desc >> 17 & 0x3FFF,
        "strip": desc >> 31 & 0x7F,
        "error": desc >> 38 & 0x1,
        "reserved": desc >> 39,
    }


@dataclass
class Rewrite:
    valid: bool = False
    container: int = 0
    value: int = 0

    def word(self):
        return int(self.valid) << 31 | self.container << 16 | self.value


def pack_dequeue(owner, slot, pair, bank, length, template, discard, rewrites):
    desc = owner | slot << 2 | pair << 8 | bank << 16 | length << 17 | template << 31 | int(discard) << 34
    for r, rewrite in enumerate(rewrites):
        desc |= (int(rewrite.valid) | rewrite.container << 1 | rewrite.value << 6) << (40 + 22 * r)
    return desc


def unpack_dequeue(desc):
    rewrites = []
    for r in range(4):
        field_bits = desc >> (40 + 22 * r) & ((1 << 22) - 1)
        rewrites.append(Rewrite(bool(field_bits & 1), field_bits >> 1 & 0x1F, field_bits >> 6 & 0xFFFF))
    return {
        "owner": desc & 0x3,
        "slot": desc >> 2 & 0x3F,
        "pair": desc >> 8 & 0xFF,
        "bank": desc >> 16 & 0x1,
        "length": desc >> 17 & 0x3FFF,
        "template": desc >> 31 & 0x7,
        "discard": desc >> 34 & 0x1,
        "rewrites": rewrites,
    }


# BEATS

@dataclass
class Beat:
    data: bytes
    sop: bool
    eop: bool
    nbytes: int


def stream_beats(packet):
    """Ordinary beats of a packet, with zeros past the last valid byte."""
    beats = []
    count = (len(packet) + BEAT_BYTES - 1) // BEAT_BYTES
    for b in range(count):
        chunk = packet[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]
        beats.append(Beat(chunk.ljust(BEAT_BYTES, b"\0"), b == 0, b == count - 1, len(chunk)))
    return beats


# INGRESS

@dataclass
class Enqueued:
    length: int | None     # None where the specification leaves the stored bytes open
    strip: int
    error: bool
    payload: bytes | None


class Ingress:
    """One port group's ingress: pairs the n-th vector with the n-th packet."""

    def __init__(self):
        self.vectors = []
        self.current = None
        self.dropped = 0

    def vector(self, containers, strip):
        self.vectors.append((list(containers), strip))

    def beat(self, beat):
        """Takes one beat; returns an Enqueued once a packet ends."""
        if self.current is None:
            if not beat.sop:
                self.dropped += 1
                return None
            containers, strip = self.vectors.pop(0)
            self.current = {"containers": containers, "strip": strip, "bytes": bytearray(), "open": False,
                            "error": not STRIP_MIN <= strip <= STRIP_MAX, "inner_sop": False}
        elif beat.sop:
            self.current["error"] = True
            self.current["inner_sop"] = True
        packet = self.current
        if beat.nbytes == 0 or beat.nbytes > BEAT_BYTES or (not beat.eop and beat.nbytes < BEAT_BYTES):
            packet["error"] = True
            packet["open"] = True
        packet["bytes"] += beat.data[:min(beat.nbytes, BEAT_BYTES)]
        if not beat.eop:
            return None
        self.current = None
        return finish_packet(packet)


def finish_packet(packet):
    strip = packet["strip"]
    data = bytes(packet["bytes"])
    error = packet["error"]
    if packet["open"] or not STRIP_MIN <= strip <= STRIP_MAX:
        return Enqueued(None, strip, True, None)
    payload = data[strip:]
    if not payload:
        return Enqueued(0, strip, True, b"")
    if len(payload) > MAX_PAYLOAD:
        return Enqueued(MAX_PAYLOAD, strip, True, payload[:MAX_PAYLOAD])
    return Enqueued(len(payload), strip, error, payload)


# EGRESS

@dataclass
class Template:
    count: int = 0
    entries: list = field(default_factory=lambda: [0] * CONTAINERS)

    def used(self):
        return self.entries[:self.count]


def apply_rewrites(containers, rewrites):
    result = list(containers)
    for rewrite in rewrites:
        if rewrite.valid:
            result[rewrite.container] = rewrite.value
    return result


def egress_packet(payload, containers, template, rewrites):
    """Bytes of the egress packet: the template's containers after the rewrites, then the payload."""
    rewritten = apply_rewrites(containers, rewrites)
    header = bytearray()
    for container in template.used():
        header += rewritten[container].to_bytes(2, "big")
    return bytes(header) + payload


def egress_beats(packet):
    return stream_beats(packet)


# REGISTERS

class Registers:
    """Register state held in the core domain, as seen through AXI4-Lite."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(GROUPS)]
        self.flags = 0
        self.templates = [Template() for _ in range(TEMPLATES)]

    def event(self, group, counter):
        self.counters[group][counter] = (self.counters[group][counter] + 1) & 0xFFFFFFFF

    def flag(self, group, which):
        self.flags |= 1 << (group + 4 * which)

    @staticmethod
    def decode(addr):
        if addr & 3:
            return None
        if addr in (ADDR_ID, ADDR_CONTROL, ADDR_ERROR_STATUS):
            return ("fixed", addr)
        if 0x100 <= addr < 0x180 and (addr - 0x100) % 0x20 <= 0x14:
            return ("counter", (addr - 0x100) // 0x20, (addr - 0x100) % 0x20 // 4)
        if 0x200 <= addr < 0x400 and (addr - 0x200) % 0x40 <= 0x20:
            return ("template", (addr - 0x200) // 0x40, (addr - 0x200) % 0x40 // 4 - 1)
        return None

    def read(self, addr):
        target = self.decode(addr)
        if target is None:
            return 0, SLVERR
        if target[0] == "fixed":
            return {ADDR_ID: ID_VALUE, ADDR_CONTROL: 0, ADDR_ERROR_STATUS: self.flags}[addr], OKAY
        if target[0] == "counter":
            return self.counters[target[1]][target[2]], OKAY
        template = self.templates[target[1]]
        if target[2] < 0:
            return template.count, OKAY
        word = 0
        for b in range(4):
            word |= template.entries[4 * target[2] + b] << (8 * b)
        return word, OKAY

    def write(self, addr, data, strobe=0xF):
        target = self.decode(addr)
        if target is None:
            return SLVERR
        if target[0] == "fixed":
            if addr == ADDR_CONTROL and strobe & 1 and data & 1:
                self.counters = [[0] * len(COUNTER_NAMES) for _ in range(GROUPS)]
            if addr == ADDR_ERROR_STATUS:
                for b in range(4):
                    if strobe >> b & 1:
                        self.flags &= ~(data & 0xFF << (8 * b))
            return OKAY
        if target[0] == "counter":
            return OKAY
        template = self.templates[target[1]]
        if target[2] < 0:
            if strobe & 1:
                template.count = min(data & 0x3F, CONTAINERS)
        else:
            for b in range(4):
                if strobe >> b & 1:
                    template.entries[4 * target[2] + b] = data >> (8 * b) & 0x1F
        return OKAY


# BLOCK

@dataclass
class Packet:
    group: int
    egress: int
    strip: int
    data: bytes
    containers: list
    template: int
    discard: bool
    rewrites: list
    shape: int = WELL_FORMED


class Block:
    """Packet-level behaviour of the block for packets sent one by one."""

    def __init__(self):
        self.registers = Registers()
        self.ingress = [Ingress() for _ in range(GROUPS)]

    def enqueue(self, packet):
        ingress = self.ingress[packet.group]
        ingress.vector(packet.containers, packet.strip)
        result = None
        for beat in stream_beats(packet.data):
            result = ingress.beat(beat) or result
        self.registers.event(packet.group, ENQUEUED)
        if result.error:
            self.registers.event(packet.group, MALFORMED)
            self.registers.flag(packet.group, FLAG_MALFORMED)
        return result

    def dequeue(self, packet, enqueued):
        """Egress bytes, or None for a packet released without being sent."""
        template = self.registers.templates[packet.template]
        if packet.discard:
            self.registers.event(packet.egress, DISCARDED)
            return None
        egress = egress_packet(enqueued.payload or b"", packet.containers, template, packet.rewrites)
        if not egress:
            self.registers.event(packet.egress, DISCARDED)
            return None
        self.registers.event(packet.egress, EGRESSED)
        return egress


# VECTOR FILE

class VectorWriter:
    def __init__(self):
        self.lines = []

    def comment(self, text):
        self.lines.append("// " + text)

    def words(self, values):
        self.lines.extend(f"{value & 0xFFFFFFFF:08x}" for value in values)

    @staticmethod
    def byte_words(data):
        padded = data + b"\0" * (-len(data) % 4)
        return [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]


def random_template(rng, count_word):
    entries = [rng.randrange(CONTAINERS) | rng.randrange(8) << 5 for _ in range(CONTAINERS)]
    words = [entries[4 * w] | entries[4 * w + 1] << 8 | entries[4 * w + 2] << 16 | entries[4 * w + 3] << 24
             for w in range(ENTRY_WORDS)]
    return count_word, words


def random_rewrites(rng, template):
    rewrites = []
    for r in range(4):
        if r and rng.random() < 0.2:
            container = rewrites[-1].container
        elif template.count and rng.random() < 0.7:
            container = rng.choice(template.used())
        else:
            container = rng.randrange(CONTAINERS)
        rewrites.append(Rewrite(rng.random() < 0.6, container, rng.randrange(1 << 16)))
    return rewrites


def random_packet(rng, block, shape=WELL_FORMED):
    group = rng.randrange(GROUPS)
    strip = rng.choice([14, 15, 20, 33, 40, 47, 63, 64, rng.randint(STRIP_MIN, STRIP_MAX)])
    if shape == NO_PAYLOAD:
        length = rng.randint(1, strip)
    else:
        length = strip + rng.choice([1, 2, 31, 32, 33, 63, 64, 65, 96, 97, 111, 128, 129, rng.randint(1, 1600)])
    template = rng.randrange(TEMPLATES)
    return Packet(group=group, egress=rng.randrange(GROUPS), strip=strip,
                  data=bytes(rng.randrange(256) for _ in range(length)),
                  containers=[rng.randrange(1 << 16) for _ in range(CONTAINERS)],
                  template=template, discard=rng.random() < 0.15,
                  rewrites=random_rewrites(rng, block.registers.templates[template]), shape=shape)


def write_template(writer, block, template, count_word, words):
    writer.comment(f"template {template}: count register {count_word}")
    writer.words([1, template, count_word] + words)
    block.registers.write(count_addr(template), count_word)
    for w, word in enumerate(words):
        block.registers.write(entry_addr(template, w), word)


def write_packet(writer, block, index, packet):
    enqueued = block.enqueue(packet)
    egress = block.dequeue(packet, enqueued)
    egress = egress or b""
    vector_words = [packet.containers[2 * w] | packet.containers[2 * w + 1] << 16 for w in range(16)]
    writer.comment(f"packet {index}: group {packet.group} to egress {packet.egress}, {len(packet.data)} bytes, "
                   f"strip {packet.strip}, template {packet.template}, "
                   f"{'discard' if packet.discard else f'{len(egress)} egress bytes'}")
    writer.words([2, packet.group, packet.egress, packet.strip, len(packet.data), packet.template,
                  int(packet.discard), packet.shape])
    writer.words([rewrite.word() for rewrite in packet.rewrites])
    writer.words(vector_words)
    writer.words(VectorWriter.byte_words(packet.data))
    writer.words([-1 if enqueued.length is None else enqueued.length, int(enqueued.error), len(egress),
                  (len(egress) + BEAT_BYTES - 1) // BEAT_BYTES])
    writer.words(VectorWriter.byte_words(egress))


def write_register_checks(writer, block):
    writer.comment("drain, then registers")
    writer.words([4])
    for group in range(GROUPS):
        for counter in range(len(COUNTER_NAMES)):
            value, _ = block.registers.read(counter_addr(group, counter))
            writer.words([3, counter_addr(group, counter), value])
    writer.words([3, ADDR_ERROR_STATUS, block.registers.flags])
    for template in range(TEMPLATES):
        value, _ = block.registers.read(count_addr(template))
        writer.words([3, count_addr(template), value])


def make_vectors(seed, packets):
    rng = random.Random(seed)
    block = Block()
    writer = VectorWriter()
    writer.comment(f"Generated by model/dpx_model.py (python3 model/dpx_model.py vectors --seed {seed} "
                   f"--packets {packets}); regenerate instead of editing.")
    writer.comment("Records: 1 template, 2 packet, 3 register check, 4 drain, 0 end.")
    counts = [0, 1, 7, 16, 32, 40, 9, 24]
    for template, count in enumerate(counts):
        write_template(writer, block, template, *random_template(rng, count | rng.randrange(4) << 6))
    index = 0
    for phase in range(2):
        if phase:
            write_template(writer, block, 1, *random_template(rng, 12))
            write_template(writer, block, 4, *random_template(rng, 3))
        for _ in range(packets // 2):
            write_packet(writer, block, index, random_packet(rng, block))
            index += 1
        for shape, template in ((NO_PAYLOAD, 0), (NO_PAYLOAD, 2)):
            packet = random_packet(rng, block, shape)
            packet.template = template
            packet.discard = False
            packet.rewrites = random_rewrites(rng, block.registers.templates[template])
            write_packet(writer, block, index, packet)
            index += 1
        write_register_checks(writer, block)
    writer.comment("end")
    writer.words([0])
    return "\n".join(writer.lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Polder-DPX packet-level reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write egress test vectors for the testbench")
    vectors.add_argument("output")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--packets", type=int, default=48)
    check = commands.add_parser("check", help="compare a vector file with the one its first line names")
    check.add_argument("file")
    args = parser.parse_args()

    if args.command == "vectors":
        with open(args.output, "w") as output:
            output.write(make_vectors(args.seed, args.packets))
        return 0

    with open(args.file) as existing:
        text = existing.read()
    first = text.splitlines()[0] if text else ""
    try:
        seed = int(first.split("--seed ")[1].split()[0])
        packets = int(first.split("--packets ")[1].split(")")[0])
    except (IndexError, ValueError):
        print(f"{args.file}: first line does not name the generator's seed and packet count")
        return 1
    if make_vectors(seed, packets) != text:
        print(f"{args.file}: differs from the model's vectors for seed {seed}")
        return 1
    print(f"{args.file}: matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
