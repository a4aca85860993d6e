"""Bit-exact reference of the Gansu-FEC row decoder, RS(255,191) over GF(256).

Polynomials are lists of field elements, lowest degree first. Column j of a
row is the coefficient of x^(254 - j).
"""

from dataclasses import dataclass, field

N = 255
K = 191
PARITY = N - K
PRIMITIVE = 0x11D
MAX_PAD = 190
MAX_PUNC = 63

CLEAN = "clean"
CORRECTED = "corrected"
FAILED = "failed"

# failure rules, in the order of the interface document
RULE_RHO = "rho"
RULE_LENGTH = "length"
RULE_CAPACITY = "capacity"
RULE_ROOTS = "roots"
RULE_PADDING = "padding"


# field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    """Product of two field elements."""
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    """Inverse of a nonzero field element; gf_inv(0) is 0, as the RTL inverter gives."""
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    """a / b, with b nonzero."""
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    return gf_mul(a, gf_inv(b))


def gf_pow(exponent):
    """alpha^exponent for any integer exponent."""
    return EXP[exponent % 255]


def position(column):
    """X_j = alpha^(254 - j), the locator of column j."""
    return gf_pow(254 - column)


# polynomials
def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                product[i + j] ^= gf_mul(ai, bj)
    return product


def poly_scale(poly, scale):
    return [gf_mul(c, scale) for c in poly]


def poly_add(a, b):
    if len(a) < len(b):
        a, b = b, a
    total = list(a)
    for i, c in enumerate(b):
        total[i] ^= c
    return total


def poly_degree(poly):
    """Degree, -1 for the zero polynomial."""
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1


def poly_derivative(poly):
    # characteristic 2: only odd terms survive
    return [poly[i] if i % 2 else 0 for i in range(1, len(poly))] or [0]


def roots_product(exponents):
    """prod (x + alpha^i) over the given exponents."""
    poly = [1]
    for exponent in exponents:
        poly = poly_mul(poly, [gf_pow(exponent), 1])
    return poly


GENERATOR = roots_product(range(PARITY))


# encoder
def encode(message):
    """Systematic codeword of 191 message bytes: columns 0 to 190 are the
    message, columns 191 to 254 the parity."""
    if len(message) != K:
        raise ValueError("message must hold %d bytes" % K)
    # long division of m(x) x^64 by the monic generator, highest degree first
    remainder = [0] * PARITY
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf_mul(feedback, GENERATOR[PARITY - 1 - i])
    return bytes(message) + bytes(remainder)


# decoder
def padding_columns(pad):
    return range(K - pad, K)


def punctured_columns(punc):
    return range(N - punc, N)


def check_geometry(pad, punc):
    if not 0 <= pad <= MAX_PAD:
        raise ValueError("PAD must be 0 to %d, got %r" % (MAX_PAD, pad))
    if not 0 <= punc <= MAX_PUNC:
        raise ValueError("PUNC must be 0 to %d, got %r" % (MAX_PUNC, punc))


def syndromes(received, pad=0):
    """S_0 to S_63 by Horner's rule over columns 0 to 254, padding as zero."""
    padding = padding_columns(pad)
    result = [0] * PARITY
    for column in range(N):
        byte = 0 if column in padding else received[column]
        for i in range(PARITY):
            result[i] = gf_mul(result[i], EXP[i]) ^ byte
    return result


def erasure_columns(flags, pad=0, punc=0):
    """Erased columns in ascending order: flagged columns outside the padding,
    and every punctured column."""
    padding = padding_columns(pad)
    punctured = punctured_columns(punc)
    return [c for c in range(N)
            if c in punctured or (flags[c] and c not in padding)]


def berlekamp_massey(synd, erasures):
    """Erasure-seeded inversionless BM. Returns (Lambda, L), Lambda scaled by
    the product of the accepted discrepancies."""
    rho = len(erasures)
    locator = [1]
    for column in erasures:
        locator = poly_mul(locator, [1, position(column)])
    previous = list(locator)
    length = rho
    gamma = 1
    for r in range(rho, PARITY):
        delta = 0
        for i in range(min(r, len(locator) - 1) + 1):
            delta ^= gf_mul(locator[i], synd[r - i])
        update = poly_add(poly_scale(locator, gamma),
                          [0] + poly_scale(previous, delta))
        if delta != 0 and 2 * length <= r + rho:
            previous = locator
            length = r + 1 + rho - length
            gamma = delta
        else:
            previous = [0] + previous
        locator = update
    return locator, length


@dataclass
class RowInfo:
    """What decode_row found, for debugging and for the lane testbench.

    syndromes  S_0 to S_63, padding as zero
    erasures   erased columns, ascending
    locator    Lambda, lowest degree first, trailing zeros removed
    length     L from BM
    evaluator  Omega = S Lambda mod x^64
    roots      columns whose X_j^-1 is a root of Lambda, ascending
    errors     (column, value) for every root with Lambda' nonzero; the value
               is XORed into the received byte
    rules      failure rules that hold (RULE_* names), empty for a pass
    """
    syndromes: list
    erasures: list
    locator: list
    length: int
    evaluator: list
    roots: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    rules: tuple = ()

    @property
    def rho(self):
        return len(self.erasures)

    @property
    def degree(self):
        return poly_degree(self.locator)


def decode_row(received, flags, pad=0, punc=0):
    """Decode one row exactly as the lane does.

    received  255 bytes, column 0 first, as frame memory holds them
    flags     255 truthy values, the erasure flags of the row
    pad       PAD, 0 to 190: columns 191 - PAD to 190 are zero to the
              decoder, their flags are ignored and they are never corrected
    punc      PUNC, 0 to 63: columns 255 - PUNC to 254 are always erasures

    Returns (outcome, corrected, info). outcome is "clean" (pass with
    deg(Lambda) = 0), "corrected" (pass with deg(Lambda) >= 1) or "failed".
    corrected holds 255 bytes: the received bytes with every error value
    XORed in, parity included. Padding columns are returned as received, and
    a failed row is returned unchanged. info is a RowInfo.
    """
    if len(received) != N or len(flags) != N:
        raise ValueError("a row has %d bytes and %d flags" % (N, N))
    check_geometry(pad, punc)

    synd = syndromes(received, pad)
    erasures = erasure_columns(flags, pad, punc)
    rho = len(erasures)
    locator, length = berlekamp_massey(synd, erasures)
    degree = poly_degree(locator)
    locator = locator[:degree + 1]
    evaluator = poly_mul(synd, locator)[:PARITY]
    info = RowInfo(synd, erasures, locator, length, evaluator)

    # Chien search and Forney
    derivative = poly_derivative(locator)
    for column in range(N):
        x_inverse = gf_pow(column + 1)
        if poly_eval(locator, x_inverse) == 0:
            info.roots.append(column)
            slope = poly_eval(derivative, x_inverse)
            if slope:
                value = gf_div(gf_mul(position(column),
                                      poly_eval(evaluator, x_inverse)), slope)
                info.errors.append((column, value))

    # failure rules
    rules = []
    if rho > PARITY:
        rules.append(RULE_RHO)
    if length != degree:
        rules.append(RULE_LENGTH)
    if 2 * (degree - rho) + rho > PARITY:
        rules.append(RULE_CAPACITY)
    if len(info.roots) != degree:
        rules.append(RULE_ROOTS)
    padding = padding_columns(pad)
    if any(column in padding for column in info.roots):
        rules.append(RULE_PADDING)
    info.rules = tuple(rules)

    if rules:
        return FAILED, bytes(received), info
    corrected = bytearray(received)
    for column, value in info.errors:
        corrected[column] ^= value
    return (CORRECTED if degree >= 1 else CLEAN), bytes(corrected), info
