#!/usr/bin/env python3
import argparse
import sys

M = 14
ORDER = (1 << M) - 1                        # 16,383 nonzero elements
PRIMITIVE = 0x402B                          # x^14 + x^5 + x^3 + x + 1


# FIELD TABLES

def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [-1] * (ORDER + 1)
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & (1 << M):
            value ^= PRIMITIVE
    exp[ORDER:] = exp[:ORDER]
    return exp, log


# EXP is stored twice over so that a sum of two logs indexes it without a modulo.
EXP, LOG = _build_tables()


# FIELD ARITHMETIC

def alpha(exponent):
    return EXP[exponent % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % ORDER]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^14)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def mul_bitwise(a, b):
    """Shift-and-add product, kept apart from the tables for cross-checks."""
    product = 0
    for bit in range(M):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * M - 2, M - 1, -1):
        if (product >> bit) & 1:
            product ^= PRIMITIVE << (bit - M)
    return product


# BINARY POLYNOMIALS (bit i = coefficient of x^i)

def degree(poly):
    return poly.bit_length() - 1


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def clmod(a, modulus):
    modulus_degree = degree(modulus)
    while a and degree(a) >= modulus_degree:
        a ^= modulus << (degree(a) - modulus_degree)
    return a


def x_power_mod(exponent, modulus):
    result = 1
    base = clmod(2, modulus)
    while exponent:
        if exponent & 1:
            result = clmod(clmul(result, base), modulus)
        base = clmod(clmul(base, base), modulus)
        exponent >>= 1
    return result


# CYCLOTOMIC COSETS AND MINIMAL POLYNOMIALS

def coset(exponent):
    members = []
    member = exponent % ORDER
    while member not in members:
        members.append(member)
        member = (2 * member) % ORDER
    return members


def minimal_polynomial(exponent):
    coefficients = [1]
    for member in coset(exponent):
        root = alpha(member)
        shifted = [0] + coefficients
        for index, value in enumerate(coefficients):
            shifted[index] ^= mul(value, root)
        coefficients = shifted
    poly = 0
    for index, value in enumerate(coefficients):
        if value not in (0, 1):
            raise ArithmeticError("minimal polynomial of alpha^%d is not binary" % exponent)
        poly |= value << index
    return poly


# CONSTANT MULTIPLIERS

def multiplier_columns(constant):
    """constant * x^i for i = 0..13: column i of the multiplier's matrix."""
    return [mul(constant, 1 << bit) for bit in range(M)]


def multiplier_rows(constant):
    """Mask of the input bits that feed each output bit of a constant multiplier."""
    columns = multiplier_columns(constant)
    rows = []
    for out_bit in range(M):
        mask = 0
        for in_bit, column in enumerate(columns):
            if (column >> out_bit) & 1:
                mask |= 1 << in_bit
        rows.append(mask)
    return rows


# COMMAND LINE

def _print_powers(arguments):
    for exponent in arguments.exponents:
        print("alpha^%d = %04x" % (exponent, alpha(exponent)))


def _print_products(arguments):
    print("alpha^(k*j), rows k = %d..%d, columns j = %d..%d"
          % (arguments.first_row, arguments.last_row, arguments.first_column, arguments.last_column))
    for k in range(arguments.first_row, arguments.last_row + 1):
        values = [alpha(k * j) for j in range(arguments.first_column, arguments.last_column + 1)]
        print("%2d: %s" % (k, " ".join("%04x" % value for value in values)))


def _print_matrix(arguments):
    constant = alpha(arguments.exponent)
    print("multiply by alpha^%d = %04x" % (arguments.exponent, constant))
    for out_bit, mask in enumerate(multiplier_rows(constant)):
        inputs = [str(bit) for bit in range(M) if (mask >> bit) & 1]
        print("out[%2d] = %s" % (out_bit, " ^ ".join("in[%s]" % bit for bit in inputs)))


def _print_chien(arguments):
    first = ORDER - (arguments.length - 1)
    print("start alpha^(%d*k), step alpha^(%d*k), lane j tests alpha^(j*k)"
          % (first, arguments.positions))
    for k in range(1, arguments.terms + 1):
        offsets = " ".join("%04x" % alpha(j * k) for j in range(arguments.positions))
        print("k=%2d start %04x step %04x lanes %s"
              % (k, alpha(first * k), alpha(arguments.positions * k), offsets))


def main(argv=None):
    parser = argparse.ArgumentParser(description="GF(2^14) constants for RTL review")
    commands = parser.add_subparsers(dest="command", required=True)

    powers = commands.add_parser("power", help="alpha^e in hex")
    powers.add_argument("exponents", type=int, nargs="+")
    powers.set_defaults(run=_print_powers)

    products = commands.add_parser("products", help="grid of alpha^(k*j)")
    products.add_argument("--first-row", type=int, default=1)
    products.add_argument("--last-row", type=int, default=16)
    products.add_argument("--first-column", type=int, default=0)
    products.add_argument("--last-column", type=int, default=7)
    products.set_defaults(run=_print_products)

    matrix = commands.add_parser("matrix", help="XOR terms of a constant multiplier by alpha^e")
    matrix.add_argument("exponent", type=int)
    matrix.set_defaults(run=_print_matrix)

    chien = commands.add_parser("chien", help="start, step and lane constants of the Chien search")
    chien.add_argument("--length", type=int, default=8448)
    chien.add_argument("--positions", type=int, default=8)
    chien.add_argument("--terms", type=int, default=16)
    chien.set_defaults(run=_print_chien)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
