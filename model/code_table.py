# LDPC code table

import itertools

import numpy as np

from model import gf2
from model.prng import SplitMix64

COLUMNS = 144
DATA_COLUMNS = 128
BLOCK_ROWS = 16
CIRCULANT = 64
COLUMN_WEIGHT = 4
ROW_WEIGHT = COLUMNS * COLUMN_WEIGHT // BLOCK_ROWS
CHECKS = BLOCK_ROWS * CIRCULANT
CODE_BITS = COLUMNS * CIRCULANT
ROW_SPACING = 3
TARGET_RANK = CHECKS - 1

# Seed of the construction, the ASCII of "LDPC" as in the ID register
SEED = 0x4C445043

MIXING_SWAPS = 10000
EXTRA_SWAPS = 200
SWAP_SPAN = 8
SHIFT_DRAWS = 1000
DRAW_LIMIT = 1000


class TableError(Exception):
    pass


def _spacing_holds(rows, column):
    """Check that a column shares no block row with its two neighbours on either side."""
    own = rows[column]
    for distance in range(1, ROW_SPACING):
        for neighbour in (column - distance, column + distance):
            if own & rows[neighbour % COLUMNS]:
                return False
    return True


def _swap_rows(generator, rows, swaps):
    """Swap one block row between pairs of nearby columns, keeping only swaps that hold the spacing rule."""
    accepted = 0
    while accepted < swaps:
        draw = generator.next()
        first = ((draw & 0xFFFF) * COLUMNS) >> 16
        second = (first + 1 + ((((draw >> 16) & 0xFFFF) * SWAP_SPAN) >> 16)) % COLUMNS
        first_row = sorted(rows[first])[(draw >> 32) & 3]
        second_row = sorted(rows[second])[(draw >> 34) & 3]
        if first_row in rows[second] or second_row in rows[first]:
            continue
        rows[first] = rows[first] - {first_row} | {second_row}
        rows[second] = rows[second] - {second_row} | {first_row}
        if _spacing_holds(rows, first) and _spacing_holds(rows, second):
            accepted += 1
        else:
            rows[first] = rows[first] - {second_row} | {first_row}
            rows[second] = rows[second] - {first_row} | {second_row}


def _choose_rows(generator, record):
    """Mix the residue pattern by row swaps until the parity part's base matrix has rank 15."""
    rows = [{column % 4 + 4 * k for k in range(COLUMN_WEIGHT)} for column in range(COLUMNS)]
    _swap_rows(generator, rows, MIXING_SWAPS)
    while record["row_batches"] < DRAW_LIMIT:
        record["row_batches"] += 1
        parity_base = _base_matrix(rows, range(DATA_COLUMNS, COLUMNS))
        if gf2.rank_dense(parity_base) == BLOCK_ROWS - 1:
            return [tuple(sorted(entry)) for entry in rows]
        _swap_rows(generator, rows, EXTRA_SWAPS)
    raise TableError(f"no row choice with a parity base rank of {BLOCK_ROWS - 1} in {DRAW_LIMIT} batches")


def _base_matrix(rows, columns):
    base = np.zeros((BLOCK_ROWS, len(columns)), dtype=np.uint8)
    for index, column in enumerate(columns):
        base[list(rows[column]), index] = 1
    return base


def _difference(shifts, first, second):
    return (shifts[first] - shifts[second]) % CIRCULANT


def _draw_shifts(generator, rows, columns, used):
    """Draw shifts so that no two columns repeat a row pair's shift difference."""
    shifts = {}
    for column in columns:
        for _ in range(SHIFT_DRAWS):
            candidate = {row: generator.below(CIRCULANT) for row in rows[column]}
            pairs = list(itertools.combinations(rows[column], 2))
            if all(_difference(candidate, r1, r2) not in used[(r1, r2)] for r1, r2 in pairs):
                break
        else:
            return None
        for r1, r2 in pairs:
            used[(r1, r2)].add(_difference(candidate, r1, r2))
        shifts[column] = candidate
    return shifts


def _assemble(rows, shifts):
    return tuple(tuple((row, shifts[column][row]) for row in rows[column]) for column in range(COLUMNS))


def build_table(seed=SEED):
    """Construct the code table and return it with a record of the search."""
    generator = SplitMix64(seed)
    record = {"seed": seed, "row_batches": 0, "shift_draws": 0, "parity_draws": 0}
    rows = _choose_rows(generator, record)

    # draw data shifts once, then parity shifts until the parity part has rank 1023
    while True:
        record["shift_draws"] += 1
        if record["shift_draws"] > DRAW_LIMIT:
            raise TableError(f"no data shifts without a four-cycle in {DRAW_LIMIT} draws")
        used = {pair: set() for pair in itertools.combinations(range(BLOCK_ROWS), 2)}
        data_shifts = _draw_shifts(generator, rows, range(DATA_COLUMNS), used)
        if data_shifts is not None:
            break
    while True:
        record["parity_draws"] += 1
        if record["parity_draws"] > DRAW_LIMIT:
            raise TableError(f"no parity shifts with rank {TARGET_RANK} in {DRAW_LIMIT} draws")
        trial_used = {pair: set(values) for pair, values in used.items()}
        parity_shifts = _draw_shifts(generator, rows, range(DATA_COLUMNS, COLUMNS), trial_used)
        if parity_shifts is None:
            continue
        table = _assemble(rows, {**data_shifts, **parity_shifts})
        if parity_rank(table) == TARGET_RANK:
            break

    failures = check_table(table)
    if failures:
        raise TableError("constructed table breaks the rules: " + "; ".join(failures))
    return table, record


def check_indices(table):
    """Check index of every code bit and entry, shape (CODE_BITS, COLUMN_WEIGHT)."""
    indices = np.zeros((CODE_BITS, COLUMN_WEIGHT), dtype=np.int64)
    bits = np.arange(CIRCULANT)
    for column, entries in enumerate(table):
        for k, (row, shift) in enumerate(entries):
            indices[column * CIRCULANT + bits, k] = row * CIRCULANT + (bits + shift) % CIRCULANT
    return indices


def parity_check_matrix(table, columns=range(COLUMNS)):
    columns = list(columns)
    matrix = np.zeros((CHECKS, len(columns) * CIRCULANT), dtype=np.uint8)
    bits = np.arange(CIRCULANT)
    for index, column in enumerate(columns):
        for row, shift in table[column]:
            matrix[row * CIRCULANT + (bits + shift) % CIRCULANT, index * CIRCULANT + bits] = 1
    return matrix


def matrix_rank(table):
    return gf2.rank_dense(parity_check_matrix(table))


def parity_rank(table):
    return gf2.rank_dense(parity_check_matrix(table, range(DATA_COLUMNS, COLUMNS)))


def _check_shape(table):
    failures = []
    if len(table) != COLUMNS:
        return [f"table has {len(table)} columns, not {COLUMNS}"]
    for column, entries in enumerate(table):
        if len(entries) != COLUMN_WEIGHT:
            failures.append(f"column {column} has {len(entries)} entries")
            continue
        rows = [row for row, _ in entries]
        if any(not 0 <= row < BLOCK_ROWS for row in rows):
            failures.append(f"column {column} has a block row outside 0..{BLOCK_ROWS - 1}")
        if any(not 0 <= shift < CIRCULANT for _, shift in entries):
            failures.append(f"column {column} has a shift outside 0..{CIRCULANT - 1}")
        if rows != sorted(set(rows)):
            failures.append(f"column {column} rows {rows} are not distinct and ascending")
    return failures


def _check_row_weights(table):
    weights = [0] * BLOCK_ROWS
    for entries in table:
        for row, _ in entries:
            weights[row] += 1
    return [f"block row {row} holds {weight} circulants, not {ROW_WEIGHT}"
            for row, weight in enumerate(weights) if weight != ROW_WEIGHT]


def _check_spacing(table):
    failures = []
    for column in range(COLUMNS):
        window = [(column + distance) % COLUMNS for distance in range(ROW_SPACING)]
        for first, second in itertools.combinations(window, 2):
            shared = {row for row, _ in table[first]} & {row for row, _ in table[second]}
            if shared:
                failures.append(f"columns {first} and {second} share block rows {sorted(shared)}")
    return sorted(set(failures))


def _check_four_cycles(table):
    """Check the quasi-cyclic four-cycle condition on every pair of columns."""
    failures = []
    shifts = [dict(entries) for entries in table]
    for a, b in itertools.combinations(range(COLUMNS), 2):
        shared = sorted(set(shifts[a]) & set(shifts[b]))
        for r1, r2 in itertools.combinations(shared, 2):
            total = shifts[a][r1] - shifts[b][r1] + shifts[b][r2] - shifts[a][r2]
            if total % CIRCULANT == 0:
                failures.append(f"four-cycle through columns {a}, {b} and block rows {r1}, {r2}")
    return failures


def _check_bit_four_cycles(table):
    """Check on the expanded matrix that no two code bits share two checks.

    This also covers two bits of one column, which the quasi-cyclic condition
    does not reach.
    """
    indices = check_indices(table)
    members = [[] for _ in range(CHECKS)]
    for bit, checks in enumerate(indices.tolist()):
        for check in checks:
            members[check].append(bit)
    pairs = []
    for bits in members:
        bits = np.array(bits, dtype=np.int64)
        first, second = np.triu_indices(len(bits), k=1)
        pairs.append(bits[first] * CODE_BITS + bits[second])
    pairs = np.concatenate(pairs)
    unique, counts = np.unique(pairs, return_counts=True)
    repeated = unique[counts > 1]
    return [f"code bits {pair // CODE_BITS} and {pair % CODE_BITS} share two checks" for pair in repeated[:8]]


def _check_ranks(table):
    failures = []
    full = matrix_rank(table)
    if full != TARGET_RANK:
        failures.append(f"rank of H is {full}, not {TARGET_RANK}")
    parity = parity_rank(table)
    if parity != TARGET_RANK:
        failures.append(f"rank of the parity part is {parity}, not {TARGET_RANK}")
    return failures


def check_table(table):
    """Return every broken rule of a table as text, an empty list for a good table."""
    failures = _check_shape(table)
    if failures:
        return failures
    failures += _check_row_weights(table)
    failures += _check_spacing(table)
    failures += _check_four_cycles(table)
    failures += _check_bit_four_cycles(table)
    failures += _check_ranks(table)
    return failures


def six_cycles(table):
    """Count the block-level six-cycles (each stands for 64 cycles of the expanded graph)."""
    shifts = [dict(entries) for entries in table]
    by_row = [[column for column in range(COLUMNS) if row in shifts[column]] for row in range(BLOCK_ROWS)]
    found = 0
    for a in range(COLUMNS):
        for r3, r1 in itertools.permutations(shifts[a], 2):
            for b in by_row[r1]:
                if b == a:
                    continue
                for r2 in shifts[b]:
                    if r2 in (r1, r3):
                        continue
                    for c in by_row[r2]:
                        if c in (a, b) or r3 not in shifts[c]:
                            continue
                        total = (shifts[a][r1] - shifts[b][r1] + shifts[b][r2]
                                 - shifts[c][r2] + shifts[c][r3] - shifts[a][r3])
                        if total % CIRCULANT == 0:
                            found += 1
    return found // 6


_table_cache = {}


def code_table(seed=SEED):
    if seed not in _table_cache:
        _table_cache[seed] = build_table(seed)[0]
    return _table_cache[seed]
