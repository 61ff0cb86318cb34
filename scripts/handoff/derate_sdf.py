#!/usr/bin/env python3
# Derated delays for the timing model

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
ENTRY = re.compile(r"^\s*\((IOPATH|INTERCONNECT|SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD)\s")
LIB_CELL = re.compile(r"^\[get_lib_cells \{([^}]+)\}\]$")


class DerateError(Exception):
    pass


def read_derates(path):
    """Return {(lib cell or '', type, early or late): factor} from a written SDC."""
    factors = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        types = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        others = [word for word in words[1:] if word.startswith("-") and word[1:] not in types + sides]
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        target = line.split(values[0], 1)[1].strip() if len(values) == 1 else ""
        if others or len(sides) != 1 or len(values) != 1:
            raise DerateError(f"unsupported derate form: {line.strip()}")
        scope = ""
        if target:
            match = LIB_CELL.match(target)
            if not match:
                raise DerateError(f"unsupported derate target: {line.strip()}")
            scope = match.group(1).split("/")[-1]
        # A derate without a type covers cell and net delays
        for kind in types or ["cell_delay", "net_delay"]:
            factors[(scope, kind, sides[0])] = float(values[0])
    if not factors:
        raise DerateError(f"{path} sets no derate")
    return factors


def factor(factors, cell, kind, side):
    return factors.get((cell, kind, side), factors.get(("", kind, side), 1.0))


def scale(line, early, late):
    def replace(match):
        low, typical, high = match.groups()
        low = f"{float(low) * early:.6f}" if low else low
        high = f"{float(high) * late:.6f}" if high else high
        return f"({low}:{typical}:{high})"

    return TRIPLE.sub(replace, line)


def early_in_both(line):
    return TRIPLE.sub(lambda match: f"({match.group(1)}:{match.group(2)}:{match.group(1)})", line)


def unescape_dividers(line, escaped):
    """Unescape the dividers of instance names that the database holds with a plain divider."""
    match = re.match(r"^(\s*\((?:INSTANCE|INTERCONNECT)\s+)([^()]*?)(\s*\(.*|\)\s*)$", line, re.S)
    if not match or "\\/" not in match.group(2):
        return line
    names = []
    for name in match.group(2).split():
        instance, pin = name, ""
        if line.lstrip().startswith("(INTERCONNECT"):
            split = re.match(r"^(.*[^\\])(/[^/]*)$", name)
            if split:
                instance, pin = split.groups()
        if re.sub(r"\\([^/])", r"\1", instance) not in escaped:
            instance = instance.replace("\\/", "/")
        names.append(instance + pin)
    return match.group(1) + " ".join(names) + match.group(3)


def main():
    parser = argparse.ArgumentParser(description="Scale an SDF's min and max delays by the SDC's derates.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--escaped-names", required=True,
                        help="instance names that hold an escaped divider in the database")
    arguments = parser.parse_args()

    # Read the names that keep their escaped dividers
    # Synthesis names its cells with a plain "/" after each level, which the SDF reader finds only
    # when unescaped. Clock tree and repair cells copy an escaped net name, and keep it.
    escaped = set(open(arguments.escaped_names).read().split())

    factors = read_derates(arguments.sdc)
    for (scope, kind, side), value in sorted(factors.items()):
        print(f"derate sdf: {kind} {side} {value} on {scope or 'every cell and net'}")

    counts = {}
    cell = None
    with open(arguments.sdf) as source, open(arguments.out, "w") as target:
        for line in source:
            line = unescape_dividers(line, escaped)
            match = CELLTYPE.match(line)
            if match:
                cell = match.group(1)
            entry = ENTRY.match(line)
            if entry:
                name = entry.group(1)
                if name == "IOPATH":
                    line = scale(line, factor(factors, cell, "cell_delay", "early"),
                                 factor(factors, cell, "cell_delay", "late"))
                elif name == "INTERCONNECT":
                    line = scale(line, factor(factors, "", "net_delay", "early"),
                                 factor(factors, "", "net_delay", "late"))
                elif name in ("SETUP", "RECOVERY"):
                    value = factor(factors, cell, "cell_check", "late")
                    line = scale(line, value, value)
                elif name in ("HOLD", "REMOVAL"):
                    # Copy the early value into the max column. Under OCV the SDF reader takes a
                    # check's max column for both analyses, and the max slews can lower a hold time.
                    value = factor(factors, cell, "cell_check", "early")
                    line = scale(early_in_both(line), value, value)
                counts[name] = counts.get(name, 0) + 1
            elif re.match(r"^\s*\((SETUPHOLD|RECREM|SKEW|NOCHANGE|COND|INCREMENT)\b", line):
                raise DerateError(f"unsupported SDF entry: {line.strip()}")
            target.write(line)

    for name in ("IOPATH", "INTERCONNECT"):
        if not counts.get(name):
            raise DerateError(f"{arguments.sdf} has no {name} entry")
    print("derate sdf: " + ", ".join(f"{counts[name]} {name}" for name in sorted(counts)) + f" in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (DerateError, OSError) as error:
        print(f"derate sdf: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
