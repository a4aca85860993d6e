"""Frame-level reference: memory layout, AXI error effects and counts."""

from dataclasses import dataclass, field

from .fec_model import (N, K, CLEAN, CORRECTED, FAILED, check_geometry,
                        decode_row)

STRIPE_ROWS = 16
ROW_SIZES = (256, 512, 768, 1024)


@dataclass(frozen=True)
class Descriptor:
    """FRAME_BASE, BITMAP_BASE and GEOMETRY as START copies them."""
    frame_base: int
    bitmap_base: int
    rows: int
    pad: int = 0
    punc: int = 0

    def __post_init__(self):
        if self.rows not in ROW_SIZES:
            raise ValueError("ROWS must be one of %s" % (ROW_SIZES,))
        if self.frame_base % 16 or self.bitmap_base % 8:
            raise ValueError("FRAME_BASE must be a multiple of 16, BITMAP_BASE of 8")
        check_geometry(self.pad, self.punc)

    @property
    def rows_code(self):
        return self.rows // 256 - 1

    @property
    def geometry(self):
        """GEOMETRY register value."""
        return self.rows_code | self.pad << 8 | self.punc << 16

    @property
    def stripes(self):
        return self.rows // STRIPE_ROWS

    @property
    def frame_bytes(self):
        return N * self.rows

    @property
    def bitmap_bytes(self):
        return N * self.rows // 8

    @property
    def last_written_column(self):
        return K - 1 - self.pad

    def data_address(self, column, stripe):
        """Start address of the data read and of the write-back."""
        return self.frame_base + column * self.rows + STRIPE_ROWS * stripe

    def flag_address(self, column, stripe):
        return self.bitmap_base + column * self.rows // 8 + 2 * stripe


def flag_lane(address):
    """Bit range (high, low) of rdata that carries a flag read's 16 bits."""
    offset = address & 7
    return 8 * offset + 15, 8 * offset


@dataclass(frozen=True)
class Transaction:
    kind: str           # "data", "flag" or "write"
    stripe: int
    column: int
    address: int


def transactions(descriptor):
    """Every AXI transaction of a frame, stripe by stripe, column by column."""
    for stripe in range(descriptor.stripes):
        for column in range(N):
            yield Transaction("data", stripe, column,
                              descriptor.data_address(column, stripe))
            yield Transaction("flag", stripe, column,
                              descriptor.flag_address(column, stripe))
            if column <= descriptor.last_written_column:
                yield Transaction("write", stripe, column,
                                  descriptor.data_address(column, stripe))


def find_transaction(descriptor, address, write):
    """The read (write=False) or write transaction that starts at address."""
    kinds = ("write",) if write else ("data", "flag")
    found = [t for t in transactions(descriptor)
             if t.kind in kinds and t.address == address]
    if len(found) != 1:
        raise ValueError("%d %s transactions start at 0x%08x"
                         % (len(found), "write" if write else "read", address))
    return found[0]


def job_of(transaction):
    """Index of the mover job that issues the transaction. The fill of stripe
    k + 2 rides on the write-back job of stripe k, and stripes 0 and 1 are
    fetched by jobs -2 and -1 at the start of the frame."""
    if transaction.kind == "write":
        return transaction.stripe
    return transaction.stripe - 2


# memory image
def frame_index(row, column, rows):
    return column * rows + row


def rows_of_frame(frame, rows):
    return [bytes(frame[c * rows + r] for c in range(N)) for r in range(rows)]


def frame_of_rows(row_list):
    rows = len(row_list)
    frame = bytearray(N * rows)
    for r, row in enumerate(row_list):
        frame[r::rows] = row
    return bytes(frame)


def flags_of_bitmap(bitmap, rows):
    per_column = rows // 8
    return [[bool(bitmap[c * per_column + r // 8] >> (r % 8) & 1)
             for c in range(N)] for r in range(rows)]


def bitmap_of_flags(flag_rows):
    rows = len(flag_rows)
    per_column = rows // 8
    bitmap = bytearray(N * per_column)
    for r, flags in enumerate(flag_rows):
        for c in range(N):
            if flags[c]:
                bitmap[c * per_column + r // 8] |= 1 << (r % 8)
    return bytes(bitmap)


@dataclass
class FrameResult:
    """Expected state after DONE.

    frame        expected frame bytes from FRAME_BASE
    corrected    CORRECTED register
    failed       FAILED register
    axi_err      STATUS.AXI_ERR
    err_addr     ERR_ADDR
    outcomes     each row's decoder outcome, before stripe errors
    infos        each row's RowInfo
    error_stripes  stripe -> "read" if it had a read error, else "write"
    """
    frame: bytes
    corrected: int
    failed: int
    axi_err: bool
    err_addr: int
    outcomes: list
    infos: list
    error_stripes: dict = field(default_factory=dict)


def decode_frame(frame, bitmap, descriptor, read_error=0, write_error=0):
    """Decode a frame as the block does.

    frame        bytes from FRAME_BASE, 255 * ROWS of them
    bitmap       bytes from BITMAP_BASE, 255 * ROWS / 8 of them
    read_error   start address of the one read that the memory answers with
                 SLVERR, 0 for none
    write_error  start address of the one write answered with SLVERR, 0 for none

    A read error keeps its stripe out of the write-back. A write error leaves
    the write-back as it is. Either counts the stripe's 16 rows as failed.
    """
    rows = descriptor.rows
    if len(frame) != descriptor.frame_bytes or len(bitmap) != descriptor.bitmap_bytes:
        raise ValueError("frame or bitmap size does not match ROWS")

    errors = []
    if read_error:
        errors.append(find_transaction(descriptor, read_error, write=False))
    if write_error:
        errors.append(find_transaction(descriptor, write_error, write=True))
    if len(errors) == 2 and job_of(errors[0]) == job_of(errors[1]):
        raise ValueError("read and write error in one job: their order is free")
    errors.sort(key=job_of)
    error_stripes = {}
    for transaction in errors:
        kind = "write" if transaction.kind == "write" else "read"
        if error_stripes.get(transaction.stripe) != "read":
            error_stripes[transaction.stripe] = kind

    received = rows_of_frame(frame, rows)
    flags = flags_of_bitmap(bitmap, rows)
    expected = bytearray(frame)
    outcomes, infos = [], []
    corrected = failed = 0
    for r in range(rows):
        outcome, row_out, info = decode_row(received[r], flags[r],
                                            descriptor.pad, descriptor.punc)
        outcomes.append(outcome)
        infos.append(info)
        stripe = r // STRIPE_ROWS
        if stripe in error_stripes:
            failed += 1
        elif outcome == FAILED:
            failed += 1
        elif outcome == CORRECTED:
            corrected += 1
        if error_stripes.get(stripe) == "read" or outcome == FAILED:
            continue
        for c in range(descriptor.last_written_column + 1):
            expected[frame_index(r, c, rows)] = row_out[c]

    return FrameResult(
        frame=bytes(expected), corrected=corrected, failed=failed,
        axi_err=bool(errors), err_addr=errors[0].address if errors else 0,
        outcomes=outcomes, infos=infos, error_stripes=error_stripes)


def count_outcomes(outcomes):
    return {name: outcomes.count(name) for name in (CLEAN, CORRECTED, FAILED)}


def last_beat_distance(stripe, lanes):
    """Cycles from the last W beat of stripe k to that of stripe k + 1, for
    k >= 2, at a fixed read latency of up to 64 cycles."""
    return ((16 * stripe + 31) * 512 // lanes
            - (16 * stripe + 15) * 512 // lanes)
