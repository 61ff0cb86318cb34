# Reference model tests

import itertools
import os
import pathlib
import subprocess
import sys
import tempfile
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))

import numpy as np  # noqa: E402

from model import code_table  # noqa: E402
from model.decoder import Config, Decoder, SyndromeMismatch, at_least  # noqa: E402
from model.encoder import Encoder  # noqa: E402
from model.prng import SplitMix64  # noqa: E402
from model.words import columns_to_bits  # noqa: E402

TABLE = code_table.code_table()


def replace_entry(table, column, entries):
    table = list(table)
    table[column] = tuple(sorted(entries))
    return tuple(table)


def test_table_rules():
    assert code_table.check_table(TABLE) == []
    assert code_table.matrix_rank(TABLE) == 1023
    assert code_table.parity_rank(TABLE) == 1023


def test_checker_finds_four_cycle():
    # give column b the shift that closes a four-cycle with column a
    for a, b in itertools.combinations(range(code_table.COLUMNS), 2):
        shared = sorted(set(dict(TABLE[a])) & set(dict(TABLE[b])))
        if len(shared) >= 2:
            break
    r1, r2 = shared[:2]
    shifts_a = dict(TABLE[a])
    shifts_b = dict(TABLE[b])
    shifts_b[r2] = (shifts_b[r1] - shifts_a[r1] + shifts_a[r2]) % code_table.CIRCULANT
    broken = replace_entry(TABLE, b, shifts_b.items())
    failures = code_table.check_table(broken)
    assert any(f"four-cycle through columns {a}, {b}" in failure for failure in failures)
    assert any("share two checks" in failure for failure in failures)


def test_checker_finds_spacing_and_weight():
    # move one circulant of column 1 into a block row of column 0
    rows_0 = {row for row, _ in TABLE[0]}
    entries = dict(TABLE[1])
    free = [row for row in sorted(rows_0) if row not in entries]
    moved = sorted(entries)[0]
    entries[free[0]] = entries.pop(moved)
    failures = code_table.check_table(replace_entry(TABLE, 1, entries.items()))
    assert any("columns 0 and 1 share block rows" in failure for failure in failures)
    assert any(f"block row {moved} holds 35" in failure for failure in failures)


def test_checker_finds_shape():
    broken = replace_entry(TABLE, 5, list(TABLE[5][:3]) + [(TABLE[5][0][0], 7)])
    failures = code_table.check_table(broken)
    assert any("column 5 rows" in failure for failure in failures)


def test_checker_finds_low_rank():
    # residue rows meet every rule but the ranks
    rows = [tuple(column % 4 + 4 * k for k in range(4)) for column in range(code_table.COLUMNS)]
    used = {pair: set() for pair in itertools.combinations(range(code_table.BLOCK_ROWS), 2)}
    shifts = code_table._draw_shifts(SplitMix64(1), rows, range(code_table.COLUMNS), used)
    broken = code_table._assemble(rows, shifts)
    failures = code_table.check_table(broken)
    assert failures
    assert all(failure.startswith("rank") for failure in failures), failures
    print(f"    residue rows give: {'; '.join(failures)}")


def test_construction_is_repeatable():
    again, _ = code_table.build_table()
    assert again == TABLE


def test_at_least():
    generator = SplitMix64(3)
    for _ in range(50):
        words = [generator.next() for _ in range(4)]
        for threshold in range(1, 5):
            mask = at_least(*words, threshold)
            for bit in range(64):
                count = sum((word >> bit) & 1 for word in words)
                assert ((mask >> bit) & 1) == (count >= threshold)


def test_config_register():
    default = Config.from_register(0x13)
    assert (default.threshold, default.floor, default.revert) == (4, 2, False)
    for value in range(0x200):
        if value & ~0x133:
            continue
        assert Config.from_register(value).register == value


def test_encoder_round_trip():
    encoder = Encoder(TABLE)
    dense = code_table.parity_check_matrix(TABLE).astype(np.int32)
    generator = SplitMix64(5)
    for _ in range(4):
        data = [generator.next() for _ in range(code_table.DATA_COLUMNS)]
        codeword = encoder.encode(data)
        assert codeword[:code_table.DATA_COLUMNS] == data
        assert not np.any((dense @ columns_to_bits(codeword).astype(np.int32)) & 1)
        assert (codeword[encoder.free_bit // 64] >> (encoder.free_bit % 64)) & 1 == 0


def noisy_channel(encoder, generator, errors):
    codeword = encoder.encode([generator.next() for _ in range(code_table.DATA_COLUMNS)])
    channel = list(codeword)
    for position in generator.sample(range(code_table.CODE_BITS), errors):
        channel[position // 64] ^= 1 << (position % 64)
    return codeword, channel


def test_decoder_cases():
    encoder = Encoder(TABLE)
    decoder = Decoder(TABLE)
    generator = SplitMix64(11)
    default = Config.from_register(0x13)

    codeword, _ = noisy_channel(encoder, generator, 0)
    assert decoder.decode(codeword, default).status == 0

    single = list(codeword)
    single[13] ^= 1 << 5
    result = decoder.decode(single, default)
    assert (result.iterations, result.zero_column, result.corrected, result.fail) == (1, 13, 1, False)

    codeword, channel = noisy_channel(encoder, generator, 16)
    result = decoder.decode(channel, default)
    assert not result.fail
    assert [a ^ b for a, b in zip(channel, result.flipped)] == codeword


def test_decoder_syndrome_check():
    # decode oscillating sectors under both policies, each iteration re-checks the syndrome
    encoder = Encoder(TABLE)
    decoder = Decoder(TABLE)
    generator = SplitMix64(13)
    reverts = 0
    for _ in range(12):
        _, channel = noisy_channel(encoder, generator, 36)
        reverts += decoder.decode(channel, Config.from_register(0x113)).reverts
        decoder.decode(channel, Config.from_register(0x013))
    assert reverts > 0

    # a syndrome that misses one flipped bit must be caught
    flipped = [0] * code_table.COLUMNS
    flipped[40] = 1 << 9
    syndrome = decoder.input_syndrome(channel)
    try:
        decoder.check_syndrome(channel, flipped, syndrome)
    except SyndromeMismatch:
        return
    raise AssertionError("syndrome check passed a stale syndrome")


def bit_level_decode(channel_bits, config):
    """Decode bit by bit from the rule as written, without rotations or bit-parallel words."""
    indices = code_table.check_indices(TABLE).tolist()
    syndrome = [0] * code_table.CHECKS
    for bit, value in enumerate(channel_bits):
        if value:
            for check in indices[bit]:
                syndrome[check] ^= 1
    unsatisfied = sum(syndrome)
    if unsatisfied == 0:
        return [0] * code_table.CODE_BITS, 0, False

    flipped = [0] * code_table.CODE_BITS
    last_flip = [0] * code_table.CODE_BITS
    frozen = [0] * code_table.CODE_BITS
    threshold = config.threshold
    for iteration in range(1, 25):
        oscillation = changed = zero = False
        for column in range(code_table.COLUMNS):
            for bit in range(column * 64, column * 64 + 64):
                count = sum(syndrome[check] for check in indices[bit])
                old = flipped[bit]
                if frozen[bit] or count < threshold:
                    last_flip[bit] = 0
                elif not last_flip[bit]:
                    flipped[bit] ^= 1
                    last_flip[bit] = 1
                else:
                    frozen[bit] = 1
                    oscillation = True
                    if config.revert:
                        flipped[bit] = 0
                    last_flip[bit] = 0
                if flipped[bit] != old:
                    changed = True
                    for check in indices[bit]:
                        unsatisfied += 1 - 2 * syndrome[check]
                        syndrome[check] ^= 1
            if unsatisfied == 0:
                zero = True
                if iteration >= 2:
                    return flipped, iteration, False
        if zero:
            return flipped, 1, False
        if oscillation:
            threshold = min(threshold + 1, 4)
        elif not changed and threshold > config.floor:
            threshold -= 1
    return flipped, 24, True


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_bit_level_reference():
    # compare chosen committed sectors with an independent bit-level decoder
    cases = REPOSITORY / "tests" / "cases"
    picks = {"mixed": [5, 7, 9, 17], "revert": [0, 5], "config": [3]}
    for name, sectors in picks.items():
        config, count, alternative = read_hex(cases / f"{name}.config.hex")
        words = read_hex(cases / f"{name}.in.hex")
        assert len(words) == count * 288
        runs = [(config, "")] + ([(alternative, ".alt")] if alternative else [])
        for value, suffix in runs:
            outputs = read_hex(cases / f"{name}{suffix}.out.hex")
            statuses = read_hex(cases / f"{name}{suffix}.status.hex")
            for sector in sectors:
                beats = words[sector * 288:(sector + 1) * 288]
                channel = [beats[2 * c] | beats[2 * c + 1] << 32 for c in range(code_table.COLUMNS)]
                channel_bits = columns_to_bits(channel).tolist()
                flipped, iterations, fail = bit_level_decode(channel_bits, Config.from_register(value))
                corrected = sum(flipped[:code_table.DATA_COLUMNS * 64])
                assert statuses[sector] == int(fail) << 31 | iterations << 24 | corrected, (name, suffix, sector)
                decoded = [bit ^ flip for bit, flip in zip(channel_bits, flipped)]
                for column in range(code_table.DATA_COLUMNS):
                    word = sum(decoded[column * 64 + j] << j for j in range(64))
                    assert outputs[sector * 128 + column] == word, (name, suffix, sector, column)


def test_outputs_are_reproducible():
    """Regenerate the package and the vectors under other hash seeds and compare bytes."""
    with tempfile.TemporaryDirectory() as directory:
        directory = pathlib.Path(directory)
        package = directory / "ldpc_code_pkg.sv"
        cases = directory / "cases"
        jobs = [
            (["-m", "model.generate", "--output", str(package)], "1"),
            (["-m", "model.vectors", "--output", str(cases)], "2"),
        ]
        processes = []
        for arguments, hash_seed in jobs:
            environment = dict(os.environ, PYTHONHASHSEED=hash_seed)
            processes.append(subprocess.Popen([sys.executable, *arguments], cwd=REPOSITORY, env=environment,
                                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
        for process in processes:
            output, _ = process.communicate(timeout=120)
            assert process.returncode == 0, output

        committed = REPOSITORY / "rtl" / "ldpc_code_pkg.sv"
        assert package.read_bytes() == committed.read_bytes(), "rtl/ldpc_code_pkg.sv differs"
        expected = sorted(path.name for path in (REPOSITORY / "tests" / "cases").glob("*.hex"))
        produced = sorted(path.name for path in cases.glob("*.hex"))
        assert produced == expected, f"file sets differ: {produced} against {expected}"
        for name in produced:
            assert (cases / name).read_bytes() == (REPOSITORY / "tests" / "cases" / name).read_bytes(), name


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = []
    start = time.monotonic()
    for name, test in tests:
        test_start = time.monotonic()
        try:
            test()
        except Exception as error:
            failed.append(name)
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
            continue
        print(f"pass {name} ({time.monotonic() - test_start:.1f} s)", flush=True)
    print(f"{len(tests) - len(failed)} of {len(tests)} tests passed in {time.monotonic() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
