#!/usr/bin/env python3
import argparse
import random
import sys
import time
import traceback

import bch
import gf
import page

FAULTS = ("antilog", "division", "offset")


# FAULT INJECTION

def inject(fault):
    """Corrupt one entry of the model, to show that the checks below catch it."""
    if fault == "antilog":
        gf.EXP[1234] ^= 1
        gf.EXP[1234 + gf.ORDER] ^= 1
    elif fault == "division":
        bch.DIVISION[0x5A] ^= 1 << 100
    elif fault == "offset":
        bch.PARITY_OFFSET ^= 1


# INDEPENDENT REFERENCES

def bits_of(data):
    for byte in data:
        for bit in range(7, -1, -1):
            yield (byte >> bit) & 1


def remainder_bitwise(message):
    """Long division of m(x) x^224 by g(x), one bit at a time."""
    register = 0
    top = 1 << (bch.PARITY_BITS - 1)
    for bit in bits_of(message):
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & bch.PARITY_MASK
        if feedback:
            register ^= bch.GENERATOR & bch.PARITY_MASK
    return register


def syndrome_bitwise(codeword, exponent):
    point = 1
    for _ in range(exponent):
        point = gf.mul_bitwise(point, 2)
    value = 0
    for bit in bits_of(codeword):
        value = gf.mul_bitwise(value, point) ^ bit
    return value


def massey(syndrome):
    """Textbook Berlekamp-Massey with inversions over all 2t steps."""
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    scale = 1
    for step in range(2 * bch.T):
        discrepancy = syndrome[step + 1]
        for index in range(1, length + 1):
            if index < len(connection):
                discrepancy ^= gf.mul(connection[index], syndrome[step + 1 - index])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.mul(discrepancy, gf.inverse(scale))
        adjusted = connection + [0] * max(0, len(previous) + shift - len(connection))
        for index, value in enumerate(previous):
            adjusted[index + shift] ^= gf.mul(factor, value)
        if 2 * length <= step:
            previous = connection
            length = step + 1 - length
            scale = discrepancy
            shift = 1
        else:
            shift += 1
        connection = adjusted
    return connection, length


def normalized(poly):
    poly = list(poly)
    while len(poly) > 1 and poly[-1] == 0:
        poly.pop()
    lead = gf.inverse(poly[0])
    return [gf.mul(value, lead) for value in poly]


def polynomial_at(poly, point):
    value = 0
    for index in range(gf.degree(poly), -1, -1):
        value = gf.mul(value, point) ^ ((poly >> index) & 1)
    return value


# HELPERS

def random_message(generator):
    return generator.getrandbits(8 * bch.MESSAGE_BYTES).to_bytes(bch.MESSAGE_BYTES, "little")


class Checks:
    def __init__(self):
        self.results = []

    def run(self, name, function, *arguments):
        start = time.time()
        try:
            failures, detail = function(*arguments)
        except Exception:
            failures, detail = 1, "crashed: " + traceback.format_exc().strip().splitlines()[-1]
        verdict = "PASS" if failures == 0 else "FAIL"
        print("%-12s %s  %s  (%.1f s)" % (name, verdict, detail, time.time() - start))
        self.results.append((name, failures == 0))

    def failed(self):
        return [name for name, passed in self.results if not passed]


# FIELD AND GENERATOR

def check_field(generator):
    failures = 0
    if sorted(gf.EXP[:gf.ORDER]) != list(range(1, gf.ORDER + 1)):
        failures += 1
    failures += sum(1 for power in range(gf.ORDER) if gf.LOG[gf.EXP[power]] != power)
    failures += sum(1 for power in range(gf.ORDER) if gf.EXP[power] != gf.EXP[power + gf.ORDER])
    for _ in range(3000):
        a = generator.getrandbits(gf.M)
        b = generator.getrandbits(gf.M)
        if gf.mul(a, b) != gf.mul_bitwise(a, b):
            failures += 1
    return failures, "alpha has order 16383, tables match shift-and-add products"


def check_generator():
    failures = 0
    if gf.degree(bch.GENERATOR) != bch.PARITY_BITS:
        failures += 1
    cosets = {min(gf.coset(exponent)) for exponent in range(1, 2 * bch.T)}
    if len(cosets) != bch.T or any(len(gf.coset(exponent)) != gf.M for exponent in cosets):
        failures += 1
    roots = [exponent for exponent in range(1, 2 * bch.T + 1) if polynomial_at(bch.GENERATOR, gf.alpha(exponent))]
    failures += len(roots)
    if gf.x_power_mod(gf.ORDER, bch.GENERATOR) != 1:
        failures += 1
    return failures, "degree %d, roots alpha^1..alpha^32, divides x^16383 - 1" % gf.degree(bch.GENERATOR)


# ENCODER AND SYNDROMES

def check_encoder(generator):
    failures = 0
    messages = [bytes(bch.MESSAGE_BYTES), bytes([0xFF]) * bch.MESSAGE_BYTES]
    messages += [random_message(generator) for _ in range(12)]
    for message in messages:
        if bch.remainder(message) != remainder_bitwise(message):
            failures += 1
        if any(bch.syndromes(bch.remove_offset(bch.encode(message)))):
            failures += 1
    first, second = messages[2], messages[3]
    mixed = bytes(a ^ b for a, b in zip(first, second))
    if bch.remainder(mixed) != bch.remainder(first) ^ bch.remainder(second):
        failures += 1
    if bch.encode(bytes([0xFF]) * bch.MESSAGE_BYTES) != bytes([0xFF]) * bch.CODEWORD_BYTES:
        failures += 1
    if bch.encode(bytes(bch.MESSAGE_BYTES))[bch.MESSAGE_BYTES:] != bch.PARITY_OFFSET.to_bytes(bch.PARITY_BYTES, "big"):
        failures += 1
    return failures, "byte table equals bit-serial division, codewords have zero syndromes, all ones encodes to all ones"


def check_syndromes(generator):
    failures = 0
    for trial in range(4):
        received = bch.flip_bits(bch.encode(random_message(generator)),
                               random_positions(generator, trial * 7 + 1))
        plain = bch.remove_offset(received)
        fast = bch.syndromes(plain)
        for exponent in (1, 3, 5, 17, 31):
            if fast[exponent] != syndrome_bitwise(plain, exponent):
                failures += 1
        for exponent in range(1, bch.T + 1):
            if fast[2 * exponent] != gf.mul(fast[exponent], fast[exponent]):
                failures += 1
    return failures, "byte-wise Horner equals bit-serial evaluation"


# SOLVER AND SEARCH

def check_solver(generator):
    failures = 0
    for trial in range(60):
        count = trial % 24 + 1
        positions = random_positions(generator, count)
        syndrome = bch.syndromes(bch.remove_offset(bch.flip_bits(bch.encode(random_message(generator)), positions)))
        locator, length = bch.berlekamp_massey(syndrome)
        reference, reference_length = massey(syndrome)
        if length != reference_length:
            failures += 1
        elif length <= bch.T and normalized(locator) != normalized(reference):
            failures += 1
    return failures, "inversionless BM equals textbook BM (L and locator) for 1..24 errors"


def check_chien(generator):
    failures = 0
    for count in (1, 5, 16):
        positions = random_positions(generator, count)
        syndrome = bch.syndromes(bch.remove_offset(bch.flip_bits(bch.encode(random_message(generator)), positions)))
        locator, _ = bch.berlekamp_massey(syndrome)
        direct = [position for position in range(bch.CODEWORD_BITS) if bch.locator_value(locator, position) == 0]
        if direct != bch.chien_search(locator) or direct != positions:
            failures += 1
    return failures, "search equals direct evaluation at all 8448 positions"


# CODEWORD DECODING

def check_correctable(generator, trials):
    failures = 0
    total = 0
    for count in range(bch.T + 1):
        for _ in range(trials):
            codeword = bch.encode(random_message(generator))
            positions = sorted(random_positions(generator, count))
            result = bch.decode(bch.flip_bits(codeword, positions))
            total += 1
            if (result.uncorrectable or result.corrected != codeword or result.positions != positions
                    or result.length != count or result.count != count or any(result.locator[count + 1:])):
                failures += 1
    return failures, "%d codewords with 0..16 errors, %d not corrected exactly" % (total, failures)


def check_beyond(generator, trials):
    detected = 0
    miscorrected = 0
    wrong = 0
    plan = [(bch.T + 1, trials)] + [(count, trials // 4) for count in (18, 24, 32)]
    total = 0
    for count, repeats in plan:
        for _ in range(repeats):
            codeword = bch.encode(random_message(generator))
            received = bch.flip_bits(codeword, random_positions(generator, count))
            result = bch.decode(received)
            total += 1
            if result.uncorrectable:
                detected += result.corrected == received
                wrong += result.corrected != received
            else:
                miscorrected += 1
    # A miscorrection beyond t is legal BCH behaviour but must stay rare.
    failures = wrong + (1 if miscorrected * 100 > total else 0)
    return failures, "%d codewords with 17..32 errors: %d uncorrectable, %d miscorrected" % (total, detected, miscorrected)


def random_positions(generator, count):
    chosen = set()
    while len(chosen) < count:
        position = generator.getrandbits(14)
        if position < bch.CODEWORD_BITS:
            chosen.add(position)
    return sorted(chosen)


# PAGES

def check_format():
    failures = 0
    layout = bytes(column % 251 for column in range(page.PAGE_BYTES))
    beats = page.page_to_stream(layout)
    expected = {
        0: (layout[0], layout[1]),
        511: (layout[1022], layout[1023]),
        512: (layout[4096], layout[4097]),
        514: (layout[4112], layout[4113]),
        527: (layout[4138], layout[4139]),
        528: (layout[1024], layout[1025]),
        2111: (layout[4222], layout[4223]),
        2112: (layout[4224], layout[4225]),
        2175: (layout[4350], layout[4351]),
    }
    for beat, (low, high) in expected.items():
        if beats[beat] != low | (high << 8):
            failures += 1
    if page.stream_to_page(beats) != layout:
        failures += 1
    if page.column_of(2, 0) != (2048, 7) or page.column_of(1, 8447) != (4167, 0):
        failures += 1
    if page.column_of(3, 8192) != (4108, 7):
        failures += 1
    if page.program_stream(page.erased_page()) != [0xFFFF] * page.BEATS:
        failures += 1
    zeros = page.program_stream(bytes(page.PAGE_BYTES))
    offset = bch.PARITY_OFFSET.to_bytes(bch.PARITY_BYTES, "big")
    for codeword in range(page.CODEWORDS):
        first = page.CODEWORD_BEATS * codeword + bch.MESSAGE_BYTES // 2
        for index in range(bch.PARITY_BYTES // 2):
            if zeros[first + index] != offset[2 * index] | (offset[2 * index + 1] << 8):
                failures += 1
    return failures, "beat and byte order, column map, stream of all ones and all zeros"


def check_pages(generator, trials):
    failures = 0
    for _ in range(trials):
        loaded = generator.getrandbits(8 * page.PAGE_BYTES).to_bytes(page.PAGE_BYTES, "little")
        stored = page.programmed_page(loaded)
        beats = page.program_stream(loaded)
        counts = [generator.getrandbits(5) % (bch.T + 1) for _ in range(page.CODEWORDS)]
        for codeword, count in enumerate(counts):
            for position in random_positions(generator, count):
                page.flip_position(beats, codeword, position)
        flipped = page.UNPROTECTED_COLUMNS[generator.getrandbits(6)]
        page.flip_column(beats, flipped, 3)
        result = page.read_stream(beats)
        expected = bytearray(stored)
        expected[flipped] ^= 1 << 3
        largest = max(counts)
        if result.buffer != expected or result.counts != counts or any(result.failures):
            failures += 1
        if result.sector_word != sum(count << (8 * index) for index, count in enumerate(counts)):
            failures += 1
        if result.record_word != largest:
            failures += 1
        view = result.host_view()
        if len(view) != page.HOST_COLUMNS or page.host_byte(view, 4356) != largest:
            failures += 1
        if page.host_byte(view, 4352) != counts[0] or page.host_byte(view, 4360) != 0xFF:
            failures += 1
    return failures, "%d programmed pages read back with 0..16 errors a codeword and one unprotected flip" % trials


def check_erased(generator, trials):
    failures = 0
    for trial in range(trials):
        beats = [0xFFFF] * page.BEATS
        uncorrectable = trial % 4 == 3
        counts = []
        for codeword in range(page.CODEWORDS):
            count = bch.T + 1 if uncorrectable and codeword == trial % page.CODEWORDS else generator.getrandbits(5) % (bch.T + 1)
            for position in random_positions(generator, count):
                page.flip_position(beats, codeword, position)
            counts.append(count)
        result = page.read_stream(beats)
        as_read = page.stream_to_page(beats)
        for codeword, count in enumerate(counts):
            columns = page.CODEWORD_COLUMNS[codeword]
            if count > bch.T:
                if not result.failures[codeword] or any(result.buffer[c] != as_read[c] for c in columns):
                    failures += 1
            elif result.failures[codeword] or result.counts[codeword] != count or any(result.buffer[c] != 0xFF for c in columns):
                failures += 1
        if (result.eccs() == page.ECCS_UNCORRECTABLE) != uncorrectable:
            failures += 1
    return failures, "%d erased pages with 0..16 flips read as FFh, 17 flips uncorrectable" % trials


def check_status():
    failures = 0
    table = [
        (0x00, 14, page.ECCS_CLEAN),
        (0x01, 14, page.ECCS_BELOW),
        (0x0D, 14, page.ECCS_BELOW),
        (0x0E, 14, page.ECCS_AT_THRESHOLD),
        (0x10, 14, page.ECCS_AT_THRESHOLD),
        (0x0D, 13, page.ECCS_AT_THRESHOLD),
        (0x80, 14, page.ECCS_UNCORRECTABLE),
        (0x90, 14, page.ECCS_UNCORRECTABLE),
    ]
    for record, threshold, expected in table:
        if page.eccs_of_record(record, threshold) != expected:
            failures += 1
    sequences = [
        ([0b00, 0b01, 0b00], 0b01),
        ([0b01, 0b11, 0b01], 0b11),
        ([0b11, 0b10, 0b00], 0b10),
        ([0b10, 0b11], 0b10),
        ([0b00], 0b00),
    ]
    for values, expected in sequences:
        if page.worst_eccs(values) != expected:
            failures += 1
    refresh = [
        (0x00, 0), (0x06, 0), (0x0B, 0), (0x0C, 0), (0x0D, 0), (0x0E, 1), (0x0F, 1), (0x10, 1),
        (0x80, 0), (0x8D, 0), (0x8E, 1), (0x90, 1),
    ]
    for record, expected in refresh:
        if page.refresh_of_record(record, "b") != expected or page.refresh_of_record(record, "base") != 0:
            failures += 1
    dummies = [("x1", 8, 8), ("x4", 8, 8), ("x8", 8, 10)]
    for mode, base, revision_b in dummies:
        if page.read_cache_dummy(mode, "base") != base or page.read_cache_dummy(mode, "b") != revision_b:
            failures += 1
    return failures, "ECCS against the threshold, the continuous-read worst rule, REFRESH and dummy cycles by revision"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="self-check of the BCH and page model")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--trials", type=int, default=200, help="codewords per error count")
    parser.add_argument("--fault", choices=FAULTS, help="corrupt one model entry; the check must then fail")
    arguments = parser.parse_args()

    if arguments.fault:
        inject(arguments.fault)
        print("fault injected: %s" % arguments.fault)
    generator = random.Random(arguments.seed)
    start = time.time()

    checks = Checks()
    checks.run("field", check_field, generator)
    checks.run("generator", check_generator)
    checks.run("encoder", check_encoder, generator)
    checks.run("syndromes", check_syndromes, generator)
    checks.run("solver", check_solver, generator)
    checks.run("chien", check_chien, generator)
    checks.run("correctable", check_correctable, generator, arguments.trials)
    checks.run("beyond_t", check_beyond, generator, 5 * arguments.trials)
    checks.run("format", check_format)
    checks.run("pages", check_pages, generator, 40)
    checks.run("erased", check_erased, generator, 24)
    checks.run("status", check_status)

    failed = checks.failed()
    print("g(x)  %057x" % bch.GENERATOR)
    print("P_OFF %056x" % bch.PARITY_OFFSET)
    if failed:
        print("SELFCHECK FAIL: %d of %d checks failed (%s) in %.1f s"
              % (len(failed), len(checks.results), ", ".join(failed), time.time() - start))
        return 1
    print("SELFCHECK PASS: %d checks in %.1f s" % (len(checks.results), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
