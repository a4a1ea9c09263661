# Pinout check

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPECIFICATION = ROOT / "doc" / "specification.rst"
INTERFACE = ROOT / "doc" / "interface.rst"
COUNTING = {"west": ("south", "north"), "east": ("south", "north"), "south": ("west", "east"),
            "north": ("west", "east")}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
COLUMNS = ["edge", "order", "signal", "pad_cell", "direction", "drive", "bond_x_um", "bond_y_um"]

# Exit codes
DIFFERS = 1
NOT_CHECKED = 2


def say(message):
    print(f"pinout_check: {message}", flush=True)


def stop(message):
    say(message)
    print("FAIL")
    sys.exit(NOT_CHECKED)


def section(path, document, title):
    lines = path.read_text().splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"([-=~^])\1+", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index])]
    for position, index in enumerate(headings):
        if lines[index] == title:
            end = headings[position + 1] if position + 1 < len(headings) else len(lines)
            return lines[index + 2:end]
    stop(f"{document} has no section {title}")


def list_table(lines, source):
    """Rows of the first list-table in the lines, without its header rows."""
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if not starts:
        stop(f"{source} holds no list-table")
    header_rows = 0
    rows = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if not text:
            continue
        if not line.startswith(" "):
            break
        if text.startswith(":header-rows:"):
            header_rows = int(text.split(":")[2])
        elif text.startswith(":"):
            continue
        elif text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            stop(f"cannot read '{text}' in {source}")
    return rows[header_rows:]


def expand(item, source):
    """Pad names of one table entry, bus ranges bit by bit from the left index to the right."""
    item = re.sub(r"\([^)]*\)", "", item).strip()
    if item in SUPPLIES:
        return [item]
    match = re.fullmatch(r"``(\w+)(?:\[(\d+)(?:\.\.|:)(\d+)\])?``", item)
    if not match:
        stop(f"cannot read pad '{item}' in {source}")
    name, first, last = match.groups()
    if first is None:
        return [name]
    first, last = int(first), int(last)
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_specification():
    lines = section(SPECIFICATION, "the specification", "Pinout")
    source = "the specification, section Pinout"
    edges = {}
    for cells in list_table(lines, source):
        match = re.fullmatch(r"(\w+), (\w+) to (\w+)", cells[0]) if len(cells) == 2 else None
        if not match or match.group(1) not in COUNTING:
            stop(f"cannot read table row {cells} in {source}")
        edge, start, end = match.groups()
        items = re.split(r",\s*(?![^()]*\))", cells[1])
        pads = [pad for item in items for pad in expand(item, source)]
        if (end, start) == COUNTING[edge]:
            pads.reverse()
        elif (start, end) != COUNTING[edge]:
            stop(f"cannot read the counting direction '{cells[0]}' in {source}")
        edges[edge] = pads
    text = " ".join(line.strip() for line in lines)
    cells = {}
    for direction, word in (("input", "Inputs"), ("output", "Outputs")):
        match = re.search(rf"{word} use (sg13g2_\w+)", text)
        if not match:
            stop(f"{source} names no pad cell for {direction}s")
        cells[direction] = match.group(1)
    overrides = dict(re.findall(r"``(\w+)`` uses (sg13g2_\w+)", text))
    return edges, cells, overrides


def read_directions():
    source = "the interface, section Pins"
    directions = {}
    for cells in list_table(section(INTERFACE, "the interface", "Pins"), source):
        words = {"in": "input", "out": "output"}
        if len(cells) < 2 or cells[1] not in words:
            stop(f"cannot read pin row {cells} in {source}")
        for pin in expand(cells[0], source):
            directions[pin] = words[cells[1]]
    return directions


def read_pinout(path):
    if not path.is_file():
        stop(f"no pinout at {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        stop(f"{path} has columns {reader.fieldnames}, expected {COLUMNS}")
    rows = list(reader)
    for row in rows:
        if row["edge"] not in COUNTING or not row["order"].isdigit():
            stop(f"cannot read pinout row {row}")
        row["order"] = int(row["order"])
    return rows


def swap(rows, first, second):
    """Exchange two pads' places, for the negative run."""
    found = [[row for row in rows if row["signal"] == name] for name in (first, second)]
    if any(len(matches) != 1 for matches in found):
        stop(f"cannot swap {first} and {second}: each must name exactly one pad")
    (one,), (other,) = found
    for key in ("edge", "order", "bond_x_um", "bond_y_um"):
        one[key], other[key] = other[key], one[key]
    say(f"negative run: {first} and {second} swapped in memory")


def main():
    parser = argparse.ArgumentParser(description="Compare the pinout with the specification")
    parser.add_argument("pinout", type=Path, help="pinout CSV written by scripts/pinout.tcl")
    parser.add_argument("--swap", nargs=2, metavar="SIGNAL", help="swap two pads before comparing")
    arguments = parser.parse_args()

    # Read the documents and the pinout
    edges, cells, overrides = read_specification()
    directions = read_directions()
    rows = read_pinout(arguments.pinout)
    say(f"specification lists {sum(map(len, edges.values()))} pads, {arguments.pinout} holds {len(rows)}")
    if arguments.swap:
        swap(rows, *arguments.swap)

    failures = []

    # Compare the order on each edge
    for edge in sorted(set(COUNTING) - set(edges)):
        failures.append(f"{edge} order: the specification lists no {edge} edge")
    for edge, expected in edges.items():
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in placed] != list(range(1, len(placed) + 1)):
            failures.append(f"{edge} order: positions are not numbered 1 to {len(placed)}")
        found = [row["signal"] for row in placed]
        mismatches = [f"position {index + 1} holds {have}, the specification has {want}"
                      for index, (have, want) in enumerate(zip(found, expected)) if have != want]
        if len(found) != len(expected):
            mismatches.append(f"{len(found)} pads, the specification has {len(expected)}")
        for mismatch in mismatches:
            failures.append(f"{edge} order: {mismatch}")
        if not mismatches:
            say(f"PASS {edge} order: {len(found)} pads as specified")

    # Compare direction and pad cell of every pad
    for row in rows:
        signal = row["signal"]
        place = f"{row['edge']} {row['order']} ({signal})"
        if signal in SUPPLIES:
            expected = "supply"
        elif signal in directions:
            expected = directions[signal]
        else:
            failures.append(f"{place}: not a pin of the interface")
            continue
        if row["direction"] != expected:
            failures.append(f"{place} direction: {row['direction']}, expected {expected}")
        if expected == "supply":
            continue
        cell = overrides.get(signal.split("[")[0], cells[expected])
        if row["pad_cell"] != cell:
            failures.append(f"{place} pad cell: {row['pad_cell']}, the specification has {cell}")

    # Report
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        plural = "s" if len(failures) > 1 else ""
        say(f"{arguments.pinout} differs from the specification in {len(failures)} place{plural}")
        print("FAIL")
        sys.exit(DIFFERS)
    say(f"PASS directions and pad cells of {len(rows)} pads")
    say(f"{arguments.pinout} matches the specification")
    print("PASS")


if __name__ == "__main__":
    main()
