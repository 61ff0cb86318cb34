# Bit-flipping decoder

from dataclasses import dataclass, field

from model.code_table import BLOCK_ROWS, COLUMNS, DATA_COLUMNS, check_indices
from model.words import MASK64, columns_to_bits, rotate_left, rotate_right, syndrome_bits, syndrome_rows

MAX_ITERATIONS = 24
THRESHOLD_LIMIT = 4
DEFAULT_CONFIG = 0x13


class SyndromeMismatch(AssertionError):
    pass


@dataclass(frozen=True)
class Config:
    threshold: int
    floor: int
    revert: bool

    @classmethod
    def from_register(cls, value):
        return cls(threshold=(value & 0x3) + 1, floor=((value >> 4) & 0x3) + 1, revert=bool(value >> 8 & 1))

    @property
    def register(self):
        return (self.threshold - 1) | (self.floor - 1) << 4 | int(self.revert) << 8


@dataclass
class Result:
    flipped: list
    iterations: int
    fail: bool
    corrected: int
    end_column: int = None
    zero_column: int = None
    oscillations: int = 0
    reverts: int = 0
    policy_lanes: int = 0
    thresholds: list = field(default_factory=list)

    @property
    def clean(self):
        return self.iterations == 0

    @property
    def status(self):
        return int(self.fail) << 31 | self.iterations << 24 | self.corrected


def at_least(a, b, c, d, threshold):
    """Bits with at least threshold of the four unsatisfied-check words set."""
    if threshold == 1:
        return a | b | c | d
    if threshold == 2:
        return (a & b) | (c & d) | ((a | b) & (c | d))
    if threshold == 3:
        return (a & b & (c | d)) | (c & d & (a | b))
    return a & b & c & d


def popcount(value):
    return bin(value).count("1")


class Decoder:
    def __init__(self, table):
        self.table = table
        self.indices = check_indices(table)

    def input_syndrome(self, channel):
        """Accumulate the syndrome column by column, as the input stage does."""
        syndrome = [0] * BLOCK_ROWS
        for column, entries in enumerate(self.table):
            for row, shift in entries:
                syndrome[row] ^= rotate_left(channel[column], shift)
        return syndrome

    def check_syndrome(self, channel, flipped, syndrome):
        """Compare the kept syndrome with H times (channel XOR flipped) from the expanded matrix."""
        word = [value ^ flip for value, flip in zip(channel, flipped)]
        expected = syndrome_rows(syndrome_bits(self.indices, columns_to_bits(word)))
        if expected != syndrome:
            raise SyndromeMismatch("kept syndrome differs from H times (channel XOR flipped)")

    def decode(self, channel, config):
        syndrome = self.input_syndrome(channel)
        self.check_syndrome(channel, [0] * COLUMNS, syndrome)
        if not any(syndrome):
            return Result(flipped=[0] * COLUMNS, iterations=0, fail=False, corrected=0)

        # start every bit from an all-clear state
        flipped = [0] * COLUMNS
        last_flip = [0] * COLUMNS
        frozen = [0] * COLUMNS
        threshold = config.threshold
        result = Result(flipped=flipped, iterations=0, fail=False, corrected=0)

        for iteration in range(1, MAX_ITERATIONS + 1):
            result.iterations = iteration
            result.thresholds.append(threshold)
            oscillation = False
            changed = False
            zero_column = None

            for column, entries in enumerate(self.table):
                (r0, s0), (r1, s1), (r2, s2), (r3, s3) = entries
                unsatisfied = at_least(rotate_right(syndrome[r0], s0), rotate_right(syndrome[r1], s1),
                                       rotate_right(syndrome[r2], s2), rotate_right(syndrome[r3], s3), threshold)

                # decide toggles and freezes
                active = unsatisfied & ~frozen[column] & MASK64
                toggle = active & ~last_flip[column]
                freeze = active & last_flip[column]
                old = flipped[column]
                new = old ^ toggle
                if config.revert:
                    new &= ~freeze & MASK64
                flipped[column] = new
                last_flip[column] = toggle
                frozen[column] |= freeze
                if freeze:
                    oscillation = True
                    result.oscillations += popcount(freeze)
                    result.policy_lanes |= freeze & old
                    if config.revert:
                        result.reverts += popcount(freeze & old)

                # update the four checks with old XOR new
                change = old ^ new
                if not change:
                    continue
                if zero_column is not None:
                    raise AssertionError("a bit changed after the syndrome reached zero")
                changed = True
                for row, shift in entries:
                    syndrome[row] ^= rotate_left(change, shift)
                if any(syndrome):
                    continue
                zero_column = column
                if iteration >= 2:
                    self.check_syndrome(channel, flipped, syndrome)
                    return self._finish(result, column, zero_column)

            self.check_syndrome(channel, flipped, syndrome)
            if zero_column is not None:
                return self._finish(result, COLUMNS - 1, zero_column)

            # set the threshold of the next iteration
            if oscillation:
                threshold = min(threshold + 1, THRESHOLD_LIMIT)
            elif not changed and threshold > config.floor:
                threshold -= 1

        result.fail = True
        return self._finish(result, COLUMNS - 1, None)

    def _finish(self, result, end_column, zero_column):
        result.end_column = end_column
        result.zero_column = zero_column
        result.corrected = sum(popcount(value) for value in result.flipped[:DATA_COLUMNS])
        return result


def decoded_data(channel, result):
    return [channel[column] ^ result.flipped[column] for column in range(DATA_COLUMNS)]
