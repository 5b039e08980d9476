#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eqcheck_job.py  Equivalence job folder for a netlist
# -----------------------------------------------------------------------------
"""Lay out one eqcheck job: the reference and the netlist in in/, job.yaml.

eqcheck refuses inputs in its working folder and paths through links, so the
inputs are copied one folder below the job folder, which make resolves first.
Ports that the netlist gains after synthesis (scan outputs) are turned into
plain wires in the copy, as they are removed from the reference.
"""

import argparse
import re
import shutil
from pathlib import Path


def drop_output_ports(text, ports):
    """Return the netlist with the given output ports turned into wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("eqcheck_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"eqcheck_job: the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, found = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if not found:
            raise SystemExit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="folder of synthesis stages")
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
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    # Reference and its black boxes
    shutil.copyfile(args.reference, inputs / "ref.v")
    shutil.copyfile(args.reference + ".boxes", inputs / "ref.v.boxes")

    # Netlist without the ports that the reference lacks
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output_ports(netlist, args.remove_port))

    hints = []
    if args.hints:
        shutil.copytree(args.hints, inputs / "stages")
        hints = ["in/stages"]

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
