#!/usr/bin/env python3
"""Count the constrained cells that a routed netlist places outside their region.

Reads a netlist written by nextpnr --write and the generated pre-place script,
applies the script's rule of which fabric cells are constrained (hierarchy
prefix, clusters kept whole, boundary clusters left free), and lists per
region the constrained cells outside the region's rectangles with their
distance in tiles from the nearest rectangle. It is a report for the run
records (floorplan chapter, region shapes), not a pass or fail check.
"""
import argparse
import json
import re
import sys

TIES = {("F", "DI"), ("FCO", "FCI"), ("WADO0", "WAD0"), ("WADO1", "WAD1"), ("WADO2", "WAD2"),
        ("WADO3", "WAD3"), ("WDO0", "WD"), ("WDO1", "WD"), ("WDO2", "WD"), ("WDO3", "WD")}
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


def load_tables(path):
    text = open(path).read()
    head = text.split("\nFABRIC =")[0]
    tables = {}
    exec(compile(head, path, "exec"), tables)
    for name in ("rectangles", "prefixes"):
        if name not in tables:
            sys.exit(f"region_escapes: {path} defines no {name}")
    return tables["rectangles"], tables["prefixes"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed netlist written by nextpnr --write")
    parser.add_argument("--preplace", default="constraints/preplace.py")
    parser.add_argument("--list", type=int, default=5, help="cells listed per region, farthest first")
    args = parser.parse_args()

    rectangles, prefixes = load_tables(args.preplace)
    design = json.load(open(args.netlist))
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit(f"region_escapes: no top module in {args.netlist}")
    cells = top["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)
    fabric = [name for name, cell in cells.items() if cell["type"] in FABRIC]
    if not fabric:
        sys.exit(f"region_escapes: no fabric cells in {args.netlist}")
    region_of = {}
    for name in fabric:
        for region, heads in prefixes.items():
            if any(name.startswith(head + ".") for head in heads):
                region_of[name] = region
                break

    parent = {name: name for name in fabric}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    tied_inputs = {user for _, user in TIES}
    for name in fabric:
        for port, bits in cells[name]["connections"].items():
            if port not in tied_inputs or not bits:
                continue
            source = driver.get(bits[0])
            if source and source[0] in parent and (source[1], port) in TIES:
                parent[find(name)] = find(source[0])
    members = {}
    for name in fabric:
        members.setdefault(find(name), []).append(name)
    chosen = {}
    for group in members.values():
        owners = {region_of.get(name) for name in group if not name.startswith("$")}
        if len(owners) == 1 and None not in owners:
            owner = owners.pop()
            for name in group:
                chosen[name] = owner

    outside = {region: [] for region in rectangles}
    unplaced = 0
    for name, region in chosen.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        boxes = rectangles[region]
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            continue
        distance = min(max(x0 - x, 0, x - x1, y0 - y, 0, y - y1) for x0, y0, x1, y1 in boxes)
        outside[region].append((distance, name, x, y))
    if unplaced:
        sys.exit(f"region_escapes: {unplaced} constrained cells have no bel in {args.netlist}")

    total = sum(len(found) for found in outside.values())
    print(f"region_escapes: {len(chosen)} constrained fabric cells, {total} outside their region")
    for region, found in outside.items():
        if not found:
            continue
        found.sort(key=lambda item: (-item[0], item[1]))
        print(f"  {region}: {len(found)} outside, farthest {found[0][0]} tiles")
        for distance, name, x, y in found[:args.list]:
            print(f"    {distance} tiles at X{x}/Y{y}: {name}")


if __name__ == "__main__":
    main()
