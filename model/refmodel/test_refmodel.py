# ----------------------------------------------------------------------------
# test_refmodel.py : self-tests of the reference model
# ----------------------------------------------------------------------------

import os
import random
import tempfile
import unittest

from .crc import MASK, POLY, crc64_bytes, crc64_serial, flit_bits
from .flit import (Dlp, TYPE_BOUNDARY, TYPE_NOP, TYPE_PAYLOAD, beat_parity,
                   build_flit, dws_to_bytes, flip_bit, flit_beats,
                   flit_crc_ok, flit_dlp)
from .frx_model import SWEEP_RX_CYCLES, AmbiguousCase, Receiver, nak_allowed
from .link import Transmitter
from .stimulus import (FAR_LAP, OP_SHIFT, READY_HIGH, READY_LOW, SUB_FAR_END, Script,
                       stream_words)
from .tlp import Packer, Tlp, header_lengths, make_tlp


def crc64_msb_first(data):
    # catalogue form CRC-64/WE: bytes enter bit 7 first
    state = MASK
    for byte in data:
        for i in range(7, -1, -1):
            feedback = ((state >> 63) & 1) ^ ((byte >> i) & 1)
            state = (state << 1) & MASK
            if feedback:
                state ^= POLY
    return state ^ MASK


def reverse8(value):
    return int("{:08b}".format(value)[::-1], 2)


def tlp(header_dws, payload_dws, tag):
    dw0 = ((0x2 if payload_dws else 0) | (1 if header_dws == 4 else 0)) << 29
    dw0 |= 0x05 << 24 | (payload_dws & 0x3FF)
    header = [dw0] + [tag << 8 | i for i in range(1, header_dws)]
    return Tlp(header, [tag << 16 | i for i in range(payload_dws)])


class CrcTest(unittest.TestCase):
    def test_catalogue_value(self):
        self.assertEqual(crc64_msb_first(b"123456789"), 0x62EC59E3F1A4F00A)

    def test_serial_matches_bit_order(self):
        data = b"123456789"
        bits = flit_bits(data, 72)
        self.assertEqual(crc64_serial(bits),
                         crc64_msb_first(bytes(reverse8(b) for b in data)))

    def test_table_matches_serial(self):
        rng = random.Random(1)
        for _ in range(20):
            data = bytes(rng.getrandbits(8) for _ in range(242))
            self.assertEqual(crc64_bytes(data), crc64_serial(flit_bits(data, 1936)))

    def test_flit_crc_field(self):
        rng = random.Random(2)
        area = bytes(rng.getrandbits(8) for _ in range(236))
        flit = build_flit(area, Dlp(ftype=TYPE_PAYLOAD, seq=5))
        bits = flit_bits(flit, 2048)
        crc = crc64_serial(bits[:1936])
        for j in range(64):
            self.assertEqual(bits[1936 + j], (crc >> j) & 1)
        self.assertTrue(flit_crc_ok(flit))
        for bit in (0, 1000, 1887, 1888, 1935, 1936, 1999):
            self.assertFalse(flit_crc_ok(flip_bit(flit, bit)))
        self.assertTrue(flit_crc_ok(flip_bit(flit, 2000)))


class FlitTest(unittest.TestCase):
    def test_dlp_fields(self):
        dlp = Dlp(ftype=2, seq=0x2AB, kind=1, ack_seq=0x155, fc_valid=1,
                  fc_type=5, fc_hdr=0xA5, fc_data=0xC3C)
        value = dlp.pack()
        self.assertEqual(value & 3, 2)
        self.assertEqual((value >> 2) & 0x3FF, 0x2AB)
        self.assertEqual((value >> 14) & 0x3FF, 0x155)
        self.assertEqual((value >> 36) & 0xFFF, 0xC3C)
        flit = build_flit(bytes(236), dlp)
        self.assertEqual(flit_dlp(flit), dlp)
        # DLP bit 0 is flit bit 1888, bit 0 of byte 236
        self.assertEqual(flit[236] & 3, 2)

    def test_beat_layout(self):
        dws = list(range(0x1000, 0x1000 + 59))
        flit = build_flit(dws_to_bytes(dws), Dlp())
        beats = flit_beats(flit)
        for n in range(59):
            self.assertEqual((beats[n // 16] >> (32 * (n % 16))) & 0xFFFFFFFF, dws[n])
        self.assertEqual(beats[0] & 0xFF, 0x00)
        self.assertEqual((beats[0] >> 8) & 0xFF, 0x10)

    def test_parity(self):
        self.assertEqual(beat_parity(0), 0)
        self.assertEqual(beat_parity(1), 1)
        self.assertEqual(beat_parity(1 << 256), 2)
        self.assertEqual(beat_parity(3 | (7 << 300)), 2)


class PackingTest(unittest.TestCase):
    def packed(self, tlps, pad_at=None):
        rng = random.Random(3)
        packer = Packer(rng)
        for item in tlps:
            packer.push(item)
        areas = []
        while packer.has_data():
            areas.append(packer.take_area(pad_at))
        return areas

    def released(self, areas):
        receiver = Receiver()
        for seq, area in enumerate(areas):
            receiver.have.add(seq)
            receiver.flits[seq] = area
        receiver.synced = True
        receiver.received = 0
        receiver.highest = len(areas) - 1
        receiver._advance()
        return receiver.streams

    def test_three_sizes(self):
        # 64, 68 and 132 bytes: 3+16, 4+17 and 4+33 DWs, 77 DWs in all
        a, b, c = tlp(3, 16, 1), tlp(4, 17, 2), tlp(4, 33, 3)
        areas = self.packed([a, b, c])
        self.assertEqual(len(areas), 2)
        self.assertEqual(areas[0][0:19], a.dws)
        self.assertEqual(areas[0][19:40], b.dws)
        self.assertEqual(areas[0][40:59], c.dws[:19])
        self.assertEqual(areas[1][0:18], c.dws[19:])
        self.assertEqual(areas[1][18] >> 24, 0)
        out = self.released(areas)
        self.assertEqual([h[0] for h in out.headers],
                         [a.header_word(), b.header_word(), c.header_word()])
        self.assertEqual(b.header_word() >> 96, b.header[3])
        self.assertEqual(a.header_word() >> 96, 0)
        self.assertEqual([d[0] for d in out.dws], a.payload + b.payload + c.payload)
        firsts = [i for i, d in enumerate(out.dws) if d[1]]
        lasts = [i for i, d in enumerate(out.dws) if d[2]]
        self.assertEqual(firsts, [0, 16, 33])
        self.assertEqual(lasts, [15, 32, 65])
        self.assertEqual([d[3] for d in out.dws[30:36]], [1, 1, 1, 2, 2, 2])
        self.assertEqual(out.released[1].first_dw, 48)
        self.assertIsNone(out.released[1].first_header)
        self.assertEqual(out.released[0].header_start, 0)
        self.assertEqual(out.dws[47][4], 0)
        self.assertEqual(out.dws[48][4], 1)

    def test_header_across_flits(self):
        a, b = tlp(3, 54, 1), tlp(4, 2, 2)
        areas = self.packed([a, b])
        self.assertEqual(areas[0][57:59], b.header[:2])
        self.assertEqual(areas[1][0:2], b.header[2:])
        out = self.released(areas)
        self.assertEqual(out.headers[1], (b.header_word(), 0, 1))
        self.assertEqual(out.released[1].first_header, 1)
        self.assertIsNone(out.released[1].header_start)
        self.assertEqual(out.released[1].first_dw, 54)

    def test_header_in_beat3(self):
        a, b = tlp(3, 104, 1), tlp(3, 16, 2)
        areas = self.packed([a, b])
        self.assertEqual(areas[1][48:51], b.header)
        out = self.released(areas)
        self.assertEqual(out.released[1].header_start, 1)
        self.assertEqual(out.released[1].header_beat, 3)
        self.assertEqual(out.released[0].header_beat, 0)
        self.assertEqual(out.released[1].first_dw, 56)

    def test_padding_and_no_payload(self):
        a, b = tlp(4, 0, 1), tlp(3, 0, 2)
        c = tlp(3, 1, 3)
        areas = self.packed([a, b, c], pad_at=7)
        self.assertEqual(areas[0][7] >> 24, 0)
        self.assertEqual(areas[1][0:4], c.dws)
        out = self.released(areas)
        self.assertEqual(len(out.headers), 3)
        self.assertEqual([d[0] for d in out.dws], c.payload)
        self.assertTrue(out.dws[0][1] and out.dws[0][2])

    def test_smallest_header_is_not_padding(self):
        # fmt 000 with type 00001 puts 0x01 in bits 31:24
        small = Tlp([0x01000000 | 0x3FF, 0x11, 0x22], [])
        areas = self.packed([small, tlp(3, 2, 4)])
        out = self.released(areas)
        self.assertEqual([h[0] for h in out.headers][0], small.header_word())
        self.assertEqual(len(out.headers), 2)
        self.assertEqual(len(out.dws), 2)

    def test_length_zero_is_1024(self):
        self.assertEqual(header_lengths(0x40000000 | 0x05000000), (3, 1024))
        self.assertEqual(header_lengths(0x20000000 | 0x3FF), (4, 0))
        rng = random.Random(4)
        big = make_tlp(rng, 1024, four_dw=True)
        self.assertEqual(big.header[0] & 0x3FF, 0)
        areas = self.packed([big, tlp(3, 1, 9)])
        out = self.released(areas)
        self.assertEqual(len(out.dws), 1025)
        self.assertTrue(out.dws[1023][2])


class ReceiverTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(5)
        self.tx = Transmitter(self.rng)
        self.rx = Receiver()
        for _ in range(8):
            self.tx.packer.push(make_tlp(self.rng, 16))

    def test_sync_and_order(self):
        event = self.rx.flit(self.tx.nop(boundary=True))
        self.assertEqual(event["outcome"], "sync")
        self.assertEqual(self.rx.received, 0)
        seq0, flit0 = self.tx.payload()
        seq1, flit1 = self.tx.payload()
        self.assertEqual((seq0, seq1), (0, 1))
        event = self.rx.flit(flit1)
        self.assertEqual(event["outcome"], "commit")
        self.assertTrue(event["gap"])
        self.assertEqual(event["recv_after"], 0)
        event = self.rx.flit(flit0)
        self.assertEqual(event["recv_after"], 2)
        self.assertFalse(event["gap"])
        self.assertEqual(self.rx.flit(flit1)["outcome"], "duplicate")

    def test_unsynced_payload_is_not_counted(self):
        _, flit = self.tx.payload()
        self.assertEqual(self.rx.flit(flit)["outcome"], "unsynced")
        self.assertEqual(self.rx.counts["FLITS_GOOD"], 0)

    def test_bad_flit_priority(self):
        self.rx.flit(self.tx.nop(boundary=True))
        _, flit = self.tx.payload()
        bad = flip_bit(flit, 3)
        self.rx.flit(bad, par_err=True, fec_uncorr=True)
        self.rx.flit(bad, par_err=True)
        self.rx.flit(bad)
        self.assertEqual((self.rx.counts["ERR_FEC"], self.rx.counts["ERR_PARITY"],
                          self.rx.counts["ERR_CRC"]), (1, 1, 1))

    def test_nop_opens_gap(self):
        self.rx.flit(self.tx.nop(boundary=True))
        self.tx.payload()
        event = self.rx.flit(self.tx.nop())
        self.assertTrue(event["gap"])
        self.assertTrue(event["nak_ok"])
        self.assertEqual(event["recv_after"], 0)

    def test_window_needs_release_bound(self):
        self.rx.flit(self.tx.nop(boundary=True))
        for _ in range(8):
            self.tx.packer.push(make_tlp(self.rng, 16))
        flits = [self.tx.payload() for _ in range(3)]
        for _, flit in flits:
            self.rx.flit(flit)
        # release may lag anywhere from 0 to 3, so 130 is undecided
        with self.assertRaises(AmbiguousCase):
            self.rx.payload_outcome(130)
        self.assertEqual(self.rx.payload_outcome(127), "commit")
        self.assertEqual(self.rx.payload_outcome(131), "out_of_window")
        self.assertEqual(self.rx.payload_outcome(1), "duplicate")
        self.assertEqual(self.rx.payload_outcome(600), "duplicate")
        self.rx.set_release_min(3)
        self.assertEqual(self.rx.payload_outcome(130), "commit")


class LeadRuleTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(6)
        self.rx = Receiver()
        self.rx.flit(self.flit(TYPE_BOUNDARY, 1023))

    def flit(self, ftype, seq):
        area = bytes(self.rng.getrandbits(8) for _ in range(236))
        return build_flit(area, Dlp(ftype=ftype, seq=seq))

    def fill_window(self):
        # a stalled fabric: 128 flits received, release held near 0
        for seq in range(128):
            self.rx.flit(self.flit(TYPE_PAYLOAD, seq))
        self.rx.now += SWEEP_RX_CYCLES
        self.rx.release_cap = 0

    def test_ahead_of_window_moves_highest(self):
        self.fill_window()
        event = self.rx.flit(self.flit(TYPE_PAYLOAD, 300))
        self.assertEqual(event["outcome"], "out_of_window")
        self.assertEqual(self.rx.highest, 300)
        self.assertTrue(event["gap"])
        self.assertEqual(event["recv_after"], 128)
        self.assertEqual(self.rx.counts["OUT_OF_WINDOW"], 1)

    def test_distance_over_512_at_lead_below_512_is_new(self):
        self.fill_window()
        event = self.rx.flit(self.flit(TYPE_PAYLOAD, 600))
        self.assertEqual(event["outcome"], "out_of_window")
        self.assertEqual(self.rx.highest, 600)
        self.assertEqual(self.rx.counts["DUPLICATES"], 0)

    def test_lead_of_512_is_a_duplicate(self):
        self.fill_window()
        self.assertEqual(self.rx.payload_outcome(128 + 512), "duplicate")
        self.assertEqual(self.rx.payload_outcome(128 + 511), "out_of_window")
        self.assertEqual(self.rx.payload_outcome(127), "duplicate")
        self.assertEqual(self.rx.payload_outcome(136), "out_of_window")
        # release may have moved up to 8 flits before the stall held
        with self.assertRaises(AmbiguousCase):
            self.rx.payload_outcome(130)

    def test_nop_beyond_window_moves_highest(self):
        self.fill_window()
        event = self.rx.flit(self.flit(TYPE_NOP, 301))
        self.assertEqual(self.rx.highest, 301)
        self.assertTrue(event["gap"])
        self.rx.flit(self.flit(TYPE_NOP, 200))
        self.assertEqual(self.rx.highest, 301)
        self.rx.flit(self.flit(TYPE_NOP, 128 + 512))
        self.assertEqual(self.rx.highest, 301)

    def test_gap_closes_only_at_highest(self):
        self.fill_window()
        self.rx.flit(self.flit(TYPE_PAYLOAD, 140))
        self.rx.release_cap = None
        self.rx.set_release_min(128)
        for seq in range(128, 140):
            self.assertTrue(self.rx.flit(self.flit(TYPE_PAYLOAD, seq))["gap"])
        event = self.rx.flit(self.flit(TYPE_PAYLOAD, 140))
        self.assertFalse(event["gap"])
        self.assertEqual(event["recv_after"], 141)

    def test_sweep_of_received_is_timing_free(self):
        for seq in range(1, 100):
            self.rx.flit(self.flit(TYPE_PAYLOAD, seq))
        self.rx.now += SWEEP_RX_CYCLES
        self.rx.flit(self.flit(TYPE_PAYLOAD, 0))
        self.assertEqual(self.rx.received, 100)
        # the block's received can still be walking from 0 to 100
        with self.assertRaises(AmbiguousCase):
            self.rx.payload_outcome(580)
        self.rx.note_received(100)
        self.assertEqual(self.rx.payload_outcome(580), "out_of_window")

    def test_sweep_ends_with_time(self):
        for seq in range(1, 100):
            self.rx.flit(self.flit(TYPE_PAYLOAD, seq))
        self.rx.flit(self.flit(TYPE_PAYLOAD, 0))
        with self.assertRaises(AmbiguousCase):
            self.rx.payload_outcome(580)
        self.rx.now += SWEEP_RX_CYCLES
        self.assertEqual(self.rx.payload_outcome(580), "out_of_window")


class NakRuleTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)
        self.rx = Receiver()
        self.rx.flit(self.flit(TYPE_BOUNDARY, 1023))

    def flit(self, ftype, seq):
        area = bytes(self.rng.getrandbits(8) for _ in range(236))
        return build_flit(area, Dlp(ftype=ftype, seq=seq))

    def legal(self, event, seq):
        return nak_allowed(event, seq, event["release_top"])

    def test_every_missing_flit_up_to_highest(self):
        self.rx.flit(self.flit(TYPE_PAYLOAD, 0))
        self.rx.flit(self.flit(TYPE_PAYLOAD, 3))
        event = self.rx.flit(self.flit(TYPE_PAYLOAD, 6))
        self.assertEqual((event["recv_after"], event["highest"]), (1, 6))
        self.assertEqual([s for s in range(1020, 1024) if self.legal(event, s)], [])
        self.assertEqual([s for s in range(0, 10) if self.legal(event, s)], [1, 2, 4, 5])
        self.assertTrue(event["nak_ok"])

    def test_window_of_the_highest_release(self):
        self.rx.flit(self.flit(TYPE_PAYLOAD, 0))
        event = self.rx.flit(self.flit(TYPE_NOP, 300))
        # release can have reached received, so the window can end at 128
        self.assertEqual(event["release_top"], 1)
        self.assertTrue(self.legal(event, 128))
        self.assertFalse(self.legal(event, 129))
        self.assertFalse(self.legal(event, 300))

    def test_stalled_window(self):
        for seq in range(128):
            self.rx.flit(self.flit(TYPE_PAYLOAD, seq))
        self.rx.now += SWEEP_RX_CYCLES
        self.rx.release_cap = 0
        event = self.rx.flit(self.flit(TYPE_PAYLOAD, 300))
        # release can have passed at most 8 flits, so 128 to 135 can be NAKed
        self.assertEqual(event["release_top"], 8)
        self.assertTrue(event["capped"])
        self.assertEqual([s for s in range(120, 301) if self.legal(event, s)],
                         list(range(128, 136)))

    def test_bad_flit_names_received(self):
        event = self.rx.flit(flip_bit(self.flit(TYPE_PAYLOAD, 0), 9))
        self.assertFalse(event["gap"])
        self.assertTrue(event["nak_ok"])
        self.assertTrue(self.legal(event, 0))
        self.assertFalse(self.legal(event, 1))

    def test_no_nak_before_sync(self):
        rx = Receiver()
        event = rx.flit(flip_bit(self.flit(TYPE_PAYLOAD, 0), 9))
        self.assertFalse(event["nak_ok"])
        self.assertFalse(nak_allowed(event, 0, event["release_top"]))


class NakStateTest(unittest.TestCase):
    def stalled(self, wait_before_ready):
        script = Script("nak_state", 8)
        script.filler = lambda: script.tx.packer.push(make_tlp(script.rng, 200))
        script.tx.last_seq = 1023
        script.nop(boundary=True)
        script.payload()
        finish = script.tx.packer
        while finish.in_tlp():
            script.payload()
        script.drain()
        script.idle(100)
        script.ready(READY_LOW, READY_LOW)
        start = script.rx.received
        for _ in range(128):
            script.payload()
        for _ in range(8):
            script.payload(lost=True)
        script.payload()
        self.assertEqual(script.events[-1]["outcome"], "out_of_window")
        self.assertEqual(script.events[-1]["release_top"], (start + 8) % 1024)
        script.idle(wait_before_ready)
        script.ready(READY_HIGH, READY_HIGH)
        script.payload()
        return script

    def test_cap_holds_while_the_state_is_current(self):
        # Ready rises while the last stalled state is current, and within
        # 200 rx cycles of the one before, so neither keeps the bound.
        script = self.stalled(0)
        for index in (-3, -2):
            self.assertTrue(script.events[index]["capped"])
            self.assertEqual(script.release_top(len(script.events) + index),
                             script.events[index]["recv_after"])
        script = self.stalled(400)
        self.assertEqual(script.release_top(len(script.events) - 3),
                         script.events[-3]["release_top"])
        self.assertEqual(script.release_top(len(script.events) - 2),
                         script.events[-2]["recv_after"])

class FarEndTest(unittest.TestCase):
    def setUp(self):
        self.script = Script("far", 7)
        self.script.send(self.script.tx.nop(boundary=True))
        self.lap = []
        for _ in range(FAR_LAP):
            # one TLP of 3 + 56 DWs fills a flit's TLP area exactly
            self.script.tx.packer.push(make_tlp(self.script.rng, 56))
            self.lap.append(self.script.tx.payload()[1])
        self.script.tx.last_seq = 1023

    def test_every_flit_released_once_in_order(self):
        script = self.script
        script.far_end(self.lap, [0] * (2 * FAR_LAP + 5))
        released = [entry.seq for entry in script.streams.released]
        self.assertEqual(released, [k % 1024 for k in range(2 * FAR_LAP + 5)])
        self.assertEqual(len(script.streams.headers), 2 * FAR_LAP + 5)
        self.assertEqual(script.streams.headers[FAR_LAP][0], script.streams.headers[0][0])
        self.assertEqual(script.rx.received, 5)
        self.assertEqual(script.tx.last_seq, 4)
        self.assertEqual(script.rx.counts["FLITS_GOOD"], 2 * FAR_LAP + 5)
        self.assertEqual(script.ops[-1], (OP_SHIFT << 60) | (SUB_FAR_END << 56))

    def test_lap_must_start_at_received(self):
        with self.assertRaises(AssertionError):
            self.script.far_end(self.lap[1:] + self.lap[:1], [0] * FAR_LAP)

    def phase_between_flits(self):
        script = self.script
        script.tx.packer.push(make_tlp(script.rng, 56))
        script.payload(fields={})
        lap = []
        for _ in range(FAR_LAP):
            script.tx.packer.push(make_tlp(script.rng, 56))
            lap.append(script.tx.payload()[1])
        script.tx.last_seq = 0
        script.far_end(lap, [0] * (2 * FAR_LAP + 5))
        script.tx.packer.push(make_tlp(script.rng, 56))
        script.tx.packer.push(make_tlp(script.rng, 56))
        script.payload(fields={})
        script.payload(fields={})
        return script

    def test_lap_marks(self):
        script = self.phase_between_flits()
        flits = 2 * FAR_LAP + 5
        self.assertEqual(script.far_laps, [(1, 56, 1, FAR_LAP, 56 * FAR_LAP, FAR_LAP,
                                            flits, 56 * flits, flits)])

    def read_words(self, folder, name):
        with open(os.path.join(folder, name)) as handle:
            return [int(line, 16) for line in handle if not line.startswith("//")]

    def test_one_lap_written_and_repeated(self):
        script = self.phase_between_flits()
        with tempfile.TemporaryDirectory() as root:
            folder = script.write(root)
            marks = self.read_words(folder, "farlap.hex")
            written = [self.read_words(folder, name) for name in ("hdr.hex", "dw.hex", "rel.hex")]
        self.assertEqual(marks, list(script.far_laps[0]))
        self.assertEqual([len(words) for words in written], [FAR_LAP + 3, 56 * (FAR_LAP + 3), FAR_LAP + 3])

        # the bench's reading: the lap's entries again and again with the
        # header, DW and release numbers moved on by one lap each time
        def field(word, low, width, step):
            value = (word >> low) & ((1 << width) - 1)
            if value == (1 << width) - 1:
                return word
            return word + (step << low)

        for kind, full in enumerate(stream_words(script.streams)):
            start, length, total = marks[kind], marks[3 + kind], marks[6 + kind]
            words = written[kind]
            seen = words[:start]
            for index in range(total):
                lap, offset = divmod(index, length)
                word = words[start + offset]
                headers, dws, rels = (lap * n for n in marks[3:6])
                if kind == 1:
                    word += (headers << 34) + (rels << 50)
                elif kind == 2:
                    word = field(field(field(word, 0, 20, headers), 20, 22, dws), 42, 20, headers)
                seen.append(word)
            seen += words[start + length:]
            self.assertEqual(seen, full)

    def test_differing_lap_is_refused(self):
        script = self.phase_between_flits()
        value, first, last, tlp, rel = script.streams.dws[56 * (FAR_LAP + 7)]
        script.streams.dws[56 * (FAR_LAP + 7)] = (value ^ 1, first, last, tlp, rel)
        with tempfile.TemporaryDirectory() as root:
            with self.assertRaises(AssertionError):
                script.write(root)


if __name__ == "__main__":
    unittest.main()
