# -----------------------------------------------------------------------------
# stage_pairs.py  Worst setup between stages, side by side
# -----------------------------------------------------------------------------
"""Reads stage-pair tables (flow/clock_paths.tcl, report_stage_pairs) and prints
the budget rows of the 1 GHz plan for each, one column a table.

    python3 scripts/stage_pairs.py [--base NAME ...] NAME=FILE [NAME=FILE ...]

Every table must hold every row. A column named with --base is a table of a
stepping without PARERR's registers, and may lack the PARERR rows only. Exits 1
when a row is missing from a table that should hold it, or when a file cannot
be read, and 2 on a bad command line.
"""

import sys

# Rows: title, launch stages, capture stages; the worst over all listed pairs
ROWS = [
    ("P0 hold register to P1", ["P0_hold"], ["P1"]),
    ("P1 to P2", ["P1"], ["P2"]),
    ("P2 to P3", ["P2"], ["P3"]),
    ("P3 to P4", ["P3"], ["P4"]),
    ("Write buffer to the arrays", ["WB"], ["array"]),
    ("F2 to F3", ["F2"], ["F3"]),
    ("F0 to the arrays", ["F0"], ["array"]),
    ("P3 to the arrays", ["P3"], ["array"]),
    ("P4 loop, through the chain stop", ["P4"], ["P4"]),
    ("P4 to the write buffer, through the stop's mask", ["P4"], ["WB", "WB_free"]),
    ("PARERR capture from F2", ["F2"], ["PARERR"]),
    ("PARERR clear from the packet", ["P0", "P0_free", "config_free"], ["PARERR"]),
    ("Response bits 0 to 13", None, ["config_free"]),
]

# Rows that only the D stepping's tables hold
D_ONLY = {"PARERR capture from F2", "PARERR clear from the packet"}


def read_pairs(path):
    pairs = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) < 3:
                continue
            try:
                slack = float(words[2])
            except ValueError:
                continue
            pairs[(words[0], words[1])] = slack
    if not pairs:
        raise ValueError(f"{path} holds no stage pairs")
    return pairs


def worst(pairs, launches, captures):
    found = [slack for (launch, capture), slack in pairs.items()
             if (launches is None or launch in launches) and capture in captures]
    return min(found) if found else None


def main(args):
    bases = set()
    rest = []
    while args:
        arg = args.pop(0)
        if arg == "--base":
            if not args:
                print(__doc__)
                return 2
            bases.add(args.pop(0))
        else:
            rest.append(arg)
    args = rest
    if not args or any("=" not in arg for arg in args):
        print(__doc__)
        return 2
    names = {arg.split("=", 1)[0] for arg in args}
    if not bases <= names:
        print(f"error: --base names no column: {' '.join(sorted(bases - names))}")
        return 2
    columns = []
    for arg in args:
        name, path = arg.split("=", 1)
        try:
            columns.append((name, read_pairs(path)))
        except (OSError, ValueError) as error:
            print(f"error: {error}")
            return 1

    missing = []
    width = max(len(row[0]) for row in ROWS)
    print(f"{'stages':<{width}}  " + "  ".join(f"{name:>14}" for name, _ in columns))
    for title, launches, captures in ROWS:
        cells = []
        for name, pairs in columns:
            value = worst(pairs, launches, captures)
            if value is None:
                if title not in D_ONLY or name not in bases:
                    missing.append(f"{name}: {title}")
                cells.append(f"{'-':>14}")
            else:
                cells.append(f"{value:>+14.1f}")
        print(f"{title:<{width}}  " + "  ".join(cells))
    for miss in missing:
        print(f"missing: {miss}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
