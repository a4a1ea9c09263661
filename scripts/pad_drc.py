"""Run the kit's DRC decks on the pad ring, where sign-off reads no cut.

Sign-off's drc check treats the kit's I/O cells as black boxes and reads no cut inside them, so a via that the
flow puts over a pad (the supply stubs' TopVia2 cuts, a signal's via stack onto a pad pin) is checked by no
sign-off rule. This check cuts the I/O row out of the final GDS and runs the kit's own runner on it, with the
main rules and the extra rules (sg13g2_maximal) and without density, which means nothing on a clip.

The area judged is every I/O cell (pads, corners and I/O fillers) grown by 5 um, less the outer 15 um of the
row, where the kit's bond pad meets its I/O cell: sign-off notes those Pad.fR markers inside the kit's cells and
does not count them, and the flow draws nothing there. The clip reaches 10 um further on every side, so that
the clip's own cut edges, whose markers are not counted, stay clear of the area judged. Every marker inside the
area fails the check; markers outside it are counted apart and printed.

With --plant, a copy of one core supply pad's TopVia2 cut, moved by 0.45 um, is added over the pad's vdd rail
before the run, as the supply stubs' cuts did in release 2.2, and the check must then fail on TV2.a or TV2.b.

Usage: python3 scripts/pad_drc.py --gds FINAL.gds --work DIR [--mp N] [--plant]
Exit 0 when no marker lies inside the area, 1 on any marker there or any run that cannot be read.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

IO_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
ROI_GROW_UM = 5.0
OUTER_SKIP_UM = 15.0
CLIP_MARGIN_UM = 10.0
TOP_VIA_2 = (133, 0)


def fail(message):
    print(f"pad_drc: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mp", type=int, default=4)
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--judge", action="store_true", help="judge the report already in the work folder")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    for name in ([] if args.judge else os.listdir(args.work)):
        if name.endswith(".lyrdb") or name in ("pad_clip.gds", "run_drc.log") or name.startswith("pad_clip_"):
            os.remove(os.path.join(args.work, name))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    die = top.bbox()

    # The I/O row: every instance of the kit's I/O cells in the top cell
    io_boxes = []
    counts = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(IO_PREFIXES):
            io_boxes.append(inst.bbox())
            counts["pads" if name.startswith("sg13g2_IOPad") else "corners" if name.startswith("sg13g2_Corner")
                   else "I/O fillers"] += 1
    if len(io_boxes) < 90:
        fail(f"found {len(io_boxes)} I/O cells in {top.name}, expected the ring's 90 pads and more")

    inner_die = db.Region(die.enlarged(-um(140.0 + OUTER_SKIP_UM), -um(140.0 + OUTER_SKIP_UM)))
    area = db.Region()
    for box in io_boxes:
        area.insert(box.enlarged(um(ROI_GROW_UM), um(ROI_GROW_UM)))
    area.merge()
    area = area & inner_die
    clip_region = area.sized(um(CLIP_MARGIN_UM))
    clip_region.merge()
    clip_boxes = []
    for polygon in clip_region.each():
        for part in polygon.decompose_trapezoids():
            clip_boxes.append(part.bbox())

    if args.plant:
        pads = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_IOPadVdd"]
        if not pads:
            fail("no sg13g2_IOPadVdd to plant a cut on")
        pad = pads[0]
        layer = layout.find_layer(*TOP_VIA_2)
        cuts = db.Region(pad.cell.begin_shapes_rec(layer)).transformed(pad.cplx_trans)
        # The innermost of the pad's cuts, on its vdd rail at the row's core side
        depth = lambda box: min(box.left - die.left, die.right - box.right, box.bottom - die.bottom, die.top - box.top)
        cut = max((polygon.bbox() for polygon in cuts.each()), key=depth, default=None)
        if cut is None:
            fail(f"{pad.cell.name} has no TopVia2 cut")
        planted = cut.moved(um(0.45), 0)
        top.shapes(layer).insert(planted)
        print(f"pad_drc: planted a TopVia2 cut at ({planted.left * dbu:.3f}, {planted.bottom * dbu:.3f}) um "
              f"on {pad.cell.name}")

    print(f"pad_drc: {len(io_boxes)} I/O cells (" + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f"); area judged {area.area() * dbu * dbu / 1e6:.3f} mm2, clip {clip_region.area() * dbu * dbu / 1e6:.3f} mm2 "
          f"in {len(clip_boxes)} boxes")
    if not args.judge:
        # Cut the clip out of the final layout
        clip_name = "pad_clip"
        clipped = layout.multi_clip(top.cell_index(), clip_boxes)
        holder = layout.create_cell(clip_name)
        for index in clipped:
            holder.insert(db.CellInstArray(index, db.Trans()))
        clip_gds = os.path.join(args.work, "pad_clip.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(holder.cell_index())
        layout.write(clip_gds, options)

        # Run the kit's runner: main rules and the extra rules, no density
        runner = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
        command = [sys.executable, runner, f"--path={os.path.abspath(clip_gds)}", f"--topcell={clip_name}",
                   f"--run_dir={os.path.abspath(args.work)}", f"--mp={args.mp}", "--no_density"]
        print("pad_drc: " + " ".join(command))
        # The runner merges the reports of the decks that ended well and only logs a deck that crashed. KLayout
        # can crash as it frees a deep-mode deck at its end (exit 11), so the runner runs once more after a crash,
        # and a second crash fails the check.
        for attempt in (1, 2):
            for name in os.listdir(args.work):
                if name.endswith(".lyrdb"):
                    os.remove(os.path.join(args.work, name))
            with open(os.path.join(args.work, "run_drc.log"), "w") as log:
                status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
            with open(os.path.join(args.work, "run_drc.log"), errors="replace") as log:
                crashed = sorted(set(re.findall(r"ERROR\s*\|\s*(\S+) generated an exception", log.read())))
            print(f"pad_drc: the kit's runner exited {status}" +
                  (f"; decks that crashed: {', '.join(crashed)}" if crashed else ""))
            if not crashed:
                break
            if attempt == 2:
                fail(f"the decks {', '.join(crashed)} crashed in both runs; see {args.work}/run_drc.log")

    reports = [name for name in os.listdir(args.work) if name.endswith("_full.lyrdb")]
    if len(reports) != 1:
        fail(f"expected the runner's merged report in {args.work}, found {reports}")
    database = rdb.ReportDatabase("pad_drc")
    database.load(os.path.join(args.work, reports[0]))

    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    # TV2.a comes from the main rules and Cnt.b1 from the extra rules alone
    for rule, deck in (("TV2.a", "the main rules' back end"), ("Cnt.b1", "the extra rules")):
        if rule not in categories.values():
            fail(f"the report lists {len(categories)} rules and not {rule}, so {deck} did not run")

    # A marker found inside a cell of the clip is given in the cell's coordinates, with the cell's placements
    # in the clip as references
    def placements(cell_id, depth=0):
        cell = database.cell_by_id(cell_id)
        references = list(cell.each_reference())
        if not references:
            return [db.DCplxTrans()]
        if depth > 20:
            fail(f"the report's cell {cell.name()} is nested deeper than 20 levels")
        found = []
        for reference in references:
            for above in placements(reference.parent_cell_id, depth + 1):
                found.append(above * reference.trans)
        return found

    # A marker that the kit's own I/O cell gives alone stands in that cell's context; anything that the flow
    # drew over or beside a cell is judged in the clip's top. The kit's clamp cells carry Metal1 pin shapes off
    # the 5 nm grid in the kit's own GDS, for one.
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"))
    kit_cells = {cell.name for cell in kit.each_cell()}
    del kit

    clip_edges = clip_region.edges()
    inside = collections.defaultdict(list)
    margin = collections.defaultdict(list)
    at_edge = collections.Counter()
    in_kit = collections.Counter()
    for item in database.each_item():
        rule = categories.get(item.category_id(), "?")
        if database.cell_by_id(item.cell_id()).name().split("$")[0] in kit_cells:
            in_kit[rule] += 1
            continue
        local = db.DBox()
        for value in item.each_value():
            if value.is_box():
                local += value.box()
            elif value.is_polygon():
                local += value.polygon().bbox()
            elif value.is_edge_pair():
                local += value.edge_pair().bbox()
            elif value.is_edge():
                local += value.edge().bbox()
        if local.empty():
            fail(f"a {rule} marker without a shape that could be read")
        for trans in placements(item.cell_id()):
            box = (trans * local).to_itype(dbu)
            probe = db.Region(box.enlarged(1, 1))
            if not area.interacting(probe).is_empty():
                inside[rule].append(box)
            elif not clip_edges.interacting(db.Region(box.enlarged(um(0.5), um(0.5)))).is_empty():
                at_edge[rule] += 1
            else:
                margin[rule].append(box)
    print(f"pad_drc: {len(categories)} rules in the report")
    if in_kit:
        print("pad_drc: not counted, from the kit's own I/O cells alone: " +
              ", ".join(f"{rule} {count}" for rule, count in sorted(in_kit.items())))
    if at_edge:
        print("pad_drc: not counted, on the clip's own edges: " +
              ", ".join(f"{rule} {count}" for rule, count in sorted(at_edge.items())))
    failed = []
    for label, found in (("inside the pad ring", inside), ("between the pad ring and the clip's edges", margin)):
        for rule, boxes in sorted(found.items()):
            places = "; ".join(f"({b.center().x * dbu:.3f}, {b.center().y * dbu:.3f})" for b in boxes[:3])
            print(f"pad_drc: {rule}: {len(boxes)} markers {label} at {places} um" +
                  (", and more" if len(boxes) > 3 else ""))
            failed.append(rule)
    if failed:
        fail("markers: " + ", ".join(sorted(set(failed))))
    print("pad_drc: PASS no marker inside the pad ring")


if __name__ == "__main__":
    main()
