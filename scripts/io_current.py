# Pad ring IO supply currents

import argparse
import csv
import os
import re
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PINOUT = ROOT / "doc" / "pinout.csv"
TOP = ROOT / "rtl" / "anafi_lar.v"
LIMITS = ROOT / "signoff" / "anafi_lar.limits.toml"
CORNERS = {"slow": "sg13g2_io_slow_1p08V_3p0V_125C", "typical": "sg13g2_io_typ_1p2V_3p3V_25C",
           "fast": "sg13g2_io_fast_1p32V_3p6V_m40C"}
NETS = {"IOVDD": "iovdd", "IOVSS": "iovss"}
MODELS = ["edge", "nearest", "ring"]
MODEL_NAMES = {"edge": "per edge", "nearest": "nearest pad", "ring": "whole ring"}

# Highest toggle rate of each output, in full cycles per second
# A line that can change at every edge of its clock completes at most one cycle in two clock periods. Each pin
# takes its highest rate in any mode, so the scan outputs count at scan shift speed next to the full stream.
OUTPUT_RATES = [
    (r"out_clk", 100e6, "interface, Pins: forwarded adc_clk at 100 MHz"),
    (r"out_data\[\d+\]|out_valid|out_last", 50e6,
     "interface, Shot record stream: at most one beat per 10 ns out_clk cycle"),
    (r"ring_dout", 12.5e6,
     "interface, Modes: 25 MHz scan shift (10 MHz at the 20 MHz ring_clk otherwise)"),
    (r"st_\w+", 12.5e6, "interface, Modes: scan_out[3:0] at 25 MHz scan shift"),
]

# Inputs are bounded at the fastest clock, since their IOVDD energy is negligible
INPUT_RATE = 100e6

start = time.time()


class Failure(Exception):
    pass


def log(text):
    print(f"[io-current {time.time() - start:5.1f} s] {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Estimate the IOVDD and IOVSS pad currents of the pad ring")
    parser.add_argument("--work", default=str(ROOT / "build" / "io_current"))
    parser.add_argument("--pinout", default=str(PINOUT))
    parser.add_argument("--load-pf", type=float, help="board load instead of the limits file's")
    parser.add_argument("--rating-scale", type=float, default=1.0, help="scale every rail rating by this factor")
    return parser.parse_args()


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"cannot read {path}")
    return path.read_text(errors="replace")


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.children(kind):
            if group.args and group.args[0].strip('"') == name:
                return group
        return None


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position, group, path):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            group.attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [value for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                subgroup = Group(token, args)
                group.groups.append(subgroup)
                position = parse_group(tokens, position + 1, subgroup, path)
            else:
                group.complex.setdefault(token, []).append(args)
        else:
            raise Failure(f"{path}: cannot parse near '{' '.join(tokens[position:position + 6])}'")
    if group.kind == "root":
        return position
    raise Failure(f"{path}: group {group.kind} is not closed")


def read_liberty(path):
    tokens = tokenize(read_text(path))
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise Failure(f"{path}: no library group")
    root = Group("root", [])
    parse_group(tokens, 0, root, path)
    return root.groups[0]


def numbers(args, where):
    values = []
    for arg in args:
        for item in arg.strip('"').split(","):
            if item.strip():
                try:
                    values.append(float(item))
                except ValueError:
                    raise Failure(f"{where}: '{item.strip()}' is not a number")
    return values


def table(library, group, where):
    template = None
    if group.args:
        template = (library.child("lu_table_template", group.args[0])
                    or library.child("power_lut_template", group.args[0]))
    axes = []
    for index in ("index_1", "index_2"):
        source = group.complex.get(index) or (template.complex.get(index) if template else None)
        if not source:
            raise Failure(f"{where}: {group.kind} has no {index}")
        axes.append(numbers(source[0], where))
    rows = group.complex.get("values")
    if not rows:
        raise Failure(f"{where}: {group.kind} has no values")
    values = numbers(rows[0], where)
    if len(values) != len(axes[0]) * len(axes[1]):
        raise Failure(f"{where}: {group.kind} holds {len(values)} values for a "
                      f"{len(axes[0])} x {len(axes[1])} table")
    width = len(axes[1])
    return axes[0], axes[1], [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]


# Interpolate each row of a table at one load and return the row values
def at_load(library, group, load, where):
    _, loads, rows = table(library, group, where)
    if not loads[0] <= load <= loads[-1]:
        raise Failure(f"{where}: {group.kind} covers {loads[0]:g} to {loads[-1]:g} pF, not {load:g} pF")
    results = []
    for row in rows:
        for index in range(len(loads) - 1):
            if loads[index] <= load <= loads[index + 1]:
                fraction = (load - loads[index]) / (loads[index + 1] - loads[index])
                results.append(row[index] + fraction * (row[index + 1] - row[index]))
                break
    return results


def library_unit(library, name, expected, path):
    value = library.attributes.get(name)
    if value is None and name in library.complex:
        value = ",".join(library.complex[name][0])
    if value is None or value.replace(" ", "").lower() != expected.lower():
        raise Failure(f"{path}: {name} is {value}, the estimate needs {expected}")


def iovdd_leakage(library, cell, where):
    values = [float(group.attributes["value"]) for group in cell.children("leakage_power")
              if group.attributes.get("related_pg_pin") == "iovdd" and "value" in group.attributes]
    if not values:
        raise Failure(f"{where}: no leakage_power on iovdd")
    return max(values) * 1e-12


def pin_group(cell, name, where):
    pin = cell.child("pin", name)
    if pin is None:
        raise Failure(f"{where}: no pin {name}")
    return pin


def iovdd_power(pin, related, where):
    for group in pin.children("internal_power"):
        if group.attributes.get("related_pg_pin") == "iovdd" and group.attributes.get("related_pin") == related:
            return group
    raise Failure(f"{where}: no internal_power on iovdd related to {related}")


def read_corner(path, cells, load_pf):
    library = read_liberty(path)
    library_unit(library, "capacitive_load_unit", "1,pf", path)
    library_unit(library, "time_unit", "1ns", path)
    library_unit(library, "voltage_unit", "1V", path)
    library_unit(library, "leakage_power_unit", "1pW", path)
    maps = {args[0]: float(args[1]) for args in library.complex.get("voltage_map", [])}
    if "iovdd" not in maps:
        raise Failure(f"{path}: no voltage_map for iovdd")
    volts = maps["iovdd"]
    swing = {}
    for edge in ("rise", "fall"):
        try:
            lower = float(library.attributes[f"slew_lower_threshold_pct_{edge}"])
            upper = float(library.attributes[f"slew_upper_threshold_pct_{edge}"])
            derate = float(library.attributes.get("slew_derate_from_library", "1"))
        except (KeyError, ValueError):
            raise Failure(f"{path}: slew thresholds for {edge} are missing")
        if derate != 1:
            raise Failure(f"{path}: slew_derate_from_library is {derate:g}, the estimate expects 1")
        swing[edge] = (upper - lower) / 100

    figures = {"volts": volts, "cells": {}}
    for name in sorted(cells):
        where = f"{path.name} {name}"
        cell = library.child("cell", name)
        if cell is None:
            raise Failure(f"{path}: no cell {name}")
        entry = {"leakage_a": iovdd_leakage(library, cell, where), "energy_j": 0.0, "edge_a": {}}
        kind = cells[name]
        if kind == "output":
            pad = pin_group(cell, "pad", where)
            timing = [group for group in pad.children("timing") if group.attributes.get("related_pin") == "c2p"]
            if not timing:
                raise Failure(f"{where}: pad has no timing arc from c2p")
            power = iovdd_power(pad, "c2p", where)
            load_c = load_pf * 1e-12
            for edge in ("rise", "fall"):
                slews = [group for group in timing[0].groups if group.kind == f"{edge}_transition"]
                energies = [group for group in power.groups if group.kind == f"{edge}_power"]
                if not slews or not energies:
                    raise Failure(f"{where}: {edge}_transition or {edge}_power is missing")
                slew_ns = min(at_load(library, slews[0], load_pf, f"{where} pad"))
                energy_j = max(at_load(library, energies[0], load_pf, f"{where} pad")) * 1e-12
                if slew_ns <= 0:
                    raise Failure(f"{where}: {edge}_transition is {slew_ns} ns at {load_pf:g} pF")
                charge = load_c * volts + max(energy_j, 0.0) / volts
                entry[f"{edge}_slew_ns"] = slew_ns
                entry[f"{edge}_energy_pj"] = energy_j * 1e12
                entry["edge_a"][edge] = charge * swing[edge] / (slew_ns * 1e-9)
                entry["energy_j"] += energy_j
            entry["load_charge_c"] = load_c * volts
            entry["drive_ma"] = pad.attributes.get("drive_current", "-")
        elif kind == "input":
            power = iovdd_power(pin_group(cell, "p2c", where), "pad", where)
            for edge in ("rise", "fall"):
                groups = [group for group in power.groups if group.kind == f"{edge}_power"]
                if not groups:
                    raise Failure(f"{where}: {edge}_power is missing")
                _, _, rows = table(library, groups[0], where)
                entry["energy_j"] += max(value for row in rows for value in row) * 1e-12
            entry["energy_j"] = max(entry["energy_j"], 0.0)
        figures["cells"][name] = entry
    return figures


# LEF readers

def lef_blocks(text, keyword):
    return {match.group(1): match.group(2)
            for match in re.finditer(rf"^\s*{keyword}\s+(\S+)\b(.*?)^\s*END\s+\1\b", text, re.S | re.M)}


def current_density(path):
    densities = {}
    for name, body in lef_blocks(read_text(path), "LAYER").items():
        if re.search(r"TYPE\s+ROUTING", body):
            match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
            if match:
                densities[name] = float(match.group(1))
    if not densities:
        raise Failure(f"{path}: no DCCURRENTDENSITY on any routing layer")
    return densities


def merged_length(intervals):
    total, end = 0.0, None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# Rail width of one net per layer, counting only shapes that cross the whole cell
def rail_widths(body, pin, where):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    match = re.search(rf"PIN\s+{pin}\b(.*?)END\s+{pin}\b", body, re.S)
    if not size or not match:
        raise Failure(f"{where}: no SIZE or no pin {pin}")
    width = float(size.group(1))
    spans = {}
    layer = None
    for line in match.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect and layer:
            x0, y0, x1, y1 = map(float, rect.groups())
            if min(x0, x1) <= 0 and max(x0, x1) >= width:
                spans.setdefault(layer, []).append((min(y0, y1), max(y0, y1)))
    return {layer: merged_length(intervals) for layer, intervals in spans.items()}


def rail_ratings(io_lef, tech_lef, ring_cells, scale):
    densities = current_density(tech_lef)
    macros = lef_blocks(read_text(io_lef), "MACRO")
    fillers = [name for name, body in macros.items()
               if re.search(r"CLASS\s+PAD\s+SPACER", body) and name.startswith("sg13g2_Filler")]
    if not fillers:
        raise Failure(f"{io_lef}: no I/O filler cells")
    cells = sorted(set(ring_cells) | set(fillers))
    ratings = {}
    for net, pin in NETS.items():
        per_cell = {}
        for name in cells:
            if name not in macros:
                raise Failure(f"{io_lef}: no MACRO {name}")
            per_cell[name] = rail_widths(macros[name], pin, f"{io_lef.name} {name}")
        layers = sorted({layer for widths in per_cell.values() for layer in widths})
        rows = []
        for layer in layers:
            narrowest = min(per_cell[name].get(layer, 0.0) for name in cells)
            where = min(cells, key=lambda name: per_cell[name].get(layer, 0.0))
            if narrowest > 0 and layer not in densities:
                raise Failure(f"{tech_lef}: no DCCURRENTDENSITY for {layer}")
            rows.append((layer, narrowest, densities.get(layer, 0.0), where))
        total = sum(width * density for _, width, density, _ in rows) * 1e-3 * scale
        if total <= 0:
            raise Failure(f"{io_lef}: {net} has no rail that crosses every ring cell")
        ratings[net] = {"amps": total, "layers": rows}
    return ratings


# Project inputs

def read_pinout(path):
    rows = []
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), 1):
        try:
            row["x"] = float(row["bond_x_um"])
            row["y"] = float(row["bond_y_um"])
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: cannot read the bond pad of row {number} ({row.get('signal')})")
        if row.get("edge") not in ("west", "south", "east", "north") or not row.get("pad_cell"):
            raise Failure(f"{path}: cannot read row {number} ({row.get('signal')})")
        rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def check_top(rows, path):
    text = read_text(path)
    ports = {}
    for cell, port in re.findall(r"(sg13g2_IOPad\w+)\s+u_pad_\w+\s*\(\s*\.pad\(([^)]+)\)", text):
        ports[port.replace(" ", "")] = cell
    for row in rows:
        if row["direction"] in ("input", "output"):
            if ports.get(row["signal"]) != row["pad_cell"]:
                raise Failure(f"{path}: {row['signal']} has pad cell {ports.get(row['signal'])}, "
                              f"the pinout has {row['pad_cell']}")
    return len(ports)


def board_load_pf(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    for port in limits.get("timing", {}).get("port", []):
        if port.get("name") == "*" and "load_ff" in port:
            return port["load_ff"] / 1000.0
    raise Failure(f"{path}: no board load (load_ff) for every port")


def rate_of(signal):
    for pattern, rate, source in OUTPUT_RATES:
        if re.fullmatch(pattern, signal):
            return rate, source
    raise Failure(f"no toggle rate for output {signal}")


# Position along the ring of bond pad centres, counter-clockwise from the south-west corner
def ring_position(row, box):
    left, bottom, right, top = box
    width, height = right - left, top - bottom
    if row["edge"] == "south":
        return row["x"] - left
    if row["edge"] == "east":
        return width + row["y"] - bottom
    if row["edge"] == "north":
        return width + height + right - row["x"]
    return 2 * width + height + top - row["y"]


def shares(model, row, pads, box):
    if model == "ring":
        return {pad["key"]: 1 / len(pads) for pad in pads}
    if model == "edge":
        own = [pad for pad in pads if pad["edge"] == row["edge"]]
        if not own:
            raise Failure(f"the {row['edge']} edge has no {pads[0]['signal']} pad")
        return {pad["key"]: 1 / len(own) for pad in own}
    perimeter = 2 * (box[2] - box[0] + box[3] - box[1])
    here = ring_position(row, box)
    distances = {}
    for pad in pads:
        gap = abs(ring_position(pad, box) - here)
        distances[pad["key"]] = min(gap, perimeter - gap)
    nearest = min(distances.values())
    closest = [key for key, distance in distances.items() if distance - nearest < 1e-6]
    return {key: 1 / len(closest) for key in closest}


def main():
    args = parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    lines = []
    try:
        status = estimate(args, lines)
    except (Failure, OSError) as error:
        lines.append(f"FAIL io current: {error}")
        status = 1
    summary.write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("PASS", "FAIL", "io current:")):
            print(line)
    log(f"summary in {summary}")
    sys.exit(status)


def estimate(args, lines):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    io_lib = kit / "sg13g2_io" / "lib"
    io_lef = kit / "sg13g2_io" / "lef" / "sg13g2_io.lef"
    tech_lef = kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"

    # Read the pinout and hold its pad cells to the top level
    log(f"reading {args.pinout}")
    rows = read_pinout(args.pinout)
    count = check_top(rows, TOP)
    log(f"{len(rows)} pads, pad cells of {count} ports agree with {TOP.name}")
    outputs = [row for row in rows if row["direction"] == "output"]
    inputs = [row for row in rows if row["direction"] == "input"]
    for row in rows:
        row["key"] = f"{row['edge']} {row['signal']}"
    supplies = {net: [row for row in rows if row["signal"] == net] for net in NETS}
    for net, pads in supplies.items():
        if not pads:
            raise Failure(f"{args.pinout}: no {net} pad")
    box = (min(row["x"] for row in rows), min(row["y"] for row in rows),
           max(row["x"] for row in rows), max(row["y"] for row in rows))
    load_pf = args.load_pf if args.load_pf is not None else board_load_pf(LIMITS)
    log(f"board load {load_pf:g} pF")

    # Read the IO libraries
    cells = {}
    for row in rows:
        cells[row["pad_cell"]] = row["direction"] if row["direction"] in ("input", "output") else "supply"
    corners = {}
    for corner, name in CORNERS.items():
        path = io_lib / f"{name}.lib"
        log(f"reading {path.name}")
        corners[corner] = read_corner(path, cells, load_pf)

    # Rate the ring rails
    log(f"reading rails from {io_lef.name} and current density from {tech_lef.name}")
    ratings = rail_ratings(io_lef, tech_lef, cells, args.rating_scale)

    lines.append("IO supply current estimate of the pad ring")
    lines.append("")
    lines.append(f"board load {load_pf:g} pF on every output, IO libraries "
                 + ", ".join(f"{corner} {figures['volts']:g} V" for corner, figures in corners.items()))
    lines.append(f"{len(outputs)} outputs, {len(inputs)} inputs, "
                 + ", ".join(f"{len(pads)} {net} pads" for net, pads in supplies.items()))
    lines.append("")

    # List the rates
    lines.append("Toggle rates (full cycles per second)")
    lines.append(f"{'pin':16} {'edge':6} {'pad cell':22} {'MHz':>6}  source")
    for row in outputs:
        rate, source = rate_of(row["signal"])
        row["rate"] = rate
        lines.append(f"{row['signal']:16} {row['edge']:6} {row['pad_cell']:22} {rate / 1e6:6.1f}  {source}")
    for row in inputs:
        row["rate"] = INPUT_RATE
    lines.append(f"every input at {INPUT_RATE / 1e6:g} MHz, a bound at the fastest clock")
    lines.append("")

    # List the output pad figures
    lines.append(f"Output pad figures at {load_pf:g} pF (fastest edge and largest energy over the input slews)")
    lines.append(f"{'corner':8} {'pad cell':22} {'drive':>6} {'rise ns':>8} {'fall ns':>8} {'rise pJ':>8} "
                 f"{'fall pJ':>8} {'rise mA':>8} {'fall mA':>8}")
    for corner, figures in corners.items():
        for name, entry in figures["cells"].items():
            if cells[name] == "output":
                lines.append(f"{corner:8} {name:22} {entry['drive_ma']:>6} {entry['rise_slew_ns']:8.3f} "
                             f"{entry['fall_slew_ns']:8.3f} {entry['rise_energy_pj']:8.2f} "
                             f"{entry['fall_energy_pj']:8.2f} {entry['edge_a']['rise'] * 1e3:8.2f} "
                             f"{entry['edge_a']['fall'] * 1e3:8.2f}")
    for corner, figures in corners.items():
        for name, entry in figures["cells"].items():
            if cells[name] != "output":
                lines.append(f"{corner:8} {name:22} IOVDD leakage {entry['leakage_a'] * 1e9:.3f} nA, "
                             f"switching energy on IOVDD {entry['energy_j'] * 1e12:.3g} pJ per cycle")
    lines.append("rise mA and fall mA are the mean currents of one edge: the load charge C V and the edge's own "
                 "energy over the full-swing time")
    lines.append("")

    # Share every pin's current between the supply pads
    pin_rows = outputs + inputs + [row for row in rows if row["direction"] == "supply"]
    results = {}
    for corner, figures in corners.items():
        volts = figures["volts"]
        for row in pin_rows:
            entry = figures["cells"][row["pad_cell"]]
            rate = row.get("rate", 0.0)
            average = entry["leakage_a"] + rate * (entry.get("load_charge_c", 0.0) + entry["energy_j"] / volts)
            edges = entry["edge_a"]
            row.setdefault("average", {})[corner] = average
            row.setdefault("peak", {})[corner] = {"IOVDD": edges.get("rise", 0.0), "IOVSS": edges.get("fall", 0.0)}
        for net, pads in supplies.items():
            for model in MODELS:
                sums = {pad["key"]: [0.0, 0.0] for pad in pads}
                for row in pin_rows:
                    for key, weight in shares(model, row, pads, box).items():
                        sums[key][0] += weight * row["average"][corner]
                        sums[key][1] += weight * row["peak"][corner][net]
                results[(corner, net, model)] = sums

    lines.append("Average current per output (mA), leakage included")
    lines.append(f"{'pin':16} " + " ".join(f"{corner:>8}" for corner in corners))
    for row in outputs:
        lines.append(f"{row['signal']:16} " + " ".join(f"{row['average'][corner] * 1e3:8.3f}" for corner in corners))
    total = {corner: sum(row["average"][corner] for row in pin_rows) for corner in corners}
    lines.append(f"{'whole ring':16} " + " ".join(f"{total[corner] * 1e3:8.3f}" for corner in corners)
                 + "   (" + ", ".join(f"{total[corner] * corners[corner]['volts'] * 1e3:.1f} mW at {corner}"
                                      for corner in corners) + ")")
    lines.append("")

    # List the rail ratings
    lines.append("Rail rating: narrowest rail crossing every ring cell, times the average current density "
                 "(105 C, 11 years)")
    for net, rating in ratings.items():
        for layer, width, density, where in rating["layers"]:
            lines.append(f"{net:6} {layer:10} {width:7.2f} um x {density:5.1f} mA/um = {width * density:7.1f} mA"
                         + (f"   (cut in {where})" if width == 0 else ""))
        scaled = f" after scaling by {args.rating_scale:g}" if args.rating_scale != 1.0 else ""
        lines.append(f"{net:6} rating {rating['amps'] * 1e3:.1f} mA{scaled}")
    lines.append("")

    # List the supply pad currents
    for corner in corners:
        lines.append(f"Supply pad currents at {corner} (mA): average and peak, per edge / nearest pad / whole ring")
        lines.append(f"{'pad':14} {'avg edge':>9} {'nearest':>9} {'ring':>9} {'peak edge':>10} {'nearest':>9} "
                     f"{'ring':>9}")
        for net, pads in supplies.items():
            for pad in pads:
                values = [results[(corner, net, model)][pad["key"]] for model in MODELS]
                lines.append(f"{pad['edge'] + ' ' + net:14} "
                             + " ".join(f"{value[0] * 1e3:9.2f}" for value in values) + " "
                             + f"{values[0][1] * 1e3:10.1f} "
                             + " ".join(f"{value[1] * 1e3:9.1f}" for value in values[1:]))
        lines.append("")

    # Hold each pad to its rail rating
    lines.append("Every output on an edge switches the same way at once for the peak. The kit gives no rating "
                 "for the supply pads, no peak or RMS current density and no simultaneous switching rule, so "
                 "both figures are held against the rail's average current rating.")
    passed = failed = 0
    for net, pads in supplies.items():
        limit = ratings[net]["amps"]
        for pad in pads:
            for column, label in ((0, "average"), (1, "peak")):
                worst = max(((results[(corner, net, model)][pad["key"]][column], corner, model)
                             for corner in corners for model in MODELS))
                value, corner, model = worst
                verdict = "PASS" if value <= limit else "FAIL"
                passed += verdict == "PASS"
                failed += verdict == "FAIL"
                relation = "of" if verdict == "PASS" else "over"
                lines.append(f"{verdict} {pad['edge']} {net} {label} {value * 1e3:.2f} mA {relation} "
                             f"{limit * 1e3:.1f} mA ({corner}, {MODEL_NAMES[model]})")
    lines.append(f"io current: {passed} passed, {failed} failed")
    lines.append("")
    lines.append("Not judged: the supply pad cells' own connection from bond pad to rails (hidden in the LEF), "
                 "the corner cells' rails, the bond wires and package, IR drop and ground bounce on IOVDD and IOVSS, "
                 "and any derating of the rails above 105 C, where the slow corner runs.")
    return 1 if failed else 0


if __name__ == "__main__":
    main()
