# IR hot spots before and after
import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import fail, logged_supply, read_voltages  # noqa: E402


def read_spots(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} lists no hot spot")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst drop near each listed hot spot, from a sign-off ir folder")
    parser.add_argument("spots", type=Path, help="CSV of hot spots: name, net, x_um, y_um and the earlier drops")
    parser.add_argument("--ir", type=Path, action="append", required=True, metavar="WORKLOAD=FOLDER",
                        help="an ir folder of a signoff run, with the workload it ran")
    parser.add_argument("--radius-um", type=float, default=60.0)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--out", type=Path, required=True, help="CSV of the figures before and after")
    args = parser.parse_args()

    spots = read_spots(args.spots)
    folders = {}
    for entry in args.ir:
        workload, _, folder = str(entry).partition("=")
        if not folder or workload not in ("power_virus", "workload"):
            fail(f"--ir takes power_virus=FOLDER or workload=FOLDER, not {entry}")
        folders[workload] = Path(folder)

    # Find the worst loaded pin within the radius of each spot
    rows = []
    for workload, folder in folders.items():
        supply = logged_supply(folder, "VDD") or args.supply
        cache = {}
        for spot in spots:
            net = spot["net"]
            if net not in cache:
                cache[net] = read_voltages(folder / f"{net}.voltage.csv")
            voltages = cache[net]
            drop_mv = 1000 * (voltages["volts"] if net == "VSS" else supply - voltages["volts"])
            near = (voltages["x"] - float(spot["x_um"])) ** 2 + (voltages["y"] - float(spot["y_um"])) ** 2
            loaded = np.array([not name.startswith("FILLER_") for name in voltages["instance"]])
            inside = np.flatnonzero((near <= args.radius_um ** 2) & loaded)
            if len(inside) == 0:
                fail(f"{spot['name']}: no loaded pin within {args.radius_um} um of ({spot['x_um']}, {spot['y_um']})")
            index = inside[np.argmax(drop_mv[inside])]
            before = spot[f"{workload}_mv"]
            after = drop_mv[index]
            rows.append([spot["name"], net, workload, spot["x_um"], spot["y_um"], before or "", f"{after:.3f}",
                         voltages["instance"][index], f"{voltages['x'][index]:.1f}", f"{voltages['y'][index]:.1f}",
                         f"{np.max(drop_mv[loaded]):.3f}"])
            change = f"{after - float(before):+.3f} mV" if before else "no earlier figure"
            print(f"hot_spots: {spot['name']} {net} {workload}: {before or '-'} -> {after:.3f} mV ({change}) "
                  f"at {voltages['instance'][index]}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "net", "workload", "x_um", "y_um", "before_mv", "after_mv", "after_instance",
                         "after_x_um", "after_y_um", "rail_worst_mv"])
        writer.writerows(rows)
    print(f"hot_spots: wrote {args.out} ({len(rows)} rows)")


if __name__ == "__main__":
    main()
