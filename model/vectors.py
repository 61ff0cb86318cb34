# Test vector generator

import argparse
import pathlib
import time
from dataclasses import dataclass, field

from model.code_table import BLOCK_ROWS, CIRCULANT, CODE_BITS, COLUMNS, DATA_COLUMNS, code_table
from model.decoder import DEFAULT_CONFIG, Config, Decoder, decoded_data, popcount
from model.encoder import Encoder
from model.prng import MASK64, SplitMix64

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

REVERT_CONFIG = 0x113
THRESHOLD_CONFIG = 0x22
FREEZE_CONFIG = 0x02
REVERT_POLICY = 0x100
ALL_LANES = (1 << 64) - 1

# Workload error rate in units of 2^-16 per bit
WORKLOAD_RATE = 132
WORKLOAD_SECTORS = 48
WORKLOAD_MEAN = (3.1, 3.6)

SEEDS = {
    "workload": 0x574F524B,
    "mixed": 0x4D495844,
    "revert": 0x52455654,
    "config": 0x434F4E46,
    "freeze": 0x46525A45,
    "lanes": 0x4C414E45,
}

CANDIDATE_LIMIT = 500
MID_ITERATION_LAST_COLUMN = 135


class VectorError(Exception):
    pass


@dataclass
class Sector:
    codeword: list
    channel: list
    note: str = ""
    results: dict = field(default_factory=dict)

    @property
    def errors(self):
        return sum(popcount(a ^ b) for a, b in zip(self.codeword, self.channel))


class Workbench:
    def __init__(self):
        self.table = code_table()
        self.encoder = Encoder(self.table)
        self.decoder = Decoder(self.table)

    def decode(self, sector, config):
        if config not in sector.results:
            sector.results[config] = self.decoder.decode(sector.channel, Config.from_register(config))
        return sector.results[config]

    def sector(self, generator, errors=0, positions=(), data=None, note=""):
        """Encode random data, then flip random bits and the given bit positions."""
        if data is None:
            data = [generator.next() for _ in range(DATA_COLUMNS)]
        codeword = self.encoder.encode(data)
        channel = list(codeword)
        chosen = set(positions)
        if errors:
            chosen.update(generator.sample(range(CODE_BITS), errors))
        for position in sorted(chosen):
            channel[position // 64] ^= 1 << (position % 64)
        return Sector(codeword=codeword, channel=channel, note=note)

    def rate_sector(self, generator, rate, note=""):
        """Encode random data, then flip every bit with probability rate / 65536."""
        data = [generator.next() for _ in range(DATA_COLUMNS)]
        codeword = self.encoder.encode(data)
        channel = list(codeword)
        for column in range(COLUMNS):
            for draw_index in range(16):
                draw = generator.next()
                for field_index in range(4):
                    if (draw >> (16 * field_index)) & 0xFFFF < rate:
                        channel[column] ^= 1 << (4 * draw_index + field_index)
        return Sector(codeword=codeword, channel=channel, note=note)

    def pair_positions(self, generator, pairs):
        """Pick bit pairs in different columns that meet in one random check each."""
        positions = []
        for _ in range(pairs):
            row = generator.below(BLOCK_ROWS)
            check = generator.below(CIRCULANT)
            members = [column for column, entries in enumerate(self.table) if row in dict(entries)]
            for column in generator.sample(members, 2):
                shift = dict(self.table[column])[row]
                positions.append(column * CIRCULANT + (check - shift) % CIRCULANT)
        return positions

    def find(self, make, accept, what):
        """Draw candidate sectors until one is accepted."""
        for _ in range(CANDIDATE_LIMIT):
            sector = make()
            if accept(sector):
                return sector
        raise VectorError(f"no {what} sector in {CANDIDATE_LIMIT} candidates")


def ends_mid_iteration(result, iteration):
    return not result.fail and result.iterations == iteration and result.end_column <= MID_ITERATION_LAST_COLUMN


def same_outcome(first, second):
    return first.status == second.status and first.flipped[:DATA_COLUMNS] == second.flipped[:DATA_COLUMNS]


# Set builders

def build_workload(bench):
    generator = SplitMix64(SEEDS["workload"])
    sectors = []
    for index in range(WORKLOAD_SECTORS):
        sector = bench.rate_sector(generator, WORKLOAD_RATE, note="random errors")
        result = bench.decode(sector, DEFAULT_CONFIG)
        if result.clean or result.fail:
            raise VectorError(f"workload sector {index} is clean or fails, pick another seed or rate")
        sectors.append(sector)

    mean = sum(bench.decode(sector, DEFAULT_CONFIG).iterations for sector in sectors) / len(sectors)
    if not WORKLOAD_MEAN[0] <= mean <= WORKLOAD_MEAN[1]:
        raise VectorError(f"workload mean of {mean:.3f} iterations is outside {WORKLOAD_MEAN}")
    return sectors, DEFAULT_CONFIG, 0


def build_mixed(bench):
    generator = SplitMix64(SEEDS["mixed"])
    config = DEFAULT_CONFIG

    def result(sector):
        return bench.decode(sector, config)

    def noisy(errors, accept, note):
        return bench.find(lambda: bench.sector(generator, errors, note=note), lambda s: accept(result(s)), note)

    def clean(note="clean", data=None):
        return bench.sector(generator, data=data, note=note)

    def heavy():
        return noisy(40, lambda r: not r.fail and r.corrected >= 30, "heavily corrected")

    def fail():
        return noisy(90, lambda r: r.fail, "uncorrectable")

    def mid(iteration, errors):
        return noisy(errors, lambda r: ends_mid_iteration(r, iteration), f"ends mid-iteration {iteration}")

    # Every error shares a check with another, so iteration 1 changes nothing at T = 4 and
    # iteration 2 corrects the pairs at T = 3.
    def paired():
        note = "three error pairs, ends mid-iteration 2"
        return bench.find(lambda: bench.sector(generator, positions=bench.pair_positions(generator, 3), note=note),
                          lambda s: ends_mid_iteration(result(s), 2), note)

    def corrected(errors, note="corrected"):
        return noisy(errors, lambda r: not r.fail, note)

    single_position = 13 * 64 + 5
    parity_position = 140 * 64 + 33
    edge_positions = (0, DATA_COLUMNS * 64 - 1)
    sectors = [
        corrected(6),
        clean(),
        corrected(16),
        heavy(),
        clean("clean after heavily corrected"),
        paired(),
        heavy(),
        bench.sector(generator, positions=[single_position], note="one error, column 13 bit 5"),
        clean(),
        fail(),
        corrected(10, "noisy after 24 iterations"),
        corrected(14, "second noisy after 24 iterations"),
        clean(),
        mid(3, 16),
        noisy(28, lambda r: not r.fail and r.iterations >= 5 and r.end_column <= MID_ITERATION_LAST_COLUMN,
              "ends mid-iteration 5 or later"),
        fail(),
        clean(),
        bench.sector(generator, positions=[parity_position], note="one error, parity column 140"),
        mid(4, 20),
        bench.sector(generator, positions=edge_positions, note="errors at data bits 0 and 8191"),
        heavy(),
        clean("clean, all-zero data", data=[0] * DATA_COLUMNS),
        bench.find(lambda: bench.sector(generator, 12, data=[MASK64] * DATA_COLUMNS, note="all-one data"),
                   lambda s: not result(s).fail, "all-one data"),
        corrected(24),
    ]

    # check the cases that the set is built for
    one_error = result(sectors[7])
    if one_error.iterations != 1 or one_error.zero_column != 13:
        raise VectorError("one-error sector does not reach a zero syndrome at column 13 of iteration 1")
    parity_error = result(sectors[17])
    if parity_error.iterations != 1 or parity_error.corrected != 0:
        raise VectorError("parity-error sector does not end in iteration 1 with no data correction")
    for index, sector in enumerate(sectors):
        if sector.note.startswith("clean") != result(sector).clean:
            raise VectorError(f"mixed sector {index} is not as intended: {sector.note}")
    return sectors, config, 0


def build_revert(bench):
    generator = SplitMix64(SEEDS["revert"])
    config = REVERT_CONFIG
    alternative = DEFAULT_CONFIG

    def pick(errors, accept, note):
        def check(sector):
            revert = bench.decode(sector, config)
            freeze = bench.decode(sector, alternative)
            return revert.reverts > 0 and accept(revert, freeze)
        return bench.find(lambda: bench.sector(generator, errors, note=note), check, note)

    converges_differs = lambda r, f: not r.fail and not same_outcome(r, f)
    freeze_fails = lambda r, f: not r.fail and f.fail
    fails = lambda r, f: r.fail
    idle_revert = lambda r, f: not r.fail and r.oscillations > r.reverts

    sectors = [
        pick(24, converges_differs, "reverts, converges, freeze differs"),
        pick(32, freeze_fails, "reverts, converges, freeze fails"),
        pick(40, fails, "reverts, fails"),
        pick(28, converges_differs, "reverts, converges, freeze differs"),
        bench.sector(generator, note="clean"),
        pick(32, idle_revert, "reverts, converges, a frozen bit already at its channel value"),
        pick(36, freeze_fails, "reverts, converges, freeze fails"),
        pick(20, converges_differs, "reverts, converges, freeze differs"),
        pick(48, fails, "reverts, fails"),
        pick(30, converges_differs, "reverts, converges, freeze differs"),
        pick(26, converges_differs, "reverts, converges, freeze differs"),
        pick(34, converges_differs, "reverts, converges, freeze differs"),
    ]

    # check that reverts happen and change the outcome
    results = [(bench.decode(sector, config), bench.decode(sector, alternative)) for sector in sectors]
    if not any(revert.reverts and not revert.fail for revert, _ in results):
        raise VectorError("no revert-policy sector converges after a revert")
    if not any(not same_outcome(revert, freeze) for revert, freeze in results):
        raise VectorError("every revert-policy sector ends as under the freeze policy")
    return sectors, config, alternative


def build_freeze(bench):
    generator = SplitMix64(SEEDS["freeze"])
    config = FREEZE_CONFIG
    alternative = FREEZE_CONFIG | REVERT_POLICY

    # With the floor at 1 many bits freeze while flipped, which is where the two policies part.
    # Draw until every lane has done so, so that each flip unit's policy shows at the output.
    sectors = []
    lanes = 0
    for _ in range(CANDIDATE_LIMIT):
        sector = bench.sector(generator, 20, note="bits frozen while flipped")
        freeze = bench.decode(sector, config)
        if freeze.policy_lanes & ~lanes:
            sectors.append(sector)
            lanes |= freeze.policy_lanes
        if lanes == ALL_LANES:
            break
    else:
        raise VectorError(f"lanes {ALL_LANES & ~lanes:016x} never froze a flipped bit in {CANDIDATE_LIMIT} candidates")

    for index, sector in enumerate(sectors):
        if same_outcome(bench.decode(sector, config), bench.decode(sector, alternative)):
            raise VectorError(f"freeze sector {index} ends alike under both policies")
    return sectors, config, alternative


def build_config(bench):
    generator = SplitMix64(SEEDS["config"])
    config = DEFAULT_CONFIG
    alternative = THRESHOLD_CONFIG

    def pick(errors, note):
        def check(sector):
            default = bench.decode(sector, config)
            other = bench.decode(sector, alternative)
            return not default.fail and not other.fail and default.status != other.status
        return bench.find(lambda: bench.sector(generator, errors, note=note), check, note)

    sectors = [pick(errors, "status differs between configurations") for errors in (4, 6, 8, 8, 10, 10, 12, 14)]
    return sectors, config, alternative


def build_lanes(bench):
    generator = SplitMix64(SEEDS["lanes"])
    config = DEFAULT_CONFIG

    def pick(errors, accept, note):
        return bench.find(lambda: bench.sector(generator, errors, note=note),
                          lambda s: accept(bench.decode(s, config)), note)

    sectors = [
        pick(12, lambda r: not r.fail and r.iterations >= 2, "corrected"),
        bench.sector(generator, note="clean"),
        pick(90, lambda r: r.fail, "uncorrectable"),
        pick(20, lambda r: not r.fail and r.iterations >= 3, "corrected"),
    ]
    return sectors, config, 0


BUILDERS = {
    "workload": build_workload,
    "mixed": build_mixed,
    "revert": build_revert,
    "freeze": build_freeze,
    "config": build_config,
    "lanes": build_lanes,
}


# Files

def input_lines(sector):
    lines = []
    for value in sector.channel:
        lines.append(f"{value & 0xFFFFFFFF:08x}")
        lines.append(f"{value >> 32:08x}")
    return lines


def output_lines(sector, result):
    return [f"{value:016x}" for value in decoded_data(sector.channel, result)]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def end_word(result):
    if result.clean:
        return 0
    return result.iterations << 24 | result.end_column


def write_set(bench, output, name, sectors, config, alternative):
    inputs = []
    for sector in sectors:
        inputs += input_lines(sector)
    write_lines(output / f"{name}.in.hex", inputs)
    write_lines(output / f"{name}.config.hex", [f"{config:08x}", f"{len(sectors):08x}", f"{alternative:08x}"])

    runs = [("", config)]
    if alternative:
        runs.append((".alt", alternative))
    for suffix, value in runs:
        results = [bench.decode(sector, value) for sector in sectors]
        outputs = []
        for sector, result in zip(sectors, results):
            outputs += output_lines(sector, result)
        write_lines(output / f"{name}{suffix}.out.hex", outputs)
        write_lines(output / f"{name}{suffix}.status.hex", [f"{result.status:08x}" for result in results])
        write_lines(output / f"{name}{suffix}.end.hex", [f"{end_word(result):08x}" for result in results])


def summary(bench, name, sectors, config):
    results = [bench.decode(sector, config) for sector in sectors]
    return {
        "set": name,
        "config": f"0x{config:03x}",
        "sectors": len(sectors),
        "clean": sum(result.clean for result in results),
        "mean_iterations": sum(result.iterations for result in results) / len(results),
        "fails": sum(result.fail for result in results),
        "corrected": sum(result.corrected for result in results),
        "oscillations": sum(result.oscillations for result in results),
        "reverts": sum(result.reverts for result in results),
    }


def describe(summary_row):
    return (f"{summary_row['set']:<9} config {summary_row['config']}  sectors {summary_row['sectors']:>3}  "
            f"clean {summary_row['clean']:>2}  mean iterations {summary_row['mean_iterations']:6.3f}  "
            f"fails {summary_row['fails']:>2}  corrected {summary_row['corrected']:>5}  "
            f"oscillations {summary_row['oscillations']:>4}  reverts {summary_row['reverts']:>4}")


def sector_line(bench, index, sector, config, alternative):
    result = bench.decode(sector, config)
    end = "-" if result.clean else f"{result.iterations}:{result.end_column}"
    zero = "" if result.zero_column is None else f", zero syndrome after column {result.zero_column}"
    other = f"  alternative {bench.decode(sector, alternative).status:08x}" if alternative else ""
    thresholds = ",".join(str(value) for value in result.thresholds) or "-"
    return (f"    {index:>2}  errors {sector.errors:>3}  status {result.status:08x}{other}  end {end:<6}"
            f"  reverts {result.reverts:>2}  thresholds {thresholds}\n        {sector.note}{zero}")


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("--verbose", action="store_true", help="list every sector")
    arguments = parser.parse_args()

    start = time.monotonic()
    print("building code table, encoder and decoder", flush=True)
    bench = Workbench()
    arguments.output.mkdir(parents=True, exist_ok=True)

    for name, builder in BUILDERS.items():
        print(f"building set {name}", flush=True)
        sectors, config, alternative = builder(bench)
        write_set(bench, arguments.output, name, sectors, config, alternative)
        print("  " + describe(summary(bench, name, sectors, config)), flush=True)
        if alternative:
            print("  " + describe(summary(bench, name, sectors, alternative)), flush=True)
        if arguments.verbose:
            for index, sector in enumerate(sectors):
                print(sector_line(bench, index, sector, config, alternative))

    print(f"wrote {len(BUILDERS)} sets to {arguments.output} in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
