#!/usr/bin/env python3
"""Row vectors and expected outcomes for the decoder lane testbench."""

import argparse
import os
import random
import sys

RECORD = 256
SYND = 5
FLAGS = 69
CORR = 101

EXP = [0] * 512
LOG = [0] * 256
_x = 1
for _i in range(255):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= 0x11D
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[255 - LOG[a]]


def power(e):
    return EXP[e % 255]


def poly_eval(coeffs, x):
    """coeffs[i] is the coefficient of x^i."""
    acc = 0
    for c in reversed(coeffs):
        acc = mul(acc, x) ^ c
    return acc


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            out[i + j] ^= mul(ai, bj)
    return out


GENERATOR = [1]
for _i in range(64):
    GENERATOR = poly_mul(GENERATOR, [power(_i), 1])


def encode(message):
    """191 message bytes (column order) to a 255-byte codeword (column order)."""
    remainder = [0] * 64
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(64):
            remainder[k] ^= mul(feedback, GENERATOR[63 - k])
    return list(message) + remainder


def syndromes(row, pad):
    out = []
    for i in range(64):
        s = 0
        for j, byte in enumerate(row):
            if 191 - pad <= j <= 190:
                byte = 0
            s = mul(s, power(i)) ^ byte
        out.append(s)
    return out


def decode(synd, flags, pad, punc):
    """Reference decoder as the specification writes it: (failed, deg, corrections)."""
    erased = [j for j in range(255)
              if (flags[j] and not 191 - pad <= j <= 190) or j >= 255 - punc]
    rho = len(erased)
    if rho > 64:
        return True, 0, []

    gamma_poly = [1]
    for j in erased:
        gamma_poly = poly_mul(gamma_poly, [1, power(254 - j)])
    lam = gamma_poly + [0] * (65 - len(gamma_poly))
    bpoly = list(lam)
    length = rho
    gamma = 1
    for r in range(rho, 64):
        delta = 0
        for i in range(65):
            if r - i >= 0:
                delta ^= mul(lam[i], synd[r - i])
        shifted = [0] + bpoly[:64]
        new = [mul(gamma, lam[i]) ^ mul(delta, shifted[i]) for i in range(65)]
        if delta != 0 and 2 * length <= r + rho:
            bpoly = list(lam)
            length = r + 1 + rho - length
            gamma = delta
        else:
            bpoly = shifted
        lam = new

    deg = max(i for i in range(65) if lam[i] != 0)
    omega = [0] * 64
    for k in range(64):
        for i in range(k + 1):
            omega[k] ^= mul(lam[i], synd[k - i])
    if deg == length:
        # the lane computes Omega only below L; above it the key equation gives zero
        assert all(omega[k] == 0 for k in range(length, 64))

    derivative = [lam[i] if i % 2 == 1 else 0 for i in range(1, 65)]
    roots = []
    for j in range(255):
        x_inv = power(-(254 - j))
        if poly_eval(lam, x_inv) == 0:
            roots.append(j)

    failed = (length != deg
              or 2 * (deg - rho) + rho > 64
              or len(roots) != deg
              or any(191 - pad <= j <= 190 for j in roots))
    corrections = []
    if not failed:
        for j in roots:
            x = power(254 - j)
            x_inv = power(-(254 - j))
            value = mul(mul(x, poly_eval(omega, x_inv)), inv(poly_eval(derivative, x_inv)))
            if j <= 190 - pad and value != 0:
                corrections.append((j, value))
    return failed, deg, corrections


class Row:
    def __init__(self, name, pad=0, punc=0):
        self.name = name
        self.pad = pad
        self.punc = punc
        self.synd = None
        self.flags = [0] * 255
        self.codeword = None
        self.received = None
        self.expect_fail = None
        self.within = False


def codeword(rng, pad):
    message = [rng.randrange(256) for _ in range(191)]
    for j in range(191 - pad, 191):
        message[j] = 0
    return encode(message)


def data_columns(pad, punc):
    return [j for j in range(255) if not 191 - pad <= j <= 190 and j < 255 - punc]


def make_row(rng, name, errors, erasures, pad=0, punc=0, erased_errors=None, expect_fail=None):
    """errors: corrupted columns without flags; erasures: flagged columns."""
    row = Row(name, pad, punc)
    word = codeword(rng, pad)
    received = list(word)
    columns = data_columns(pad, punc)
    picked = rng.sample(columns, errors + erasures)
    for j in picked[:errors]:
        received[j] ^= rng.randrange(1, 256)
    for j in picked[errors:]:
        row.flags[j] = 1
        if erased_errors is None or rng.random() < erased_errors:
            received[j] ^= rng.randrange(256)
    for j in range(255 - punc, 255):
        received[j] = rng.randrange(256)
    row.codeword = word
    row.received = received
    row.synd = syndromes(received, pad)
    row.expect_fail = expect_fail
    row.within = 2 * errors + erasures + punc <= 64
    return row


def directed(rng):
    rows = []
    rows.append(make_row(rng, "no errors", 0, 0, expect_fail=False))
    rows.append(make_row(rng, "one error", 1, 0, expect_fail=False))
    rows.append(make_row(rng, "32 errors", 32, 0, expect_fail=False))
    rows.append(make_row(rng, "33 errors", 33, 0, expect_fail=True))
    rows.append(make_row(rng, "64 erasures", 0, 64, expect_fail=False))
    rows.append(make_row(rng, "62 erasures and one error", 1, 62, expect_fail=False))
    rows.append(make_row(rng, "2e+rho = 64", 22, 20, expect_fail=False))
    rows.append(make_row(rng, "2e+rho = 65", 22, 21, expect_fail=True))
    rows.append(make_row(rng, "65 erasures", 0, 65, expect_fail=True))
    rows.append(make_row(rng, "100 erasures", 0, 100, expect_fail=True))

    # worked example of the specification
    row = Row("column 254 holds 1")
    row.received = [0] * 254 + [1]
    row.codeword = [0] * 255
    row.synd = syndromes(row.received, 0)
    row.expect_fail = False
    rows.append(row)

    # S_0 only: L = 1 but Lambda = 1
    row = Row("product of (x + alpha^i), i = 1 to 63")
    poly = [1]
    for i in range(1, 64):
        poly = poly_mul(poly, [power(i), 1])
    row.received = [0] * 191 + list(reversed(poly))
    row.synd = syndromes(row.received, 0)
    assert row.synd[0] != 0 and not any(row.synd[1:])
    row.expect_fail = True
    rows.append(row)

    # puncturing
    rows.append(make_row(rng, "PUNC = 63, no error", 0, 0, punc=63, expect_fail=False))
    rows.append(make_row(rng, "PUNC = 63, one error", 1, 0, punc=63, expect_fail=True))
    rows.append(make_row(rng, "PUNC = 40, 12 errors", 12, 0, punc=40, expect_fail=False))
    rows.append(make_row(rng, "PUNC = 20, 30 erasures, 7 errors", 7, 30, punc=20, expect_fail=False))

    # padding: a flag there is ignored
    row = make_row(rng, "flagged padding byte and one error", 1, 0, pad=40, expect_fail=False)
    row.flags[191 - 40 + 3] = 1
    rows.append(row)

    # padding: a root there fails the row
    row = Row("spurious root in padding", pad=30)
    word = codeword(rng, 30)
    received = list(word)
    received[191 - 30 + 5] ^= 0x5A
    received[10] ^= 0x33
    row.codeword = word
    row.received = received
    row.synd = []
    for i in range(64):
        s = 0
        for byte in received:
            s = mul(s, power(i)) ^ byte
        row.synd.append(s)
    row.expect_fail = True
    rows.append(row)

    rows.append(make_row(rng, "PAD = 190, 32 errors", 32, 0, pad=190, expect_fail=False))
    rows.append(make_row(rng, "PAD = 100, PUNC = 63, one erasure", 0, 1, pad=100, punc=63, expect_fail=False))
    rows.append(make_row(rng, "erasures on correct bytes", 0, 40, erased_errors=0.0, expect_fail=False))
    return rows


def random_rows(rng, count):
    rows = []
    for n in range(count):
        pad = rng.choice([0, 0, 10, 50, 190])
        punc = rng.choice([0, 0, 8, 32, 63])
        budget = 64 - punc
        erasures = rng.randrange(0, min(budget, 80 - punc) + 1)
        errors = rng.randrange(0, (64 - punc - erasures) // 2 + 3) if punc + erasures <= 64 else 0
        room = len(data_columns(pad, punc))
        erasures = min(erasures, room)
        errors = min(errors, room - erasures)
        rows.append(make_row(rng, "random %d" % n, errors, erasures, pad=pad, punc=punc))
    return rows


def record(row):
    failed, deg, corrections = decode(row.synd, row.flags, row.pad, row.punc)
    if row.expect_fail is not None:
        assert failed == row.expect_fail, (row.name, failed)
    if row.within:
        # a word within the code's reach decodes back to its codeword
        assert not failed, row.name
        fixed = list(row.received)
        for j, value in corrections:
            fixed[j] ^= value
        for j in range(191 - row.pad):
            assert fixed[j] == row.codeword[j], row.name
    data = [0] * RECORD
    data[0] = row.pad
    data[1] = row.punc
    data[2] = int(failed)
    data[3] = int(not failed and deg >= 1)
    data[4] = len(corrections)
    data[SYND:SYND + 64] = row.synd
    for g in range(32):
        byte = 0
        for b in range(8):
            j = 8 * g + b
            if j < 255 and row.flags[j]:
                byte |= 1 << b
        data[FLAGS + g] = byte
    for n, (j, value) in enumerate(corrections):
        data[CORR + 2 * n] = j
        data[CORR + 2 * n + 1] = value
    return data, failed, deg, len(corrections)


def cross_check(rows):
    """Compare outcomes and corrections with the reference model in model/."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
    from model import fec_model

    compared = 0
    for row in rows:
        if row.received is None or syndromes(row.received, row.pad) != row.synd:
            continue
        outcome, _, info = fec_model.decode_row(row.received, row.flags, row.pad, row.punc)
        failed, deg, corrections = decode(row.synd, row.flags, row.pad, row.punc)
        expected = sorted((j, v) for j, v in info.errors if j <= 190 - row.pad and v != 0)
        assert (outcome == fec_model.FAILED) == failed, row.name
        if not failed:
            assert info.degree == deg and expected == sorted(corrections), row.name
        compared += 1
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--cross-check", action="store_true",
                        help="also compare every row with model/fec_model.py")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = directed(rng) + random_rows(rng, args.random)
    # group rows by frame configuration, which may change only between frames
    rows.sort(key=lambda row: (row.pad, row.punc))

    header = [0] * RECORD
    header[0] = len(rows) & 0xFF
    header[1] = len(rows) >> 8
    lines = ["%02x" % v for v in header]
    with open(args.list, "w") as listing:
        for n, row in enumerate(rows):
            data, failed, deg, ncorr = record(row)
            lines.extend("%02x" % v for v in data)
            listing.write("%3d  PAD %3d  PUNC %2d  %-6s deg %2d  corrections %2d  %s\n" % (
                n, row.pad, row.punc, "failed" if failed else "passed", deg, ncorr, row.name))
    if args.cross_check:
        print("%d rows agree with the reference model" % cross_check(rows))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
