#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# apply_mutant.py  Copy of the RTL with one mutant applied
# -----------------------------------------------------------------------------
"""Copy the RTL folder and apply the mutant that a spec file describes.

A spec file holds one 'key value' line for each of file, line, original and
mutated, and optionally instance. The original text must occur exactly once
on the given line and be a whole expression there, as the mutant's operator
or operand is. With an instance, the module gains the parameter MUTANT_ON and
only that instance of a generate loop sets it, so the other instances of the
module stay as written.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

KEYS = ("file", "line", "instance", "original", "mutated")
REQUIRED = ("file", "line", "original", "mutated")
SWITCH = "MUTANT_ON"


def fail(message):
    print(f"apply_mutant: {message}")
    sys.exit(1)


def read_spec(path):
    spec = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.strip().partition(" ")
        if key not in KEYS:
            fail(f"{path}:{number}: unknown key '{key}'")
        if key in spec:
            fail(f"{path}:{number}: '{key}' given twice")
        spec[key] = value.strip()
    missing = [key for key in REQUIRED if not spec.get(key)]
    if missing:
        fail(f"{path}: missing {', '.join(missing)}")
    if not spec["line"].isdigit():
        fail(f"{path}: line '{spec['line']}' is not a number")
    return spec


# =============================================================================
# Module edits
# =============================================================================

def mutate_line(text, number, original, replacement):
    lines = text.split("\n")
    if not 1 <= number <= len(lines):
        fail(f"the file has no line {number}")
    line = lines[number - 1]
    count = line.count(original)
    if count != 1:
        fail(f"'{original}' occurs {count} times on line {number}: {line.strip()}")
    lines[number - 1] = line.replace(original, replacement)
    return "\n".join(lines)


def add_switch(text, module):
    """Give the module a bit parameter SWITCH, off by default."""
    header = re.search(rf"^module\s+{re.escape(module)}\b(\s*import[^;]*;)?\s*(#\s*\()?", text, re.M)
    if header is None:
        fail(f"no header of module {module}")
    declaration = f"parameter bit {SWITCH} = 1'b0"
    if header.group(2):
        return text[:header.end()] + f"\n  {declaration}," + text[header.end():]
    return text[:header.end()] + f"#({declaration}) " + text[header.end():]


# =============================================================================
# Instance selection
# =============================================================================

def select_instance(folder, module, path):
    """Set SWITCH on one instance of MODULE inside a generate loop."""
    parts = path.split(".")
    step = re.fullmatch(r"(\w+)\[(\d+)\]", parts[-2]) if len(parts) >= 2 else None
    if step is None:
        fail(f"instance {path} does not end in a generate loop index and an instance name")
    block, index = step.groups()
    instance = parts[-1]

    header = re.compile(rf"for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*{re.escape(block)}\b")
    found = []
    for source in sorted(folder.glob("*.sv")):
        text = source.read_text()
        found += [(source, text, loop) for loop in header.finditer(text)]
    if len(found) != 1:
        fail(f"{len(found)} generate loops are named {block}")
    source, text, loop = found[0]

    statement = re.search(rf"\b{re.escape(module)}(\s+){re.escape(instance)}\s*\(", text[loop.end():])
    if statement is None:
        fail(f"{source.name}: loop {block} has no instance {instance} of {module}")
    at = loop.end() + statement.start(1)
    override = f" #(.{SWITCH}({loop.group(1)} == {index}))"
    source.write_text(text[:at] + override + text[at:])
    return source


# =============================================================================
# Transparent registers
# =============================================================================

def block_end(text, start):
    """Index just past the 'end' that closes the 'begin' at START."""
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    fail("a block has no end")


def make_transparent(folder, clock):
    """Turn every always_ff block on CLOCK into an always_comb block."""
    header = re.compile(rf"always_ff\s*@\(\s*posedge\s+{re.escape(clock)}\s*\)\s*")
    assignment = re.compile(r"^(\s*[\w\[\]+\-*: ]+?)\s*<=", re.M)
    blocks = 0
    for source in sorted(folder.glob("*.sv")):
        text = source.read_text()
        pieces = []
        last = 0
        for block in header.finditer(text):
            if not text.startswith("begin", block.end()):
                fail(f"{source.name}: a block on {clock} does not start with begin")
            end = block_end(text, block.end())
            body = assignment.sub(r"\1 =", text[block.end():end])
            pieces += [text[last:block.start()], "always_comb ", body]
            last = end
            blocks += 1
        if pieces:
            source.write_text("".join(pieces) + text[last:])
    if blocks == 0:
        fail(f"no always_ff block on {clock}")
    print(f"{folder}: {blocks} blocks on {clock} made transparent")


# =============================================================================
# Mutant
# =============================================================================

def apply(spec, target):
    path = target / Path(spec["file"]).name
    text = path.read_text()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path.name} declares {len(modules)} modules")
    module = modules[0]

    # Mutated expression, behind the switch for one instance
    original, mutated = spec["original"], spec["mutated"]
    if spec.get("instance"):
        replacement = f"({SWITCH} ? ({mutated}) : ({original}))"
    else:
        replacement = f"({mutated})"
    text = mutate_line(text, int(spec["line"]), original, replacement)

    if spec.get("instance"):
        text = add_switch(text, module)
        parent = select_instance(target, module, spec["instance"])
        print(f"{parent}: {SWITCH} set on {spec['instance']}")
    path.write_text(text)
    print(f"{path}:{spec['line']}: '{original}' becomes '{mutated}'")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spec", help="mutant spec; without it the copy is unmutated")
    parser.add_argument("--rtl", default="rtl", help="folder of the unchanged RTL")
    parser.add_argument("--out", required=True, help="folder of the copy, replaced")
    parser.add_argument("--transparent", action="append", default=[], metavar="CLOCK",
                        help="registers on this clock become wires, as in always_comb")
    args = parser.parse_args()

    source = Path(args.rtl)
    target = Path(args.out)
    spec = read_spec(args.spec) if args.spec else None
    if spec and not (source / Path(spec["file"]).name).is_file():
        fail(f"{spec['file']} is not in {source}")

    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    if spec:
        apply(spec, target)
    for clock in args.transparent:
        make_transparent(target, clock)


if __name__ == "__main__":
    main()
