#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eqcheck_pair_job.py  eqcheck job comparing two gate-level netlists
# -----------------------------------------------------------------------------
"""Lay out one eqcheck job that compares a candidate netlist with a golden
netlist, both gate level: the copies in in/ and job.yaml.

Spare flip-flops that a metal-only change turned into registers keep their
spare names in the database. The candidate's copy gives them the names of
the golden's registers from a map file, so that eqcheck pairs them; the
proof is unchanged by it. Ports that only the candidate drives (scan outputs)
become plain wires in both copies.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eqcheck_job import drop_output_ports  # noqa: E402


def rename_instances(text, names):
    """The netlist with each instance in NAMES renamed, as an escaped name"""
    for old, new in names.items():
        text, count = re.subn(rf"(\s){re.escape(old)}(\s+\()", rf"\1\\{new}$_DFF_P_ \2", text)
        if count != 1:
            raise SystemExit(f"eqcheck_pair_job: instance {old} found {count} times in the candidate")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--register-map", help="lines 'INSTANCE REGISTER' for the candidate")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    names = {}
    if args.register_map:
        for line in Path(args.register_map).read_text().splitlines():
            if line.strip():
                instance, register = line.split()
                names[instance] = register
    golden = drop_output_ports(Path(args.golden).read_text(), args.remove_port)
    candidate = drop_output_ports(rename_instances(Path(args.candidate).read_text(), names), args.remove_port)
    (inputs / "golden.v").write_text(golden)
    (inputs / "candidate.v").write_text(candidate)

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
