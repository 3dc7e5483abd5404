#!/usr/bin/env python3
import argparse
import random
import struct
import sys
import tempfile
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parents[1]))
sys.dont_write_bytecode = True

from model import vectors
from model.spmv_model import (START_JOB, WRITE_DESC, WRITE_VALUE, WRITE_X, Engine, descriptor,
                              header)

SLICES = 8
ALL = 0xFF
BEAT_LIMIT = 3000
WORKLOAD_BEAT_LIMIT = 6000


def bf(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if bits & 0xFFFF:
        raise ValueError(f"{value} is not exact in bf16")
    return bits >> 16


INF = 0x7F80
NEG_INF = 0xFF80
NAN = 0x7FC1


class Block:

    def __init__(self, elements, col_block, row_end=False):
        self.bitmap = 0
        for r, c in elements:
            self.bitmap |= 1 << (4 * r + c)
        self.values = [elements[key] for key in sorted(elements, key=lambda rc: 4 * rc[0] + rc[1])]
        self.col_block = col_block
        self.row_end = row_end


class Stream:

    def __init__(self):
        self.beats = []

    def beat(self, tdata, tlast, idle=0):
        self.beats.append((idle, tdata, bool(tlast)))

    def packet(self, head, data=()):
        self.beat(head, not data)
        for i, word in enumerate(data):
            self.beat(word, i == len(data) - 1)

    def write_desc(self, mask, address, words):
        for start in range(0, len(words), 256):
            chunk = words[start:start + 256]
            self.packet(header(WRITE_DESC, mask, address + start, len(chunk)), chunk)

    def write_values(self, mask, address, lines):
        for start in range(0, len(lines), 256):
            chunk = lines[start:start + 256]
            self.packet(header(WRITE_VALUE, mask, address + start, len(chunk)), chunk)

    def write_x(self, mask, buffer, address, words):
        self.packet(header(WRITE_X, mask, address, len(words), buffer), words)

    def start_job(self, mask, first, count, xbuf):
        self.packet(header(START_JOB, mask, first, count, xbuf))


# random data

def random_bf16(rng, low, high):
    return (rng.getrandbits(1) << 15) | ((rng.randint(low, high) + 127) << 7) | rng.getrandbits(7)


def bitmap_with(rng, count):
    return sum(1 << p for p in rng.sample(range(16), count))


def random_bitmap(rng, density):
    bitmap = 0
    while bitmap == 0:
        bitmap = sum(1 << p for p in range(16) if rng.random() < density)
    return bitmap


def random_block(rng, col_block, density, exponents, row_end=False):
    bitmap = random_bitmap(rng, density)
    elements = {(p // 4, p % 4): random_bf16(rng, *exponents) for p in range(16) if (bitmap >> p) & 1}
    return Block(elements, col_block, row_end)


def pack_word(lanes):
    word = 0
    for j, lane in enumerate(lanes):
        word |= lane << (16 * j)
    return word


def random_x(rng, count, exponents):
    return [pack_word([random_bf16(rng, *exponents) for _ in range(4)]) for _ in range(count)]


def random_lines(rng, count, exponents):
    return [pack_word([random_bf16(rng, *exponents) for _ in range(16)]) for _ in range(count)]


def row_lengths(rng, total, low, high):
    rows = round(total / ((low + high) / 2))
    lengths = [low] * rows
    extra = total - rows * low
    if not 0 <= extra <= rows * (high - low):
        raise ValueError(f"{total} blocks do not split into rows of {low} to {high}")
    for _ in range(extra):
        lengths[rng.choice([i for i, n in enumerate(lengths) if n < high])] += 1
    return lengths


def random_rows(rng, lengths, col_limit, densities, exponents):
    blocks = []
    for length in lengths:
        columns = sorted(rng.sample(range(col_limit), length))
        density = rng.uniform(*densities)
        for i, col_block in enumerate(columns):
            blocks.append(random_block(rng, col_block, density, exponents, i == length - 1))
    return blocks


def pack(blocks, offset=0):
    words = []
    values = []
    for block in blocks:
        words.append(descriptor(block.bitmap, block.col_block, offset + len(values), block.row_end))
        values.extend(block.values)
    return words, values


def value_lines(values):
    padded = values + [0] * (-len(values) % 16)
    return [pack_word(padded[i:i + 16]) for i in range(0, len(padded), 16)]


# cases

def case_workload(rng):
    stream = Stream()
    for s in range(SLICES):
        blocks = random_rows(rng, row_lengths(rng, 256, 10, 14), 256, (0.15, 0.55), (-3, 3))
        words, values = pack(blocks)
        assert len(values) <= 4096
        stream.write_desc(1 << s, 0, words)
        stream.write_values(1 << s, 0, value_lines(values))

    stream.write_x(ALL, 0, 0, random_x(rng, 256, (-2, 2)))
    stream.start_job(ALL, 0, 256, 0)
    text = ("Every slice holds 256 descriptors in block rows of 10 to 14 nonempty blocks, with "
            "values packed in block order from offset 0 and x in buffer 0. One START_JOB names all "
            "eight slices and is the last packet, so the testbench can measure throughput from "
            "the first to the last retirement.")
    return stream, text, WORKLOAD_BEAT_LIMIT


def numerics_blocks():
    one, two = bf(1.0), bf(2.0)
    rows = []

    # an infinite x at an unused column gives no nan
    rows.append([Block({(0, 0): bf(3.0)}, 1, True)])
    rows.append([Block({(0, 0): bf(1.5), (1, 0): bf(-2.0), (2, 0): bf(0.25), (3, 0): 0x8000}, 1, True)])

    # specials that do meet x
    rows.append([Block({(0, 1): two, (1, 1): bf(-1.0), (2, 1): 0x0000, (3, 1): 0x0003}, 1, True)])
    rows.append([Block({(0, 1): one, (0, 3): one, (1, 1): one, (1, 3): bf(-1.0), (2, 2): one,
                        (3, 1): one}, 1),
                 Block({(3, 3): one}, 1, True)])
    rows.append([Block({(0, 0): 0x7F81, (1, 1): 0xFFC0, (2, 2): one, (3, 3): 0x7FFF}, 0, True)])
    rows.append([Block({(0, 0): 0x3F80, (1, 2): 0x7F80, (2, 1): INF, (3, 3): NEG_INF}, 4, True)])

    # overflow of products, sums and the rounding at the top of the range
    rows.append([Block({(0, 0): two, (1, 1): one, (1, 2): one, (2, 0): one, (2, 1): one,
                        (3, 0): bf(-1.0), (3, 1): bf(-1.0)}, 5, True)])
    rows.append([Block({(0, 1): one, (1, 1): one, (2, 1): bf(-1.0), (3, 1): one}, 5),
                 Block({(0, 1): one, (1, 2): one, (2, 2): one, (3, 0): bf(-1.0)}, 5, True)])
    rows.append([Block({(0, 0): 0x7F7F, (1, 0): 0x7F7F, (2, 0): 0xFF7F}, 7),
                 Block({(0, 1): 0x7B7F, (1, 1): 0x7B7F, (2, 1): 0xFB7F}, 7),
                 Block({(0, 2): 0x777F, (1, 2): 0x777F, (2, 2): 0xF77F}, 7),
                 Block({(0, 3): 0x7300, (1, 3): 0x7280, (2, 3): 0xF300}, 7, True)])

    # underflow flush of products and sums, sign of zero through an empty row end
    rows.append([Block({(0, 0): bf(2.0 ** -30), (1, 0): bf(-2.0 ** -30), (2, 0): bf(2.0 ** -26),
                        (3, 0): bf(1.5 * 2.0 ** -27)}, 2, True)])
    rows.append([Block({(0, 0): bf(2.0 ** -25), (1, 0): bf(2.0 ** -25), (2, 0): bf(2.0 ** -25),
                        (3, 0): bf(-2.0 ** -25)}, 2),
                 Block({(0, 0): bf(-1.25 * 2.0 ** -25), (1, 0): bf(-1.5 * 2.0 ** -25),
                        (2, 0): bf(-2.0 ** -25), (3, 0): bf(1.25 * 2.0 ** -25)}, 2),
                 Block({}, 2, True)])
    rows.append([Block({(0, 0): bf(2.0 ** -25), (1, 0): bf(-2.0 ** -25)}, 2),
                 Block({(0, 0): bf(-1.25 * 2.0 ** -25), (1, 0): bf(1.25 * 2.0 ** -25)}, 2),
                 Block({(0, 1): 0x8000, (1, 1): 0x0000, (2, 1): 0x8000}, 2),
                 Block({(3, 3): bf(-1.0)}, 1),
                 Block({}, 2, True)])

    # ties to even, and the order of the row sum
    rows.append([Block({(0, 0): one, (0, 1): bf(2.0 ** -12), (0, 2): bf(-2.0 ** -24),
                        (0, 3): bf(2.0 ** -12), (1, 0): one, (2, 2): one, (3, 0): one,
                        (3, 1): bf(1.5 * 2.0 ** -12)}, 3),
                 Block({(1, 1): bf(2.0 ** -11), (2, 1): bf(-2.0 ** -12)}, 3),
                 Block({(1, 1): bf(2.0 ** -12), (2, 1): bf(1.5 * 2.0 ** -12)}, 3, True)])

    # zeros, negative zeros and bf16 subnormals
    rows.append([Block({(0, 0): 0x8000, (0, 1): 0x8000, (1, 0): one, (1, 1): bf(-0.5),
                        (2, 2): 0x8001, (3, 0): 0x8000, (3, 2): 0x0000}, 0, True)])
    rows.append([Block({(0, 0): bf(3.0), (0, 1): bf(-2.0), (1, 2): one, (2, 1): INF,
                        (3, 3): NEG_INF}, 4, True)])

    # empty blocks inside a row and as a whole row
    rows.append([Block({}, 6, True)])
    rows.append([Block({(0, 0): one, (3, 3): bf(-0.5)}, 0), Block({}, 1), Block({}, 4),
                 Block({(0, 0): one, (3, 3): bf(-0.5)}, 0, True)])

    # a full block, packed in bitmap order
    rows.append([Block({(p // 4, p % 4): bf(float(p + 1)) for p in range(16)}, 0, True)])
    return [block for row in rows for block in row]


def cancelling_pair(rng, zeros, variant):
    # the two row sums cancel in their top zeros + 1 bits, so the accumulator normalizes the sum by a
    # shift of exactly zeros places. Odd variants put the larger magnitude in the second block, and
    # variants 2 and 3 change every sign.
    if zeros == 23:
        first = [(0, bf(2.0))]
        second = [(0, bf(-1.0)), (1, bf(-(1 - 2.0 ** -8))), (2, bf(-(2.0 ** -8 - 2.0 ** -16))),
                  (3, bf(-(2.0 ** -16 - 2.0 ** -23)))]
    else:
        step = 2 ** max(0, zeros - 15)
        small = 2.0 ** -(zeros + 1) * (1 + rng.randrange(0, 128, step) / 128)
        first = [(0, bf(1.0)), (1, bf(small))]
        second = [(0, bf(-1.0))]
    if variant & 1:
        first, second = [(c, v ^ 0x8000) for c, v in second], [(c, v ^ 0x8000) for c, v in first]
    if variant & 2:
        first, second = [(c, v ^ 0x8000) for c, v in first], [(c, v ^ 0x8000) for c, v in second]
    return first, second


# elements of one block row in a block that loads the accumulator and in the block whose row sum is
# added to it. Columns 0 to 3 of x word SPECIAL_X hold +inf, -inf, NaN and 1.0.
SPECIAL_X = 65
SPECIAL_PAIRS = [
    ([(0, bf(1.0))], [(3, bf(-1.0))]),
    ([(1, bf(1.0))], [(3, bf(1.0))]),
    ([(0, bf(1.0))], [(1, bf(1.0))]),
    ([(0, bf(-1.0))], [(0, bf(1.0))]),
    ([(2, bf(1.0))], [(3, bf(1.0))]),
    ([(0, bf(1.0))], [(0, bf(2.0))]),
    ([(0, bf(1.0))], [(3, 0xFF7F)]),
    ([(1, bf(1.0))], [(3, 0x7F7F)]),
]


def accumulator_blocks(rng):
    blocks = []

    # every leading-zero count of a cancelling accumulation, in every block row
    for i in range(24):
        pairs = [cancelling_pair(rng, (i + 6 * r) % 24, i % 4) for r in range(4)]
        for half in range(2):
            elements = {(r, c): value for r, pair in enumerate(pairs) for c, value in pair[half]}
            blocks.append(Block(elements, SPECIAL_X - 1, half == 1))

    # infinities and NaN held in the accumulator
    for i in range(len(SPECIAL_PAIRS)):
        pairs = [SPECIAL_PAIRS[(i + r) % len(SPECIAL_PAIRS)] for r in range(4)]
        for half in range(2):
            elements = {(r, c): value for r, pair in enumerate(pairs) for c, value in pair[half]}
            blocks.append(Block(elements, SPECIAL_X, half == 1))
    return blocks


def case_numerics(rng):
    stream = Stream()
    one = bf(1.0)
    directed_x = [
        [one, bf(2.0), bf(-1.5), bf(0.5)],
        [one, INF, NAN, NEG_INF],
        [bf(2.0 ** -100), bf(2.0 ** -30), bf(2.0 ** 100), bf(2.0 ** 120)],
        [one, bf(2.0 ** -12), bf(-1.0), bf(2.0 ** -12)],
        [0x8000, 0x0000, 0x0001, 0x8040],
        [bf(2.0 ** 127), 0x7F7F, 0xFF7F, bf(2.0)],
        [0xFFC0, one, 0x7F81, one],
        [one, one, one, one],
    ]
    directed = numerics_blocks()
    words, values = pack(directed)
    stream.write_x(0x01, 0, 0, [pack_word(lanes) for lanes in directed_x])
    stream.write_desc(0x01, 0, words)
    stream.write_values(0x01, 0, value_lines(values))
    stream.start_job(0x01, 0, len(words), 0)

    # wide exponents so that sums round, with a few specials mixed in
    x = random_x(rng, 32, (-20, 20))
    x[5] = pack_word([INF, one, NAN, 0x0001])
    blocks = random_rows(rng, [rng.randint(1, 8) for _ in range(24)], 32, (0.1, 0.7), (-20, 20))
    for block in blocks:
        if block.col_block == 5:
            block.bitmap &= 0x2222
            block.values = [random_bf16(rng, -20, 20) for _ in range(bin(block.bitmap).count("1"))]
    for block in rng.sample(blocks, 6):
        if block.values:
            block.values[0] = rng.choice([INF, NEG_INF, NAN, 0x0000, 0x8000, 0x0005, 0x7F7F])
    words, values = pack(blocks)
    stream.write_x(0x02, 1, 0, x)
    stream.write_desc(0x02, 0, words)
    stream.write_values(0x02, 0, value_lines(values))
    stream.start_job(0x02, 0, len(words), 1)

    # the same accumulator cases on every slice, behind the jobs above
    words, values = pack(accumulator_blocks(rng), 2048)
    stream.write_x(ALL, 0, SPECIAL_X - 1, [pack_word([one] * 4), pack_word([INF, NEG_INF, NAN, one])])
    stream.write_desc(ALL, 128, words)
    stream.write_values(ALL, 128, value_lines(values))
    stream.start_job(ALL, 128, len(words), 0)

    text = ("Slice 0 runs directed blocks: infinite and NaN x entries in columns that the block "
            "leaves empty, specials that do meet x, product and sum overflow including the "
            "round-up to infinity at the largest normal, underflow flush of products and sums, "
            "a negative zero that survives an empty row-end block, ties to even and the order "
            "(p0 + p1) + (p2 + p3), zeros and bf16 subnormals, and a full block. Slice 1 runs "
            "random rows with wide exponents and a few specials, reading x buffer 1. All eight "
            "slices then run the same 64 blocks from descriptor 128: in every block row an "
            "accumulation that cancels to each leading-zero count from 0 to 23, and accumulators "
            "holding an infinity or NaN that then add a finite value, an infinity or the largest "
            "finite value of either sign.")
    return stream, text, BEAT_LIMIT


def case_xbuf_hazard(rng):
    stream = Stream()
    exponents = (-3, 3)
    lengths = row_lengths(rng, 200, 6, 14) + row_lengths(rng, 56, 6, 14)
    blocks = random_rows(rng, lengths, 64, (0.15, 0.4), exponents)
    words, values = pack(blocks)
    stream.write_desc(0x01, 0, words)
    stream.write_values(0x01, 0, value_lines(values))

    other = random_rows(rng, row_lengths(rng, 56, 6, 14), 64, (0.15, 0.4), exponents)
    other_words, other_values = pack(other)
    stream.write_desc(0x02, 200, other_words)
    stream.write_values(0x02, 0, value_lines(other_values))

    stream.write_x(0x03, 0, 0, random_x(rng, 64, exponents))
    stream.start_job(0x02, 200, 56, 0)

    # job N+2 and its vector queue up behind job N
    stream.start_job(0x01, 0, 200, 0)
    stream.write_x(0x01, 1, 0, random_x(rng, 64, exponents))
    stream.start_job(0x01, 200, 56, 1)
    stream.write_x(0x01, 0, 0, random_x(rng, 64, exponents))
    stream.start_job(0x01, 200, 56, 0)

    # multicast vector to a busy slice 0 and an idle slice 1
    stream.write_x(0x03, 0, 0, random_x(rng, 64, exponents))
    stream.start_job(0x03, 200, 56, 0)
    text = ("Slice 0 runs job N (200 descriptors, x buffer 0) while x(N+1) loads into buffer 1 and "
            "job N+1 starts on it. x(N+2) is then written to buffer 0 and must wait for job N, and "
            "job N+2 reads it. A multicast x write to slices 0 and 1 follows while slice 0 is busy "
            "and slice 1 idle, and both slices then run descriptors 200 to 255 on it. Slice 1 ran "
            "the same range on the first vector before.")
    return stream, text, BEAT_LIMIT


def case_load_after_start(rng):
    stream = Stream()
    exponents = (-3, 3)
    stream.write_x(0x21, 0, 0, random_x(rng, 32, exponents))

    # slice 0 reloads right behind its job
    for _ in range(2):
        blocks = random_rows(rng, row_lengths(rng, 64, 3, 9), 32, (0.2, 0.6), exponents)
        words, values = pack(blocks)
        stream.write_desc(0x01, 0, words)
        stream.write_values(0x01, 0, value_lines(values))
        stream.start_job(0x01, 0, 64, 0)

    # one-descriptor jobs on slice 5
    for step in range(3):
        if step < 2:
            bitmap = random_bitmap(rng, 0.5)
            stream.write_desc(0x20, 7, [descriptor(bitmap, rng.randrange(32), 3, True)])
        stream.write_values(0x20, 0, random_lines(rng, 1, exponents))
        stream.start_job(0x20, 7, 1, 0)

    # a range that wraps past descriptor 255, rewritten right after its start
    blocks = random_rows(rng, [2, 3, 1, 4, 2], 32, (0.2, 0.6), exponents)
    words, values = pack(blocks, 16)
    stream.write_desc(0x20, 250, words[:6])
    stream.write_desc(0x20, 0, words[6:])
    stream.write_values(0x20, 1, value_lines(values))
    stream.start_job(0x20, 250, 12, 0)
    stream.write_desc(0x20, 250, [descriptor(random_bitmap(rng, 0.5), 9, 16, True)])
    stream.start_job(0x20, 250, 12, 0)
    stream.start_job(0x21, 0, 6, 0)

    # reload of an idle slice 0, a job on x buffer 1, and the next vector for that buffer right behind it
    blocks = random_rows(rng, row_lengths(rng, 64, 3, 9), 32, (0.2, 0.6), exponents)
    words, values = pack(blocks)
    stream.write_desc(0x01, 0, words)
    stream.write_values(0x01, 0, value_lines(values))
    stream.write_x(0x01, 1, 0, random_x(rng, 32, exponents))
    stream.start_job(0x01, 0, 64, 1)
    stream.write_x(0x01, 1, 0, random_x(rng, 32, exponents))
    stream.start_job(0x01, 0, 64, 1)
    text = ("Slice 0 starts a 64-descriptor job and is sent new descriptors and values for the "
            "same range at once, then a second job on them. Slice 5 runs one-descriptor jobs, each "
            "followed at once by a descriptor or value write that changes its result, then a job "
            "that wraps from descriptor 250 past 255, whose first descriptor is rewritten right "
            "after its start. A job then names slices 0 and 5 together. Slice 0 is reloaded, which "
            "waits until it is idle, and then runs a job on x buffer 1. The next vector for buffer "
            "1 follows at once and must wait for that job, and a last job reads it.")
    return stream, text, BEAT_LIMIT


def case_short_rows(rng):
    stream = Stream()
    exponents = (-3, 3)
    for s in range(SLICES):
        blocks = random_rows(rng, [5] * 32 + [1] * 32, 64, (0.1, 0.4), exponents)
        words, values = pack(blocks)
        stream.write_desc(1 << s, 0, words)
        stream.write_values(1 << s, 0, value_lines(values))
    stream.write_x(ALL, 0, 0, random_x(rng, 64, exponents))
    stream.start_job(ALL, 0, 160, 0)
    stream.start_job(ALL, 160, 32, 0)
    text = ("All eight slices run a job of 32 block rows of 5 blocks each, so the result stream "
            "limits the rate to 16 x 5 multiply slots per cycle, and then a job of 32 block rows "
            "of one block each. No result may be lost or repeated.")
    return stream, text, BEAT_LIMIT


def case_back_to_back(rng):
    stream = Stream()
    exponents = (-3, 3)
    for s in range(4):
        lengths = row_lengths(rng, 128, 8, 12) + row_lengths(rng, 128, 8, 12)
        blocks = random_rows(rng, lengths, 64, (0.1, 0.4), exponents)
        words, values = pack(blocks)
        stream.write_desc(1 << s, 0, words)
        stream.write_values(1 << s, 0, value_lines(values))
    stream.write_x(0x0F, 0, 0, random_x(rng, 64, exponents))
    stream.write_x(0x0F, 1, 0, random_x(rng, 64, exponents))
    stream.start_job(0x0F, 0, 128, 0)
    stream.start_job(0x0F, 128, 128, 1)
    stream.start_job(0x03, 0, 128, 1)
    text = ("Slices 0 to 3 each queue two 128-descriptor jobs back to back, the first on x buffer 0 "
            "and the second on buffer 1, so the gap between the last retirement of one job and "
            "the first of the next can be measured. A third job for slices 0 and 1 must wait for "
            "the pending slot.")
    return stream, text, BEAT_LIMIT


def case_window_reload(rng):
    stream = Stream()
    exponents = (-3, 3)
    stream.write_x(0x08, 1, 0, random_x(rng, 16, exponents))

    # same descriptor, new line 0 between the jobs
    stream.write_desc(0x08, 0, [descriptor(bitmap_with(rng, 8), 2, 0, True)])
    stream.write_values(0x08, 0, random_lines(rng, 1, exponents))
    stream.start_job(0x08, 0, 1, 1)
    stream.write_values(0x08, 0, random_lines(rng, 1, exponents))
    stream.start_job(0x08, 0, 1, 1)

    # offsets that jump back, span two lines, need two new lines and wrap at 4096
    placements = [(16, 6), (40, 8), (4, 5), (90, 4), (20, 3), (28, 8), (60, 8), (4090, 10),
                  (0, 2), (250, 12), (8, 8), (8, 8)]
    words = []
    for i, (offset, count) in enumerate(placements):
        row_end = i % 3 == 2 or i == len(placements) - 1
        words.append(descriptor(bitmap_with(rng, count), rng.randrange(16), offset, row_end))
    stream.write_desc(0x08, 1, words)
    stream.write_values(0x08, 1, random_lines(rng, 16, exponents))
    stream.write_values(0x08, 255, random_lines(rng, 1, exponents))
    stream.start_job(0x08, 1, len(words), 1)
    stream.start_job(0x08, 1, len(words), 1)
    stream.write_values(0x08, 1, random_lines(rng, 1, exponents))
    stream.write_values(0x08, 255, random_lines(rng, 1, exponents))
    stream.start_job(0x08, 1, len(words), 1)
    text = ("Slice 3 runs a one-block job of 8 nonzeros at value offset 0, value line 0 is "
            "rewritten, and the same job must use the new values. A 12-block job then reads "
            "values out of order: jumps back to lines that left the window, blocks that span two "
            "lines or need two new lines, and an offset of 4090 that wraps to line 0. It runs "
            "twice unchanged, then again after lines 1 and 255 are rewritten.")
    return stream, text, BEAT_LIMIT


def case_malformed(rng):
    stream = Stream()
    exponents = (-3, 3)
    slices = (0, 6)
    mask = sum(1 << s for s in slices)
    junk = rng.getrandbits(192) << 64

    def check():
        stream.start_job(mask, 0, 16, 0)

    for s in slices:
        bitmaps = [bitmap_with(rng, rng.randint(1, 8)) for _ in range(16)]
        stream.write_desc(1 << s, 0, [descriptor(bitmap, i, 8 * i, True)
                                      for i, bitmap in enumerate(bitmaps)])
        stream.write_values(1 << s, 0, random_lines(rng, 8, exponents))
        stream.write_x(1 << s, 0, 0, random_x(rng, 16, exponents))
    check()

    def new_desc(index):
        return descriptor(bitmap_with(rng, rng.randint(1, 8)), index, 8 * index, True) | junk

    # unknown opcodes, whose data beats look like a good write
    stream.beat(header(5, mask, 0, 2), 0)
    stream.beat(header(WRITE_DESC, mask, 0, 1), 0)
    stream.beat(new_desc(0), 1)
    stream.beat(header(0, mask, 0, 1), 1)
    stream.beat(header(0xF, 0, 0, 0), 0)
    stream.beat(new_desc(0), 1)
    stream.write_desc(mask, 1, [new_desc(1)])
    check()

    # zero mask
    stream.beat(header(WRITE_DESC, 0, 2, 2), 0)
    stream.beat(new_desc(2), 0)
    stream.beat(new_desc(3), 1)
    stream.write_desc(mask, 3, [new_desc(3)])
    check()

    # count 0 and count 300
    stream.beat(header(WRITE_VALUE, mask, 0, 0), 1)
    stream.beat(header(WRITE_VALUE, mask, 0, 0), 0)
    stream.beat(random_lines(rng, 1, exponents)[0], 1)
    stream.beat(header(WRITE_X, mask, 0, 300), 0)
    for i in range(3):
        stream.beat(random_x(rng, 1, exponents)[0], i == 2)
    stream.beat(header(START_JOB, mask, 0, 0), 1)
    stream.beat(header(START_JOB, mask, 0, 300), 1)
    stream.write_values(mask, 1, random_lines(rng, 1, exponents))
    stream.write_x(mask, 0, 5, random_x(rng, 1, exponents))
    check()

    # tlast early: the beats up to tlast land
    stream.beat(header(WRITE_DESC, mask, 4, 4), 0)
    stream.beat(new_desc(4), 0)
    stream.beat(new_desc(5), 1)
    stream.write_desc(mask, 8, [new_desc(8)])
    stream.beat(header(WRITE_DESC, mask, 9, 3), 1)
    stream.write_x(mask, 0, 6, random_x(rng, 1, exponents))
    check()

    # tlast late: count beats land, the rest is dropped
    stream.beat(header(WRITE_VALUE, mask, 2, 2), 0)
    for line in random_lines(rng, 2, exponents):
        stream.beat(line, 0)
    stream.beat(header(WRITE_VALUE, mask, 4, 1), 0)
    stream.beat(random_lines(rng, 1, exponents)[0], 1)
    stream.beat(header(WRITE_X, mask, 7, 1), 0)
    stream.beat(random_x(rng, 1, exponents)[0] | junk, 0)
    stream.beat(random_x(rng, 1, exponents)[0], 1)
    stream.write_values(mask, 5, random_lines(rng, 1, exponents))
    check()

    # START_JOB without tlast starts nothing
    stream.beat(header(START_JOB, mask, 0, 16), 0)
    stream.beat(header(START_JOB, mask, 0, 16), 1)
    check()
    text = ("Slices 0 and 6 are loaded with 16 one-block rows, and a 16-descriptor job on both "
            "slices shows which words landed after each group of faulty packets: unknown "
            "opcodes (5, 0 with tlast on the header, 15 with a zero mask), a zero mask, count 0 "
            "and count 300 on writes and jobs, a write whose tlast comes on its second of four "
            "beats, a write with tlast on its header, writes whose tlast comes two beats or one "
            "beat late, and a START_JOB without tlast. Each group is followed by a good packet. "
            "Data beats of dropped packets are made to look like good headers, and descriptor "
            "and x beats carry junk above bit 63.")
    return stream, text, BEAT_LIMIT


def case_random(rng):
    stream = Stream()
    exponents = (-4, 4)
    col_limit = 32
    for s in range(SLICES):
        stream.write_values(1 << s, 0, random_lines(rng, 32, exponents))
        stream.write_values(1 << s, 255, random_lines(rng, 1, exponents))
    stream.write_x(ALL, 0, 0, random_x(rng, col_limit, exponents))
    stream.write_x(ALL, 1, 0, random_x(rng, col_limit, exponents))

    def random_mask():
        if rng.random() < 0.6:
            return 1 << rng.randrange(SLICES)
        return sum(1 << s for s in rng.sample(range(SLICES), rng.randint(2, SLICES)))

    def random_descriptor():
        bitmap = 0 if rng.random() < 0.08 else random_bitmap(rng, rng.uniform(0.1, 0.7))
        offset = 4090 + rng.randrange(6) if rng.random() < 0.05 else rng.randrange(512 - 16)
        reserved = rng.getrandbits(27) if rng.random() < 0.1 else 0
        word = descriptor(bitmap, rng.randrange(col_limit), offset, rng.random() < 0.2, reserved)
        return word | (rng.getrandbits(192) << 64 if rng.random() < 0.1 else 0)

    written = [set() for _ in range(SLICES)]
    jobs = [0] * SLICES
    while len(stream.beats) < 2700:
        action = rng.choices(["desc", "value", "x", "job"], [3, 1, 1, 4])[0]
        mask = random_mask()
        named = [s for s in range(SLICES) if (mask >> s) & 1]
        if action == "desc":
            address = rng.randrange(256)
            count = rng.randint(4, 32)
            stream.write_desc(mask, address, [random_descriptor() for _ in range(count)])
            for s in named:
                written[s].update((address + i) % 256 for i in range(count))
        elif action == "value":
            address = rng.randrange(32)
            stream.write_values(mask, address, random_lines(rng, min(rng.randint(1, 4), 32 - address),
                                                            exponents))
        elif action == "x":
            address = rng.randrange(col_limit)
            words = random_x(rng, min(rng.randint(1, 8), col_limit - address), exponents)
            stream.write_x(mask, rng.randrange(2), address, words)
        else:
            ready = set.intersection(*(written[s] for s in named))
            if not ready:
                continue
            first = rng.choice(sorted(ready))
            count = 1
            while count < 40 and (first + count) % 256 in ready:
                count += 1
            stream.start_job(mask, first, rng.randint(1, count), rng.randrange(2))
            for s in named:
                jobs[s] += 1

    for s in range(SLICES):
        if jobs[s] == 0 and written[s]:
            stream.start_job(1 << s, min(written[s]), 1, 0)

    for i in range(len(stream.beats)):
        if rng.random() < 0.1:
            idle, tdata, tlast = stream.beats[i]
            stream.beats[i] = (rng.randint(1, 30), tdata, tlast)
    text = ("Random legal traffic on all eight slices: descriptor, value and x writes and jobs, "
            "often multicast, with random idle gaps between beats. Block rows run across job "
            "boundaries, some blocks are empty, some descriptors wrap their values past offset "
            "4095, and some carry nonzero reserved bits or junk above tdata bit 63.")
    return stream, text, BEAT_LIMIT


CASES = {
    "workload": (101, case_workload),
    "numerics": (102, case_numerics),
    "xbuf_hazard": (103, case_xbuf_hazard),
    "load_after_start": (104, case_load_after_start),
    "short_rows": (105, case_short_rows),
    "back_to_back": (106, case_back_to_back),
    "window_reload": (107, case_window_reload),
    "malformed": (108, case_malformed),
    "random": (109, case_random),
}


def generate(name, directory):
    seed, build = CASES[name]
    stream, text, limit = build(random.Random(seed))
    engine = Engine()
    engine.run((tdata, tlast) for _, tdata, tlast in stream.beats)
    if engine.state != "header":
        raise RuntimeError(f"{name}: stream ends inside a packet")
    if len(stream.beats) > limit:
        raise RuntimeError(f"{name}: {len(stream.beats)} beats, limit {limit}")

    results = engine.results()
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stream.hex", "w") as handle:
        handle.write(vectors.GENERATED + "\n")
        for idle, tdata, tlast in stream.beats:
            handle.write(vectors.format_beat(idle, tdata, tlast) + "\n")
    with open(directory / "expect.hex", "w") as handle:
        handle.write(vectors.GENERATED + "\n")
        for line in vectors.format_expect(results):
            handle.write(line + "\n")

    with open(directory / "meta.txt", "w") as handle:
        handle.write(vectors.GENERATED + "\n")
        handle.write(f"case {name}\n")
        handle.write(f"beats {len(stream.beats)}\n")
        handle.write(f"results {sum(len(rows) for rows in results)}\n")
        handle.write("results_per_slice " + " ".join(str(len(rows)) for rows in results) + "\n")
        for field in ("jobs", "blocks", "jobs_ending_inside_a_row"):
            counts = " ".join(str(getattr(target, field)) for target in engine.slices)
            handle.write(f"{field}_per_slice {counts}\n")
        handle.write(f"error 0x{engine.error:x}\n")
        handle.write("\n" + text + "\n")
    return len(stream.beats), sum(len(rows) for rows in results)


def check(names):
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            fresh = Path(scratch) / name
            generate(name, fresh)
            committed = CASES_DIR / name
            for path in sorted(fresh.iterdir()):
                other = committed / path.name
                shown = other.relative_to(CASES_DIR.parents[1])
                if not other.exists():
                    print(f"missing: {shown}")
                    failed = True
                elif other.read_bytes() != path.read_bytes():
                    print(f"differs: {shown}")
                    failed = True
    if failed:
        print("vector check FAILED, run tests/cases/generate.py to regenerate")
        return 1
    print(f"vector check passed for {len(names)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Write the top-level test vectors. Each case directory under tests/cases "
                    "gets stream.hex (one input beat per line: idle cycles in bits 287:272, "
                    "tlast in bit 256, tdata in 255:0), expect.hex (one result per line: slice "
                    "in bits 143:136, row index in 135:128, data in 127:0, grouped by slice in "
                    "order of emission) and meta.txt (counts, final ERROR register value and a "
                    "description). Results come from the reference model in model/. Seeds are "
                    "fixed, so the output is the same on every run.",
        epilog="examples: tests/cases/generate.py (all cases); tests/cases/generate.py numerics "
               "malformed; tests/cases/generate.py --check (exit status 1 if a committed file "
               "differs from a fresh run)")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to write (default all): " + ", ".join(CASES))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary directory and compare with the files "
                             "in tests/cases instead of writing them")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="directory to write the case directories into (default tests/cases)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    if arguments.check:
        return check(names)

    for name in names:
        beats, results = generate(name, arguments.out / name)
        print(f"{name:18} {beats:5} beats {results:5} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
