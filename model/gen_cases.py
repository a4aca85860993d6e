"""Top-level test cases from the reference model: python3 -m model.gen_cases."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

from .fec_model import (N, K, PARITY, CLEAN, CORRECTED, FAILED, RULE_LENGTH,
                        RULE_PADDING, encode, padding_columns,
                        punctured_columns, roots_product)
from .frame_model import (Descriptor, STRIPE_ROWS, bitmap_of_flags,
                          count_outcomes, decode_frame, frame_index,
                          frame_of_rows)

DEFAULT_OUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "tests", "cases")
FILES = ("params.hex", "frame_in.hex", "bitmap.hex", "frame_out.hex")


class Frame:
    """Rows of one case under construction, with the rows' intended outcome
    where a case needs a particular one."""

    def __init__(self, seed, descriptor):
        self.rng = random.Random(seed)
        self.descriptor = descriptor
        self.rows = [None] * descriptor.rows
        self.flags = [None] * descriptor.rows
        self.intent = {}
        self.read_error = 0
        self.write_error = 0

    @property
    def pad(self):
        return self.descriptor.pad

    @property
    def punc(self):
        return self.descriptor.punc

    @property
    def capacity(self):
        """2e + rho left for flagged erasures and errors after puncturing."""
        return PARITY - self.punc

    def free_columns(self):
        return [c for c in range(N) if c not in padding_columns(self.pad)
                and c not in punctured_columns(self.punc)]

    def codeword(self):
        message = bytearray(self.rng.randrange(256) for _ in range(K))
        for column in padding_columns(self.pad):
            message[column] = 0
        return bytearray(encode(bytes(message)))

    def finish(self, row, received, flags, intent=None):
        """Put garbage in padding and punctured columns and store the row."""
        rng = self.rng
        for column in padding_columns(self.pad):
            received[column] = rng.randrange(1, 256)
            flags[column] = rng.random() < 0.3
        for column in punctured_columns(self.punc):
            received[column] = rng.randrange(256)
            flags[column] = rng.random() < 0.3
        self.rows[row] = bytes(received)
        self.flags[row] = flags
        if intent:
            self.intent[row] = intent

    def put(self, row, erasures=(), errors=(), intent=None, received=None):
        """A codeword with the given columns erased (garbage, flagged) and in
        error (unflagged, changed)."""
        rng = self.rng
        received = self.codeword() if received is None else bytearray(received)
        flags = [False] * N
        for column in erasures:
            flags[column] = True
            received[column] = rng.randrange(256)
        for column in errors:
            received[column] ^= rng.randrange(1, 256)
        self.finish(row, received, flags, intent)

    def put_random(self, row, rho, errors, intent=None, avoid=()):
        columns = [c for c in self.free_columns() if c not in avoid]
        self.rng.shuffle(columns)
        self.put(row, columns[:rho], columns[rho:rho + errors], intent)

    def put_mixed(self, row):
        """A row of the generic mix: mostly correctable, some at the edge of
        the code's power and some beyond it."""
        rng = self.rng
        capacity = self.capacity
        free = len(self.free_columns())
        kind = rng.choices(("clean", "erasures", "errors", "mixed", "edge", "beyond"),
                           (30, 20, 15, 20, 8, 7))[0]
        if kind == "clean":
            rho, errors = 0, 0
        elif kind == "erasures":
            rho, errors = rng.randrange(1, capacity + 1), 0
        elif kind == "errors":
            rho, errors = 0, rng.randrange(1, capacity // 2 + 1)
        elif kind == "mixed":
            rho = rng.randrange(capacity + 1)
            errors = rng.randrange((capacity - rho) // 2 + 1)
        elif kind == "edge":
            errors = rng.randrange(capacity // 2 + 1)
            rho = capacity - 2 * errors
        else:
            errors = rng.randrange(capacity // 2 + 1)
            rho = capacity - 2 * errors + rng.randrange(1, 12)
        rho = min(rho, free)
        errors = min(errors, free - rho)
        # one past the code's power must fail; further out, a row may decode
        # to another codeword, and the model's outcome stands
        intent = None
        if kind != "beyond":
            intent = CLEAN if rho + errors + self.punc == 0 else CORRECTED
        elif 2 * errors + rho == capacity + 1:
            intent = FAILED
        self.put_random(row, rho, errors, intent)

    def fill_mixed(self):
        for row in range(self.descriptor.rows):
            if self.rows[row] is None:
                self.put_mixed(row)


# row builders shared by cases
def syndrome_only_row():
    """Last 64 columns hold (x + alpha^1)...(x + alpha^63), the rest zero:
    S_0 is nonzero and S_1 to S_63 are zero."""
    row = bytearray(N)
    for degree, coefficient in enumerate(roots_product(range(1, PARITY))):
        row[N - 1 - degree] = coefficient
    return row


def padding_root_row(frame, column):
    """A codeword of the full code that is nonzero in padding column column,
    so the decoder, reading zero there, sees one error in padding."""
    message = bytearray(frame.rng.randrange(256) for _ in range(K))
    for c in padding_columns(frame.pad):
        message[c] = 0
    message[column] = frame.rng.randrange(1, 256)
    return bytearray(encode(bytes(message)))


# cases
def case_small():
    frame = Frame(101, Descriptor(0x0000_1000, 0x0004_0000, 256))
    frame.fill_mixed()
    return frame


def case_workload():
    """Lost sections erase runs of bytes in column order. Application data
    travels as datagrams laid down column by column, parity as one section a
    column."""
    descriptor = Descriptor(0x1000_0000, 0x1800_0000, 256, pad=20, punc=8)
    frame = Frame(102, descriptor)
    rng = frame.rng
    rows = descriptor.rows
    data_bytes = (K - descriptor.pad) * rows

    lost = set()
    offset = 0
    sections = []
    while offset < data_bytes:
        length = rng.randrange(180, 1500)
        sections.append((offset, min(offset + length, data_bytes)))
        offset += length
    for begin, end in rng.sample(sections, 5):
        lost.update(range(begin, end))
    parity_sections = [c for c in range(K, N - descriptor.punc)]
    lost_parity = rng.sample(parity_sections, 3)

    noisy = set(rng.sample(range(rows), 30))
    broken = set(rng.sample(sorted(set(range(rows)) - noisy), 4))
    for row in range(rows):
        codeword = frame.codeword()
        erasures = [c for c in range(K - descriptor.pad)
                    if c * rows + row in lost] + lost_parity
        spare = [c for c in frame.free_columns() if c not in erasures]
        rho = len(erasures) + descriptor.punc
        if row in broken:
            errors = rng.sample(spare, (PARITY - rho) // 2 + rng.randrange(1, 6))
            intent = None
        elif row in noisy and rho <= PARITY - 2:
            errors = rng.sample(spare, rng.randrange(1, min(4, (PARITY - rho) // 2) + 1))
            intent = CORRECTED
        else:
            errors, intent = [], CORRECTED
        frame.put(row, erasures, errors, intent, received=codeword)
    return frame


def case_sizes(rows, pad, punc, seed, frame_base, bitmap_base):
    frame = Frame(seed, Descriptor(frame_base, bitmap_base, rows, pad, punc))
    frame.fill_mixed()
    return frame


def case_sizes_1024_max():
    """PAD 190 and PUNC 63 leave column 0 and column 191, and room for one
    more erasure."""
    descriptor = Descriptor(0x0100_0000, 0x0180_0000, 1024, pad=190, punc=63)
    frame = Frame(106, descriptor)
    for row in range(descriptor.rows):
        kind = row % 6
        if kind == 0:
            frame.put(row, intent=CORRECTED)
        elif kind == 1:
            frame.put(row, erasures=[frame.rng.choice((0, K))], intent=CORRECTED)
        elif kind == 2:
            frame.put(row, errors=[frame.rng.choice((0, K))], intent=FAILED)
        elif kind == 3:
            frame.put(row, erasures=[0, K], intent=FAILED)
        elif kind == 4:
            frame.put(row, received=padding_root_row(frame, frame.rng.randrange(1, K)),
                      intent=FAILED)
        else:
            frame.put(row, erasures=[K], intent=CORRECTED)
            for column in padding_columns(descriptor.pad):
                frame.flags[row][column] = True
    return frame


def case_limits():
    descriptor = Descriptor(0x2000_0010, 0x2010_0008, 256, pad=30, punc=0)
    frame = Frame(107, descriptor)
    rng = frame.rng
    first_padding = K - descriptor.pad

    frame.put_random(5, 24, 20, CORRECTED)
    frame.put_random(22, 25, 20, FAILED)
    frame.put_random(39, 0, 32, CORRECTED)
    frame.put_random(56, 64, 0, CORRECTED)
    frame.put_random(140, 65, 0, FAILED)
    frame.put_random(157, 0, 33, FAILED)
    frame.put_random(174, 1, 32, FAILED)
    frame.put(191, received=syndrome_only_row(), intent=FAILED)

    # flagged padding byte, one error elsewhere: the flag is ignored
    frame.put_random(208, 0, 1, CORRECTED)
    frame.flags[208][first_padding + 3] = True
    frame.put_random(209, 63, 0, CORRECTED)
    frame.flags[209][first_padding] = True
    frame.flags[209][K - 1] = True

    frame.put(225, received=padding_root_row(frame, first_padding + 7), intent=FAILED)
    frame.put(242, received=padding_root_row(frame, K - 1),
              errors=rng.sample(range(first_padding), 3), intent=FAILED)

    # stripes 4 and 6 share half 0, and 5 and 7 half 1; the last flag group
    # (columns 248 to 254) changes between them
    group = [248, 249, 251, 252, 253, 254]
    for row in range(4 * STRIPE_ROWS, 5 * STRIPE_ROWS):
        frame.put(row, erasures=group, errors=rng.sample(range(100), 29),
                  intent=CORRECTED)
    for row in range(6 * STRIPE_ROWS, 7 * STRIPE_ROWS):
        # a lost flag at 250 or a stale one from stripe 4 makes 2e + rho 65 or more
        other = rng.randrange(first_padding)
        errors = rng.sample([c for c in frame.free_columns()
                             if c != other and c < 248], 31)
        frame.put(row, erasures=[250, other], errors=errors, intent=CORRECTED)
    for row in range(5 * STRIPE_ROWS, 6 * STRIPE_ROWS):
        frame.put(row, erasures=[250], errors=rng.sample(range(120), 20),
                  intent=CORRECTED)
    for row in range(7 * STRIPE_ROWS, 8 * STRIPE_ROWS):
        frame.put(row, erasures=group, errors=rng.sample(range(120), 29),
                  intent=CORRECTED)

    frame.fill_mixed()
    return frame


def case_punc63():
    descriptor = Descriptor(0x3000_0000, 0x3001_0000, 256, pad=10, punc=63)
    frame = Frame(108, descriptor)
    free = frame.free_columns()
    for row in range(descriptor.rows):
        kind = frame.rng.randrange(6)
        if kind == 0:
            frame.put(row, intent=CORRECTED)
        elif kind == 1:
            frame.put_random(row, 1, 0, CORRECTED)
        elif kind == 2:
            frame.put_random(row, 0, 1, FAILED)
        elif kind == 3:
            frame.put_random(row, 2, 0, FAILED)
        elif kind == 4:
            # flags on punctured columns count once
            frame.put_random(row, 1, 0, CORRECTED)
            for column in punctured_columns(descriptor.punc):
                frame.flags[row][column] = True
        else:
            frame.put_random(row, 1, 0, CORRECTED)
            for column in padding_columns(descriptor.pad):
                frame.flags[row][column] = True
    assert len(free) == N - 10 - 63
    return frame


def case_padding_garbage():
    descriptor = Descriptor(0x4000_0000, 0x4100_0000, 256, pad=100, punc=5)
    frame = Frame(109, descriptor)
    first_padding = K - descriptor.pad
    for row in range(0, descriptor.rows, 23):
        frame.put(row, received=padding_root_row(
            frame, frame.rng.randrange(first_padding, K)), intent=FAILED)
    frame.fill_mixed()
    for row in range(descriptor.rows):
        for column in padding_columns(descriptor.pad):
            frame.flags[row][column] = frame.rng.random() < 0.6
    return frame


def case_erasures_64():
    """Every row at the code's limit with erasures alone, the lanes' longest
    work: 64 flagged columns anywhere in the row, no puncturing or padding."""
    descriptor = Descriptor(0x6000_0000, 0x6100_0000, 256)
    frame = Frame(113, descriptor)
    for row in range(descriptor.rows):
        frame.put_random(row, PARITY, 0, CORRECTED)
    return frame


def error_frame(seed, frame_base, bitmap_base):
    frame = Frame(seed, Descriptor(frame_base, bitmap_base, 256, pad=12, punc=6))
    frame.fill_mixed()
    return frame


def case_axi_read_error():
    frame = error_frame(110, 0x5000_0000, 0x5002_0000)
    frame.read_error = frame.descriptor.data_address(77, 7)
    return frame


def case_axi_flag_read_error():
    frame = error_frame(111, 0x5100_0000, 0x5102_0000)
    frame.read_error = frame.descriptor.flag_address(250, 9)
    return frame


def case_axi_last_flag_error():
    """A read error in the last stripe, which has no refill behind its skipped
    write-back."""
    frame = error_frame(114, 0x5300_0000, 0x5302_0000)
    frame.read_error = frame.descriptor.flag_address(3, frame.descriptor.stripes - 1)
    return frame


def case_axi_late_flag_error():
    """A read error in the second-last stripe: no refill behind its skipped
    write-back, and the last stripe still written back after it."""
    frame = error_frame(115, 0x5400_0000, 0x5402_0000)
    frame.read_error = frame.descriptor.flag_address(3, frame.descriptor.stripes - 2)
    return frame


def case_axi_write_error():
    """The failing write is a column that no row of the stripe changes, so
    the expected frame does not depend on whether the memory stores it."""
    frame = error_frame(112, 0x5200_0000, 0x5202_0000)
    descriptor = frame.descriptor
    stripe = 8
    result = decode_frame(frame_of_rows(frame.rows), bitmap_of_flags(frame.flags),
                          descriptor)
    rows = range(stripe * STRIPE_ROWS, (stripe + 1) * STRIPE_ROWS)
    for column in range(60, descriptor.last_written_column + 1):
        if all(result.frame[frame_index(r, column, 256)] == frame.rows[r][column]
               for r in rows):
            frame.write_error = descriptor.data_address(column, stripe)
            return frame
    raise RuntimeError("no unchanged column in stripe %d" % stripe)


CASES = {
    "small": case_small,
    "workload": case_workload,
    "sizes_512": lambda: case_sizes(512, 0, 0, 103, 0x0800_0000, 0x0900_0000),
    "sizes_768": lambda: case_sizes(768, 45, 17, 104, 0x0A00_0400, 0x0B00_0010),
    "sizes_1024": lambda: case_sizes(1024, 7, 3, 105, 0x0C00_0000, 0x0D00_0008),
    "sizes_1024_max": case_sizes_1024_max,
    "limits": case_limits,
    "punc63": case_punc63,
    "padding_garbage": case_padding_garbage,
    "axi_read_error": case_axi_read_error,
    "axi_flag_read_error": case_axi_flag_read_error,
    "axi_write_error": case_axi_write_error,
    "axi_last_flag_error": case_axi_last_flag_error,
    "axi_late_flag_error": case_axi_late_flag_error,
    "erasures_64": case_erasures_64,
}


# output
def words64(data):
    if len(data) % 8:
        raise ValueError("not a whole number of 64-bit words")
    return "".join(data[i:i + 8][::-1].hex() + "\n" for i in range(0, len(data), 8))


def words32(values):
    return "".join("%08x\n" % (value & 0xFFFF_FFFF) for value in values)


def build(name):
    frame = CASES[name]()
    descriptor = frame.descriptor
    if (descriptor.frame_base < descriptor.bitmap_base + descriptor.bitmap_bytes
            and descriptor.bitmap_base < descriptor.frame_base + descriptor.frame_bytes):
        raise ValueError("%s: frame and bitmap overlap" % name)
    frame_in = frame_of_rows(frame.rows)
    bitmap = bitmap_of_flags(frame.flags)
    result = decode_frame(frame_in, bitmap, descriptor,
                          frame.read_error, frame.write_error)
    for row, intent in frame.intent.items():
        if result.outcomes[row] != intent:
            raise AssertionError("%s row %d: meant %s, decoded %s %s" % (
                name, row, intent, result.outcomes[row], result.infos[row].rules))
    params = [
        descriptor.frame_base,
        descriptor.bitmap_base,
        descriptor.geometry,
        result.corrected,
        result.failed,
        len(frame_in) // 8,
        -(-len(bitmap) // 8),
        frame.read_error,
        frame.write_error,
        int(result.axi_err),
        result.err_addr,
        descriptor.rows,
        descriptor.pad,
        descriptor.punc,
    ]
    bitmap_padded = bitmap + bytes(-len(bitmap) % 8)
    files = {
        "params.hex": words32(params),
        "frame_in.hex": words64(frame_in),
        "bitmap.hex": words64(bitmap_padded),
        "frame_out.hex": words64(result.frame),
    }
    return frame, result, files


def summary(name, frame, result):
    counts = count_outcomes(result.outcomes)
    changed = sum(a != b for a, b in zip(frame_of_rows(frame.rows), result.frame))
    text = ("%-20s rows %4d  PAD %3d PUNC %2d  clean %4d corrected %4d failed %4d"
            "  | CORRECTED %4d FAILED %4d  bytes changed %5d"
            % (name, frame.descriptor.rows, frame.descriptor.pad, frame.descriptor.punc,
               counts[CLEAN], counts[CORRECTED], counts[FAILED],
               result.corrected, result.failed, changed))
    if result.axi_err:
        text += "  AXI_ERR at 0x%08x (stripe %s)" % (
            result.err_addr, ",".join("%d %s" % item for item in result.error_stripes.items()))
    return text


def detail(name):
    frame, result, _ = build(name)
    for row, (outcome, info) in enumerate(zip(result.outcomes, result.infos)):
        print("%4d %-9s rho %2d deg %2d L %2d roots %2d %s" % (
            row, outcome, info.rho, info.degree, info.length, len(info.roots),
            ",".join(info.rules)))


def write_cases(out, names):
    for name in names:
        frame, result, files = build(name)
        directory = os.path.join(out, name)
        os.makedirs(directory, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write(text)
        print(summary(name, frame, result))


def check_cases(out, names):
    """Regenerate into a scratch folder and compare with the committed files."""
    status = 0
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, names)
        for name in names:
            for file_name in FILES:
                committed = os.path.join(out, name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                if not os.path.exists(committed):
                    print("MISSING %s/%s" % (name, file_name))
                    status = 1
                elif not filecmp.cmp(committed, fresh, shallow=False):
                    print("DIFFERS %s/%s" % (name, file_name))
                    status = 1
    print("cases %s" % ("differ from the generator" if status else "match the generator"))
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true",
                        help="regenerate and compare with the files in --out")
    parser.add_argument("--detail", metavar="CASE", help="print every row of a case")
    args = parser.parse_args(argv)
    if args.detail:
        detail(args.detail)
        return 0
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    if args.check:
        return check_cases(args.out, names)
    write_cases(args.out, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
