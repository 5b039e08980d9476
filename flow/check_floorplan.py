#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
"""Holds a placed DEF (and the floorplan's DEF) to the floorplan and scan targets.

Exits 1 when any check fails, 2 when an input cannot be read.
"""

import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

# =============================================================================
# Targets
# =============================================================================

TARGET_UTIL_PCT   = 53.0    # scan netlist over the core outside the arrays
TARGET_ASPECT     = 1.3     # die height over width, west and east the long edges
ASPECT_TOLERANCE  = 0.02
UTIL_TOLERANCE    = 1.0
PLACED_UTIL_MAX   = 65.0    # above this, legalization starts to cost timing
KEEPOUT_PIN_UM    = 1.0     # rows and cells clear of an array's pin edge
KEEPOUT_SIDE_UM   = 0.2     # and of its other edges
KEEPOUT_Y_UM      = 0.5
TAP_REACH_UM      = 30.0    # every cell within this of a tap, along both wells
ARRAYS            = 16
CHAINS            = 16
SIGNAL_LAYERS     = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS     = {"M8", "M9"}
PIN_SIDES = [
    (r"^(fill_|fetch_|rsp_|clk$|rst_n$)", "west"),
    (r"^dec_",                            "east"),
    (r"^scan_",                           "south"),
]
PIN_COUNTS        = {"west": 313, "east": 123, "south": 33}


# =============================================================================
# LEF and DEF reading
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pin_x = []


def read_lef(paths):
    """Cell sizes and classes, the array's pin positions and the row height."""
    macros = {}
    row_height = None
    for path in paths:
        text = open(path).read()
        for site in re.finditer(r"^SITE\s+\S+.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            row_height = row_height or float(site.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            macro = Macro(match.group(1))
            body = match.group(2)
            cls = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            macro.cls = cls.group(1).strip() if cls else ""
            if size:
                macro.width, macro.height = float(size.group(1)), float(size.group(2))
            if macro.cls.startswith("BLOCK"):
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.finditer(r"RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+", pin.group(2)):
                        macro.pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            macros[macro.name] = macro
    return macros, row_height


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []          # (x0, y0, x1, y1)
        self.comps = {}         # name -> (master, status, x, y, orient)
        self.pins = {}          # name -> dict(net, use, layers, rect)
        self.nets = {}          # name -> list of (comp or PIN, pin)
        self.net_layers = {}    # name -> set of wiring layers


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


ORIENT = {
    "N":  lambda dx, dy: (dx, dy),   "S":  lambda dx, dy: (-dx, -dy),
    "E":  lambda dx, dy: (dy, -dx),  "W":  lambda dx, dy: (-dy, dx),
    "FN": lambda dx, dy: (-dx, dy),  "FS": lambda dx, dy: (dx, -dy),
    "FE": lambda dx, dy: (dy, dx),   "FW": lambda dx, dy: (-dy, -dx),
}


def read_def(path, row_height):
    text = open(path).read()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design.dbu = int(units.group(1)) if units else 1000
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design.die = tuple(int(v) for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        x, y, nx, sx = int(x), int(y), int(nx), int(sx)
        design.rows.append((x, y, x + nx * sx, y + round(row_height * design.dbu)))

    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status, x, y, orient = word, int(words[i + 2]), int(words[i + 3]), words[i + 5]
        design.comps[name] = (master, status, x, y, orient)

    for words in statements(section(text, "PINS")):
        name = words[0]
        pin = {"net": None, "use": "SIGNAL", "layers": set(), "rects": []}
        rect = None
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].add(words[i + 1])
                rect = tuple(int(words[i + k]) for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER") and rect:
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                corners = [ORIENT[orient](rect[0], rect[1]), ORIENT[orient](rect[2], rect[3])]
                xs = [x + c[0] for c in corners]
                ys = [y + c[1] for c in corners]
                pin["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                rect = None
        design.pins[name] = pin

    for words in statements(section(text, "NETS")):
        name = words[0]
        conns = []
        layers = set()
        i = 1
        while i < len(words):
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")" and not words[i + 1].lstrip("-").isdigit():
                conns.append((words[i + 1], words[i + 2]))
                i += 4
                continue
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and i + 1 < len(words):
                layers.add(words[i + 1])
            i += 1
        design.nets[name] = conns
        design.net_layers[name] = layers
    return design


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, detail):
        self.rows.append((name, passed, detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def show(self):
        for name, passed, detail in self.rows:
            print("%-22s %-5s %s" % (name, "pass" if passed else "FAIL", detail))


def box_of(design, macros, name):
    master, status, x, y, orient = design.comps[name]
    macro = macros[master]
    w, h = round(macro.width * design.dbu), round(macro.height * design.dbu)
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def scan_twin(master):
    match = re.match(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$", master)
    if match:
        return "SDFH%s_%s" % match.groups()
    match = re.match(r"^DFFHQx4_(ASAP7_75t_\w+)$", master)
    if match:
        return "SDFHx4_%s" % match.group(1)
    return master


def is_tap(master):
    return master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP")


def std_cells(design, macros, placed_only=True):
    for name, (master, status, x, y, orient) in design.comps.items():
        macro = macros.get(master)
        if (status != "UNPLACED" or not placed_only) and macro and macro.cls.startswith("CORE"):
            yield name, master, x, y


def utilization(design, macros, scan_equivalent):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    array_area = 0
    for name, (master, *_rest) in design.comps.items():
        if macros.get(master) and macros[master].cls.startswith("BLOCK"):
            box = box_of(design, macros, name)
            array_area += (box[2] - box[0]) * (box[3] - box[1])
    cell_area = 0.0
    for name, master, x, y in std_cells(design, macros, placed_only=False):
        if is_tap(master):
            continue
        if scan_equivalent:
            master = scan_twin(master)
        macro = macros[master]
        cell_area += macro.width * macro.height * design.dbu ** 2
    return 100.0 * cell_area / (core_area - array_area)


def check_utilization(report, floorplan, placed, macros):
    if floorplan:
        util = utilization(floorplan, macros, True)
        report.add("utilization_floorplan", TARGET_UTIL_PCT - UTIL_TOLERANCE <= util <= TARGET_UTIL_PCT,
                   "%.2f%% of the core outside the arrays, %.0f%% to %.0f%%"
                   % (util, TARGET_UTIL_PCT - UTIL_TOLERANCE, TARGET_UTIL_PCT))
    util = utilization(placed, macros, False)
    report.add("utilization_placed", util <= PLACED_UTIL_MAX,
               "%.1f%% with repair, spares and scan, at most %.0f%%" % (util, PLACED_UTIL_MAX))


def check_macros(report, design, macros):
    arrays = [n for n, c in design.comps.items() if macros.get(c[0]) and macros[c[0]].cls.startswith("BLOCK")]
    faults = []
    if len(arrays) != ARRAYS:
        faults.append("%d arrays, expected %d" % (len(arrays), ARRAYS))
    core = core_box(design)
    boxes = {name: box_of(design, macros, name) for name in arrays}
    for name, box in boxes.items():
        if design.comps[name][1] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s is not fixed" % name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append("%s lies outside the core" % name)
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]:
                faults.append("%s overlaps %s" % (a, b))
    report.add("macro_placement", not faults, "; ".join(faults[:4]) or "%d arrays fixed inside the core, apart" % len(arrays))
    return boxes


def check_outline(report, design):
    x0, y0, x1, y1 = design.die
    aspect = (y1 - y0) / (x1 - x0)
    report.add("outline_aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE,
               "die %.2f x %.2f um, %.2f:1, target %.1f:1" % ((x1 - x0) / design.dbu, (y1 - y0) / design.dbu,
                                                             aspect, TARGET_ASPECT))


def die_area_goal(path):
    goals = [goal for goal in tomllib.load(open(path, "rb")).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise ValueError("%s holds no single die_area_um2 goal with a max" % path)
    return float(goals[0]["max"])


def check_die_area(report, design, limit_um2):
    x0, y0, x1, y1 = design.die
    area = (x1 - x0) * (y1 - y0) / design.dbu ** 2
    report.add("die_area", area <= limit_um2, "%.1f um2, goal at most %.0f um2" % (area, limit_um2))


def check_orientation(report, design, macros, boxes):
    faults = []
    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[box[0]].append(name)
    xs = sorted(columns)
    if len(xs) % 2:
        report.add("macro_orientation", False, "%d array columns, expected pairs" % len(xs))
        return
    for pair in range(len(xs) // 2):
        west, east = columns[xs[2 * pair]], columns[xs[2 * pair + 1]]
        channel = (max(boxes[n][2] for n in west), min(boxes[n][0] for n in east))
        if channel[1] <= channel[0]:
            faults.append("pair %d has no channel" % pair)
        ways = {}
        for column, facing in ((west, channel[0]), (east, channel[1])):
            for name in column:
                master, status, x, y, orient = design.comps[name]
                macro = macros[master]
                pin_x = sum(macro.pin_x) / len(macro.pin_x)
                if orient not in ("N", "FN", "S", "FS"):
                    faults.append("%s is turned %s" % (name, orient))
                    continue
                local = pin_x if orient in ("N", "FS") else macro.width - pin_x
                edge = boxes[name][0] + round(local * design.dbu)
                if abs(edge - facing) > design.dbu:
                    faults.append("%s (%s) has its pins at x=%.2f, not on the channel" % (name, orient, edge / design.dbu))
                match = re.search(r"u_array_([eo])[^a-z0-9]*([0-7])", name)
                if not match or (match.group(1) == "e") != (column is west):
                    faults.append("%s is not in its column" % name)
                    continue
                ways.setdefault(boxes[name][1], []).append(match.group(2))
        for y, found in sorted(ways.items()):
            if len(found) != 2 or found[0] != found[1]:
                faults.append("pair %d at y=%.2f faces arrays of ways %s" % (pair, y / design.dbu, ",".join(found)))
        rows = [r for r in design.rows if r[0] >= channel[0] and r[2] <= channel[1]]
        if not rows:
            faults.append("channel %d has no rows" % pair)
    report.add("macro_orientation", not faults,
               "; ".join(faults[:4]) or "%d pairs, the two arrays of each way face one channel" % (len(xs) // 2))


def pin_edge(design, macros, name):
    """West or east: the edge of a placed array that holds its pins."""
    master, status, x, y, orient = design.comps[name]
    macro = macros[master]
    pin_x = sum(macro.pin_x) / len(macro.pin_x)
    local = pin_x if orient in ("N", "FS") else macro.width - pin_x
    return "west" if local < macro.width / 2 else "east"


def check_keepouts(report, design, macros, boxes):
    pin, side, ky = (round(v * design.dbu) for v in (KEEPOUT_PIN_UM, KEEPOUT_SIDE_UM, KEEPOUT_Y_UM))
    zones = []
    for array, box in boxes.items():
        west, east = (pin, side) if pin_edge(design, macros, array) == "west" else (side, pin)
        zones.append((array, (box[0] - west, box[1] - ky, box[2] + east, box[3] + ky)))
    shapes = []
    for name, master, x, y in std_cells(design, macros):
        macro = macros[master]
        shapes.append((name, (x, y, x + round(macro.width * design.dbu), y + round(macro.height * design.dbu))))
    for row in design.rows:
        shapes.append(("row at (%.2f, %.2f)" % (row[0] / design.dbu, row[1] / design.dbu), row))
    faults = []
    for name, shape in shapes:
        for array, zone in zones:
            if shape[0] < zone[2] and zone[0] < shape[2] and shape[1] < zone[3] and zone[1] < shape[3]:
                faults.append("%s within the keep-out of %s" % (name, array))
    detail = "; ".join(faults[:3]) + (" and %d more" % (len(faults) - 3) if len(faults) > 3 else "")
    report.add("keepouts", not faults, detail or
               "cells and rows %.1f um from the arrays' pin edges, %.1f um from the others, %.1f um above and below"
               % (KEEPOUT_PIN_UM, KEEPOUT_SIDE_UM, KEEPOUT_Y_UM))


def check_taps(report, design, macros):
    taps = defaultdict(list)
    for name, master, x, y in std_cells(design, macros):
        if master.startswith("TAPCELL"):
            taps[y].append(x)
    for xs in taps.values():
        xs.sort()
    pitch = design.rows[0][3] - design.rows[0][1]
    reach = TAP_REACH_UM * design.dbu

    def near(y, x):
        xs = taps.get(y, [])
        i = bisect.bisect_left(xs, x)
        return any(abs(xs[j] - x) <= reach for j in (i - 1, i) if 0 <= j < len(xs))

    far = []
    for name, master, x, y in std_cells(design, macros):
        if not (near(y, x) or (near(y - pitch, x) and near(y + pitch, x))):
            far.append(name)
    untapped = [r for r in design.rows if not any(r[0] <= x < r[2] for x in taps.get(r[1], []))]
    report.add("taps", not far and not untapped,
               "%d cells beyond %.0f um of a tap, %d of %d row pieces without a tap" % (len(far), TAP_REACH_UM, len(untapped), len(design.rows)))


def pin_side(design, rect):
    x0, y0, x1, y1 = design.die
    sides = []
    if rect[0] <= x0 + 1:
        sides.append("west")
    if rect[2] >= x1 - 1:
        sides.append("east")
    if rect[1] <= y0 + 1:
        sides.append("south")
    if rect[3] >= y1 - 1:
        sides.append("north")
    return sides


def check_pins(report, design):
    faults = []
    counts = defaultdict(int)
    centre_y = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not pin["layers"] <= SUPPLY_LAYERS:
                faults.append("supply pin %s on %s" % (name, ",".join(sorted(pin["layers"]))))
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        if wanted is None:
            faults.append("%s has no side" % name)
            continue
        if not pin["rects"]:
            faults.append("%s is not placed" % name)
            continue
        if wanted not in pin_side(design, pin["rects"][0]):
            faults.append("%s is not on the %s edge" % (name, wanted))
        counts[wanted] += 1
        rect = pin["rects"][0]
        centre_y[name] = (rect[1] + rect[3]) / 2
    for side, count in PIN_COUNTS.items():
        if counts[side] != count:
            faults.append("%d pins on the %s edge, expected %d" % (counts[side], side, count))

    # Byte order north to south, clock and reset in the middle of the west edge
    data = [centre_y.get("fill_data[%d]" % i) for i in range(256)]
    if None in data or any(b >= a for a, b in zip(data, data[1:])):
        faults.append("fill_data is not in byte order from north to south")
    for bus in ("dec_begin", "dec_end", "dec_prefix"):
        bits = [centre_y.get("%s[%d]" % (bus, i)) for i in range(32)]
        if None in bits or any(b >= a for a, b in zip(bits, bits[1:])):
            faults.append("%s is not in byte order from north to south" % bus)
    height = design.die[3] - design.die[1]
    for name in ("clk", "rst_n"):
        if name in centre_y and abs(centre_y[name] - (design.die[1] + height / 2)) > height / 6:
            faults.append("%s is not in the middle of the west edge" % name)
    report.add("pin_sides", not faults, "; ".join(faults[:4]) or
               "west %d, east %d, south %d, in order; supply pins on %s" % (counts["west"], counts["east"], counts["south"], "/".join(sorted(SUPPLY_LAYERS))))


def check_layers(report, design):
    faults = []
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and not pin["layers"] <= SIGNAL_LAYERS:
            faults.append("pin %s on %s" % (name, ",".join(sorted(pin["layers"]))))
    routed = 0
    for name, layers in design.net_layers.items():
        if layers:
            routed += 1
        if not layers <= SIGNAL_LAYERS:
            faults.append("net %s on %s" % (name, ",".join(sorted(layers - SIGNAL_LAYERS))))
    report.add("signal_layers", not faults, "; ".join(faults[:4]) or
               "signal pins and %d routed nets on M1 to M7" % routed)


def repeater_outputs(design):
    """Output net of every buffer and inverter, which chains and the enable may pass."""
    outputs = {}
    for net, conns in design.nets.items():
        for comp, pin in conns:
            if pin == "Y" and comp in design.comps and re.match(r"^(BUF|INV|HB)", design.comps[comp][0]):
                outputs[comp] = net
    return outputs


def reached(net, loads, outputs, pin_names):
    """Pins of the given names, and ports, behind a net and any repeaters on it."""
    found = []
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for comp, pin in loads[net]:
            if comp == "PIN" or pin in pin_names:
                found.append((comp, pin))
            elif pin == "A" and comp in outputs:
                frontier.append(outputs[comp])
    return found


def check_scan(report, design, macros):
    faults = []
    flops = {n for n, c in design.comps.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in design.comps.items() if re.match(r"^(DFF|ASYNC_DFF|SDFL)", c[0])]
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    driver_net = {}
    loads = defaultdict(list)
    for net, conns in design.nets.items():
        for comp, pin in conns:
            if comp == "PIN":
                loads[net].append(("PIN", pin))
            elif comp in design.comps:
                if comp in flops and pin == "QN":
                    driver_net[comp] = net
                loads[net].append((comp, pin))
    port_net = {pin: net for net, conns in design.nets.items() for comp, pin in conns if comp == "PIN"}
    outputs = repeater_outputs(design)

    # Each chain from its input port through scan-in pins to its output port
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        ended = False
        while net is not None:
            found = reached(net, loads, outputs, {"SI"})
            if ("PIN", "scan_out[%d]" % chain) in found:
                ended = True
                break
            following = [comp for comp, pin in found if pin == "SI" and comp in flops]
            if len(following) != 1:
                faults.append("chain %d breaks after %d flops" % (chain, length))
                break
            flop = following[0]
            if flop in seen:
                faults.append("chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            net = driver_net.get(flop)
        if not ended and not any(f.startswith("chain %d " % chain) for f in faults):
            faults.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    missed = flops - seen
    if missed:
        faults.append("%d scan flops in no chain, such as %s" % (len(missed), sorted(missed)[0]))
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 20):
        faults.append("chains are unbalanced (%d to %d flops)" % (min(lengths), max(lengths)))

    # Every enable reaches the port through repeaters only
    enabled = {comp for comp, pin in reached(port_net.get("scan_en"), loads, outputs, {"SE"}) if pin == "SE"}
    if flops - enabled:
        faults.append("%d scan flops without the scan enable" % len(flops - enabled))
    report.add("scan_chains", not faults, "; ".join(faults[:4]) or
               "%d chains of %d to %d flops, all %d scan flops, enable through buffers"
               % (len(lengths), min(lengths), max(lengths), len(flops)))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--limits", required=True, help="limits file with the die_area_um2 goal")
    args = parser.parse_args()
    try:
        area_limit = die_area_goal(args.limits)
        macros, row_height = read_lef(args.lef)
        placed = read_def(args.placed, row_height)
        floorplan = read_def(args.floorplan, row_height) if args.floorplan else None
    except (OSError, AttributeError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 2
    unknown = {c[0] for c in placed.comps.values()} - set(macros)
    if unknown:
        print("check_floorplan: cells missing from the LEFs: %s" % ", ".join(sorted(unknown)[:5]))
        return 2

    report = Report()
    check_utilization(report, floorplan, placed, macros)
    check_outline(report, placed)
    check_die_area(report, placed, area_limit)
    boxes = check_macros(report, placed, macros)
    check_orientation(report, placed, macros, boxes)
    check_keepouts(report, placed, macros, boxes)
    check_taps(report, placed, macros)
    check_pins(report, placed)
    check_layers(report, placed)
    check_scan(report, placed, macros)
    report.show()
    failed = report.failed()
    print("check_floorplan: %s (%d of %d checks failed)" % ("FAIL" if failed else "PASS", len(failed), len(report.rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
