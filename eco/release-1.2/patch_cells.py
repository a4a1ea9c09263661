#!/usr/bin/env python3
"""Count the cells of a functional patch in a resynthesized netlist."""

import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def say(message):
    print(f"patch_cells: {message}", flush=True)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = net.strip()
        cells[name] = (master, pins)
    return cells


def is_register(master):
    return re.match(r"sg13g2_s?dfrbp", master) is not None


def is_output(master, pin):
    return pin in OUTPUTS or pin.startswith("A_DOUT") or (master.startswith("sg13g2_IOPadOut") and pin == "pad")


def main():
    parser = argparse.ArgumentParser(description="Count the cells on paths into and out of the registers that a "
                                     "patched netlist adds to a release netlist.")
    parser.add_argument("release", help="the release's synthesized netlist")
    parser.add_argument("patched", help="the patched copy's synthesized netlist")
    args = parser.parse_args()

    # Read both netlists
    release = read_netlist(args.release)
    patched = read_netlist(args.patched)
    say(f"{len(release)} cells in the release, {len(patched)} in the patched netlist")
    if not release or not patched:
        sys.exit("patch_cells: a netlist holds no cells")

    # Find the new registers
    added = sorted(name for name, (master, _) in patched.items() if is_register(master) and name not in release)
    if not added:
        sys.exit("patch_cells: the patched netlist adds no register")
    for name in added:
        say(f"new register {name}")

    # Index drivers and loads
    drivers = {}
    loads = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def fan_in(nets):
        cells = set()
        stack = list(nets)
        while stack:
            cell = drivers.get(stack.pop())
            if cell is None or cell in cells or is_register(patched[cell][0]) or \
                    not patched[cell][0].startswith("sg13g2_"):
                continue
            cells.add(cell)
            stack.extend(net for pin, net in patched[cell][1].items() if not is_output(patched[cell][0], pin))
        return cells

    # Walk back from the new registers' inputs and forward from their outputs
    into_cells = fan_in(net for name in added for pin, net in patched[name][1].items() if pin == "D")
    cone = set(into_cells)
    stack = [net for name in added for pin, net in patched[name][1].items() if pin == "Q"]
    while stack:
        for cell in loads.get(stack.pop(), []):
            master, pins = patched[cell]
            if cell in cone or is_register(master) or not master.startswith("sg13g2_") or "IOPad" in master:
                continue
            cone.add(cell)
            stack.extend(net for pin, net in pins.items() if is_output(master, pin))
    say(f"{len(into_cells)} cells on paths into the new registers, {len(cone) - len(into_cells)} more on paths out "
        f"of them")

    # Keep the cells that feed nothing but the new registers
    # A cell on a path into a new register that also feeds a release register, a memory or a pad was there before
    # the patch, so only the rest is counted, with every cell on a path out of the new registers.
    shared = fan_in(net for name, (master, pins) in patched.items()
                    if name not in added and (is_register(master) or not master.startswith("sg13g2_") or
                                              "IOPad" in master)
                    for pin, net in pins.items() if not is_output(master, pin))
    own = (into_cells - shared) | (cone - into_cells)
    say(f"{len(into_cells & shared)} of the cells into the new registers also feed release logic")
    say(f"patch: {len(own) + len(added)} cells ({len(added)} registers), "
        f"{len(cone) + len(added)} with the shared cells")
    say(f"netlists differ by {len(patched) - len(release)} cells in all")


if __name__ == "__main__":
    main()
