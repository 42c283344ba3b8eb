import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import iou_model as model
from iou_model import Beat, encode


def write(stream, address, count, tag=1):
    return [Beat(stream, encode(model.OP_WRITE, int(index == count - 1), count - 1, tag, address + 16 * index),
                 0xFFFF, index) for index in range(count)]


def single(stream, op, address, length=0, last=1):
    return Beat(stream, encode(op, last, length, 2, address), 0xFFFF, 0)


class HashTest(unittest.TestCase):
    # L = 0x123456789A, ten groups 1..A fold to 0xB
    def test_xor_of_ten_groups(self):
        self.assertEqual(model.slice_of(0x123456789A00, 2, 0), 0xB)

    def test_low_bits(self):
        self.assertEqual(model.slice_of(0x123456789A00, 2, 1), 0xA)

    # bit 45 of A is bit 39 of L at 64 B and bit 33 at 4 KiB
    def test_top_group(self):
        self.assertEqual(model.slice_of(1 << 45, 0, 0), 0x8)
        self.assertEqual(model.slice_of(1 << 45, 6, 0), 0x2)

    def test_granule_code_above_six(self):
        self.assertEqual(model.slice_of(1 << 45, 7, 0), model.slice_of(1 << 45, 6, 0))


class SplitTest(unittest.TestCase):
    # 16 beats from 0x1020 at 64 B: 2 + 4 + 4 + 4 + 2 beats on lines 0x40..0x44
    def test_cut_at_64_bytes(self):
        result = model.run(write(0, 0x1020, 16), granule=0)
        shape = [(piece.beats[0].hdr >> 18, len(piece.beats), piece.slice, piece.token) for piece in result.pieces]
        self.assertEqual(shape, [(0x1020, 2, 4, 0), (0x1040, 4, 5, 0), (0x1080, 4, 6, 0),
                                 (0x10C0, 4, 7, 0), (0x1100, 2, 0, 0)])
        lasts = [beat.last for piece in result.pieces for beat in piece.beats]
        self.assertEqual(lasts, [0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 1])

    # 16 beats from 0x2080 at 256 B: lines 0x20 and 0x21, slices 2 and 3
    def test_cut_at_256_bytes(self):
        result = model.run(write(2, 0x2080, 16), granule=2)
        self.assertEqual([(piece.slice, len(piece.beats)) for piece in result.pieces], [(2, 8), (3, 8)])

    def test_tokens_and_snapshot(self):
        beats = write(0, 0x1020, 16) + write(0, 0x1040, 1) + [single(0, model.OP_READ, 0x1000, 15)]
        result = model.run(beats, granule=0)
        self.assertEqual(result.pieces[-1].token, 1)
        snapshot = [0] * 16
        snapshot[4] = 1
        snapshot[5] = 2
        snapshot[6] = 1
        snapshot[7] = 1
        snapshot[0] = 1
        self.assertEqual(result.snapshots(0), [snapshot])
        self.assertEqual(result.ordered[0].slice, 4)

    def test_token_wraps_and_snapshot_does_not(self):
        beats = []
        for _ in range(257):
            beats += write(3, 0x100, 1)
        beats.append(single(3, model.OP_FETCH_ADD, 0x100))
        result = model.run(beats, granule=2)
        self.assertEqual(result.pieces[256].token, 0)
        self.assertEqual(result.pieces[256].sequence, 256)
        self.assertEqual(result.snapshots(3)[0][1], 257)


class LegalityTest(unittest.TestCase):
    def test_illegal_beats_are_dropped(self):
        beats = [single(1, 5, 0x40),
                 single(1, model.OP_READ, 0x30, 16),
                 single(1, model.OP_READ, 0x30, 15),
                 single(1, model.OP_FETCH_ADD, 0x40, 1),
                 single(1, model.OP_COMPARE_SWAP, 0x40, 2),
                 single(1, model.OP_COMPARE_SWAP, 0x40, 1, last=0),
                 single(1, model.OP_COMPARE_SWAP, 0x50, 1, last=1)]
        result = model.run(beats)
        self.assertEqual(len(result.dropped), 4)
        self.assertEqual([len(entry.beats) for entry in result.ordered], [1, 2])

    # The block ends a write at its last beat and never reads a write's length.
    def test_write_length_above_15_is_passed_on(self):
        beats = []
        for length, count in ((16, 1), (40, 3), (63, 16), (31, 20)):
            beats += [Beat(2, encode(model.OP_WRITE, int(index == count - 1), length, 7, 0x4000 + 16 * index),
                           0xFFFF, index) for index in range(count)]
        result = model.run(beats, granule=6)
        self.assertEqual(result.dropped, [])
        self.assertEqual([len(piece.beats) for piece in result.pieces], [1, 3, 16, 20])
        self.assertEqual([beat.hdr for piece in result.pieces for beat in piece.beats], [beat.hdr for beat in beats])
        self.assertEqual([piece.token for piece in result.pieces], [0, 1, 2, 3])

    def test_read_has_no_data(self):
        beat = Beat(0, encode(model.OP_READ, 1, 3, 9, 0x80), 0xFFFF, 0x1234)
        request = model.run([beat]).requests[(model.slice_of(0x80, 2, 0), 0, model.NON_POSTED)][0]
        self.assertEqual((request.be, request.data, request.token, request.last), (0, 0, 0, 1))


class BadInputTest(unittest.TestCase):
    def test_misaligned_write(self):
        with self.assertRaises(ValueError):
            model.run(write(0, 0x1008, 1))

    def test_read_inside_write(self):
        with self.assertRaises(ValueError):
            model.run(write(0, 0x1000, 4)[:2] + [single(0, model.OP_READ, 0x2000)])

    def test_unfinished_request(self):
        with self.assertRaises(ValueError):
            model.run(write(0, 0x1000, 4)[:3])


if __name__ == "__main__":
    unittest.main()
