import argparse
import sys

from model.spmv_fp import POS_ZERO, bf16_mul, fp32_add, row_sum
from model import vectors

SLICES = 8
WORDS = 256

WRITE_DESC = 1
WRITE_VALUE = 2
WRITE_X = 3
START_JOB = 4

ERROR_OPCODE = 0x1
ERROR_FIELD = 0x2
ERROR_LENGTH = 0x4


# The macros power up undefined, so a job that reads a word never written has no expected
# result and the generator must not produce one.
class UnwrittenRead(Exception):
    pass


def header(opcode, mask, address=0, count=1, xbuf=0):
    return ((opcode & 0xF) | ((mask & 0xFF) << 8) | ((xbuf & 1) << 16)
            | ((address & 0xFF) << 24) | ((count & 0x1FF) << 32))


def descriptor(bitmap, col_block, value_offset, row_end=False, reserved=0):
    return ((bitmap & 0xFFFF) | ((col_block & 0xFF) << 16) | ((value_offset & 0xFFF) << 24)
            | (int(row_end) << 36) | ((reserved & 0x7FFFFFF) << 37))


def decode_descriptor(word):
    return word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 0xFFF, bool((word >> 36) & 1)


class Slice:

    def __init__(self, index):
        self.index = index
        self.desc = [None] * WORDS
        self.values = [None] * WORDS
        self.xbuf = [[None] * WORDS, [None] * WORDS]
        self.accumulators = [POS_ZERO] * 4
        self.results = []
        self.jobs = 0
        self.blocks = 0
        self.jobs_ending_inside_a_row = 0

    def write(self, opcode, address, data, xbuf):
        if opcode == WRITE_DESC:
            self.desc[address] = data & ((1 << 64) - 1)
        elif opcode == WRITE_VALUE:
            self.values[address] = data & ((1 << 256) - 1)
        else:
            self.xbuf[xbuf][address] = data & ((1 << 64) - 1)

    def read(self, memory, address, what):
        word = memory[address]
        if word is None:
            raise UnwrittenRead(f"slice {self.index} job {self.jobs} reads unwritten {what} {address}")
        return word

    def value(self, index):
        index %= 4096
        line = self.read(self.values, index >> 4, "value line")
        return (line >> (16 * (index & 15))) & 0xFFFF

    def run_job(self, first, count, xbuf):
        row_index = 0
        for step in range(count):
            word = self.read(self.desc, (first + step) % WORDS, "descriptor")
            bitmap, col_block, value_offset, row_end = decode_descriptor(word)
            x_word = self.read(self.xbuf[xbuf], col_block, f"xbuf{xbuf} word")
            x = [(x_word >> (16 * j)) & 0xFFFF for j in range(4)]

            packed = 0
            for r in range(4):
                products = []
                for c in range(4):
                    if (bitmap >> (4 * r + c)) & 1:
                        products.append(bf16_mul(self.value(value_offset + packed), x[c]))
                        packed += 1
                    else:
                        products.append(bf16_mul(0, x[c], present=False))
                self.accumulators[r] = fp32_add(self.accumulators[r], row_sum(products))

            if row_end:
                data = 0
                for r in range(4):
                    data |= self.accumulators[r] << (32 * r)
                self.results.append((row_index, data))
                row_index += 1
                self.accumulators = [POS_ZERO] * 4

            self.blocks += 1
        self.jobs += 1
        self.jobs_ending_inside_a_row += not row_end


# Commands run to completion in stream order. The dispatcher holds a write to any memory that
# an earlier job of the slice can still read, so a job sees the memories as they stood when its
# START_JOB was decoded, and a later write never reaches it.
class Engine:

    def __init__(self):
        self.slices = [Slice(s) for s in range(SLICES)]
        self.error = 0
        self.state = "header"
        self.command = None
        self.received = 0

    def named(self, mask):
        return [self.slices[s] for s in range(SLICES) if (mask >> s) & 1]

    def beat(self, tdata, tlast):
        if self.state == "discard":
            if tlast:
                self.state = "header"
            return

        if self.state == "data":
            opcode, mask, xbuf, address, count = self.command
            for target in self.named(mask):
                target.write(opcode, (address + self.received) % WORDS, tdata, xbuf)
            self.received += 1
            if self.received == count:
                if tlast:
                    self.state = "header"
                else:
                    self.error |= ERROR_LENGTH
                    self.state = "discard"
            elif tlast:
                self.error |= ERROR_LENGTH
                self.state = "header"
            return

        opcode = tdata & 0xF
        mask = (tdata >> 8) & 0xFF
        xbuf = (tdata >> 16) & 1
        address = (tdata >> 24) & 0xFF
        count = (tdata >> 32) & 0x1FF

        # header checks in order: opcode, fields, length
        if opcode not in (WRITE_DESC, WRITE_VALUE, WRITE_X, START_JOB):
            self.error |= ERROR_OPCODE
            self.state = "header" if tlast else "discard"
            return
        if mask == 0 or count == 0 or count > WORDS:
            self.error |= ERROR_FIELD
            self.state = "header" if tlast else "discard"
            return

        if opcode == START_JOB:
            if not tlast:
                self.error |= ERROR_LENGTH
                self.state = "discard"
                return
            for target in self.named(mask):
                target.run_job(address, count, xbuf)
            return

        if tlast:
            self.error |= ERROR_LENGTH
            return
        self.command = (opcode, mask, xbuf, address, count)
        self.received = 0
        self.state = "data"

    def run(self, beats):
        for tdata, tlast in beats:
            self.beat(tdata, tlast)
        return self.results()

    def results(self):
        return [list(target.results) for target in self.slices]


def main():
    parser = argparse.ArgumentParser(
        description="Run a stream.hex file through the reference model and print the expected "
                    "results in the expect.hex format, followed by the ERROR register value.")
    parser.add_argument("stream", help="stream.hex file")
    arguments = parser.parse_args()

    engine = Engine()
    beats = vectors.read_stream(arguments.stream)
    engine.run((tdata, tlast) for _, tdata, tlast in beats)
    if engine.state != "header":
        print(f"stream ends inside a packet ({engine.state})", file=sys.stderr)
    for line in vectors.format_expect(engine.results()):
        print(line)
    print(f"// error 0x{engine.error:x}")


if __name__ == "__main__":
    main()
