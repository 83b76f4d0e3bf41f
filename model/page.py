from dataclasses import dataclass

import bch

DATA_BYTES = 4096
SPARE_BYTES = 256
PAGE_BYTES = DATA_BYTES + SPARE_BYTES
CODEWORDS = 4
CODEWORD_DATA_BYTES = 1024
METADATA_BYTES = 4
SPARE_PARITY = 16                           # spare byte of codeword 0's first parity byte
SPARE_UNPROTECTED = 128
BEAT_BYTES = 2
BEATS = PAGE_BYTES // BEAT_BYTES            # 2,176
CODEWORD_BEATS = bch.CODEWORD_BYTES // BEAT_BYTES
RECORD_BYTES = 8                            # spare words 64 and 65
HOST_COLUMNS = PAGE_BYTES + RECORD_BYTES    # columns 0..4359
COLUMN_SPACE = 8192
DEFAULT_THRESHOLD = 14
REVISIONS = ("base", "b")                   # base and the metal-only respin
REFRESH_COUNT = 14                          # revision B: STATUS[16] from this count up

ECCS_CLEAN = 0b00
ECCS_BELOW = 0b01
ECCS_AT_THRESHOLD = 0b11
ECCS_UNCORRECTABLE = 0b10
_ECCS_RANK = {ECCS_CLEAN: 0, ECCS_BELOW: 1, ECCS_AT_THRESHOLD: 2, ECCS_UNCORRECTABLE: 3}


# COLUMN MAP

def data_columns(codeword):
    first = CODEWORD_DATA_BYTES * codeword
    return list(range(first, first + CODEWORD_DATA_BYTES))


def metadata_columns(codeword):
    first = DATA_BYTES + METADATA_BYTES * codeword
    return list(range(first, first + METADATA_BYTES))


def parity_columns(codeword):
    first = DATA_BYTES + SPARE_PARITY + bch.PARITY_BYTES * codeword
    return list(range(first, first + bch.PARITY_BYTES))


def codeword_columns(codeword):
    return data_columns(codeword) + metadata_columns(codeword) + parity_columns(codeword)


CODEWORD_COLUMNS = [codeword_columns(codeword) for codeword in range(CODEWORDS)]
UNPROTECTED_COLUMNS = list(range(DATA_BYTES + SPARE_UNPROTECTED, PAGE_BYTES))
STREAM_COLUMNS = [column for columns in CODEWORD_COLUMNS for column in columns] + UNPROTECTED_COLUMNS
STREAM_INDEX = {column: index for index, column in enumerate(STREAM_COLUMNS)}
if sorted(STREAM_COLUMNS) != list(range(PAGE_BYTES)):
    raise AssertionError("stream does not cover every column once")


def column_of(codeword, position):
    """Column and bit in that byte of stream position p of a codeword."""
    offset, bit = bch.bit_location(position)
    return CODEWORD_COLUMNS[codeword][offset], bit


# ARRAY STREAM

def page_to_stream(page):
    if len(page) != PAGE_BYTES:
        raise ValueError("a page is %d bytes, got %d" % (PAGE_BYTES, len(page)))
    ordered = [page[column] for column in STREAM_COLUMNS]
    return [ordered[2 * beat] | (ordered[2 * beat + 1] << 8) for beat in range(BEATS)]


def stream_to_page(beats):
    if len(beats) != BEATS:
        raise ValueError("a page stream is %d beats, got %d" % (BEATS, len(beats)))
    page = bytearray(PAGE_BYTES)
    for beat, value in enumerate(beats):
        page[STREAM_COLUMNS[2 * beat]] = value & 0xFF
        page[STREAM_COLUMNS[2 * beat + 1]] = value >> 8
    return page


def flip_position(beats, codeword, position):
    """Invert stream position p of a codeword in a beat list."""
    offset, bit = bch.bit_location(position)
    beats[CODEWORD_BEATS * codeword + offset // 2] ^= 1 << (8 * (offset % 2) + bit)


def flip_column(beats, column, bit):
    index = STREAM_INDEX[column]
    beats[index // 2] ^= 1 << (8 * (index % 2) + bit)


# PROGRAM

def programmed_page(page):
    """The page as the array stores it: parity columns replaced by the encoder output."""
    if len(page) != PAGE_BYTES:
        raise ValueError("a page is %d bytes, got %d" % (PAGE_BYTES, len(page)))
    stored = bytearray(page)
    for codeword in range(CODEWORDS):
        columns = CODEWORD_COLUMNS[codeword]
        message = bytes(stored[column] for column in columns[:bch.MESSAGE_BYTES])
        parity = bch.stored_parity(message).to_bytes(bch.PARITY_BYTES, "big")
        for column, value in zip(parity_columns(codeword), parity):
            stored[column] = value
    return stored


def program_stream(page):
    """The 2,176 beats sent to the array for a page held in the buffer."""
    return page_to_stream(programmed_page(page))


def erased_page():
    return bytes([0xFF]) * PAGE_BYTES


# READ AND CORRECT

@dataclass
class PageRead:
    buffer: bytearray                       # columns 0..4351 after correction
    decodes: list                           # one bch.Decode per codeword

    @property
    def counts(self):
        return [decode.count for decode in self.decodes]

    @property
    def failures(self):
        return [decode.uncorrectable for decode in self.decodes]

    @property
    def sector_word(self):
        """Spare word 64: byte i = codeword i, [4:0] corrected bits, bit 7 uncorrectable."""
        word = 0
        for codeword, decode in enumerate(self.decodes):
            value = decode.count | (0x80 if decode.uncorrectable else 0)
            word |= value << (8 * codeword)
        return word

    @property
    def largest(self):
        return max(self.counts)

    @property
    def record_word(self):
        """Spare word 65: [4:0] largest sector count, bit 7 any codeword uncorrectable."""
        return self.largest | (0x80 if any(self.failures) else 0)

    def eccs(self, threshold=DEFAULT_THRESHOLD):
        return eccs_of_record(self.record_word, threshold)

    def refresh(self, revision):
        return refresh_of_record(self.record_word, revision)

    def host_view(self):
        return host_view(self.buffer, self.sector_word, self.record_word)


def read_stream(beats):
    """Buffer contents and ECC record after the array returns a page stream."""
    buffer = stream_to_page(beats)
    decodes = []
    for codeword in range(CODEWORDS):
        columns = CODEWORD_COLUMNS[codeword]
        decode = bch.decode(bytes(buffer[column] for column in columns))
        for column, value in zip(columns, decode.corrected):
            buffer[column] = value
        decodes.append(decode)
    return PageRead(buffer, decodes)


# ECC STATUS

def eccs_of_record(record_word, threshold=DEFAULT_THRESHOLD):
    largest = record_word & 0x1F
    if record_word & 0x80:
        return ECCS_UNCORRECTABLE
    if largest == 0:
        return ECCS_CLEAN
    if largest < threshold:
        return ECCS_BELOW
    return ECCS_AT_THRESHOLD


def refresh_of_record(record_word, revision):
    """REFRESH that a page sets when it becomes READY. The count alone decides, whatever the
    threshold and the uncorrectable bit."""
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % revision)
    if revision == "base":
        return 0
    return 1 if record_word & 0x1F >= REFRESH_COUNT else 0


def read_cache_dummy(mode, revision):
    """Dummy cycles of Read From Cache (0Bh, 03h) in mode x1, x4 or x8."""
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % revision)
    return 10 if revision == "b" and mode == "x8" else 8


def worst_eccs(values):
    """ECCS after a continuous read: the worst over the pages streamed since the last 13h."""
    worst = ECCS_CLEAN
    for value in values:
        if _ECCS_RANK[value] > _ECCS_RANK[worst]:
            worst = value
    return worst


# HOST VIEW

def host_view(buffer, sector_word, record_word):
    """Bytes of columns 0..4359: the page, then spare words 64 and 65."""
    return bytes(buffer) + sector_word.to_bytes(4, "little") + record_word.to_bytes(4, "little")


def host_byte(view, column):
    """Byte a read from cache returns at a column in 0..8191."""
    if not 0 <= column < COLUMN_SPACE:
        raise ValueError("column %d is outside 0..8191" % column)
    if column < HOST_COLUMNS:
        return view[column]
    return 0xFF


def words(data):
    """32-bit little-endian words, as the buffer SRAMs hold them."""
    return [int.from_bytes(data[index:index + 4], "little") for index in range(0, len(data), 4)]
