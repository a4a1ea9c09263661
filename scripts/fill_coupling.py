# Fill coupling bound

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb

FILL_DATATYPE = 22
MODES = ["func", "link", "bist", "scan"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": 0, "hold": 1}
VARIANTS = ["plain", "fill"]
WORST_ENDPOINTS = 100
TCL = Path(__file__).with_name("fill_coupling.tcl")

start = time.time()


class Failure(Exception):
    pass


def log(text):
    print(f"[fill-coupling {time.time() - start:7.1f} s] {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Bound the timing effect of the metal fill")
    parser.add_argument("--gds", required=True, help="final layout with fill")
    parser.add_argument("--odb", required=True, help="final database, without fill")
    parser.add_argument("--design", default="anafi_lar")
    parser.add_argument("--report", default="build/signoff/anafi_lar/report.json", help="sign-off report")
    parser.add_argument("--work", default="build/fill_coupling")
    parser.add_argument("--signoff-slack", type=float,
                        help="take this slack (ns) for every sign-off figure instead of the report's")
    parser.add_argument("--jobs", type=int, default=4, help="threads in all, at least 2")
    parser.add_argument("--fresh", action="store_true", help="redo every step even if its results are current")
    parser.add_argument("--summary", default="summary.txt", help="name of the summary file in the work folder")
    return parser.parse_args()


# Run a tool and measure its time and peak memory
def run(command, log_path, env=None):
    began = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   env={**os.environ, **(env or {})})
        _, status, usage = os.wait4(process.pid, 0)
    code = os.waitstatus_to_exitcode(status)
    seconds, megabytes = time.time() - began, usage.ru_maxrss / 1024
    if code != 0:
        raise Failure(f"{' '.join(map(str, command))} exited with {code}, see {log_path}")
    return seconds, megabytes


def peak_memory_mb():
    with open("/proc/self/status") as status:
        for line in status:
            if line.startswith("VmHWM:"):
                return int(line.split()[1]) / 1024
    return float("nan")


# Identify the inputs of a step, so that a rerun reuses results that are current
def fingerprint(*paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Failure(f"missing file {path}")
        if path.suffix in (".py", ".tcl", ".sdc"):
            digest.update(path.read_bytes())
        else:
            info = path.stat()
            digest.update(f"{path.resolve()} {info.st_size} {info.st_mtime_ns}".encode())
    return digest.hexdigest()


def current(stamp, key, *outputs):
    return stamp.exists() and stamp.read_text() == key and all(Path(output).is_file() for output in outputs)


# Read the fill purposes of the kit's layer map
def fill_layers():
    layer_map = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.map"
    found = {}
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and "FILL" in fields[1].split(","):
            found[fields[0]] = (int(fields[2]), int(fields[3]))
    if not found:
        raise Failure(f"no FILL purpose in {layer_map}")
    if any(datatype != FILL_DATATYPE for _, datatype in found.values()):
        raise Failure(f"{layer_map} gives fill a datatype other than {FILL_DATATYPE}, as flow/fill.py writes it")
    return found


# Collect the metal fill of the top cell as boxes in database units
def collect(gds, design, shapes_path):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(design)
    if top is None:
        raise Failure(f"{gds} has no cell {design}")
    units = round(1 / layout.dbu)
    routing = fill_layers()
    numbers = {number for number, _ in routing.values()}
    counts, areas, elsewhere = {}, {}, {}
    with open(shapes_path, "w") as shapes:
        shapes.write(f"units {units}\n")
        for name, (number, datatype) in routing.items():
            index = layout.find_layer(number, datatype)
            count = area = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    polygon = shape.polygon
                    if polygon is None:
                        continue
                    pieces = [polygon] if polygon.is_box() else \
                        polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids)
                    for piece in pieces:
                        box = piece.bbox()
                        if not piece.is_box() or piece.area() != box.area():
                            raise Failure(f"{name} fill at {box} is not Manhattan")
                        shapes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                        count += 1
                        area += box.area()
            counts[name], areas[name] = count, area * layout.dbu ** 2

    # Count fill that is not put into the database
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        in_top = top.shapes(index).size() if info.layer not in numbers else 0
        below = 0
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            below += found.cell_index() != top.cell_index()
            found.next()
        if in_top or below:
            elsewhere[f"{info.layer}/{info.datatype}"] = (in_top, below)
    die = top.bbox()
    return units, counts, areas, elsewhere, die.width() * layout.dbu * die.height() * layout.dbu


# Read the total capacitance of every net from a SPEF file
def net_caps(spef):
    names, caps, unit, section = {}, {}, None, None
    scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * scale[fields[2].upper()]
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = line.split()[0]
            if section == "*NAME_MAP" and line[1:2].isdigit():
                number, name = line.split(maxsplit=1)
                names[number] = name.strip()
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                caps[names.get(net, net)] = float(total) * unit
    if unit is None or not caps:
        raise Failure(f"{spef} has no unit or no nets")
    return caps


def compare_caps(plain_spef, fill_spef):
    plain, fill = net_caps(plain_spef), net_caps(fill_spef)
    if set(plain) != set(fill):
        raise Failure(f"the two extractions name different nets ({len(plain)} and {len(fill)})")
    longest = max(plain, key=plain.get)
    raised = max(plain, key=lambda net: fill[net] - plain[net])
    relative = max((net for net in plain if plain[net] > 10), key=lambda net: fill[net] / plain[net])
    dropped = min(plain, key=lambda net: fill[net] - plain[net])
    lowered = sum(1 for net in plain if fill[net] < plain[net] - 1e-6)
    summary = {
        "nets": len(plain), "plain_total_pf": sum(plain.values()) / 1e3, "fill_total_pf": sum(fill.values()) / 1e3,
        "raised_nets": sum(1 for net in plain if fill[net] > plain[net] + 1e-6), "lowered_nets": lowered,
        "largest": (longest, plain[longest], fill[longest]), "most_raised": (raised, plain[raised], fill[raised]),
        "most_raised_relative": (relative, plain[relative], fill[relative]),
        "most_lowered": (dropped, plain[dropped], fill[dropped]),
    }
    with open(fill_spef) as spef:
        summary["fill_net_in_spef"] = any("FILL_GROUND" in line for line in spef)
    return summary


# Read one timing session's table
def read_table(path):
    endpoints = {}
    with open(path) as table:
        first = table.readline().split()
        if len(first) != 3 or first[0] != "worst":
            raise Failure(f"{path}: unparsed first line {' '.join(first)}")
        worst = float(first[1]), float(first[2])
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()}")
            values = []
            for field in fields[1:]:
                try:
                    value = float(field)
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed slack {field}")
                if value <= -1e20:
                    raise Failure(f"{path}:{number}: slack {field}")
                values.append(value if value < 1e20 else math.inf)
            endpoints[fields[0]] = tuple(values)
    if not endpoints:
        raise Failure(f"{path} has no endpoints")

    # Check the worst slack against the endpoints
    for column in CHECKS.values():
        least = min(values[column] for values in endpoints.values())
        if abs(least - worst[column]) > 1e-3:
            raise Failure(f"{path}: worst slack {worst[column]} but least endpoint slack {least}")
    return worst, endpoints


# Compare the slack of one check with and without fill
def compare(plain, fill, check):
    column = CHECKS[check]
    plain_worst, plain_ends = plain
    fill_worst, fill_ends = fill

    # Match the constrained endpoints
    # The timer lists some unconstrained pins in one session only (dummy clock loads in scan mode), so only
    # endpoints with a finite slack must match.
    plain_constrained = {pin for pin, values in plain_ends.items() if math.isfinite(values[column])}
    fill_constrained = {pin for pin, values in fill_ends.items() if math.isfinite(values[column])}
    if plain_constrained != fill_constrained:
        odd = sorted(plain_constrained ^ fill_constrained)
        raise Failure(f"{check}: {len(odd)} endpoints are constrained in one session only, such as {odd[0]}")
    worst = set(sorted(plain_constrained, key=lambda pin: plain_ends[pin][column])[:WORST_ENDPOINTS])
    worst |= set(sorted(fill_constrained, key=lambda pin: fill_ends[pin][column])[:WORST_ENDPOINTS])
    changes = {pin: fill_ends[pin][column] - plain_ends[pin][column] for pin in worst}
    endpoint = min(changes, key=changes.get)
    change = fill_worst[column] - plain_worst[column]
    return {"plain": plain_worst[column], "fill": fill_worst[column], "change": change,
            "endpoint": endpoint, "endpoint_change": changes[endpoint],
            "endpoint_slack": (plain_ends[endpoint][column], fill_ends[endpoint][column]),
            "degradation": max(0.0, -change, -changes[endpoint])}


# Read sign-off's slack for one check, mode and corner
def signoff_slack(report, check, mode, corner):
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    if key not in report.get("figures", {}):
        raise Failure(f"the sign-off report has no figure {key}")
    return float(report["figures"][key])


def main():
    arguments = parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for needed in ("FLOW_HOME", "PDK_ROOT"):
        if needed not in os.environ:
            raise Failure(f"{needed} is not set")
    if arguments.jobs < 2:
        raise Failure("--jobs must be at least 2")
    for path in [arguments.gds, arguments.odb, TCL] + [f"constraints/anafi_lar_{mode}.sdc" for mode in MODES]:
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
    measured = {}

    # Collect the fill shapes
    shapes = work / "fill_shapes.txt"
    facts = work / "fill_shapes.json"
    stamp = work / "collect.stamp"
    key = fingerprint(arguments.gds, __file__, extra=arguments.design)
    if arguments.fresh or not current(stamp, key, shapes, facts):
        stamp.unlink(missing_ok=True)
        log(f"collecting fill from {arguments.gds}")
        began = time.time()
        units, counts, areas, elsewhere, die_area = collect(arguments.gds, arguments.design, shapes)
        facts.write_text(json.dumps({"units": units, "counts": counts, "areas": areas, "elsewhere": elsewhere,
                                     "die_area": die_area, "seconds": time.time() - began,
                                     "megabytes": peak_memory_mb()}, indent=1))
        stamp.write_text(key)
    else:
        log(f"reusing the fill shapes in {shapes}")
    found = json.loads(facts.read_text())
    measured["collect"] = found["seconds"], found["megabytes"]
    total = sum(found["counts"].values())
    for name, count in found["counts"].items():
        log(f"{name}: {count} fill boxes, {found['areas'][name] / found['die_area']:.1%} of the die")
    for layer, (in_top, below) in found["elsewhere"].items():
        log(f"not modelled: layer {layer}, {in_top} fill shapes in the top cell, {below} inside cells")
    if total == 0:
        raise Failure(f"{arguments.gds} has no metal fill")

    # Extract both databases, two sessions at a time
    spefs = {variant: work / f"{variant}.spef" for variant in VARIANTS}
    stamp = work / "extract.stamp"
    key = fingerprint(arguments.odb, shapes, TCL, extra=str(total))
    if arguments.fresh or not current(stamp, key, *spefs.values()):
        stamp.unlink(missing_ok=True)
        threads = str(arguments.jobs // 2)

        def extract(variant):
            env = {"FILL_STEP": "extract", "FILL_DB": arguments.odb, "FILL_SPEF": str(spefs[variant])}
            if variant == "fill":
                env.update(FILL_SHAPES=str(shapes), FILL_COUNT=str(total))
            return run(["openroad", "-exit", "-no_init", "-threads", threads, str(TCL)],
                       work / f"extract_{variant}.log", env)

        log(f"extracting with and without {total} fill boxes")
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            results = dict(zip(VARIANTS, pool.map(extract, VARIANTS)))
        (work / "extract.json").write_text(json.dumps(results))
        stamp.write_text(key)
    else:
        log("reusing both extractions")
    for variant, (seconds, megabytes) in json.loads((work / "extract.json").read_text()).items():
        measured[f"extract {variant}"] = seconds, megabytes
        found = re.search(r"Extract (\d+) nets, \d+ rsegs, (\d+) caps, (\d+) ccs",
                          (work / f"extract_{variant}.log").read_text())
        if not found:
            raise Failure(f"no extraction count in {work / f'extract_{variant}.log'}")
        log(f"OpenRCX {'with' if variant == 'fill' else 'without'} fill: {found.group(1)} nets, "
            f"{found.group(2)} ground and {found.group(3)} coupling capacitances")

    # Compare the net capacitances
    caps = compare_caps(spefs["plain"], spefs["fill"])
    log(f"{caps['nets']} nets: {caps['plain_total_pf']:.1f} pF without fill, {caps['fill_total_pf']:.1f} pF with, "
        f"{caps['raised_nets']} nets raised, {caps['lowered_nets']} lowered")
    for label, field in [("largest net", "largest"), ("most raised", "most_raised"),
                         ("most raised relative", "most_raised_relative"), ("most lowered", "most_lowered")]:
        net, before, after = caps[field]
        log(f"{label}: {net}, {before:.2f} fF without fill, {after:.2f} fF with ({after / before - 1:+.1%})")
    if caps["fill_total_pf"] <= caps["plain_total_pf"] or caps["raised_nets"] == 0:
        raise Failure("the fill raised no net's capacitance, so the extraction did not see it")
    if caps["fill_net_in_spef"]:
        raise Failure("the fill net is in the parasitics, where timing would read it as a signal")

    # Time every mode at both corners, one corner and mode a session
    tables = {(variant, corner, mode): work / f"{variant}_{corner}_{mode}.tsv"
              for variant in VARIANTS for corner in CORNERS for mode in MODES}
    stamp = work / "time.stamp"
    sdcs = [f"constraints/anafi_lar_{mode}.sdc" for mode in MODES] + ["constraints/anafi_lar.sdc"]
    key = fingerprint(arguments.odb, *spefs.values(), TCL, *sdcs)
    if arguments.fresh or not current(stamp, key, *tables.values()):
        stamp.unlink(missing_ok=True)

        def session(task):
            variant, corner, mode = task
            env = {"FILL_STEP": "time", "FILL_DB": arguments.odb, "FILL_SPEF": str(spefs[variant]),
                   "FILL_CORNER": corner, "FILL_MODE": mode, "FILL_TABLE": str(tables[task])}
            tables[task].unlink(missing_ok=True)
            log_path = work / f"time_{variant}_{corner}_{mode}.log"
            result = run(["openroad", "-exit", "-no_init", "-threads", "1", str(TCL)], log_path, env)
            found = re.search(r"Found (\d+) unannotated drivers", log_path.read_text())
            if not found:
                raise Failure(f"no annotation count in {log_path}")
            result += (int(found.group(1)),)
            log(f"timed {mode} at {corner} {'with' if variant == 'fill' else 'without'} fill "
                f"in {result[0]:.0f} s, {result[1]:.0f} MB")
            return task, result

        log(f"timing {len(tables)} sessions, {arguments.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            sessions = list(pool.map(session, tables))
        (work / "time.json").write_text(json.dumps([["_".join(task), result] for task, result in sessions]))
        stamp.write_text(key)
    else:
        log("reusing the timing sessions")
    sessions = json.loads((work / "time.json").read_text())

    # Check that fill changes no net's annotation
    unannotated = {task: result[2] for task, result in sessions}
    for corner in CORNERS:
        for mode in MODES:
            counts = [unannotated[f"{variant}_{corner}_{mode}"] for variant in VARIANTS]
            if counts[0] != counts[1]:
                raise Failure(f"{mode} at {corner}: {counts[0]} drivers without parasitics, {counts[1]} with fill")
    log(f"drivers without parasitics: {min(unannotated.values())} to {max(unannotated.values())}, "
        f"the same with and without fill")
    measured["timing, each session"] = (max(result[0] for _, result in sessions),
                                       max(result[1] for _, result in sessions))
    measured["timing, all sessions"] = (sum(result[0] for _, result in sessions), float("nan"))

    # Read sign-off's slack and its corner scaling
    # Sign-off scales one nominal extraction up for slow and down for fast. The fill's share scales with it,
    # so each degradation is raised by the corner's wire capacitance over the typical one, never lowered.
    report = None
    report_path = Path(arguments.report)
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        log(f"sign-off report {report_path}, verdict {report.get('verdict')}")
    else:
        log(f"sign-off slack not available: no {report_path}")
    if arguments.signoff_slack is not None:
        log(f"taking {arguments.signoff_slack:+.3f} ns for every sign-off slack")
    scales = {corner: 1.0 for corner in CORNERS}
    if report is not None:
        figures = report.get("figures", {})
        typical = figures.get("wire_capacitance_typ_1p20V_25C_pf")
        if typical is None:
            raise Failure("the sign-off report has no typical wire capacitance")
        if abs(typical / caps["plain_total_pf"] - 1) > 0.02:
            raise Failure(f"sign-off extracted {typical:.1f} pF and this extraction {caps['plain_total_pf']:.1f} pF, "
                          f"so the report is not of this layout")
        for corner, name in CORNERS.items():
            key = f"wire_capacitance_{name}_pf"
            if key not in figures:
                raise Failure(f"the sign-off report has no figure {key}")
            scales[corner] = max(1.0, figures[key] / typical)
        log(f"sign-off wire capacitance {typical:.1f} pF typical, this extraction {caps['plain_total_pf']:.1f} pF")
    log("degradations scaled by " + ", ".join(f"{scale:.3f} at {corner}" for corner, scale in scales.items()))

    # Compare and bound every mode and corner
    failures = []
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            plain = read_table(tables[("plain", corner, mode)])
            fill = read_table(tables[("fill", corner, mode)])
            for check in CHECKS:
                result = compare(plain, fill, check)
                result["degradation"] *= scales[corner]
                if arguments.signoff_slack is not None:
                    reference = arguments.signoff_slack
                elif report is not None:
                    reference = signoff_slack(report, check, mode, corner)
                else:
                    reference = None
                bound = None if reference is None else reference - result["degradation"]
                rows.append((mode, corner, check, result, reference, bound))
                if bound is not None and bound < 0:
                    failures.append(f"{check} {mode} {corner}: sign-off {reference:+.4f} ns less "
                                    f"{result['degradation']:.4f} ns leaves {bound:+.4f} ns")

    # Report the table
    lines = [f"{'mode':5} {'corner':6} {'check':5} {'no fill':>8} {'fill':>8} {'change':>8} {'endpoint':>9} "
             f"{'bound by':>9} {'sign-off':>9} {'bound':>8}"]
    for mode, corner, check, result, reference, bound in rows:
        lines.append(f"{mode:5} {corner:6} {check:5} {result['plain']:+8.4f} {result['fill']:+8.4f} "
                     f"{result['change']:+8.4f} {result['endpoint_change']:+9.4f} {result['degradation']:9.4f} "
                     + (f"{reference:+9.4f} {bound:+8.4f}" if bound is not None else f"{'n/a':>9} {'n/a':>8}"))
    lines.append("")
    for mode, corner, check, result, _, _ in rows:
        lines.append(f"{mode} {corner} {check}: worst endpoint change {result['endpoint_change']:+.4f} ns "
                     f"at {result['endpoint']} ({result['endpoint_slack'][0]:+.4f} to "
                     f"{result['endpoint_slack'][1]:+.4f} ns)")
    lines.append("")
    for step, (seconds, megabytes) in measured.items():
        memory = "" if math.isnan(megabytes) else f", peak {megabytes:.0f} MB"
        lines.append(f"{step}: {seconds:.0f} s{memory}")
    (work / arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if report is None and arguments.signoff_slack is None:
        raise Failure("no bound without sign-off's slack")
    for failure in failures:
        print(f"FAIL fill coupling: {failure}")
    if failures:
        return 1
    worst = min(row[5] for row in rows)
    print(f"PASS fill coupling: every bound is positive, the least {worst:+.4f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL fill coupling: {failure}")
        sys.exit(1)
