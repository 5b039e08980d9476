#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_aliases.py  LVT and SLVT cell models built on the RVT ones
# -----------------------------------------------------------------------------

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT models as wrappers of the kit's RVT models")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    written = 0
    with open(args.out, "w") as out:
        out.write("// Cell models of other flavours, each wrapping the RVT model of the same function\n\n")
        for path in args.models:
            with open(path) as handle:
                text = handle.read()
            for match in MODULE.finditer(text):
                base, ports, body = match.group(1), match.group(2), match.group(3)
                ports = [port.strip() for port in ports.split(",") if port.strip()]
                declarations = [f"  {kind} {names.strip()};" for kind, names in DIRECTION.findall(body)]
                connections = ", ".join(f".{port}({port})" for port in ports)
                for flavour in args.flavours:
                    out.write(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});\n")
                    out.write("\n".join(declarations) + "\n")
                    out.write(f"  {base}_ASAP7_75t_R core ({connections});\n")
                    out.write("endmodule\n\n")
                    written += 1
    if written == 0:
        print("no RVT cell models found")
        return 1
    print(f"{written} wrapper models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
