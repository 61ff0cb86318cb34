# GF(2) linear algebra

import numpy as np


def pack_rows(bits):
    """Pack a 0/1 matrix into rows of little-endian 64-bit words."""
    bits = np.asarray(bits, dtype=np.uint8)
    rows, columns = bits.shape
    words = (columns + 63) // 64
    padded = np.zeros((rows, words * 64), dtype=np.uint8)
    padded[:, :columns] = bits
    packed = np.packbits(padded, axis=1, bitorder="little")
    return packed.view("<u8").reshape(rows, words).copy()


def unpack_rows(words, columns):
    as_bytes = np.ascontiguousarray(words).astype("<u8").view(np.uint8)
    bits = np.unpackbits(as_bytes, axis=1, bitorder="little")
    return bits[:, :columns]


def rank(words, columns):
    """Rank of a packed matrix by forward elimination."""
    matrix = np.array(words, dtype=np.uint64, copy=True)
    rows = matrix.shape[0]
    pivot_row = 0
    for column in range(columns):
        if pivot_row == rows:
            break
        word = column // 64
        mask = np.uint64(1 << (column % 64))
        hits = np.flatnonzero(matrix[pivot_row:, word] & mask)
        if hits.size == 0:
            continue
        pivot = pivot_row + hits[0]
        if pivot != pivot_row:
            matrix[[pivot_row, pivot]] = matrix[[pivot, pivot_row]]
        below = pivot_row + 1 + np.flatnonzero(matrix[pivot_row + 1:, word] & mask)
        if below.size:
            matrix[below, word:] ^= matrix[pivot_row, word:]
        pivot_row += 1
    return pivot_row


def rank_dense(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    return rank(pack_rows(bits), bits.shape[1])


class Solver:
    """Solves A x = b for a square packed matrix A of any rank.

    Pivots are taken in ascending column order. Columns without a pivot are
    free and set to zero in every solution.
    """

    def __init__(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        size = bits.shape[0]
        augmented = np.concatenate([bits, np.eye(size, dtype=np.uint8)], axis=1)
        matrix = pack_rows(augmented)
        pivot_columns = []
        pivot_row = 0
        for column in range(bits.shape[1]):
            word = column // 64
            mask = np.uint64(1 << (column % 64))
            hits = np.flatnonzero(matrix[pivot_row:, word] & mask)
            if hits.size == 0:
                continue
            pivot = pivot_row + hits[0]
            if pivot != pivot_row:
                matrix[[pivot_row, pivot]] = matrix[[pivot, pivot_row]]
            others = np.flatnonzero(matrix[:, word] & mask)
            others = others[others != pivot_row]
            if others.size:
                matrix[others] ^= matrix[pivot_row]
            pivot_columns.append(column)
            pivot_row += 1
            if pivot_row == size:
                break
        reduced = unpack_rows(matrix, 2 * size)
        self.columns = bits.shape[1]
        self.rank = pivot_row
        self.pivot_columns = pivot_columns
        self.free_columns = sorted(set(range(self.columns)) - set(pivot_columns))
        self.transform = reduced[:, size:].astype(np.uint8)

    def solve(self, right):
        """Return x with A x = b, or raise ValueError if b is not reachable."""
        reduced = (self.transform.astype(np.int32) @ np.asarray(right, dtype=np.int32)) & 1
        if np.any(reduced[self.rank:]):
            raise ValueError("right-hand side is outside the column space")
        solution = np.zeros(self.columns, dtype=np.uint8)
        solution[self.pivot_columns] = reduced[:self.rank]
        return solution
