#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_split.py  Power by cell class from a sign-off power folder
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Cell classes, in the order of the table
CLASSES = [
    ("arrays", re.compile(r"^fakeram")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
    ("flip-flops and clock gates", re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")),
    ("physical cells", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
    ("other logic", re.compile(r".")),
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def classify(cell):
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    raise ValueError(cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, holding report.json and power/")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    total_mw = report["figures"]["power_mw"]
    allowance = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = defaultdict(int)
    with open(args.run / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = classify(row["cell"])
            entry = sums[name]
            entry[0] += 1
            for index, column in enumerate(COLUMNS, 1):
                entry[index] += float(row[column]) * 1e3
            if row["cell"] in allowance:
                macros[row["cell"]] += 1

    # Each array's allowance is charged on top of its own view
    allowance_mw = sum(allowance[cell] * count for cell, count in macros.items())
    counted_mw = sum(entry[4] for entry in sums.values()) + allowance_mw

    print(f"{'class':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for name, _ in CLASSES:
        if name in sums:
            count, *values = sums[name]
            print(f"{name:28s} {count:6d} " + " ".join(f"{value:9.2f}" for value in values))
    for cell, count in sorted(macros.items()):
        print(f"{'allowance ' + cell:28s} {count:6d} {'':9s} {'':9s} {'':9s} {allowance[cell] * count:9.2f}")
    print(f"{'sum':28s} {'':6s} {'':9s} {'':9s} {'':9s} {counted_mw:9.2f}")
    print(f"{'sign-off power_mw':28s} {'':6s} {'':9s} {'':9s} {'':9s} {total_mw:9.2f}")

    if not macros:
        sys.exit("FAIL: no array in the power folder")
    if abs(counted_mw - total_mw) > 0.05:
        sys.exit(f"FAIL: classes sum to {counted_mw:.2f} mW, sign-off gives {total_mw:.2f} mW")
    print("PASS: classes and allowance sum to the sign-off figure")


if __name__ == "__main__":
    main()
