"""Hold the final GDS to the antenna rule with a diode counted only from the metal that joins it.

Sign-off's antenna check reads the routed database, where a memory is an abstract: it sees a memory input's gate
area and its partial metal on Metal2, but not the wire and gates inside the memory. The kit's antenna deck reads
the GDS, memories included, but takes a gate as protected on every layer once a diode joins its net on any
layer, so it passes a gate whose diode only a higher metal reaches. This check runs a copy of the kit's deck in
which a diode protects a gate only on the layers from the one where it joins the net up, made at run time in the
work folder with the three substitutions that the sign-off command's own guide gives for it:

- the diode flag of rules Ant.e and Ant.f is always 0, so every gate is held to Ant.b and Ant.d (ratio 200 for
  metal);
- each layer's evaluation also measures the diode on the net as joined up to that layer;
- a layer's area counts as 0 where a diode is joined up to it.

Every marker fails the check: the limit is the technology's, and no marker is let stand. Each is printed with
its rule, its place and the top-level instances that hold it.

With --synthetic, the deck runs instead on a small layout that the script draws in the work folder: the kit's
sg13g2_inv_1 with a 0.2 um Metal2 line of 1,000 um on its input and no diode, which must fail.

Usage: python3 scripts/strict_antenna.py --gds FINAL.gds --work DIR [--threads N]
       python3 scripts/strict_antenna.py --synthetic --work DIR
Exit 0 when the deck ran and found no marker, 1 on any marker or a run that cannot be read.
"""

import argparse
import collections
import json
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
DECKS = os.path.join(PDK, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
CELLS_GDS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"strict_antenna: FAIL {message}")
    sys.exit(1)


def write_deck(work):
    """Write the strict copy of the kit's antenna deck into the work folder."""
    with open(os.path.join(DECKS, "antenna.drc")) as source:
        text = source.read()
    for old, new in SUBSTITUTIONS:
        if old not in text:
            fail(f"the kit's antenna deck has no '{old}' to change, so the strict copy cannot be made")
        text = text.replace(old, new)
    lines = text.split("\n")
    changed = 0
    for number, line in enumerate(lines):
        if line.strip().startswith("script_dir ="):
            lines[number] = f"  script_dir = '{DECKS}'"
            changed += 1
    if changed != 1:
        fail(f"expected one script_dir line in the kit's antenna deck, found {changed}")
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as target:
        target.write("\n".join(lines))
    return deck


def draw_synthetic(work):
    """Draw an inverter whose input carries a long Metal2 line and no diode."""
    layout = db.Layout()
    layout.read(CELLS_GDS)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        fail("the kit's cell GDS has no sg13g2_inv_1")
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    # The input pin's Metal1 shape carries the text A on the pin's text layer (8/25)
    text_layer = layout.find_layer(8, 25)
    pin_point = None
    for shape in inverter.shapes(text_layer).each():
        if shape.is_text() and shape.text.string == "A":
            pin_point = shape.text.trans.disp
    if pin_point is None:
        fail("no pin text A on sg13g2_inv_1")
    top = layout.create_cell("antenna_fault")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    via1 = layout.layer(19, 0)
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    x, y = pin_point.x, pin_point.y
    top.shapes(via1).insert(db.Box(x - um(0.095), y - um(0.095), x + um(0.095), y + um(0.095)))
    top.shapes(metal1).insert(db.Box(x - um(0.15), y - um(0.15), x + um(0.15), y + um(0.15)))
    top.shapes(metal2).insert(db.Box(x - um(0.15), y - um(0.15), x + um(1000.0), y + um(0.1)))
    gds = os.path.join(work, "antenna_fault.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(gds, options)
    print(f"strict_antenna: drew sg13g2_inv_1 with a 1,000 um Metal2 line on input A at "
          f"({x * dbu:.3f}, {y * dbu:.3f}) um, in {gds}")
    return gds, "antenna_fault"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synthetic", action="store_true")
    parser.add_argument("--judge", action="store_true", help="judge the report already in the work folder")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    for name in () if args.judge else ("strict_antenna.lyrdb", "strict_antenna.log", "klayout.log", "antenna_fault.gds"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    deck = write_deck(args.work)
    if args.synthetic:
        gds, top_name = draw_synthetic(args.work)
    else:
        if not args.gds or not os.path.isfile(args.gds):
            fail(f"no GDS at {args.gds}")
        gds = os.path.abspath(args.gds)
        probe = db.Layout()
        probe.read(gds)
        top_name = probe.top_cell().name
        del probe

    report = os.path.join(args.work, "strict_antenna.lyrdb")
    log = os.path.join(args.work, "strict_antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_name}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    if not args.judge:
        print("strict_antenna: " + " ".join(command))
        start = time.time()
        with open(os.path.join(args.work, "klayout.log"), "w") as output:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
        print(f"strict_antenna: the deck exited {status} after {time.time() - start:.0f} s")
        if status != 0:
            fail(f"the deck exited {status}; see {args.work}/klayout.log")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report at {report}")

    database = rdb.ReportDatabase("strict_antenna")
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    needed = ["Ant.b_Metal2", "Ant.b_Metal4", "Ant.b_TopMetal2", "Ant.d_TopVia2"]
    missing = [name for name in needed if name not in categories.values()]
    if missing:
        fail(f"the report lacks the rules {missing}, so the deck did not run to its end")

    layout = None
    if not args.synthetic:
        layout = db.Layout()
        layout.read(gds)
    # Each marker carries the deck's ratios as tagged values; the rule's own is the sum up to its layer
    ratio_tags = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                  "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
                  "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
                  "TopVia2": "sum_v1_tv2"}
    markers = collections.defaultdict(list)
    for item in database.each_item():
        rule = categories.get(item.category_id(), "?")
        box = db.DBox()
        ratios = {}
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                ratios[database.tag_name(value.tag_id)] = value.float()
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
        if box.empty():
            fail(f"a {rule} marker without a shape that could be read")
        holders = []
        if layout is not None:
            top = layout.top_cell()
            search = box.to_itype(layout.dbu)
            holders = sorted({f"{inst.cell.name} placed at ({inst.dcplx_trans.disp.x:.2f}, {inst.dcplx_trans.disp.y:.2f})"
                              for inst in top.each_overlapping_inst(search)})
        ratio = ratios.get(ratio_tags.get(rule.split("_", 1)[-1], ""), None)
        markers[rule].append((box, holders, ratio))
    with open(os.path.join(DECKS, "sg13g2_tech_default.json")) as rules_file:
        rules = json.load(rules_file)
    limits = {name: rules.get("drc_rules", rules).get(name) for name in ("Ant_b", "Ant_d")}
    print(f"strict_antenna: {len(categories)} rules in the report; limits Ant.b {limits['Ant_b']} (metal), "
          f"Ant.d {limits['Ant_d']} (vias), as the kit's rules give them")
    if markers:
        for rule, found in sorted(markers.items()):
            for box, holders, ratio in found[:10]:
                print(f"strict_antenna: {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um"
                      + (f", ratio {ratio:.1f}" if ratio is not None else ", ratio not in the report")
                      + (f", inside {', '.join(holders[:3])}" if holders else ""))
            if len(found) > 10:
                print(f"strict_antenna: {rule}: {len(found) - 10} more markers")
        fail(f"{sum(len(found) for found in markers.values())} markers: " +
             ", ".join(f"{rule} {len(found)}" for rule, found in sorted(markers.items())))
    print("strict_antenna: PASS no marker")


if __name__ == "__main__":
    main()
