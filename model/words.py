# Column words and syndromes

import numpy as np

from model.code_table import BLOCK_ROWS, CHECKS, CIRCULANT

MASK64 = (1 << 64) - 1


def columns_to_bits(columns):
    as_bytes = np.array(columns, dtype="<u8").view(np.uint8)
    return np.unpackbits(as_bytes, bitorder="little")


def bits_to_columns(bits):
    packed = np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little")
    return [int(value) for value in packed.view("<u8")]


def syndrome_bits(indices, bits):
    """Syndrome of a code-bit vector from the expanded check indices."""
    selected = indices[np.asarray(bits, dtype=bool)]
    return (np.bincount(selected.ravel(), minlength=CHECKS) & 1).astype(np.uint8)


def syndrome_rows(bits):
    """Group 1,024 syndrome bits into 16 block-row words, check 0 in bit 0."""
    return bits_to_columns(bits)[:BLOCK_ROWS]


def rotate_left(value, amount):
    amount %= CIRCULANT
    return ((value << amount) | (value >> (CIRCULANT - amount))) & MASK64


def rotate_right(value, amount):
    amount %= CIRCULANT
    return ((value >> amount) | (value << (CIRCULANT - amount))) & MASK64
