# ============================================================================
# encoding.py : 8b/10b code tables, encoder and symbol decoder
# ============================================================================

"""8b/10b line code with running disparity.

A 10-bit symbol is held as an integer whose bit 0 is code bit a, the first bit
on the line, and whose bit 9 is code bit j (order abcdeifghj).
"""

# ----------------------------------------------------------------------------
# Code tables, written a to j (RD- column, RD+ column)
# ----------------------------------------------------------------------------

DATA_5B6B = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]

K28_5B6B = ("001111", "110000")

DATA_3B4B = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]

DATA_3B4B_ALTERNATE_7 = ("0111", "1000")

CONTROL_3B4B = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

# Control characters other than K28.y use the 5b/6b code of their data twin
CONTROL_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

K28_0 = 0x1C
K28_5 = 0xBC
D16_2 = 0x50

MINUS = -1
PLUS = 1


# ----------------------------------------------------------------------------
# Sub-block functions
# ----------------------------------------------------------------------------

def _bits_to_int(text):
    value = 0
    for position, character in enumerate(text):
        if character == "1":
            value |= 1 << position
    return value


def _sub_block_disparity(value, width):
    ones = bin(value).count("1")
    return 2 * ones - width


def _rd_after_sub_block(value, width, rd):
    """Running disparity after one sub-block, from its own bits."""
    disparity = _sub_block_disparity(value, width)
    if disparity > 0:
        return PLUS
    if disparity < 0:
        return MINUS
    if width == 6:
        if value == _bits_to_int("000111"):
            return PLUS
        if value == _bits_to_int("111000"):
            return MINUS
    else:
        if value == _bits_to_int("0011"):
            return PLUS
        if value == _bits_to_int("1100"):
            return MINUS
    return rd


def rd_after_symbol(symbol, rd):
    """Running disparity after a received symbol, taken from its bits."""
    rd = _rd_after_sub_block(symbol & 0x3F, 6, rd)
    return _rd_after_sub_block(symbol >> 6, 4, rd)


def _column(rd):
    return 0 if rd == MINUS else 1


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode_symbol(value, control, rd):
    """Return (symbol, rd_after) for one character."""
    low = value & 0x1F
    high = value >> 5

    if control:
        if value not in CONTROL_CODES:
            raise ValueError("no control character 0x%02X" % value)
        six = K28_5B6B[_column(rd)] if low == 28 else DATA_5B6B[low][_column(rd)]
    else:
        six = DATA_5B6B[low][_column(rd)]
    six_value = _bits_to_int(six)
    rd = _rd_after_sub_block(six_value, 6, rd)

    if control:
        four = CONTROL_3B4B[high][_column(rd)]
    elif high == 7 and ((rd == MINUS and low in (17, 18, 20)) or (rd == PLUS and low in (11, 13, 14))):
        four = DATA_3B4B_ALTERNATE_7[_column(rd)]
    else:
        four = DATA_3B4B[high][_column(rd)]
    four_value = _bits_to_int(four)
    rd = _rd_after_sub_block(four_value, 4, rd)

    return six_value | (four_value << 6), rd


class Encoder:
    """Transmit side of one lane, keeping its running disparity."""

    def __init__(self, rd=MINUS):
        self.rd = rd

    def data(self, value):
        symbol, self.rd = encode_symbol(value, False, self.rd)
        return symbol

    def control(self, value):
        symbol, self.rd = encode_symbol(value, True, self.rd)
        return symbol

    def raw(self, symbol):
        """Send a symbol as given, keeping the disparity that its bits imply."""
        self.rd = rd_after_symbol(symbol, self.rd)
        return symbol


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def _build_decode_table():
    table = {}
    for rd in (MINUS, PLUS):
        for value in range(256):
            symbol, _ = encode_symbol(value, False, rd)
            table.setdefault(symbol, {})[rd] = (value, False)
        for value in CONTROL_CODES:
            symbol, _ = encode_symbol(value, True, rd)
            table.setdefault(symbol, {})[rd] = (value, True)
    return table


DECODE_TABLE = _build_decode_table()

COMMA_SYMBOLS = (encode_symbol(K28_5, True, MINUS)[0], encode_symbol(K28_5, True, PLUS)[0])


def decode_symbol(symbol, rd):
    """Decode one symbol against the running disparity rd.

    Returns (value, control, error). rd None accepts either column, as for
    the first symbol after a reset. error is None, "code" or "disparity".
    """
    entry = DECODE_TABLE.get(symbol)
    if entry is None:
        return None, False, "code"
    if rd is None:
        value, control = next(iter(entry.values()))
        return value, control, None
    if rd in entry:
        value, control = entry[rd]
        return value, control, None
    value, control = entry[-rd]
    return value, control, "disparity"
