import unittest

from model.spmv_fp import NEG_ZERO, POS_ZERO
from model.spmv_model import (ERROR_FIELD, ERROR_LENGTH, ERROR_OPCODE, START_JOB, WRITE_DESC,
                              WRITE_VALUE, WRITE_X, Engine, UnwrittenRead, descriptor, header)

ONE = 0x3F80
TWO = 0x4000


def lanes(*values):
    word = 0
    for j, value in enumerate(values):
        word |= value << (16 * j)
    return word


def row(data, r):
    return (data >> (32 * r)) & 0xFFFFFFFF


class Packets(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()

    def send(self, *beats):
        for tdata, tlast in beats:
            self.engine.beat(tdata, tlast)

    def test_write_and_multicast(self):
        self.send((header(WRITE_DESC, 0x81, 255, 2), 0), (0x11 | (1 << 100), 0), (0x22, 1))
        for s in (0, 7):
            self.assertEqual(self.engine.slices[s].desc[255], 0x11)
            self.assertEqual(self.engine.slices[s].desc[0], 0x22)
        self.assertIsNone(self.engine.slices[1].desc[255])
        self.send((header(WRITE_X, 0x02, 3, 1, xbuf=1), 0), (0x33, 1))
        self.assertEqual(self.engine.slices[1].xbuf[1][3], 0x33)
        self.assertIsNone(self.engine.slices[1].xbuf[0][3])
        self.assertEqual(self.engine.error, 0)

    def test_unknown_opcode_drops_packet(self):
        self.send((header(5, 0x01, 0, 1), 0), (header(WRITE_DESC, 0x01, 0, 1), 0), (0x44, 1))
        self.assertIsNone(self.engine.slices[0].desc[0])
        self.assertEqual(self.engine.error, ERROR_OPCODE)
        self.assertEqual(self.engine.state, "header")

    def test_opcode_error_hides_field_error(self):
        self.send((header(0, 0x00, 0, 0), 1))
        self.assertEqual(self.engine.error, ERROR_OPCODE)

    def test_field_errors(self):
        self.send((header(WRITE_DESC, 0x00, 0, 1), 0), (0x55, 1))
        self.send((header(WRITE_VALUE, 0x01, 0, 0), 1))
        self.send((header(WRITE_X, 0x01, 0, 300), 0), (0x66, 0), (0x77, 1))
        slice0 = self.engine.slices[0]
        self.assertIsNone(slice0.desc[0])
        self.assertIsNone(slice0.values[0])
        self.assertIsNone(slice0.xbuf[0][0])
        self.assertEqual(self.engine.error, ERROR_FIELD)

    def test_field_error_hides_length_error(self):
        self.send((header(START_JOB, 0x01, 0, 0), 0), (0, 1))
        self.assertEqual(self.engine.error, ERROR_FIELD)

    def test_start_without_tlast(self):
        self.send((header(START_JOB, 0x01, 0, 1), 0), (header(START_JOB, 0x01, 0, 1), 1))
        self.assertEqual(self.engine.slices[0].jobs, 0)
        self.assertEqual(self.engine.error, ERROR_LENGTH)
        self.assertEqual(self.engine.state, "header")

    def test_write_with_tlast_on_header(self):
        self.send((header(WRITE_DESC, 0x01, 0, 2), 1), (header(WRITE_DESC, 0x01, 1, 1), 0), (0x88, 1))
        self.assertIsNone(self.engine.slices[0].desc[0])
        self.assertEqual(self.engine.slices[0].desc[1], 0x88)
        self.assertEqual(self.engine.error, ERROR_LENGTH)

    def test_tlast_early(self):
        self.send((header(WRITE_DESC, 0x01, 10, 4), 0), (0x1, 0), (0x2, 1),
                  (header(WRITE_DESC, 0x01, 20, 1), 0), (0x3, 1))
        desc = self.engine.slices[0].desc
        self.assertEqual(desc[10:14], [0x1, 0x2, None, None])
        self.assertEqual(desc[20], 0x3)
        self.assertEqual(self.engine.error, ERROR_LENGTH)

    def test_tlast_late(self):
        self.send((header(WRITE_VALUE, 0x01, 4, 2), 0), (0x1, 0), (0x2, 0),
                  (header(WRITE_VALUE, 0x01, 6, 1), 0), (0x3, 1))
        values = self.engine.slices[0].values
        self.assertEqual(values[4:7], [0x1, 0x2, None])
        self.assertEqual(self.engine.error, ERROR_LENGTH)
        self.assertEqual(self.engine.state, "header")


class Jobs(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()
        self.slice0 = self.engine.slices[0]
        self.slice0.xbuf[0][0] = lanes(ONE, TWO, 0x7F80, 0x7FC0)
        self.slice0.xbuf[1][0] = lanes(TWO, TWO, TWO, TWO)

    def start(self, first, count, xbuf=0):
        self.engine.beat(header(START_JOB, 0x01, first, count, xbuf), 1)

    def test_absent_positions_and_empty_blocks(self):
        self.slice0.values[0] = lanes(TWO, 0x8000)
        self.slice0.desc[0] = descriptor(0x0021, 0, 0)
        self.slice0.desc[1] = descriptor(0x0000, 0, 0, row_end=True)
        self.start(0, 2)
        (index, data), = self.slice0.results
        self.assertEqual(index, 0)
        self.assertEqual([row(data, r) for r in range(4)], [0x40000000, POS_ZERO, POS_ZERO, POS_ZERO])

    def test_carry_across_jobs_and_row_index(self):
        self.slice0.values[0] = lanes(ONE)
        self.slice0.desc[5] = descriptor(0x0001, 0, 0)
        self.slice0.desc[6] = descriptor(0x0001, 0, 0, row_end=True)
        self.slice0.desc[7] = descriptor(0x0001, 0, 0, row_end=True)
        self.start(5, 1)
        self.start(6, 2, xbuf=1)
        self.start(7, 1)
        rows = [(index, row(data, 0)) for index, data in self.slice0.results]
        self.assertEqual(rows, [(0, 0x40400000), (1, 0x40000000), (0, 0x3F800000)])

    def test_wraps(self):
        self.slice0.values[255] = lanes(*([0] * 15 + [ONE]))
        self.slice0.values[0] = lanes(TWO)
        self.slice0.desc[255] = descriptor(0x0003, 0, 4095)
        self.slice0.desc[0] = descriptor(0x0000, 0, 0, row_end=True)
        self.start(255, 2)
        self.assertEqual(row(self.slice0.results[0][1], 0), 0x40A00000)

    def test_negative_zero_kept(self):
        self.slice0.values[0] = lanes(0x0D00, 0x8D20)
        self.slice0.xbuf[0][1] = lanes(0x3380, ONE, ONE, ONE)
        self.slice0.desc[0] = descriptor(0x0001, 1, 0)
        self.slice0.desc[1] = descriptor(0x0001, 1, 1)
        self.slice0.desc[2] = descriptor(0x0000, 0, 0, row_end=True)
        self.start(0, 3)
        self.assertEqual(row(self.slice0.results[0][1], 0), NEG_ZERO)

    def test_unwritten_read(self):
        self.slice0.desc[0] = descriptor(0x0001, 0, 16, row_end=True)
        with self.assertRaises(UnwrittenRead):
            self.start(0, 1)


if __name__ == "__main__":
    unittest.main()
