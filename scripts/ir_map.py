# Static IR drop maps
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PNG_LIMIT_BYTES = 300_000

# 5 x 7 glyphs, one byte a column, bit 0 at the top
GLYPHS = {
    " ": "0000000000", "%": "2313086462", "(": "001c224100", ")": "0041221c00", ",": "0050300000",
    "-": "0808080808", ".": "0060600000", "/": "2010080402", ":": "0036360000", "_": "4040404040",
    "=": "1414141414",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090101", "G": "3e41415132", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f0204027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "7f2018207f", "X": "6314081463", "Y": "0304780403",
    "Z": "6151494543",
    "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f", "e": "3854545418",
    "f": "087e090102", "g": "081454543c", "h": "7f08040478", "i": "00447d4000", "j": "2040443d00",
    "k": "007f102844", "l": "00417f4000", "m": "7c04180478", "n": "7c08040478", "o": "3844444438",
    "p": "7c14141408", "q": "081414187c", "r": "7c08040408", "s": "4854545420", "t": "043f444020",
    "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844", "y": "0c5050503c",
    "z": "4464544c44",
}

# Palette: 200 steps of the drop scale, then the fixed colours
SCALE_STEPS = 200
SCALE_ANCHORS = [
    (0.00, (48, 18, 59)), (0.15, (67, 111, 232)), (0.30, (34, 185, 225)), (0.45, (52, 240, 150)),
    (0.60, (164, 252, 60)), (0.72, (236, 208, 49)), (0.85, (251, 128, 34)), (1.00, (122, 4, 3)),
]
BACKGROUND, EMPTY, WIRE, INK, WHITE = range(SCALE_STEPS, SCALE_STEPS + 5)
FIXED_COLOURS = [(255, 255, 255), (226, 226, 226), (160, 160, 160), (0, 0, 0), (255, 255, 255)]


def fail(message):
    print(f"ir_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    print(f"ir_map: reading {path}")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        first = next(rows, None)
        if first is None or [field.strip() for field in first] != header:
            fail(f"{path}: unexpected header {first}")
        table = [row for row in rows if row]
    if not table:
        fail(f"{path} holds no rows")
    if any(len(row) != len(header) for row in table):
        line = next(number for number, row in enumerate(table, 2) if len(row) != len(header))
        fail(f"{path}: line {line} does not have {len(header)} fields")
    return table


def numbers(path, table, columns):
    try:
        return [np.array([float(row[column]) for row in table]) for column in columns]
    except ValueError:
        for line, row in enumerate(table, 2):
            for column in columns:
                try:
                    float(row[column])
                except ValueError:
                    fail(f"{path}: line {line} has '{row[column]}' where a number belongs")


def read_voltages(path):
    table = read_table(path, VOLTAGE_HEADER)
    x, y, volts = numbers(path, table, (3, 4, 5))
    return {
        "instance": [row[0] for row in table],
        "terminal": [row[1] for row in table],
        "layer": [row[2] for row in table],
        "x": x, "y": y, "volts": volts,
    }


def read_currents(path):
    table = read_table(path, CURRENT_HEADER)
    x0, y0, x1, y1, amps = numbers(path, table, (1, 2, 4, 5, 6))
    return {
        "layer0": [row[0] for row in table], "layer1": [row[3] for row in table],
        "x0": x0, "y0": y0, "x1": x1, "y1": y1, "amps": amps,
    }


def logged_supply(folder, net):
    log = folder / f"{net}.log"
    if not log.is_file():
        return None
    match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", log.read_text())
    return float(match.group(1)) if match else None


# Drawing
def palette():
    steps = np.linspace(0.0, 1.0, SCALE_STEPS)
    stops = [stop for stop, _ in SCALE_ANCHORS]
    colours = np.array([colour for _, colour in SCALE_ANCHORS], dtype=float)
    scale = np.stack([np.interp(steps, stops, colours[:, channel]) for channel in range(3)], axis=1)
    table = np.vstack([scale, np.array(FIXED_COLOURS, dtype=float)])
    return np.round(table).astype(np.uint8)


def draw_text(image, text, left, top, scale=2, colour=INK):
    for index, char in enumerate(text):
        glyph = bytes.fromhex(GLYPHS.get(char, GLYPHS[" "]))
        for column, bits in enumerate(glyph):
            for row in range(7):
                if bits >> row & 1:
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = colour


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def draw_ring(image, centre_x, centre_y, radius, colour, thickness=2):
    height, width = image.shape
    rows, columns = np.ogrid[:height, :width]
    distance = np.hypot(columns - centre_x, rows - centre_y)
    image[(distance >= radius - thickness / 2) & (distance <= radius + thickness / 2)] = colour


def write_png(path, image, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = image.shape
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), image.astype(np.uint8)]).tobytes()
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", colours.tobytes())
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    path.write_bytes(data)
    return len(data)


def heat_map(path, title, net, voltages, drop_mv, currents, worst, pads, args):
    die_width, die_height = args.die_um
    step = args.um_per_pixel
    map_width = int(np.ceil(die_width / step))
    map_height = int(np.ceil(die_height / step))
    left, top, right, bottom = 70, 62, 150, 44
    image = np.full((top + map_height + bottom, left + map_width + right), BACKGROUND, dtype=np.uint8)
    field = np.full((map_height, map_width), EMPTY, dtype=np.uint8)

    def pixel(x_um, y_um):
        column = np.clip((np.asarray(x_um) / step).astype(int), 0, map_width - 1)
        row = np.clip(((die_height - np.asarray(y_um)) / step).astype(int), 0, map_height - 1)
        return row, column

    # Draw the grid wires above the pin layer as an underlay
    pin_layers = set(voltages["layer"])
    wires = np.array([a == b and a not in pin_layers for a, b in zip(currents["layer0"], currents["layer1"])])
    x0, y0 = currents["x0"][wires], currents["y0"][wires]
    x1, y1 = currents["x1"][wires], currents["y1"][wires]
    samples = np.maximum(np.ceil(np.hypot(x1 - x0, y1 - y0) / step).astype(int), 1) + 1
    segment = np.repeat(np.arange(len(x0)), samples)
    offset = np.arange(samples.sum()) - np.repeat(np.cumsum(samples) - samples, samples)
    fraction = offset / (samples[segment] - 1)
    field[pixel(x0[segment] + fraction * (x1 - x0)[segment], y0[segment] + fraction * (y1 - y0)[segment])] = WIRE

    # Keep the worst drop of each pixel, then close single-pixel gaps between pins
    worst_grid = np.full((map_height, map_width), -np.inf)
    np.maximum.at(worst_grid, pixel(voltages["x"], voltages["y"]), drop_mv)
    padded = np.pad(worst_grid, 1, constant_values=-np.inf)
    around = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    gaps = np.isinf(worst_grid) & np.isfinite(around)
    worst_grid[gaps] = around[gaps]
    covered = np.isfinite(worst_grid)
    top_mv = args.max_mv or max(drop_mv.max(), 1e-9)
    steps = np.clip(worst_grid[covered] / top_mv * (SCALE_STEPS - 1), 0, SCALE_STEPS - 1)
    field[covered] = np.round(steps).astype(np.uint8)
    image[top:top + map_height, left:left + map_width] = field
    draw_box(image, left - 1, top - 1, left + map_width, top + map_height, INK)

    # Mark the pad feed points and the worst point
    for _, x, y, _ in pads:
        row, column = pixel(x, y)
        draw_box(image, left + column - 6, top + row - 6, left + column + 6, top + row + 6, INK, 2)
        draw_box(image, left + column - 4, top + row - 4, left + column + 4, top + row + 4, WHITE, 2)
    row, column = pixel(worst["x"], worst["y"])
    draw_ring(image, left + column, top + row, 12, INK, 3)
    draw_ring(image, left + column, top + row, 9, WHITE, 2)
    image[top + row - 1:top + row + 2, left + column - 20:left + column - 12] = INK
    image[top + row - 1:top + row + 2, left + column + 13:left + column + 21] = INK
    image[top + row - 20:top + row - 12, left + column - 1:left + column + 2] = INK
    image[top + row + 13:top + row + 21, left + column - 1:left + column + 2] = INK

    # Axes in um
    for position in range(0, int(die_width) + 1, 500):
        column = left + int(position / step)
        image[top + map_height + 1:top + map_height + 7, column] = INK
        label = str(position)
        draw_text(image, label, column - text_width(label) // 2, top + map_height + 10)
    for position in range(0, int(die_height) + 1, 500):
        row = top + map_height - int(position / step)
        image[row, left - 7:left - 1] = INK
        label = str(position)
        draw_text(image, label, left - 10 - text_width(label), row - 7)

    # Colour bar, largest drop at the top
    bar_left = left + map_width + 18
    bar = np.linspace(SCALE_STEPS - 1, 0, map_height).round().astype(np.uint8)
    image[top:top + map_height, bar_left:bar_left + 22] = bar[:, None]
    draw_box(image, bar_left - 1, top - 1, bar_left + 22, top + map_height, INK)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        row = top + int(round((1 - fraction) * (map_height - 1)))
        image[row, bar_left + 23:bar_left + 29] = INK
        draw_text(image, f"{fraction * top_mv:.2f}", bar_left + 32, min(max(row - 7, top - 7), top + map_height - 7))
    draw_text(image, "mV", bar_left + 32, top + map_height + 10)

    # Title
    draw_text(image, f"{title}: {net} static drop", left, 8)
    draw_text(image, f"worst {worst['drop_mv']:.2f} mV ({worst['drop_pct']:.3f} %) at "
                     f"{worst['x']:.0f}, {worst['y']:.0f} um", left, 32)
    size = write_png(path, image, palette())
    print(f"ir_map: wrote {path} ({image.shape[1]} x {image.shape[0]}, {size / 1000:.0f} kB)")
    if size > PNG_LIMIT_BYTES:
        fail(f"{path} is over {PNG_LIMIT_BYTES // 1000} kB; give a larger --um-per-pixel")


# Worst nodes
def write_worst(path, net, voltages, drop_mv, drop_pct, supply, ranked, count):
    order = ranked[np.argsort(-drop_mv[ranked], kind="stable")][:count]
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "rank", "instance", "terminal", "layer", "x_um", "y_um",
                         "voltage_v", "drop_mv", "drop_pct", "supply_v"])
        for rank, index in enumerate(order, 1):
            writer.writerow([net, rank, voltages["instance"][index], voltages["terminal"][index],
                             voltages["layer"][index], f"{voltages['x'][index]:.3f}", f"{voltages['y'][index]:.3f}",
                             f"{voltages['volts'][index]:.6f}", f"{drop_mv[index]:.3f}", f"{drop_pct[index]:.4f}",
                             f"{supply:g}"])
    print(f"ir_map: wrote {path} ({len(order)} nodes)")


def main():
    parser = argparse.ArgumentParser(description="Heat maps and worst nodes of a sign-off ir folder")
    parser.add_argument("folder", type=Path, help="the ir folder of a signoff run (NET.voltage.csv, NET.current.csv)")
    parser.add_argument("--out", type=Path, required=True, help="folder for the maps and excerpts")
    parser.add_argument("--name", required=True, help="file name prefix, such as next-1_power_virus")
    parser.add_argument("--title", help="label in the pictures; default: the name")
    parser.add_argument("--nets", nargs="+", help="supply nets; default: every NET.voltage.csv in the folder")
    parser.add_argument("--supply", type=float, help="supply voltage in V; default: from the power net's log")
    parser.add_argument("--die-um", type=float, nargs=2, default=(2750.0, 2650.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--um-per-pixel", type=float, default=4.0)
    parser.add_argument("--max-mv", type=float, help="top of the colour scale; default: each net's worst drop")
    parser.add_argument("--worst", type=int, default=20, help="nodes in each excerpt")
    args = parser.parse_args()

    if not args.folder.is_dir():
        fail(f"{args.folder} is not a folder")
    nets = args.nets or sorted(path.name[:-len(".voltage.csv")] for path in args.folder.glob("*.voltage.csv"))
    if not nets:
        fail(f"{args.folder} holds no NET.voltage.csv")
    title = args.title or args.name
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"ir_map: {args.folder}, nets {' '.join(nets)}")

    # Read every net before drawing, so that a bad file stops the run early
    data = {}
    for net in nets:
        data[net] = (read_voltages(args.folder / f"{net}.voltage.csv"), read_currents(args.folder / f"{net}.current.csv"))

    # Take the supply from the power net's solver log
    supply = args.supply
    if supply is None:
        logged = [value for value in (logged_supply(args.folder, net) for net in nets) if value]
        if not logged:
            fail("no supply voltage in the nets' logs; give --supply")
        supply = max(logged)
    print(f"ir_map: supply {supply:g} V")

    summary = []
    for net in nets:
        voltages, currents = data[net]

        # Tell a ground net by its level: its drop is its rise above 0 V
        ground = np.median(voltages["volts"]) < supply / 2
        drop_mv = 1000 * (voltages["volts"] if ground else supply - voltages["volts"])
        drop_pct = drop_mv / (10 * supply)

        # Rank loaded cells only: a filler repeats its row's voltage and would fill the excerpt
        ranked = np.array([i for i, name in enumerate(voltages["instance"]) if not name.startswith("FILLER_")])
        if len(ranked) == 0:
            fail(f"{net}: the voltage file holds fillers only")
        index = int(ranked[np.argmax(drop_mv[ranked])])
        worst = {"x": voltages["x"][index], "y": voltages["y"][index],
                 "drop_mv": drop_mv[index], "drop_pct": drop_pct[index]}
        # Find the feed points at the bond pads, which the voltage file lists with terminal pad
        pads = [(voltages["instance"][i], voltages["x"][i], voltages["y"][i], drop_mv[i])
                for i, terminal in enumerate(voltages["terminal"]) if terminal == "pad"]
        hottest = int(np.argmax(np.abs(currents["amps"])))
        print(f"ir_map: {net} worst {drop_mv[index]:.2f} mV at {voltages['instance'][index]}, {len(pads)} pads")

        heat_map(args.out / f"{args.name}_{net}.png", title, net, voltages, drop_mv, currents, worst, pads, args)
        write_worst(args.out / f"{args.name}_{net}_worst.csv", net, voltages, drop_mv, drop_pct, supply, ranked,
                    args.worst)

        level = 0.0 if ground else supply
        summary.append(f"{net} (ideal {level:g} V, drop in % of {supply:g} V)")
        summary.append(f"  worst drop {drop_mv[index]:.2f} mV ({drop_pct[index]:.3f} %) at "
                       f"{voltages['instance'][index]}/{voltages['terminal'][index]}, "
                       f"{voltages['layer'][index]} ({voltages['x'][index]:.2f}, {voltages['y'][index]:.2f}) um")
        if drop_mv.max() > drop_mv[index] + 0.0005:
            summary.append(f"  worst drop on any pin, fillers included, {drop_mv.max():.3f} mV")
        summary.append(f"  mean drop {drop_mv[ranked].mean():.2f} mV ({drop_pct[ranked].mean():.3f} %) "
                       f"over the {len(ranked)} pins of cells other than fillers")
        summary.append(f"  largest segment current {1000 * abs(currents['amps'][hottest]):.2f} mA, "
                       f"{currents['layer0'][hottest]} ({currents['x0'][hottest]:.1f}, {currents['y0'][hottest]:.1f}) "
                       f"to {currents['layer1'][hottest]} ({currents['x1'][hottest]:.1f}, {currents['y1'][hottest]:.1f}) um")
        if pads:
            summary.append(f"  fed at {len(pads)} pads:")
            for name, x, y, drop in pads:
                summary.append(f"    {name} ({x:.0f}, {y:.0f}) um, {drop:.3f} mV")
        else:
            summary.append("  no pad in the voltage file")

    summary_path = args.out / f"{args.name}_summary.txt"
    summary_path.write_text(f"{title}: static IR drop from {args.folder}\n" + "\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"ir_map: wrote {summary_path}")


if __name__ == "__main__":
    main()
