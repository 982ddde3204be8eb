# Shinyanga-DDP reference model

from __future__ import annotations

import argparse
from dataclasses import dataclass, field, replace

BEAT_BYTES = 32
MAX_PAYLOAD = 9216
ENTRIES = 1024
TAGGED_HEADER = 14
UNTAGGED_HEADER = 18
PAGE_4K = 12
PAGE_2M = 21

# Check codes, in priority order
OK = 0
STREAM_CLOSED = 1
STREAM_ERROR = 2
HEADER = 3
LENGTH = 4
STAG = 5
PD = 6
KEY = 7
ACCESS = 8
BOUNDS = 9
QN = 10
MSN = 11
PAGE = 12
RING_EMPTY = 13
BUFFER = 14
LENGTH_MISMATCH = 15

# Pipeline cycles of a one-beat segment
MATCH_CYCLE = 1
FINAL_CYCLE = 8
FIRST_WRITE_CYCLE = 11
LATENCY_LIMIT = 14
HEADER_SPACING = 2
# Four queued and one in the port register
COMPLETION_QUEUE = 5


def bits(value: int, high: int, low: int) -> int:
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value: int, high: int, low: int) -> int:
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError(f"{value} does not fit bits {high}:{low}")
    return value << low


# AHB registers

BLOCK_ID = 0x4444_5002
CONTROL_ENABLE = 0x0000_0001
CONTROL_AVERAGE = 0x0000_0006
CONTROL_THRESHOLD = 0x0000_FFF0
CONTROL_FIELDS = CONTROL_ENABLE | CONTROL_AVERAGE | CONTROL_THRESHOLD
STATUS_OVER_TEMPERATURE = 0x0000_0004
SENSOR_VALID = 1 << 31


def over_temperature(sensor: int, threshold: int) -> int:
    if not sensor & SENSOR_VALID or threshold == 0:
        return 0
    return int(bits(sensor, 11, 0) >= threshold)


# Table entries

@dataclass
class Context:
    valid: int = 0
    error: int = 0
    last_error: int = 0
    pd: int = 0
    msn: int = 0
    ring_base: int = 0
    ring_size_log2: int = 0
    ring_head: int = 0
    ring_phase: int = 0
    qn: int = 0
    head_lane: int = 0
    head_lane_known: int = 0
    reserved: int = 0

    FIELDS = ((0, 0, "valid"), (1, 1, "error"), (7, 4, "last_error"), (23, 8, "pd"),
              (63, 32, "msn"), (73, 64, "ring_base"), (77, 74, "ring_size_log2"),
              (87, 78, "ring_head"), (88, 88, "ring_phase"), (103, 96, "qn"),
              (108, 104, "head_lane"), (109, 109, "head_lane_known"))

    def pack(self) -> int:
        word = self.reserved & ~field_mask(self.FIELDS)
        for high, low, name in self.FIELDS:
            word |= put(getattr(self, name), high, low)
        return word

    @classmethod
    def unpack(cls, word: int) -> Context:
        values = {name: bits(word, high, low) for high, low, name in cls.FIELDS}
        return cls(reserved=word & ~field_mask(cls.FIELDS), **values)


@dataclass
class Region:
    valid: int = 0
    write: int = 0
    page_2m: int = 0
    key: int = 0
    pd: int = 0
    page_index: int = 0
    length: int = 0
    to_base: int = 0

    FIELDS = ((0, 0, "valid"), (1, 1, "write"), (2, 2, "page_2m"), (15, 8, "key"),
              (31, 16, "pd"), (41, 32, "page_index"), (79, 48, "length"),
              (127, 80, "to_base"))

    def pack(self) -> int:
        return sum(put(getattr(self, name), high, low) for high, low, name in self.FIELDS)

    @classmethod
    def unpack(cls, word: int) -> Region:
        return cls(**{name: bits(word, high, low) for high, low, name in cls.FIELDS})


@dataclass
class PageEntry:
    valid: int = 0
    page: int = 0

    def pack(self) -> int:
        return put(self.valid, 0, 0) | put(self.page, 63, 12)

    @classmethod
    def unpack(cls, word: int) -> PageEntry:
        return cls(valid=bits(word, 0, 0), page=bits(word, 63, 12))


@dataclass
class Descriptor:
    address: int = 0
    length: int = 0
    wr_id: int = 0
    phase: int = 0

    def pack(self) -> int:
        return (put(self.address, 63, 0) | put(self.length, 95, 64)
                | put(self.wr_id, 111, 96) | put(self.phase, 127, 127))

    @classmethod
    def unpack(cls, word: int) -> Descriptor:
        return cls(address=bits(word, 63, 0), length=bits(word, 95, 64),
                   wr_id=bits(word, 111, 96), phase=bits(word, 127, 127))


def field_mask(fields) -> int:
    return sum(((1 << (high - low + 1)) - 1) << low for high, low, _ in fields)


@dataclass
class Tables:
    contexts: list[int] = field(default_factory=lambda: [0] * ENTRIES)
    regions: list[int] = field(default_factory=lambda: [0] * ENTRIES)
    pages: list[int] = field(default_factory=lambda: [0] * ENTRIES)
    descriptors: list[int] = field(default_factory=lambda: [0] * ENTRIES)

    def copy(self) -> Tables:
        return Tables(list(self.contexts), list(self.regions), list(self.pages),
                      list(self.descriptors))

    def table(self, name: str) -> list[int]:
        return {"context": self.contexts, "region": self.regions, "page": self.pages,
                "descriptor": self.descriptors}[name]


# Headers, in network byte order

@dataclass
class TaggedHeader:
    last: int
    stag: int
    tagged_offset: int
    opcode: int = 0
    dv: int = 1
    rv: int = 1

    def encode(self) -> bytes:
        control = 0x80 | (self.last << 6) | self.dv
        rdmap = (self.rv << 6) | self.opcode
        return (bytes([control, rdmap]) + self.stag.to_bytes(4, "big")
                + self.tagged_offset.to_bytes(8, "big"))


@dataclass
class UntaggedHeader:
    last: int
    qn: int
    msn: int
    mo: int
    opcode: int = 0
    dv: int = 1
    rv: int = 1

    def encode(self) -> bytes:
        control = (self.last << 6) | self.dv
        rdmap = (self.rv << 6) | self.opcode
        return (bytes([control, rdmap]) + bytes(4) + self.qn.to_bytes(4, "big")
                + self.msn.to_bytes(4, "big") + self.mo.to_bytes(4, "big"))


def decode_header(data: bytes) -> TaggedHeader | UntaggedHeader:
    control, rdmap = data[0], data[1]
    last = (control >> 6) & 1
    dv = control & 3
    rv = rdmap >> 6
    opcode = rdmap & 0xF
    if control & 0x80:
        return TaggedHeader(last, int.from_bytes(data[2:6], "big"),
                            int.from_bytes(data[6:14], "big"), opcode, dv, rv)
    return UntaggedHeader(last, int.from_bytes(data[6:10], "big"),
                          int.from_bytes(data[10:14], "big"),
                          int.from_bytes(data[14:18], "big"), opcode, dv, rv)


# Inputs

@dataclass
class Beat:
    data: int
    stream: int
    first: int
    last: int
    offset: int
    count: int
    length: int


@dataclass
class Segment:
    stream: int
    header: TaggedHeader | UntaggedHeader
    payload: bytes
    rx_offset: int = 0
    rx_length: int | None = None
    sent: int | None = None

    def wire(self) -> bytes:
        return self.header.encode() + self.payload

    def length(self) -> int:
        return len(self.wire()) if self.rx_length is None else self.rx_length

    def sent_bytes(self) -> bytes:
        # Bytes on the wire; a mismatch case sends more or fewer than rx_length
        wire = self.wire()
        sent = self.length() if self.sent is None else self.sent
        if sent > len(wire):
            wire += bytes(sent - len(wire))
        return wire[:sent]

    def beats(self) -> list[Beat]:
        data = self.sent_bytes()
        beats = []
        position = 0
        offset = self.rx_offset
        while position < len(data) or not beats:
            count = min(BEAT_BYTES - offset, len(data) - position)
            word = 0
            for i, byte in enumerate(data[position:position + count]):
                word |= byte << (8 * (offset + i))
            beats.append(Beat(word, self.stream, int(not beats), 0, offset, count,
                              self.length()))
            position += count
            offset = 0
        beats[-1].last = 1
        return beats


@dataclass
class TableWrite:
    table: str
    index: int
    value: int


@dataclass
class TableRead:
    table: str
    index: int


# Outputs

@dataclass
class Write:
    address: int
    data: bytes
    strobe: int
    segment: int

    def data_word(self) -> int:
        return int.from_bytes(self.data, "little")


@dataclass
class Completion:
    stream: int
    tagged: int
    status: int
    opcode: int
    identity: int
    count: int
    wr_id: int
    segment: int

    def pack(self) -> int:
        return (put(self.stream, 9, 0) | put(self.tagged, 10, 10) | put(self.status, 15, 12)
                | put(self.opcode, 19, 16) | put(self.identity, 63, 32)
                | put(self.count & 0xFFFFFFFF, 95, 64) | put(self.wr_id, 111, 96))


@dataclass
class Result:
    writes: list[Write]
    completions: list[Completion]
    reads: list[int]
    tables: Tables
    codes: list[int]


# Checks and placement, in arrival order

class Engine:
    def __init__(self, tables: Tables | None = None):
        self.tables = (tables or Tables()).copy()

    def run(self, items) -> Result:
        writes, completions, reads, codes = [], [], [], []
        segment_number = 0
        for item in items:
            if isinstance(item, TableWrite):
                value = item.value
                if item.table == "context":
                    value &= ~put(1, 109, 109)
                self.tables.table(item.table)[item.index] = value
            elif isinstance(item, TableRead):
                reads.append(self.tables.table(item.table)[item.index])
            else:
                code, placed, completion = self.segment(item, segment_number, writes)
                codes.append(code)
                if completion is not None:
                    completions.append(completion)
                segment_number += 1
        return Result(writes, completions, reads, self.tables, codes)

    def segment(self, segment: Segment, number: int, writes: list[Write]):
        context = Context.unpack(self.tables.contexts[segment.stream])
        header = segment.header
        tagged = isinstance(header, TaggedHeader)
        header_length = TAGGED_HEADER if tagged else UNTAGGED_HEADER
        length = segment.length()
        payload_length = max(length - header_length, 0)
        sent = len(segment.sent_bytes())
        mismatch = sent != length
        placed_length = max(min(sent, length) - header_length, 0)
        identity = header.stag if tagged else header.msn
        completion = Completion(segment.stream, int(tagged), OK, header.opcode, identity,
                                0, 0, number)

        # check stage
        code = OK
        region = None
        descriptor = None
        if not context.valid:
            code = STREAM_CLOSED
        elif context.error:
            code = STREAM_ERROR
        elif header.dv != 1 or header.rv != 1:
            code = HEADER
        elif length < header_length or payload_length > MAX_PAYLOAD:
            code = LENGTH
        elif tagged:
            code, region = self.check_tagged(header, context, payload_length)
        else:
            if header.qn != context.qn:
                code = QN
            elif header.msn != context.msn:
                code = MSN

        if code == STREAM_CLOSED:
            completion.status = code
            return code, 0, completion
        if code == STREAM_ERROR:
            return code, 0, None
        if code != OK:
            context.error = 1
            context.last_error = code
            self.tables.contexts[segment.stream] = context.pack()
            completion.status = code
            return code, 0, completion

        # check-stage update, kept by a final-stage failure
        if not tagged:
            position = (context.ring_base + context.ring_head) % ENTRIES
            descriptor = Descriptor.unpack(self.tables.descriptors[position])
            expected_phase = context.ring_phase
            if header.last:
                size = 1 << context.ring_size_log2
                context.msn = (context.msn + 1) & 0xFFFFFFFF
                context.ring_head = (context.ring_head + 1) % size
                if context.ring_head == 0:
                    context.ring_phase ^= 1

            # lane of the head that the segment leaves behind
            left = Descriptor.unpack(self.tables.descriptors[
                (context.ring_base + context.ring_head) % ENTRIES])
            context.head_lane = bits(left.address, 4, 0)
            context.head_lane_known = int(left.phase == context.ring_phase)

        # final stage
        if tagged:
            lines = self.tagged_lines(header, region, payload_length)
            if lines is None:
                code = PAGE
        else:
            if descriptor.phase != expected_phase:
                code = RING_EMPTY
            elif header.mo + payload_length > descriptor.length:
                code = BUFFER
            completion.wr_id = descriptor.wr_id
            lines = [(descriptor.address + header.mo + t, t) for t in range(payload_length)]
        if code != OK:
            context.error = 1
            context.last_error = code
            self.tables.contexts[segment.stream] = context.pack()
            completion.status = code
            return code, 0, completion

        # placement of the part that arrived
        payload = segment.sent_bytes()[header_length:header_length + placed_length]
        writes.extend(line_writes([(address, payload[t]) for address, t in lines
                                   if t < placed_length], number))
        if mismatch:
            context.error = 1
            context.last_error = LENGTH_MISMATCH
            self.tables.contexts[segment.stream] = context.pack()
            completion.status = LENGTH_MISMATCH
            completion.count = placed_length
            return LENGTH_MISMATCH, placed_length, completion

        self.tables.contexts[segment.stream] = context.pack()
        if not header.last:
            return OK, placed_length, None
        if tagged:
            completion.count = header.tagged_offset + payload_length
        else:
            completion.count = header.mo + payload_length
        return OK, placed_length, completion

    def check_tagged(self, header: TaggedHeader, context: Context, payload_length: int):
        index = header.stag >> 8
        if index >= ENTRIES:
            return STAG, None
        region = Region.unpack(self.tables.regions[index])
        start = header.tagged_offset
        if not region.valid:
            return STAG, region
        if region.pd != context.pd:
            return PD, region
        if region.key != header.stag & 0xFF:
            return KEY, region
        if not region.write:
            return ACCESS, region
        if (start < region.to_base or start + payload_length > region.to_base + region.length
                or start >> 48):
            return BOUNDS, region
        return OK, region

    def tagged_lines(self, header: TaggedHeader, region: Region, payload_length: int):
        shift = PAGE_2M if region.page_2m else PAGE_4K
        size = 1 << shift
        lines = []
        for t in range(payload_length):
            offset = header.tagged_offset + t
            entry = (region.page_index + (offset >> shift) - (region.to_base >> shift)) % ENTRIES
            page = PageEntry.unpack(self.tables.pages[entry])
            if not page.valid:
                return None
            base = (page.page << PAGE_4K) & ~(size - 1)
            lines.append((base | (offset % size), t))
        return lines


def line_writes(placed: list[tuple[int, int]], number: int) -> list[Write]:
    # One write per aligned 32-byte line, in payload order
    writes = []
    for address, byte in placed:
        line = address & ~(BEAT_BYTES - 1)
        if not writes or writes[-1].address != line:
            writes.append(Write(line, bytearray(BEAT_BYTES), 0, number))
        index = address - line
        writes[-1].data[index] = byte
        writes[-1].strobe |= 1 << index
    for write in writes:
        write.data = bytes(write.data)
    return writes


def comparable_context(word: int) -> int:
    # msn, ring_head and ring_phase of a stream in error depend on how far
    # behind the failing segment the next ones came, so they are masked with
    # the head lane. A lane that is not known carries no meaning.
    context = Context.unpack(word)
    if context.error:
        context = replace(context, msn=0, ring_head=0, ring_phase=0, head_lane=0,
                          head_lane_known=0)
    elif not context.head_lane_known:
        context = replace(context, head_lane=0)
    return context.pack()


# Port order under wr_ready and cpl_ready

def port_transfers(result: Result, wr_ready, cpl_ready, limit: int = 100000):
    """Cycle of every write and completion transfer, writes offered back to back."""
    by_segment: dict[int, list[int]] = {}
    for index, write in enumerate(result.writes):
        by_segment.setdefault(write.segment, []).append(index)
    pending_writes = list(range(len(result.writes)))
    pending = list(result.completions)
    queue: list[Completion] = []
    transfers = []
    accepted = set()
    cycle = 0
    while (pending_writes or pending or queue) and cycle < limit:
        # completion port
        if queue and cpl_ready(cycle):
            transfers.append((cycle, "cpl", queue.pop(0)))

        # placement port; the last write of a segment that needs a
        # completion waits while the completion queue is full
        if pending_writes:
            index = pending_writes[0]
            segment = result.writes[index].segment
            last = by_segment[segment][-1] == index
            needs = any(c.segment == segment for c in pending)
            blocked = last and needs and len(queue) >= COMPLETION_QUEUE
            if not blocked and wr_ready(cycle):
                transfers.append((cycle, "wr", result.writes[index]))
                accepted.add(index)
                pending_writes.pop(0)

        # completions enter the queue once their writes and all earlier ones are accepted
        while pending and len(queue) < COMPLETION_QUEUE:
            segment = pending[0].segment
            earlier = [i for i in range(len(result.writes))
                       if result.writes[i].segment <= segment]
            if all(i in accepted for i in earlier):
                queue.append(pending.pop(0))
            else:
                break
        cycle += 1
    return transfers


# Tracker throughput

@dataclass
class TimedSegment:
    stream: int
    beats: int = 1
    writes: int = 1
    straddle: bool = False
    passes: bool = True


class TrackerTiming:
    """Cycle-level timing of the port, tracker slots and placement port."""

    def __init__(self, slots: int, banks: int = 4):
        self.slots = slots
        self.banks = banks

    def run(self, segments: list[TimedSegment], wr_ready=lambda cycle: True):
        accepted_at = []
        beats_at = []
        slot_release = []
        bank_reads: set[tuple[int, int]] = set()
        in_match: dict[int, int] = {}
        cycle = 0
        port_free = 0
        placement_free = 0
        last_header = -HEADER_SPACING
        last_retire = 0
        release_times: list[int] = []

        for segment in segments:
            spacing = HEADER_SPACING + (1 if segment.straddle else 0)
            cycle = max(cycle, port_free, last_header + spacing)
            while True:
                busy = sum(1 for release in release_times if release >= cycle)
                first_write = cycle + FIRST_WRITE_CYCLE + int(segment.straddle)
                start = max(first_write, placement_free)
                if busy < self.slots and start - cycle <= LATENCY_LIMIT:
                    break
                cycle += 1
            accepted_at.append(cycle)
            beats_at.append((cycle, cycle + segment.beats - 1))
            last_header = cycle
            port_free = cycle + segment.beats

            # context read on a miss at cycle 1
            stream_release = in_match.get(segment.stream, -1)
            if stream_release < cycle + MATCH_CYCLE:
                bank_reads.add((cycle + MATCH_CYCLE, segment.stream % self.banks))

            # placement: one write a cycle, in order, under wr_ready
            if segment.passes:
                issue = start
                for write in range(segment.writes):
                    issue = max(issue, cycle + write + FIRST_WRITE_CYCLE + int(segment.straddle))
                    while not wr_ready(issue):
                        issue += 1
                    last_issue = issue
                    issue += 1
                placement_free = issue
                readout = last_issue
            else:
                readout = cycle + FINAL_CYCLE + 1

            # retire in order after the last staging entry is read out, then
            # write back in a cycle with no context read in the bank
            retire = max(readout + 1, cycle + FINAL_CYCLE + 1, last_retire + 1)
            while (retire, segment.stream % self.banks) in bank_reads:
                retire += 1
            last_retire = retire
            in_match[segment.stream] = retire
            release_times.append(retire)
            slot_release.append(retire - cycle)
        return accepted_at, beats_at, slot_release


def short_segment_cycles(slots: int, count: int = 2000, skip: int = 100,
                         streams: int = 64) -> float:
    # Mixed and repeated streams: runs of one stream among many
    segments = []
    stream = 0
    for index in range(count):
        if index % 5 == 0:
            stream = (stream * 37 + 11) % streams
        segments.append(TimedSegment(stream))
    accepted, _, _ = TrackerTiming(slots).run(segments)
    return (accepted[-1] - accepted[skip]) / (count - 1 - skip)


def slot_lifetime(slots: int = 16) -> int:
    _, _, lifetimes = TrackerTiming(slots).run([TimedSegment(0)])
    return lifetimes[0]


def beats_per_cycle(segment: TimedSegment, count: int = 200, skip: int = 10,
                    slots: int = 16) -> float:
    _, beats, _ = TrackerTiming(slots).run([replace(segment, stream=i % 64)
                                            for i in range(count)])
    first = beats[skip][0]
    last = beats[-1][1]
    return (count - skip) * segment.beats / (last - first + 1)


def figures(slots=(8, 16, 32)) -> list[str]:
    lines = [f"FIGURE slot_lifetime_cycles {slot_lifetime()}"]
    for count in slots:
        lines.append(f"FIGURE short_segment_cycles_slots_{count} "
                     f"{short_segment_cycles(count):.3f}")

    # 1,460-byte payload behind an 18-byte header at offset 0: 47 beats
    lines.append("FIGURE rx_beats_per_cycle "
                 f"{beats_per_cycle(TimedSegment(0, beats=47, writes=47)):.3f}")

    # The same at a host offset that needs one more write than beats
    lines.append("FIGURE unaligned_rx_beats_per_cycle "
                 f"{beats_per_cycle(TimedSegment(0, beats=46, writes=47)):.3f}")
    return lines


def main() -> None:
    parser = argparse.ArgumentParser(description="Shinyanga-DDP reference model figures")
    parser.add_argument("--slots", type=int, nargs="*", default=[8, 16, 32])
    arguments = parser.parse_args()
    for line in figures(arguments.slots):
        print(line)


if __name__ == "__main__":
    main()
