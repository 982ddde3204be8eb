# Reference model tests

import os
import sys
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ddp_model import (  # noqa: E402
    ACCESS, BLOCK_ID, BOUNDS, BUFFER, CONTROL_AVERAGE, CONTROL_ENABLE, CONTROL_FIELDS,
    CONTROL_THRESHOLD, KEY, LENGTH, LENGTH_MISMATCH, MSN, OK, PAGE, PD, QN, RING_EMPTY,
    SENSOR_VALID, STAG, STATUS_OVER_TEMPERATURE, STREAM_CLOSED, STREAM_ERROR, Completion,
    Context, Descriptor, Engine, PageEntry, Region, Segment, Tables, TableRead, TableWrite,
    TaggedHeader, TimedSegment, TrackerTiming, UntaggedHeader, beats_per_cycle, bits,
    comparable_context, decode_header, figures, over_temperature, port_transfers,
    short_segment_cycles, slot_lifetime)

STREAM = 5
QUEUE_NUMBER = 3
RING_BASE = 100
REGION = 7
KEY_VALUE = 0x2A
PAGE_INDEX = 40
TO_BASE = 0x10000


def send(msn, mo, payload, last=1, **segment):
    return Segment(STREAM, UntaggedHeader(last, QUEUE_NUMBER, msn, mo), payload, **segment)


def rdma_write(offset, payload, last=0, stag=(REGION << 8) | KEY_VALUE, **segment):
    return Segment(STREAM, TaggedHeader(last, stag, offset), payload, **segment)


def tables(ring_size_log2=1, page_2m=0, region_length=0x4000, posted=2):
    table = Tables()
    table.contexts[STREAM] = Context(valid=1, pd=9, qn=QUEUE_NUMBER, ring_base=RING_BASE,
                                     ring_size_log2=ring_size_log2, ring_phase=1).pack()
    for position in range(posted):
        table.descriptors[RING_BASE + position] = Descriptor(
            address=0x100000 * (position + 1), length=4096, wr_id=0x40 + position,
            phase=1).pack()
    table.regions[REGION] = Region(valid=1, write=1, page_2m=page_2m, key=KEY_VALUE, pd=9,
                                   page_index=PAGE_INDEX, length=region_length,
                                   to_base=TO_BASE).pack()
    for entry in range(4):
        table.pages[PAGE_INDEX + entry] = PageEntry(valid=1, page=0x800 + 0x10 * entry).pack()
    return table


def context(result):
    return Context.unpack(result.tables.contexts[STREAM])


def placed(result):
    out = {}
    for write in result.writes:
        for index in range(32):
            if write.strobe >> index & 1:
                out[write.address + index] = write.data[index]
    return out


class Formats(unittest.TestCase):
    def test_headers_round_trip(self):
        tagged = TaggedHeader(1, 0x1234_5678, 0x0102_0304_0506_0708, opcode=2)
        self.assertEqual(len(tagged.encode()), 14)
        self.assertEqual(tagged.encode()[0], 0xC1)
        self.assertEqual(tagged.encode()[2:6], bytes([0x12, 0x34, 0x56, 0x78]))
        self.assertEqual(decode_header(tagged.encode()), tagged)
        untagged = UntaggedHeader(0, 3, 0x99, 0x400, opcode=4)
        self.assertEqual(len(untagged.encode()), 18)
        self.assertEqual(untagged.encode()[1], 0x44)
        self.assertEqual(decode_header(untagged.encode()), untagged)

    def test_entry_bit_positions(self):
        self.assertEqual(Context(ring_phase=1).pack(), 1 << 88)
        self.assertEqual(Context(qn=0xFF).pack(), 0xFF << 96)
        self.assertEqual(Context(head_lane=0x1F).pack(), 0x1F << 104)
        self.assertEqual(Context(head_lane_known=1).pack(), 1 << 109)
        self.assertEqual(Region(to_base=1).pack(), 1 << 80)
        self.assertEqual(Descriptor(phase=1).pack(), 1 << 127)
        self.assertEqual(PageEntry(valid=1, page=1).pack(), 0x1001)
        word = (1 << 120) | Context(valid=1, msn=7).pack()
        self.assertEqual(Context.unpack(word).pack(), word)

    def test_completion_bits(self):
        word = Completion(0x3FF, 1, 13, 5, 0xAABBCCDD, 0x11223344, 0x7777, 0).pack()
        self.assertEqual(word & 0x3FF, 0x3FF)
        self.assertEqual(word >> 10 & 1, 1)
        self.assertEqual(word >> 12 & 0xF, 13)
        self.assertEqual(word >> 16 & 0xF, 5)
        self.assertEqual(word >> 32 & 0xFFFFFFFF, 0xAABBCCDD)
        self.assertEqual(word >> 64 & 0xFFFFFFFF, 0x11223344)
        self.assertEqual(word >> 96 & 0xFFFF, 0x7777)

    def test_beats_from_offset(self):
        beats = send(0, 0, bytes(40), rx_offset=20).beats()
        self.assertEqual([(b.first, b.last, b.offset, b.count) for b in beats],
                         [(1, 0, 20, 12), (0, 0, 0, 32), (0, 1, 0, 14)])
        self.assertEqual(beats[0].length, 58)
        self.assertEqual(beats[0].data >> (8 * 20) & 0xFF, 0x41)


class Untagged(unittest.TestCase):
    def test_back_to_back_sends_take_their_own_descriptors(self):
        result = Engine(tables()).run([send(0, 0, b"A" * 8), send(1, 0, b"B" * 8)])
        self.assertEqual([w.address for w in result.writes], [0x100000, 0x200000])
        self.assertEqual([c.wr_id for c in result.completions], [0x40, 0x41])
        after = context(result)
        self.assertEqual((after.ring_head, after.ring_phase, after.msn), (0, 0, 2))

    def test_message_segments_share_a_descriptor(self):
        result = Engine(tables()).run([send(0, 0, b"x" * 32, last=0),
                                       send(0, 32, b"y" * 32, last=1)])
        self.assertEqual([w.address for w in result.writes], [0x100000, 0x100020])
        self.assertEqual(len(result.completions), 1)
        self.assertEqual(result.completions[0].count, 64)
        self.assertEqual(context(result).ring_head, 1)

    def test_unaligned_buffer_offset_needs_one_more_write(self):
        result = Engine(tables()).run([send(0, 31, bytes(range(33)))])
        self.assertEqual([(w.address, w.strobe) for w in result.writes],
                         [(0x100000, 1 << 31), (0x100020, 0xFFFFFFFF)])

    def test_ring_empty_keeps_the_advance_and_drops_the_rest(self):
        result = Engine(tables(posted=1)).run([send(0, 0, b"a"), send(1, 0, b"b"),
                                               send(2, 0, b"c")])
        self.assertEqual(result.codes, [OK, RING_EMPTY, STREAM_ERROR])
        self.assertEqual([c.status for c in result.completions], [OK, RING_EMPTY])
        after = context(result)
        self.assertEqual((after.error, after.last_error, after.ring_head, after.msn),
                         (1, RING_EMPTY, 0, 2))

    def test_buffer_overrun_places_nothing(self):
        result = Engine(tables()).run([send(0, 4090, bytes(7))])
        self.assertEqual(result.codes, [BUFFER])
        self.assertEqual(result.writes, [])

    def test_send_takes_the_lane_of_the_next_head(self):
        table = tables()
        table.descriptors[RING_BASE + 1] = Descriptor(address=0x200013, length=4096,
                                                      phase=1).pack()
        after = context(Engine(table).run([send(0, 0, b"a")]))
        self.assertEqual((after.ring_head, after.head_lane, after.head_lane_known), (1, 0x13, 1))

    def test_next_head_not_posted_leaves_the_lane_unknown(self):
        after = context(Engine(tables(posted=1)).run([send(0, 0, b"a")]))
        self.assertEqual((after.ring_head, after.head_lane_known), (1, 0))

    def test_segment_with_l_clear_takes_the_lane_of_its_own_head(self):
        table = tables()
        table.descriptors[RING_BASE] = Descriptor(address=0x100009, length=4096, phase=1).pack()
        after = context(Engine(table).run([send(0, 0, b"a", last=0)]))
        self.assertEqual((after.ring_head, after.head_lane, after.head_lane_known), (0, 9, 1))

    def test_context_write_clears_the_known_lane(self):
        written = Context(valid=1, pd=9, qn=QUEUE_NUMBER, ring_base=RING_BASE, ring_size_log2=1,
                          ring_phase=1, head_lane=0x15, head_lane_known=1).pack()
        result = Engine(tables()).run([TableWrite("context", STREAM, written),
                                       TableRead("context", STREAM)])
        self.assertEqual(Context.unpack(result.reads[0]).head_lane_known, 0)
        self.assertEqual(comparable_context(result.reads[0]),
                         comparable_context(written & ~(1 << 109)))

    def test_queue_number_and_msn(self):
        bad_queue = Segment(STREAM, UntaggedHeader(1, 4, 0, 0), b"z")
        result = Engine(tables()).run([bad_queue])
        self.assertEqual(result.codes, [QN])
        self.assertEqual(context(result).ring_head, 0)
        result = Engine(tables()).run([send(3, 0, b"z")])
        self.assertEqual(result.codes, [MSN])
        self.assertEqual(result.completions[0].wr_id, 0)


class Tagged(unittest.TestCase):
    def test_page_crossing_segment(self):
        payload = bytes(i % 251 for i in range(1460))
        result = Engine(tables()).run([rdma_write(TO_BASE + 0xF80, payload)])
        bytes_at = placed(result)
        self.assertEqual(bytes_at[0x800000 + 0xF80], payload[0])
        self.assertEqual(bytes_at[0x810000], payload[0x80])
        self.assertEqual(bytes_at[0x810000 + 1459 - 0x80], payload[1459])
        self.assertEqual(len(bytes_at), 1460)
        self.assertTrue(all(w.strobe for w in result.writes))
        self.assertEqual(len(result.writes), 4 + 42)

    def test_two_megabyte_pages(self):
        table = tables(page_2m=1, region_length=0x400000)
        region = replace(Region.unpack(table.regions[REGION]), to_base=0x200000)
        table.regions[REGION] = region.pack()
        table.pages[PAGE_INDEX] = PageEntry(valid=1, page=0x40000).pack()
        result = Engine(table).run([rdma_write(0x200000 + 0x12345, b"q" * 4)])
        self.assertEqual(result.writes[0].address, 0x40000000 + 0x12340)

    def test_bounds_overrun_by_one_byte(self):
        result = Engine(tables(region_length=0x1000)).run(
            [rdma_write(TO_BASE + 0xFA0, bytes(0x61))])
        self.assertEqual(result.codes, [BOUNDS])
        self.assertEqual(result.writes, [])
        self.assertEqual(result.completions[0].status, BOUNDS)

    def test_check_priority(self):
        table = tables()
        region = Region.unpack(table.regions[REGION])
        region.pd, region.write = 8, 0
        table.regions[REGION] = region.pack()
        self.assertEqual(Engine(table).run([rdma_write(TO_BASE, b"k")]).codes, [PD])
        self.assertEqual(Engine(tables()).run(
            [rdma_write(TO_BASE, b"k", stag=(REGION << 8) | 1)]).codes, [KEY])
        region.pd = 9
        table.regions[REGION] = region.pack()
        self.assertEqual(Engine(table).run([rdma_write(TO_BASE, b"k")]).codes, [ACCESS])
        self.assertEqual(Engine(tables()).run(
            [rdma_write(TO_BASE, b"k", stag=1 << 18)]).codes, [STAG])
        table = tables()
        table.pages[PAGE_INDEX] = 0
        self.assertEqual(Engine(table).run([rdma_write(TO_BASE, b"k")]).codes, [PAGE])

    def test_tagged_segment_keeps_the_lane(self):
        table = tables()
        table.contexts[STREAM] = replace(Context.unpack(table.contexts[STREAM]), head_lane=6,
                                         head_lane_known=1).pack()
        after = context(Engine(table).run([rdma_write(TO_BASE, b"t")]))
        self.assertEqual((after.head_lane, after.head_lane_known), (6, 1))

    def test_short_length_field(self):
        result = Engine(tables()).run([rdma_write(TO_BASE, b"", rx_length=10, sent=10)])
        self.assertEqual(result.codes, [LENGTH])


class Errors(unittest.TestCase):
    def test_closed_stream(self):
        table = tables()
        table.contexts[STREAM] = 0
        result = Engine(table).run([send(0, 0, b"a")])
        self.assertEqual(result.codes, [STREAM_CLOSED])
        self.assertEqual(result.completions[0].status, STREAM_CLOSED)
        self.assertEqual(result.tables.contexts[STREAM], 0)

    def test_length_mismatch_short_and_long(self):
        short = send(0, 0, bytes(range(64)), sent=18 + 40)
        result = Engine(tables()).run([short, send(1, 0, b"n")])
        self.assertEqual(result.codes, [LENGTH_MISMATCH, STREAM_ERROR])
        self.assertEqual(len(placed(result)), 40)
        self.assertEqual((result.completions[0].status, result.completions[0].count),
                         (LENGTH_MISMATCH, 40))
        long = send(0, 0, bytes(10), sent=18 + 30, last=0)
        result = Engine(tables()).run([long])
        self.assertEqual(len(placed(result)), 10)
        self.assertEqual(result.completions[0].status, LENGTH_MISMATCH)
        self.assertEqual(context(result).last_error, LENGTH_MISMATCH)

    def test_context_write_reopens_the_stream(self):
        table = tables(posted=1)
        reopened = Context(valid=1, pd=9, qn=QUEUE_NUMBER, ring_base=RING_BASE,
                           ring_size_log2=1, ring_head=0, ring_phase=1).pack()
        items = [send(0, 0, b"a"), send(1, 0, b"b"), TableRead("context", STREAM),
                 TableWrite("context", STREAM, reopened), send(0, 0, b"c")]
        result = Engine(table).run(items)
        self.assertEqual(result.codes, [OK, RING_EMPTY, OK])
        read = Context.unpack(result.reads[0])
        self.assertEqual((read.error, read.last_error), (1, RING_EMPTY))
        self.assertEqual(result.writes[-1].address, 0x100000)

    def test_region_invalidation_between_segments(self):
        items = [rdma_write(TO_BASE, b"a"), TableWrite("region", REGION, 0),
                 rdma_write(TO_BASE, b"b")]
        result = Engine(tables()).run(items)
        self.assertEqual(result.codes, [OK, STAG])

    def test_error_context_is_compared_without_ring_fields(self):
        word = Context(valid=1, error=1, last_error=13, msn=4, ring_head=1, ring_phase=1).pack()
        masked = Context.unpack(comparable_context(word))
        self.assertEqual((masked.msn, masked.ring_head, masked.ring_phase), (0, 0, 0))
        self.assertEqual(comparable_context(Context(valid=1, msn=4).pack()),
                         Context(valid=1, msn=4).pack())

    def test_head_lane_is_compared_only_when_known(self):
        def lane_fields(word):
            return bits(comparable_context(word), 109, 104)

        self.assertEqual(lane_fields(Context(valid=1, head_lane=7).pack()), 0)
        self.assertEqual(lane_fields(Context(valid=1, head_lane=7, head_lane_known=1).pack()),
                         0x27)
        self.assertEqual(lane_fields(Context(valid=1, error=1, head_lane=7,
                                             head_lane_known=1).pack()), 0)


class Ports(unittest.TestCase):
    def test_completion_waits_for_its_writes(self):
        result = Engine(tables()).run([send(0, 0, bytes(64)), send(1, 0, bytes(8))])
        transfers = port_transfers(result, wr_ready=lambda cycle: cycle >= 20,
                                   cpl_ready=lambda cycle: True)
        kinds = [kind for _, kind, _ in transfers]
        self.assertEqual(kinds, ["wr", "wr", "cpl", "wr", "cpl"])
        self.assertEqual(transfers[0][0], 20)

    def test_full_completion_queue_holds_the_last_write(self):
        table = tables(ring_size_log2=3, posted=8)
        segments = [send(i, 0, bytes(4)) for i in range(6)]
        result = Engine(table).run(segments)
        transfers = port_transfers(result, wr_ready=lambda cycle: True,
                                   cpl_ready=lambda cycle: cycle >= 30)
        writes = [cycle for cycle, kind, _ in transfers if kind == "wr"]
        self.assertEqual(writes[:5], [0, 1, 2, 3, 4])
        self.assertGreaterEqual(writes[5], 30)
        self.assertEqual(len([1 for _, kind, _ in transfers if kind == "cpl"]), 6)


class Registers(unittest.TestCase):
    def test_register_map(self):
        self.assertEqual(BLOCK_ID, 0x4444_5002)
        self.assertEqual(CONTROL_FIELDS, 0x0000_FFF7)
        self.assertEqual(bits(CONTROL_THRESHOLD, 15, 4), 0xFFF)
        self.assertEqual(CONTROL_ENABLE | CONTROL_AVERAGE, 0x7)
        self.assertEqual(STATUS_OVER_TEMPERATURE, 1 << 2)

    def test_over_temperature_edges(self):
        def reading(temperature, voltage=0):
            return SENSOR_VALID | voltage << 16 | temperature

        cases = [(0x000, 0x000, 0), (0xFFF, 0x000, 0), (0x001, 0x001, 1), (0x000, 0x001, 0),
                 (0x7FF, 0x800, 0), (0x800, 0x800, 1), (0x801, 0x800, 1), (0x800, 0x7FF, 1),
                 (0xFFE, 0xFFF, 0), (0xFFF, 0xFFF, 1)]
        for temperature, threshold, expected in cases:
            with self.subTest(temperature=temperature, threshold=threshold):
                self.assertEqual(over_temperature(reading(temperature), threshold), expected)
                self.assertEqual(over_temperature(reading(temperature, 0xFFF), threshold), expected)

    def test_no_reading(self):
        for threshold in (0x000, 0x001, 0xFFF):
            self.assertEqual(over_temperature(0, threshold), 0)
            self.assertEqual(over_temperature(0xFFF, threshold), 0)


class Throughput(unittest.TestCase):
    def test_slot_lifetime_from_the_cycle_table(self):
        self.assertEqual(slot_lifetime(), 12)

    def test_short_segments_one_per_two_cycles(self):
        for slots in (8, 16, 32):
            self.assertAlmostEqual(short_segment_cycles(slots), 2.0, places=2)

    def test_too_few_slots_slow_short_segments(self):
        self.assertGreater(short_segment_cycles(4), 2.9)

    def test_long_and_unaligned_rates(self):
        self.assertAlmostEqual(beats_per_cycle(TimedSegment(0, beats=47, writes=47)), 1.0,
                               places=3)
        self.assertAlmostEqual(beats_per_cycle(TimedSegment(0, beats=46, writes=47)),
                               46 / 47, places=2)

    def test_first_write_within_limit(self):
        segments = [TimedSegment(i % 3, beats=46, writes=47) for i in range(30)]
        accepted, _, _ = TrackerTiming(16).run(segments)
        self.assertTrue(all(b - a >= 46 for a, b in zip(accepted, accepted[1:])))

    def test_figure_lines(self):
        lines = figures()
        for slots in (8, 16, 32):
            self.assertTrue(any(line.startswith(f"FIGURE short_segment_cycles_slots_{slots} ")
                                for line in lines))


if __name__ == "__main__":
    unittest.main(verbosity=2)
