"""Self-test of the reference model: python3 -m model.selftest (exit 1 on a failure)."""

import os
import random
import sys
import traceback

from . import budget
from .fec_model import (N, K, PARITY, EXP, LOG, GENERATOR, CLEAN, CORRECTED,
                        FAILED, RULE_LENGTH, RULE_PADDING, RULE_RHO,
                        berlekamp_massey, decode_row, encode, erasure_columns,
                        gf_mul, padding_columns, poly_degree, position,
                        punctured_columns, roots_product, syndromes)
from .frame_model import (Descriptor, decode_frame, flag_lane, frame_of_rows,
                          bitmap_of_flags, frame_index, last_beat_distance)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_codeword(rng, pad=0):
    message = bytearray(rng.randrange(256) for _ in range(K))
    for column in padding_columns(pad):
        message[column] = 0
    return encode(bytes(message))


def corrupt(rng, codeword, pad, punc, erasures, errors):
    """Received row and flags with the given numbers of flagged erasures and
    unflagged errors outside padding and puncturing, garbage in both."""
    free = [c for c in range(N)
            if c not in padding_columns(pad) and c not in punctured_columns(punc)]
    rng.shuffle(free)
    received = bytearray(codeword)
    flags = [False] * N
    for column in free[:erasures]:
        flags[column] = True
        received[column] = rng.randrange(256)
    for column in free[erasures:erasures + errors]:
        received[column] ^= rng.randrange(1, 256)
    for column in punctured_columns(punc):
        received[column] = rng.randrange(256)
    for column in padding_columns(pad):
        received[column] = rng.randrange(1, 256)
        flags[column] = rng.random() < 0.5
    return bytes(received), flags


def same_outside_padding(a, b, pad):
    return all(a[c] == b[c] for c in range(N) if c not in padding_columns(pad))


def assert_consistent(received, flags, pad, punc, outcome, corrected, info):
    """A pass must give a codeword within the erasure-and-error radius of the
    received row, and a failure must leave the row as it was."""
    if outcome == FAILED:
        assert corrected == bytes(received), "failed row modified"
        assert info.rules, "failed without a rule"
        return
    assert not info.rules
    word = bytearray(corrected)
    for column in padding_columns(pad):
        word[column] = 0
    assert syndromes(word) == [0] * PARITY, "pass is not a codeword"
    erased = set(info.erasures)
    changed = [c for c in range(N) if c not in padding_columns(pad)
               and corrected[c] != received[c] and c not in erased]
    assert 2 * len(changed) + len(erased) <= PARITY, "pass beyond the radius"
    assert (outcome == CLEAN) == (info.degree == 0)
    if outcome == CLEAN:
        assert corrected == bytes(received)


def register_bm(synd, erasures):
    """BM with 65-entry registers, as the lane holds them."""
    width = PARITY + 1
    locator = [0] * width
    locator[0] = 1
    for column in erasures:
        x = position(column)
        locator = [locator[i] ^ (gf_mul(x, locator[i - 1]) if i else 0)
                   for i in range(width)]
    previous = list(locator)
    length, gamma, rho = len(erasures), 1, len(erasures)
    for r in range(rho, PARITY):
        delta = 0
        for i in range(width):
            if r - i >= 0:
                delta ^= gf_mul(locator[i], synd[r - i])
        shifted = [0] + previous[:-1]
        update = [gf_mul(gamma, locator[i]) ^ gf_mul(delta, shifted[i])
                  for i in range(width)]
        if delta and 2 * length <= r + rho:
            previous, length, gamma = locator, r + 1 + rho - length, delta
        else:
            previous = shifted
        locator = update
    return locator, length


# field and code
@check
def field_tables():
    assert sorted(EXP[:255]) == list(range(1, 256))
    assert EXP[8] == 0x1D and EXP[255] == 1
    assert all(gf_mul(a, EXP[255 - LOG[a]]) == 1 for a in range(1, 256))
    assert len(GENERATOR) == PARITY + 1 and GENERATOR[-1] == 1


@check
def encoder_roots():
    rng = random.Random(1)
    for _ in range(20):
        codeword = random_codeword(rng)
        assert syndromes(codeword) == [0] * PARITY
    unit = bytearray(K)
    unit[K - 1] = 1
    # column 190 is x^64, so the parity is x^64 mod g
    codeword = encode(bytes(unit))
    assert syndromes(codeword) == [0] * PARITY


@check
def worked_example():
    received = bytearray(N)
    received[254] = 1
    outcome, corrected, info = decode_row(bytes(received), [False] * N)
    assert info.syndromes == [1] * PARITY
    assert info.locator == [1, 1] and info.length == 1
    assert info.roots == [254] and info.errors == [(254, 1)]
    assert info.evaluator[0] == 1 and not any(info.evaluator[1:])
    assert outcome == CORRECTED and corrected == bytes(N)


@check
def clean_row():
    codeword = random_codeword(random.Random(2))
    outcome, corrected, info = decode_row(codeword, [False] * N)
    assert outcome == CLEAN and corrected == codeword and info.degree == 0


# correctable range
@check
def correctable_range():
    rng = random.Random(3)
    count = 0
    for rho in range(PARITY + 1):
        for errors in range((PARITY - rho) // 2 + 1):
            pad = rng.choice((0, 0, 20, 120, 190))
            punc = rng.randrange(min(rho, 63) + 1)
            codeword = random_codeword(rng, pad)
            received, flags = corrupt(rng, codeword, pad, punc, rho - punc, errors)
            outcome, corrected, info = decode_row(received, flags, pad, punc)
            assert info.rho == rho
            assert outcome == (CLEAN if rho == 0 and errors == 0 else CORRECTED), \
                "rho %d e %d pad %d punc %d: %s %s" % (rho, errors, pad, punc, outcome, info.rules)
            assert same_outside_padding(corrected, codeword, pad), \
                "rho %d e %d: wrong codeword" % (rho, errors)
            assert_consistent(received, flags, pad, punc, outcome, corrected, info)
            count += 1
    return "%d rows" % count


@check
def one_beyond_range():
    rng = random.Random(4)
    for rho in range(1, PARITY + 2, 2):
        errors = (PARITY + 1 - rho) // 2
        for _ in range(3):
            pad = rng.choice((0, 30))
            punc = rng.randrange(min(rho, 63) + 1)
            codeword = random_codeword(rng, pad)
            received, flags = corrupt(rng, codeword, pad, punc, rho - punc, errors)
            outcome, corrected, info = decode_row(received, flags, pad, punc)
            assert outcome == FAILED, "2e+rho = 65 (rho %d) not failed" % rho
            assert_consistent(received, flags, pad, punc, outcome, corrected, info)


@check
def far_beyond_range():
    # no claim on the outcome, only that a pass is a codeword in the radius
    rng = random.Random(5)
    outcomes = {CLEAN: 0, CORRECTED: 0, FAILED: 0}
    for _ in range(150):
        pad, punc = rng.choice(((0, 0), (20, 8), (100, 40)))
        rho = rng.randrange(punc, 80)
        errors = rng.randrange(20, 60)
        codeword = random_codeword(rng, pad)
        received, flags = corrupt(rng, codeword, pad, punc, rho - punc, errors)
        result = decode_row(received, flags, pad, punc)
        assert_consistent(received, flags, pad, punc, *result)
        outcomes[result[0]] += 1
    return ", ".join("%s %d" % item for item in outcomes.items())


@check
def register_width():
    rng = random.Random(6)
    for _ in range(200):
        rho = rng.randrange(PARITY + 1)
        errors = rng.randrange(0, 40)
        codeword = random_codeword(rng)
        received, flags = corrupt(rng, codeword, 0, 0, rho, errors)
        synd = syndromes(received)
        erasures = erasure_columns(flags)
        wide, wide_length = berlekamp_massey(synd, erasures)
        narrow, narrow_length = register_bm(synd, erasures)
        assert wide_length == narrow_length
        degree = poly_degree(wide)
        assert degree <= PARITY and wide[:degree + 1] == narrow[:degree + 1]
        assert not any(narrow[degree + 1:])


# rules
@check
def rho_over_64():
    rng = random.Random(7)
    codeword = random_codeword(rng)
    received, flags = corrupt(rng, codeword, 0, 0, 65, 0)
    outcome, corrected, info = decode_row(received, flags)
    assert outcome == FAILED and RULE_RHO in info.rules


@check
def rho_64_padding_flags():
    rng = random.Random(8)
    codeword = random_codeword(rng, 40)
    received, flags = corrupt(rng, codeword, 40, 10, 54, 0)
    for column in padding_columns(40):
        flags[column] = True
    outcome, corrected, info = decode_row(received, flags, 40, 10)
    assert info.rho == 64 and outcome == CORRECTED
    assert same_outside_padding(corrected, codeword, 40)


@check
def punc63_one_error():
    rng = random.Random(9)
    codeword = random_codeword(rng)
    received, flags = corrupt(rng, codeword, 0, 63, 0, 1)
    outcome, corrected, info = decode_row(received, flags, 0, 63)
    assert outcome == FAILED, "P_punc = 63 with one error accepted"
    assert corrected == received
    received, flags = corrupt(rng, codeword, 0, 63, 1, 0)
    assert decode_row(received, flags, 0, 63)[0] == CORRECTED


@check
def punctured_flag_counted_once():
    rng = random.Random(10)
    codeword = random_codeword(rng)
    received, flags = corrupt(rng, codeword, 0, 63, 1, 0)
    for column in punctured_columns(63):
        flags[column] = True
    outcome, corrected, info = decode_row(received, flags, 0, 63)
    assert info.rho == 64 and outcome == CORRECTED
    assert corrected == codeword


def syndrome_only_row():
    poly = roots_product(range(1, PARITY))
    row = bytearray(N)
    for degree, coefficient in enumerate(poly):
        row[N - 1 - degree] = coefficient
    return bytes(row)


@check
def length_rule():
    row = syndrome_only_row()
    synd = syndromes(row)
    assert synd[0] != 0 and not any(synd[1:])
    outcome, corrected, info = decode_row(row, [False] * N)
    assert info.length == 1 and info.degree == 0
    assert outcome == FAILED and RULE_LENGTH in info.rules
    assert corrected == row


@check
def errors_33():
    rng = random.Random(11)
    for _ in range(5):
        codeword = random_codeword(rng)
        received, flags = corrupt(rng, codeword, 0, 0, 0, 33)
        outcome, corrected, info = decode_row(received, flags)
        assert outcome == FAILED and corrected == received


@check
def flagged_padding_with_error():
    rng = random.Random(12)
    codeword = random_codeword(rng, 50)
    received, flags = corrupt(rng, codeword, 50, 0, 0, 1)
    flags = [False] * N
    flags[K - 50] = True
    flags[K - 1] = True
    outcome, corrected, info = decode_row(received, flags, 50, 0)
    assert info.rho == 0 and info.degree == 1
    assert outcome == CORRECTED and same_outside_padding(corrected, codeword, 50)
    assert all(corrected[c] == received[c] for c in padding_columns(50))


def padding_root_row(rng, pad, column):
    """A row whose only error, to the decoder, sits in padding column column:
    a codeword of the full code with that column nonzero, padding garbage."""
    message = bytearray(rng.randrange(256) for _ in range(K))
    for c in padding_columns(pad):
        message[c] = 0
    message[column] = rng.randrange(1, 256)
    received = bytearray(encode(bytes(message)))
    for c in padding_columns(pad):
        received[c] = rng.randrange(1, 256)
    return bytes(received)


@check
def spurious_padding_root():
    rng = random.Random(13)
    pad = 30
    received = padding_root_row(rng, pad, K - 10)
    outcome, corrected, info = decode_row(received, [False] * N, pad, 0)
    assert info.roots == [K - 10] and info.degree == 1
    assert outcome == FAILED and info.rules == (RULE_PADDING,)
    assert corrected == received


@check
def geometry_limits():
    for pad, punc in ((191, 0), (-1, 0), (0, 64)):
        try:
            decode_row(bytes(N), [False] * N, pad, punc)
        except ValueError:
            continue
        raise AssertionError("PAD %d PUNC %d accepted" % (pad, punc))


# frame
@check
def interface_example():
    descriptor = Descriptor(0x1000_0000, 0x2000_0000, 512)
    assert descriptor.data_address(5, 3) == 0x1000_0A30
    assert descriptor.flag_address(5, 3) == 0x2000_0146
    assert flag_lane(descriptor.flag_address(5, 3)) == (63, 48)
    assert Descriptor(0, 0, 1024, 190, 63).geometry == 0x3F_BE_03


def small_frame(rng, descriptor):
    rows, flag_rows, sent = [], [], []
    for r in range(descriptor.rows):
        codeword = random_codeword(rng, descriptor.pad)
        kind = r % 4
        erasures, errors = ((0, 0), (10, 3), (0, 40), (30, 1))[kind]
        received, flags = corrupt(rng, codeword, descriptor.pad,
                                  descriptor.punc, erasures, errors)
        rows.append(received)
        flag_rows.append(flags)
        sent.append(codeword)
    return frame_of_rows(rows), bitmap_of_flags(flag_rows), rows, sent


@check
def frame_without_errors():
    rng = random.Random(14)
    descriptor = Descriptor(0x1000, 0x8_0000, 256, 20, 4)
    frame, bitmap, rows, sent = small_frame(rng, descriptor)
    result = decode_frame(frame, bitmap, descriptor)
    assert (result.corrected, result.failed) == (192, 64)
    assert not result.axi_err and result.err_addr == 0
    for r in range(256):
        for c in range(N):
            byte = result.frame[frame_index(r, c, 256)]
            if r % 4 == 2 or c > descriptor.last_written_column:
                assert byte == rows[r][c], "row %d column %d written" % (r, c)
            else:
                assert byte == sent[r][c], "row %d column %d" % (r, c)


@check
def frame_axi_errors():
    rng = random.Random(15)
    descriptor = Descriptor(0x1000, 0x8_0000, 256, 20, 4)
    frame, bitmap, rows, sent = small_frame(rng, descriptor)
    clean = decode_frame(frame, bitmap, descriptor)

    read_address = descriptor.flag_address(100, 7)
    result = decode_frame(frame, bitmap, descriptor, read_error=read_address)
    assert result.axi_err and result.err_addr == read_address
    assert result.failed == clean.failed - 4 + 16
    assert result.corrected == clean.corrected - 12
    for r in range(256):
        for c in range(N):
            index = frame_index(r, c, 256)
            wanted = frame[index] if r // 16 == 7 else clean.frame[index]
            assert result.frame[index] == wanted

    write_address = descriptor.data_address(30, 8)
    result = decode_frame(frame, bitmap, descriptor, write_error=write_address)
    assert result.err_addr == write_address and result.frame == clean.frame
    assert result.failed == clean.failed - 4 + 16

    # the earlier job sets ERR_ADDR: the write of stripe 8 before the read of stripe 11
    result = decode_frame(frame, bitmap, descriptor,
                          read_error=descriptor.data_address(3, 11),
                          write_error=write_address)
    assert result.err_addr == write_address and result.failed == clean.failed - 8 + 32
    for address in (descriptor.data_address(3, 11) + 8, descriptor.data_address(200, 2)):
        try:
            decode_frame(frame, bitmap, descriptor, write_error=address)
        except ValueError:
            continue
        raise AssertionError("no write starts at 0x%x" % address)


# cases
def read_words(path, width):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return b"".join(word.to_bytes(width, "little") for word in words)


@check
def committed_case_round_trip():
    from .gen_cases import DEFAULT_OUT
    folder = os.path.join(DEFAULT_OUT, "small")
    params = [int.from_bytes(read_words(os.path.join(folder, "params.hex"), 4)[4 * i:4 * i + 4],
                             "little") for i in range(14)]
    rows = params[11]
    descriptor = Descriptor(params[0], params[1], rows, params[12], params[13])
    assert params[2] == descriptor.geometry
    frame = read_words(os.path.join(folder, "frame_in.hex"), 8)
    bitmap = read_words(os.path.join(folder, "bitmap.hex"), 8)
    expected = read_words(os.path.join(folder, "frame_out.hex"), 8)
    assert len(frame) == 8 * params[5] == N * rows and len(bitmap) == 8 * params[6]
    result = decode_frame(frame, bitmap, descriptor, params[7], params[8])
    assert result.frame == expected
    assert [result.corrected, result.failed, int(result.axi_err), result.err_addr] \
        == [params[3], params[4], params[9], params[10]]


def outcomes_of(frame, rows, pad, punc, flags_of=None):
    changed = []
    for row in rows:
        flags = flags_of(row) if flags_of else frame.flags[row]
        changed.append(decode_row(frame.rows[row], flags, pad, punc))
    return changed


@check
def cases_catch_faults():
    from .gen_cases import CASES
    limits = CASES["limits"]()
    pad = limits.pad
    last_group = range(248, N)

    def stale(row):
        older = limits.flags[row - 2 * 16]
        return [flag or (c in last_group and older[c])
                for c, flag in enumerate(limits.flags[row])]

    def lost(row):
        return [flag and c not in last_group for c, flag in enumerate(limits.flags[row])]

    rows = range(6 * 16, 8 * 16)
    for fault in (stale, lost):
        results = outcomes_of(limits, rows, pad, 0, fault)
        assert all(result[0] == FAILED for result in results), fault.__name__

    garbage = CASES["padding_garbage"]()
    rows = range(garbage.descriptor.rows)
    good = outcomes_of(garbage, rows, garbage.pad, garbage.punc)
    unforced = outcomes_of(garbage, rows, 0, garbage.punc,
                           lambda row: [f and c not in padding_columns(garbage.pad)
                                        for c, f in enumerate(garbage.flags[row])])
    passing = [(a, b) for a, b in zip(good, unforced) if a[0] != FAILED]
    hidden = sum(a[0] == b[0] and a[1][:K - garbage.pad] == b[1][:K - garbage.pad]
                 for a, b in passing)
    assert passing and not hidden, "padding garbage hidden in %d rows" % hidden

    punctured = CASES["punc63"]()
    rows = range(punctured.descriptor.rows)
    good = outcomes_of(punctured, rows, punctured.pad, 63)
    ignored = outcomes_of(punctured, rows, punctured.pad, 0)
    differ = sum(a[0] != b[0] or a[1] != b[1] for a, b in zip(good, ignored))
    assert differ > len(rows) // 2
    return "padding shows in all %d passing rows, puncturing in %d of %d rows" % (
        len(passing), differ, len(rows))


# schedule
@check
def schedule_periodic():
    for lanes in (1, 2, 3):
        schedule = budget.simulate(lanes, 1024)
        assert not schedule.delayed_rows and not schedule.mover_overlap
        for k in range(2, 63):
            assert (schedule.writeback[k + 1] - schedule.writeback[k]
                    == last_beat_distance(k, lanes))
    assert budget.simulate(4, 1024).delayed_rows
    assert last_beat_distance(2, 3) == 2731 and last_beat_distance(3, 3) == 2730


def main():
    failures = 0
    for function in CHECKS:
        try:
            note = function()
        except Exception:
            failures += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            print("ok   %s%s" % (function.__name__, "  (%s)" % note if note else ""))
    print("%d checks, %d failed" % (len(CHECKS), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
