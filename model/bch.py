#!/usr/bin/env python3
import sys
from array import array
from dataclasses import dataclass, field

import gf

T = 16
MESSAGE_BYTES = 1028                        # 1,024 data and 4 metadata bytes
PARITY_BYTES = 28
CODEWORD_BYTES = MESSAGE_BYTES + PARITY_BYTES
MESSAGE_BITS = 8 * MESSAGE_BYTES
PARITY_BITS = 8 * PARITY_BYTES
CODEWORD_BITS = 8 * CODEWORD_BYTES
PARITY_MASK = (1 << PARITY_BITS) - 1

# Stream position p has degree 8447 - p, so its inverse locator is alpha^(7936 + p).
CHIEN_FIRST = gf.ORDER - (CODEWORD_BITS - 1)


# GENERATOR POLYNOMIAL

def generator_polynomial():
    generator = 1
    representatives = set()
    for exponent in range(1, 2 * T):
        representative = min(gf.coset(exponent))
        if representative in representatives:
            continue
        representatives.add(representative)
        generator = gf.clmul(generator, gf.minimal_polynomial(exponent))
    return generator


GENERATOR = generator_polynomial()
if gf.degree(GENERATOR) != PARITY_BITS:
    raise ArithmeticError("g(x) has degree %d, not %d" % (gf.degree(GENERATOR), PARITY_BITS))


# ENCODER

def _division_table():
    return [gf.clmod(byte << PARITY_BITS, GENERATOR) for byte in range(256)]


# DIVISION[b] = b(x) x^224 mod g(x), one step of the byte-wise remainder.
DIVISION = _division_table()


def remainder(message):
    """m(x) x^224 mod g(x) as a 224-bit integer, bit 223 = first parity bit."""
    register = 0
    top_shift = PARITY_BITS - 8
    for byte in message:
        register = ((register << 8) & PARITY_MASK) ^ DIVISION[(register >> top_shift) ^ byte]
    return register


# XORed into the stored parity so that an all-ones page is a codeword.
PARITY_OFFSET = remainder(bytes([0xFF]) * MESSAGE_BYTES) ^ PARITY_MASK


def stored_parity(message):
    if len(message) != MESSAGE_BYTES:
        raise ValueError("a message is %d bytes, got %d" % (MESSAGE_BYTES, len(message)))
    return remainder(message) ^ PARITY_OFFSET


def encode(message):
    """Codeword bytes as stored in the array: message, then parity with the offset."""
    return bytes(message) + stored_parity(message).to_bytes(PARITY_BYTES, "big")


def remove_offset(codeword):
    plain = bytearray(codeword)
    offset = PARITY_OFFSET.to_bytes(PARITY_BYTES, "big")
    for index in range(PARITY_BYTES):
        plain[MESSAGE_BYTES + index] ^= offset[index]
    return plain


# SYNDROMES

ODD_EXPONENTS = tuple(range(1, 2 * T, 2))


def _byte_values(exponent):
    # Bit 0 of a byte is its lowest degree, so bit k weighs alpha^(exponent*k).
    values = []
    for byte in range(256):
        value = 0
        for bit in range(8):
            if (byte >> bit) & 1:
                value ^= gf.alpha(exponent * bit)
        values.append(value)
    return values


BYTE_VALUES = {exponent: _byte_values(exponent) for exponent in ODD_EXPONENTS}


def syndromes(codeword):
    """S1..S32 of a codeword whose offset is already removed; index 0 is unused."""
    result = [0] * (2 * T + 1)
    exp_table = gf.EXP
    log_table = gf.LOG
    for exponent in ODD_EXPONENTS:
        values = BYTE_VALUES[exponent]
        step = (8 * exponent) % gf.ORDER
        value = 0
        for byte in codeword:
            if value:
                value = exp_table[log_table[value] + step] ^ values[byte]
            else:
                value = values[byte]
        result[exponent] = value
    for exponent in range(2, 2 * T + 1, 2):
        result[exponent] = gf.mul(result[exponent // 2], result[exponent // 2])
    return result


# BERLEKAMP-MASSEY

def berlekamp_massey(syndrome):
    """Inversionless BM over the odd steps only (binary code). Returns (locator, L)."""
    size = 2 * T + 3
    locator = [1] + [0] * (size - 1)
    correction = [1] + [0] * (size - 1)
    gamma = 1
    length = 0
    for step in range(T):
        r = 2 * step
        delta = 0
        for index in range(min(length, r) + 1):
            delta ^= gf.mul(locator[index], syndrome[r + 1 - index])
        shifted = [0] + correction[:-1]
        updated = [gf.mul(gamma, a) ^ gf.mul(delta, b) for a, b in zip(locator, shifted)]
        if delta and 2 * length <= r:
            if locator[-1]:
                raise ArithmeticError("locator overflow")
            correction = [0] + locator[:-1]
            length = r + 1 - length
            gamma = delta
        else:
            if correction[-1] or correction[-2]:
                raise ArithmeticError("correction polynomial overflow")
            correction = [0, 0] + correction[:-2]
        locator = updated
    return locator, length


# CHIEN SEARCH

_CHIEN_REPEATS = (gf.ORDER + (2 * T + 3) * CODEWORD_BITS) // gf.ORDER + 1
_CHIEN_EXP = array("H", gf.EXP[:gf.ORDER]) * _CHIEN_REPEATS


def chien_search(locator):
    """Stream positions p (0..8447) where the locator is zero at alpha^(7936 + p)."""
    total = 0
    for k, coefficient in enumerate(locator):
        if coefficient == 0:
            continue
        if k == 0:
            row = array("H", [coefficient]) * CODEWORD_BITS
        else:
            start = (gf.LOG[coefficient] + k * CHIEN_FIRST) % gf.ORDER
            row = _CHIEN_EXP[start:start + k * CODEWORD_BITS:k]
        total ^= int.from_bytes(row.tobytes(), sys.byteorder)
    values = array("H")
    values.frombytes(total.to_bytes(2 * CODEWORD_BITS, sys.byteorder))
    return [position for position, value in enumerate(values) if value == 0]


def locator_value(locator, position):
    """Direct evaluation at one stream position, for cross-checks."""
    point = gf.alpha(CHIEN_FIRST + position)
    value = 0
    for coefficient in reversed(locator):
        value = gf.mul(value, point) ^ coefficient
    return value


# DECODER

@dataclass
class Decode:
    syndromes: list
    locator: list
    length: int                             # BM register length L
    roots: list                             # stream positions from the Chien search
    uncorrectable: bool
    corrected: bytes                        # codeword as it stands in the buffer afterwards
    positions: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.positions)


def bit_location(position):
    """Byte offset in the codeword and bit in that byte of stream position p."""
    return position // 8, 7 - position % 8


def flip_bits(codeword, positions):
    received = bytearray(codeword)
    for position in positions:
        offset, bit = bit_location(position)
        received[offset] ^= 1 << bit
    return bytes(received)


def decode(codeword):
    """Decode a codeword as read (parity still offset) and correct it unless uncorrectable."""
    if len(codeword) != CODEWORD_BYTES:
        raise ValueError("a codeword is %d bytes, got %d" % (CODEWORD_BYTES, len(codeword)))
    syndrome = syndromes(remove_offset(codeword))
    if not any(syndrome):
        locator = [1] + [0] * (2 * T + 2)
        return Decode(syndrome, locator, 0, [], False, bytes(codeword))

    locator, length = berlekamp_massey(syndrome)
    roots = chien_search(locator)
    if length > T or len(roots) != length:
        return Decode(syndrome, locator, length, roots, True, bytes(codeword))

    corrected = bytearray(codeword)
    for position in roots:
        offset, bit = bit_location(position)
        corrected[offset] ^= 1 << bit
    return Decode(syndrome, locator, length, roots, False, bytes(corrected), list(roots))


# COMMAND LINE

def main():
    print("n %d, k %d, t %d, GF(2^%d) primitive %04x" % (CODEWORD_BITS, MESSAGE_BITS, T, gf.M, gf.PRIMITIVE))
    print("g(x)  degree %d  %0*x" % (gf.degree(GENERATOR), PARITY_BITS // 4 + 1, GENERATOR))
    print("P_OFF %0*x" % (PARITY_BITS // 4, PARITY_OFFSET))
    print("Chien start alpha^%d" % CHIEN_FIRST)
    return 0


if __name__ == "__main__":
    sys.exit(main())
