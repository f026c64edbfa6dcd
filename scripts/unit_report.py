#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_constraints import GROWN_LIMIT, REGION_LIMIT, UPGRADE_GROWTH, instance_totals, region_fill  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# unit estimates per instance: LUT4, EBR, MULT18
ESTIMATES = {
    "master receiver and phase loop": (2500, 2, 4),
    "downstream port": (1800, 4, 0),
    "timeslot builder": (1500, 8, 0),
    "UDP framer": (1500, 8, 0),
    "gigabit MAC": (2000, 4, 0),
    "SYNC and fast-control generator": (1500, 2, 0),
    "control and flash updater": (2500, 4, 0),
}

UNITS = [
    ("master receiver and phase loop", r"u_master_rx|u_master_tx|u_clock_core", 1),
    ("downstream port", r"g_port\[(\d+)\]\.u_(?:port|reset)", 16),
    ("timeslot builder", r"g_stream\[(\d+)\]\.u_builder", 2),
    ("UDP framer", r"g_stream\[(\d+)\]\.u_framer", 2),
    ("gigabit MAC", r"g_stream\[(\d+)\]\.u_mac", 2),
    ("SYNC and fast-control generator", r"u_sync_gen", 1),
    ("control and flash updater", r"u_control|u_relay_hub", 1),
]

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="concentrator_top")
    args = parser.parse_args()

    try:
        instances, glue = instance_totals(args.netlist, args.top)
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")

    errors = []
    rows = []
    claimed = set()
    for unit, pattern, count in UNITS:
        members = sorted((name for name in instances if re.fullmatch(pattern, name)),
                         key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
        claimed.update(members)
        groups = {}
        for name in members:
            match = re.fullmatch(pattern, name)
            index = match.group(1) if match.groups() else "0"
            groups.setdefault(index, []).append(name)
        if len(groups) != count:
            errors.append(f"{unit}: found {len(groups)} instances, expected {count}")
        for index, names in groups.items():
            figure = Counter()
            for name in names:
                figure.update(instances[name])
            label = unit if count == 1 else f"{unit} {index}"
            rows.append((label, " ".join(names), figure, ESTIMATES[unit]))

    # reset copies and side stages are plain registers and count as glue
    for name in sorted(set(instances) - claimed):
        if re.search(r"\.u_reset|\.u_stage$", name):
            glue.update(instances[name])
        elif any(instances[name].values()):
            rows.append((name, name, instances[name], None))
    rows.append(("top-level glue", "", glue, None))

    total = Counter()
    print(f"{'unit':38s} {'LUT4':>7s} {'est':>6s} {'FF':>7s} {'EBR':>4s} {'est':>4s} {'MULT':>4s} {'est':>4s}")
    for label, _, figure, estimate in rows:
        total.update(figure)
        lut_est, ebr_est, mult_est = estimate if estimate else ("", "", "")
        print(f"{label:38s} {figure['luts']:7d} {lut_est!s:>6s} {figure['ffs']:7d} "
              f"{figure['ebr']:4d} {ebr_est!s:>4s} {figure['mult']:4d} {mult_est!s:>4s}")
    print(f"{'total':38s} {total['luts']:7d} {45300:6d} {total['ffs']:7d} "
          f"{total['ebr']:4d} {112:4d} {total['mult']:4d} {'':>4s}")

    # region fill from the synthesized figures, checked by check_constraints.py --region-fill
    with open(ROOT / "constraints/regions.csv", newline="") as handle:
        regions = list(csv.DictReader(handle))
    print()
    print(f"{'region':14s} {'LUT4':>7s} {'of':>7s} {'fill':>6s} {'+10%':>6s} {'EBR':>4s} {'of':>4s} "
          f"{'fill':>6s} {'+10%':>6s}")
    for region, (figure, have) in region_fill(regions, instances).items():
        lut_fill = figure["luts"] / have["luts"]
        ebr_fill = figure["ebr"] / have["ebr"] if have["ebr"] else 0.0
        flags = []
        if max(lut_fill, ebr_fill) > REGION_LIMIT:
            flags.append(f"above {REGION_LIMIT:.0%}")
        if max(lut_fill, ebr_fill) * UPGRADE_GROWTH > GROWN_LIMIT:
            flags.append(f"above {GROWN_LIMIT:.1%} after the upgrade")
        print(f"{region:14s} {figure['luts']:7d} {have['luts']:7d} {lut_fill:6.1%} "
              f"{lut_fill * UPGRADE_GROWTH:6.1%} {figure['ebr']:4d} {have['ebr']:4d} {ebr_fill:6.1%} "
              f"{ebr_fill * UPGRADE_GROWTH:6.1%}{'  ' + ', '.join(flags) if flags else ''}")

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
