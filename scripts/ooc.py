#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_constraints import module_totals  # noqa: E402

# every unit clock is placed and routed a third faster than it runs
MARGIN = 4 / 3

NOMINAL_MHZ = {
    "clk_lane": 102.13,
    "clk_eth_tx": 125.0,
    "rgmii_rxc": 125.0,
    "clk_ctrl": 50.0,
    "clk_osc": 50.0,
    "clk_char": 40.34,
}

# unit, module of the top-level synthesis, clock nets
UNITS = [
    ("master_rx", "master_rx$concentrator_top.u_master_rx", ["clk_lane"]),
    ("master_tx", "master_tx$concentrator_top.u_master_tx", ["clk_lane"]),
    ("clock_core", "clock_core$concentrator_top.u_clock_core", ["clk_osc", "clk_lane", "clk_char", "clk_eth_tx"]),
    ("downstream_port_0", "downstream_port$concentrator_top.g_port[0].u_port", ["clk_lane"]),
    ("downstream_port_15", "downstream_port$concentrator_top.g_port[15].u_port", ["clk_lane"]),
    ("timeslot_builder_0", "timeslot_builder$concentrator_top.g_stream[0].u_builder", ["clk_lane"]),
    ("timeslot_builder_1", "timeslot_builder$concentrator_top.g_stream[1].u_builder", ["clk_lane"]),
    ("udp_framer_0", "udp_framer$concentrator_top.g_stream[0].u_framer", ["clk_lane", "clk_eth_tx"]),
    ("udp_framer_1", "udp_framer$concentrator_top.g_stream[1].u_framer", ["clk_lane", "clk_eth_tx"]),
    ("eth_mac_0", "eth_mac$concentrator_top.g_stream[0].u_mac", ["clk_eth_tx", "rgmii_rxc", "clk_ctrl"]),
    ("eth_mac_1", "eth_mac$concentrator_top.g_stream[1].u_mac", ["clk_eth_tx", "rgmii_rxc"]),
    ("sync_gen", "sync_gen$concentrator_top.u_sync_gen", ["clk_lane"]),
    ("control_unit", "control_unit$concentrator_top.u_control", ["clk_ctrl"]),
    ("relay_hub", "relay_hub$concentrator_top.u_relay_hub", ["clk_ctrl", "clk_lane"]),
]

COLUMNS = ["unit", "clock", "nominal_mhz", "target_mhz", "achieved_mhz", "result",
           "lut4", "ff", "ebr", "mult18", "path_from", "path_to", "path_ns", "logic_ns", "routing_ns", "cells"]


def target(clock):
    return round(NOMINAL_MHZ[clock] * MARGIN, 2)


def unit_entry(name):
    for entry in UNITS:
        if entry[0] == name:
            return entry
    sys.exit(f"FAIL: {name} is not an out-of-context unit")


def clock_of(edge):
    return re.sub(r"^(posedge|negedge) ", "", edge)


def limiting_path(report, clock):
    # the longest path that starts and ends on this clock
    worst = None
    for path in report.get("critical_paths", []):
        if clock_of(path["from"]) != clock or clock_of(path["to"]) != clock:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        if worst is None or total > worst[0]:
            worst = (total, steps)
    if worst is None:
        return None
    total, steps = worst
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    cells = sum(1 for step in steps if step["type"] == "logic")
    return {"path_from": f"{steps[0]['from']['cell']}.{steps[0]['from']['port']}",
            "path_to": f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}",
            "path_ns": f"{total:.2f}", "logic_ns": f"{logic:.2f}",
            "routing_ns": f"{total - logic:.2f}", "cells": str(cells)}


def read_waivers(path):
    waivers = {}
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not fields[2].strip():
                sys.exit(f"FAIL: {path}:{number}: expected unit, clock and reason, tab separated")
            waivers[(fields[0], fields[1])] = fields[2].strip()
    return waivers


def evaluate(synth, pnr, waivers, strict):
    rows, errors = [], []
    for name, module, clocks in UNITS:
        try:
            report = json.load(open(pnr / name / "report.json"))
            fmax = report["fmax"]
            netlist = json.load(open(synth / name / "unit.json"))["modules"]
            status = int((pnr / name / "nextpnr.status").read_text())
            log = (pnr / name / "nextpnr.log").read_text(errors="replace").splitlines()
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"{name}: no usable report ({error})")
            continue
        if module not in netlist:
            errors.append(f"{name}: {module} is not in the netlist")
            continue
        count = module_totals(netlist, module, {})
        extra = sorted(set(fmax) - set(clocks))
        if extra:
            errors.append(f"{name}: clocks without a target: {' '.join(extra)}")
        missed = False
        for clock in clocks:
            row = {"unit": name, "clock": clock, "nominal_mhz": f"{NOMINAL_MHZ[clock]:.2f}",
                   "target_mhz": f"{target(clock):.2f}", "lut4": count["luts"], "ff": count["ffs"],
                   "ebr": count["ebr"], "mult18": count["mult"]}
            if clock not in fmax:
                errors.append(f"{name}: no timing result for {clock}")
                continue
            achieved = fmax[clock]["achieved"]
            applied = fmax[clock]["constraint"]
            row["achieved_mhz"] = f"{achieved:.2f}"
            # nextpnr rounds the period to whole picoseconds
            if abs(applied - target(clock)) > 0.05:
                errors.append(f"{name}: {clock} was constrained to {applied:.2f} MHz, not {target(clock):.2f}")
                continue
            path = limiting_path(report, clock)
            if path is None:
                errors.append(f"{name}: no critical path for {clock} in the report")
                continue
            row.update(path)
            if achieved >= max(applied, target(clock)):
                row["result"] = "met"
            elif (name, clock) in waivers:
                row["result"] = "missed, listed"
                missed = True
            else:
                row["result"] = "missed"
                missed = True
                errors.append(f"{name}: {clock} reaches {achieved:.2f} of {target(clock):.2f} MHz "
                              "and is not in the waiver list")
            rows.append(row)
        # setup misses are judged above, any other error of nextpnr fails the unit
        other = [line for line in log if line.startswith("ERROR:") and "Max frequency" not in line]
        for line in other:
            errors.append(f"{name}: nextpnr {line}")
        if status != 0 and not missed and not other:
            errors.append(f"{name}: nextpnr stopped with status {status} although every clock met its target")
    # a waiver that is not needed fails on the committed seed only, because
    # a path near its target can meet it on another seed
    for (name, clock) in sorted(waivers):
        if not any(row["unit"] == name and row["clock"] == clock and row["result"] != "met" for row in rows):
            message = f"{name}: {clock} is in the waiver list but did not miss its target"
            if strict:
                errors.append(message)
            else:
                print(f"note: ooc: {message}")
    return rows, errors


def write_table(out, rows, waivers, commit, seed):
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)

    lines = [
        "# Out-of-context timing of the units",
        "",
        f"Generated by `make ooc` (scripts/ooc.py) from the RTL of commit {commit}, nextpnr seed {seed}.",
        "Do not edit by hand.",
        "Each unit is synthesized alone with the hierarchy of the top-level synthesis and placed and routed",
        "by nextpnr-ecp5 with `--out-of-context`, with every clock constrained to 4/3 of its frequency.",
        "",
        "| Unit | Clock | Nominal MHz | Target MHz | Achieved MHz | Result | LUT4 | FF | EBR |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    for row in rows:
        lines.append(f"| {row['unit']} | {row['clock']} | {row['nominal_mhz']} | {row['target_mhz']} | "
                     f"{row['achieved_mhz']} | {row['result']} | {row['lut4']} | {row['ff']} | {row['ebr']} |")
    lines += ["", "## Limiting paths", "",
              "| Unit | Clock | From | To | ns | Logic ns | Routing ns | Cells |",
              "|---|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append(f"| {row['unit']} | {row['clock']} | `{row['path_from']}` | `{row['path_to']}` | "
                     f"{row['path_ns']} | {row['logic_ns']} | {row['routing_ns']} | {row['cells']} |")
    missed = [row for row in rows if row["result"] != "met"]
    if missed:
        lines += ["", "## Targets not met", ""]
        for row in missed:
            reason = waivers.get((row["unit"], row["clock"]), "not listed in runs/ooc/waivers.tsv")
            lines.append(f"- {row['unit']}, {row['clock']}: {reason}")
    (out / "README.md").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("units")
    for command in ("module", "clocks"):
        sub.add_parser(command).add_argument("unit")
    table = sub.add_parser("table")
    table.add_argument("--synth", type=Path, required=True)
    table.add_argument("--pnr", type=Path, required=True)
    table.add_argument("--seed", required=True)
    table.add_argument("--committed-seed", required=True)
    table.add_argument("--waivers", type=Path, required=True)
    table.add_argument("--out", type=Path, required=True)
    table.add_argument("--commit", required=True)
    args = parser.parse_args()

    if args.command == "units":
        print(" ".join(entry[0] for entry in UNITS))
    elif args.command == "module":
        print(unit_entry(args.unit)[1])
    elif args.command == "clocks":
        for clock in unit_entry(args.unit)[2]:
            print(f'ctx.addClock("{clock}", {target(clock)})')
    else:
        waivers = read_waivers(args.waivers)
        rows, errors = evaluate(args.synth, args.pnr, waivers, args.seed == args.committed_seed)
        args.out.mkdir(parents=True, exist_ok=True)
        write_table(args.out, rows, waivers, args.commit, args.seed)
        for row in rows:
            print(f"{row['unit']:20s} {row['clock']:11s} {row['target_mhz']:>7s} "
                  f"{row.get('achieved_mhz', '-'):>7s}  {row['result']}")
        for error in errors:
            print(f"FAIL: ooc: {error}")
        if errors:
            sys.exit(1)


if __name__ == "__main__":
    main()
