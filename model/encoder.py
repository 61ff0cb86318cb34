# Systematic encoder

import numpy as np

from model import gf2
from model.code_table import COLUMNS, DATA_COLUMNS, TARGET_RANK, check_indices, parity_check_matrix
from model.words import bits_to_columns, columns_to_bits, syndrome_bits


class EncodeError(Exception):
    pass


class Encoder:
    """Solves H_p p = H_d d, with the one free parity bit set to zero."""

    def __init__(self, table):
        self.indices = check_indices(table)
        self.solver = gf2.Solver(parity_check_matrix(table, range(DATA_COLUMNS, COLUMNS)))
        if self.solver.rank != TARGET_RANK:
            raise EncodeError(f"parity part has rank {self.solver.rank}, not {TARGET_RANK}")

    @property
    def free_bit(self):
        """Codeword bit index of the free parity bit."""
        return DATA_COLUMNS * 64 + self.solver.free_columns[0]

    def encode(self, data):
        if len(data) != DATA_COLUMNS:
            raise EncodeError(f"{len(data)} data columns, not {DATA_COLUMNS}")
        word = list(data) + [0] * (COLUMNS - DATA_COLUMNS)
        target = syndrome_bits(self.indices, columns_to_bits(word))
        parity = bits_to_columns(self.solver.solve(target))
        codeword = list(data) + parity

        # check the round trip on every word
        if np.any(syndrome_bits(self.indices, columns_to_bits(codeword))):
            raise EncodeError("encoded word has a non-zero syndrome")
        return codeword
