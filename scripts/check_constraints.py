#!/usr/bin/env python3
import argparse
import csv
import functools
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRELLIS = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F")
PACKAGE = "CABGA756"

LVDS_BANKS = {2, 3, 6, 7}
STANDARD_VOLTS = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}
ATTRIBUTES = {
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "OPENDRAIN": {"ON", "OFF"},
    "DIFFRESISTOR": {"100"},
}
SYSCONFIG_KEYS = {"MASTER_SPI_PORT", "SLAVE_SPI_PORT", "CONFIG_IOVOLTAGE"}

# special pin functions that a port may use, everything else stays free
ALLOWED_FUNCTIONS = {
    "clk_osc": "ULC_GPLL0T_IN",
    "eth0_rxc": "PCLKT0_0",
    "eth1_rxc": "PCLKT1_0",
    "flash_cs_n": "CSSPIN",
    "flash_dq[0]": "MOSI",
    "flash_dq[1]": "MISO",
    "flash_dq[2]": "D2",
    "flash_dq[3]": "D3",
}
MANAGEMENT = ("mdc", "mdio", "rst_n", "int_n")

# The phase loop steps by one eighth of the 600 MHz VCO period, and an
# advancing step shortens one cycle of every stepped clock by that much.
VCO_MHZ = 600.0
STEP_NS = 1000.0 / VCO_MHZ / 8
REQUIRED_MHZ = {
    "clk_osc": 50.0,
    "eth0_rxc": 125.0,
    "eth1_rxc": 125.0,
    "clk_eth_tx": 125.0,
    "eclk_left": 1000.0 / (5.0 - STEP_NS),
    "eclk_right": 1000.0 / (5.0 - STEP_NS),
    "clk_lane": 1000.0 / (10.0 - STEP_NS),
    "clk_char": 1000.0 / (25.0 - STEP_NS),
}

LINE_FORMS = [
    ("locate", re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";')),
    ("iobuf", re.compile(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+);')),
    ("frequency", re.compile(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9]+(?:\.[0-9]+)?) MHz;')),
    ("sysconfig", re.compile(r"SYSCONFIG((?: [A-Z_]+=[A-Z0-9_.]+)+);")),
]

REGION_LIMIT = 0.75

# The field upgrade grows every unit by a tenth at most and keeps the regions,
# so a region that meets REGION_LIMIT in release one stays within this.
UPGRADE_GROWTH = 1.1
GROWN_LIMIT = REGION_LIMIT * UPGRADE_GROWTH
EBR_TILES = {"MIB_EBR0", "MIB_EBR2", "MIB_EBR4", "MIB_EBR6", "EBR_CMUX_UR", "EBR_CMUX_LR"}
DSP_TILES = {"MIB_DSP0", "MIB_DSP1", "MIB_DSP4", "MIB_DSP5"}
DEVICE_TOTALS = {"luts": 83640, "ebr": 208, "mult": 156}

# nextpnr's annealing refinement, which follows the static placer, draws a new
# site for a cell of a region from a window of at least one tile each way
# around the cell's position clamped into the bounding box of its region, and
# draws again, without bound, until the site is in the region. A swap with an
# unconstrained cell can leave a constrained cell outside its region. Where
# that is a part of the bounding box with no logic site of the region within
# one tile, no draw succeeds and the placer never ends (floorplan chapter,
# region shapes).
REFINE_WINDOW = 1


class Report:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)


def read_table(directory, name):
    with open(Path(directory) / name, newline="") as handle:
        return list(csv.DictReader(handle))


def read_iodb():
    data = json.loads((TRELLIS / "iodb.json").read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, where in data["packages"][PACKAGE].items():
        key = (where["row"], where["col"], where["pio"])
        pins[pin] = dict(meta.get(key, {}), row=key[0], col=key[1], pio=key[2])
    return pins


@functools.lru_cache(maxsize=None)
def device_tiles():
    """Per-tile LUT, EBR and multiplier capacity from the Trellis tile grid."""
    grid = json.loads((TRELLIS / "tilegrid.json").read_text())
    tiles = []
    for name, tile in grid.items():
        match = re.match(r"(?:MIB_)?R(\d+)C(\d+):", name)
        if not match:
            continue
        y, x = int(match.group(1)), int(match.group(2))
        kind = tile["type"]
        if kind == "PLC2":
            tiles.append((x, y, "luts", 8))
        elif kind in EBR_TILES:
            tiles.append((x, y, "ebr", 1))
        elif kind in DSP_TILES:
            tiles.append((x, y, "mult", 1))
    totals = Counter()
    for _, _, kind, count in tiles:
        totals[kind] += count
    if dict(totals) != DEVICE_TOTALS:
        raise RuntimeError(f"tile grid totals {dict(totals)} differ from {DEVICE_TOTALS}")
    return tuple(tiles)


def region_capacity(regions):
    boxes = defaultdict(list)
    for row in regions:
        boxes[row["region"]].append(tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1")))
    capacity = {name: Counter() for name in boxes}
    for x, y, kind, count in device_tiles():
        for name, rects in boxes.items():
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects):
                capacity[name][kind] += count
    return capacity


def top_ports(path):
    """Port bits of the top module, from its ANSI header."""
    text = Path(path).read_text()
    header = re.search(r"\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError(f"no port list found in {path}")
    bits = {}
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(
            r"(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise RuntimeError(f"unparsed port declaration in {path}: {line}")
        direction, msb, lsb, name = match.groups()
        direction = {"input": "in", "output": "out", "inout": "inout"}[direction]
        if msb is None:
            bits[name] = direction
        else:
            for index in range(int(lsb), int(msb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def netlist_names(path, top):
    module = json.loads(Path(path).read_text())["modules"][top]
    ports = set()
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports.add(name)
        else:
            ports.update(f"{name}[{index}]" for index in range(width))
    return ports, set(module["netnames"])


def check_pins(pins, banks, ports, iodb, report):
    bank_volts = {int(b["bank"]): float(b["vccio"]) for b in banks}
    used = Counter()

    for name, count in Counter(p["port"] for p in pins).items():
        if count > 1:
            report.error(f"pins.csv: {name} has {count} rows")
    for name in ports:
        if name not in {p["port"] for p in pins}:
            report.error(f"pins.csv: port bit {name} has no pin")

    for row in pins:
        name = row["port"]
        if name not in ports:
            report.error(f"pins.csv: {name} is not a port bit of the top level")
            continue
        if row["direction"] != ports[name]:
            report.error(f"pins.csv: {name} direction {row['direction']}, top level says {ports[name]}")

        pin = iodb.get(row["pin"])
        if pin is None:
            report.error(f"pins.csv: {name} pin {row['pin']} is not a {PACKAGE} user pin")
            continue
        site = f"X{pin['col']}/Y{pin['row']}/PIO{pin['pio']}"
        if row["site"] != site:
            report.error(f"pins.csv: {name} site {row['site']}, database says {site}")
        if int(row["bank"]) != pin.get("bank"):
            report.error(f"pins.csv: {name} bank {row['bank']}, database says {pin.get('bank')}")
        used[row["pin"]] += 1

        function = pin.get("function", "")
        allowed = ALLOWED_FUNCTIONS.get(name)
        if allowed and allowed not in function.split("/") and allowed != function:
            report.error(f"pins.csv: {name} must use the {allowed} pin, {row['pin']} is '{function}'")
        if function and not allowed:
            report.error(f"pins.csv: {name} takes special pin {row['pin']} ({function})")

        standard = row["io_type"]
        if standard not in STANDARD_VOLTS:
            report.error(f"pins.csv: {name} has unknown I/O standard {standard}")
        elif int(row["bank"]) in bank_volts and bank_volts[int(row["bank"])] != STANDARD_VOLTS[standard]:
            if not (standard == "LVDS" and row["direction"] == "in"):
                report.error(f"pins.csv: {name} {standard} in bank {row['bank']} at "
                             f"{bank_volts[int(row['bank'])]} V")

        for attribute in row["attributes"].split():
            key, _, value = attribute.partition("=")
            if value not in ATTRIBUTES.get(key, ()):
                report.error(f"pins.csv: {name} attribute {attribute} is not allowed")
            if key == "DRIVE" and standard != "LVCMOS33":
                report.error(f"pins.csv: {name} sets DRIVE, which the flow applies to 3.3 V pins only")

        if standard == "LVDS":
            partner = {"A": "B", "C": "D"}.get(pin["pio"])
            if partner is None:
                report.error(f"pins.csv: {name} LVDS on PIO {pin['pio']}, which is not a true pin")
                continue
            complement = [p for p, where in iodb.items()
                          if (where["row"], where["col"], where["pio"]) == (pin["row"], pin["col"], partner)]
            if row["complement"] not in complement:
                report.error(f"pins.csv: {name} complement {row['complement']}, database says {complement}")
            else:
                used[row["complement"]] += 1
                if iodb[row["complement"]].get("function"):
                    report.error(f"pins.csv: {name} complement {row['complement']} is a special pin")
            if row["pair"] != f"{pin['pio']}/{partner}":
                report.error(f"pins.csv: {name} pair {row['pair']}, site says {pin['pio']}/{partner}")
            if pin.get("bank") not in LVDS_BANKS:
                report.error(f"pins.csv: {name} LVDS in bank {pin.get('bank')}, not a side bank")
            if row["direction"] == "out" and pin["pio"] != "A":
                report.error(f"pins.csv: LVDS output {name} on PIO {pin['pio']}, outputs need an A pin")
            if row["direction"] == "in" and pin["pio"] != "C":
                report.error(f"pins.csv: LVDS input {name} on PIO {pin['pio']}, inputs belong on C/D pairs")
            if row["direction"] == "in" and "DIFFRESISTOR=100" not in row["attributes"].split():
                report.error(f"pins.csv: LVDS input {name} has no 100 ohm termination")
        elif row["complement"] or row["pair"] != "single":
            report.error(f"pins.csv: single-ended {name} lists a pair")

    for pin, count in used.items():
        if count > 1:
            report.error(f"pins.csv: pin {pin} is used {count} times")

    by_port = {p["port"]: p for p in pins}
    for phy in ("eth0", "eth1"):
        members = [p for p in pins if p["port"].startswith(phy + "_")]
        clock = by_port.get(f"{phy}_rxc")
        if clock is None:
            continue
        for member in members:
            if member["bank"] != clock["bank"]:
                report.error(f"pins.csv: {member['port']} in bank {member['bank']}, "
                             f"its RGMII clock is in bank {clock['bank']}")
        for suffix in MANAGEMENT:
            if f"{phy}_{suffix}" not in by_port:
                report.error(f"pins.csv: {phy}_{suffix} has no pin")


def check_clocks(clocks, report):
    seen = Counter(c["clock"] for c in clocks)
    for name, count in seen.items():
        if count > 1:
            report.error(f"clocks.csv: {name} has {count} rows")
    for name, required in REQUIRED_MHZ.items():
        if name not in seen:
            report.error(f"clocks.csv: {name} is missing")
    for clock in clocks:
        name = clock["clock"]
        if clock["kind"] not in ("port", "net"):
            report.error(f"clocks.csv: {name} kind {clock['kind']}")
        if name not in REQUIRED_MHZ:
            report.error(f"clocks.csv: {name} has no required frequency")
            continue
        if float(clock["mhz"]) < REQUIRED_MHZ[name] - 1e-9:
            report.error(f"clocks.csv: {name} at {clock['mhz']} MHz, needs at least "
                         f"{REQUIRED_MHZ[name]:.3f} MHz")


def check_regions(regions, report):
    names = []
    owners = {}
    boxes = []
    for row in regions:
        box = tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1"))
        x0, y0, x1, y1 = box
        if not (1 <= x0 <= x1 <= 125 and 1 <= y0 <= y1 <= 94):
            report.error(f"regions.csv: {row['region']} rectangle {box} leaves the fabric")
        for other_name, other in boxes:
            if other_name != row["region"] and not (
                    x1 < other[0] or other[2] < x0 or y1 < other[1] or other[3] < y0):
                report.error(f"regions.csv: {row['region']} {box} overlaps {other_name} {other}")
        boxes.append((row["region"], box))
        if row["region"] not in names:
            names.append(row["region"])
            if not row["cells"].split():
                report.error(f"regions.csv: {row['region']} lists no cells")
        for prefix in row["cells"].split():
            if prefix in owners:
                report.error(f"regions.csv: {prefix} is in {owners[prefix]} and {row['region']}")
            owners[prefix] = row["region"]

    check_region_windows(regions, report)
    capacity = region_capacity(regions)
    estimates = {row["region"]: row for row in regions if row["luts"]}
    for name in names:
        if name not in estimates:
            report.error(f"regions.csv: {name} has no estimate")
            continue
        for kind in ("luts", "ebr", "mult"):
            need = int(estimates[name][kind])
            have = capacity[name][kind]
            if need and need > REGION_LIMIT * have:
                report.error(f"regions.csv: {name} needs {need} {kind} of {have}, "
                             f"above {REGION_LIMIT:.0%}")
    return capacity


def logic_rectangles(rects, logic):
    """The rectangles that hold a logic site, which the pre-place script gives nextpnr."""
    return [r for r in rects if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for x, y in logic)]


def check_region_windows(regions, report):
    logic = {(x, y) for x, y, kind, _ in device_tiles() if kind == "luts"}
    blocks = {(x, y) for x, y, kind, _ in device_tiles() if kind in ("ebr", "mult")}
    boxes = defaultdict(list)
    for row in regions:
        boxes[row["region"]].append(tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1")))
    for name, rects in boxes.items():
        for r in rects:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for x, y in logic | blocks):
                report.error(f"regions.csv: {name} rectangle {r} holds no logic, EBR or multiplier site")
        placed = logic_rectangles(rects, logic)
        if not placed:
            report.error(f"regions.csv: {name} has no rectangle with logic sites")
            continue
        own = {(x, y) for x, y in logic if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in placed)}
        x0, y0 = min(r[0] for r in placed), min(r[1] for r in placed)
        x1, y1 = max(r[2] for r in placed), max(r[3] for r in placed)
        reach = range(-REFINE_WINDOW, REFINE_WINDOW + 1)
        far = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)
               if not any((x + dx, y + dy) in own for dx in reach for dy in reach)]
        if far:
            report.error(f"regions.csv: {name} leaves {len(far)} tiles of its bounding box "
                         f"{(x0, y0, x1, y1)} more than {REFINE_WINDOW} tile from a logic site of its own, "
                         f"first at {far[0]}, where nextpnr's annealing refinement never ends")


# LUT4 positions as nextpnr counts them
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def primitive_count(kind):
    return Counter(luts=LUT_WEIGHT.get(kind, 0), ffs=int(kind == "TRELLIS_FF"),
                   ebr=int(kind == "DP16KD"), mult=int(kind == "MULT18X18D"))


def module_totals(modules, name, cache):
    """LUT4, FF, EBR and MULT18 of one module of a yosys JSON, submodules included."""
    if name not in cache:
        count = Counter()
        for cell in modules[name]["cells"].values():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                count.update(module_totals(modules, kind, cache))
            else:
                count.update(primitive_count(kind))
        cache[name] = count
    return cache[name]


def instance_totals(path, top):
    """Figures of every instance of the top module, and of the glue."""
    modules = json.loads(Path(path).read_text())["modules"]
    if top not in modules:
        raise RuntimeError(f"{top} is not in {path}")
    cache = {}
    instances = {}
    glue = Counter()
    for name, cell in modules[top]["cells"].items():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            instances[name] = module_totals(modules, kind, cache)
        else:
            glue.update(primitive_count(kind))
    return instances, glue


def region_fill(regions, instances):
    """Synthesized LUT4 and EBR of each region, with its capacity."""
    capacity = region_capacity(regions)
    heads_of = {}
    for row in regions:
        heads_of.setdefault(row["region"], []).extend(row["cells"].split())
    fill = {}
    for region, heads in heads_of.items():
        figure = Counter()
        for name, count in instances.items():
            if any(name == head or name.startswith(head + ".") for head in heads):
                figure.update(count)
        fill[region] = (figure, capacity[region])
    return fill


def check_region_fill(path, top, regions, report):
    instances, _ = instance_totals(path, top)
    for region, (figure, have) in region_fill(regions, instances).items():
        if not figure["luts"]:
            report.error(f"netlist: region {region} holds no synthesized logic")
        for kind in ("luts", "ebr"):
            if not have[kind]:
                if figure[kind]:
                    report.error(f"netlist: region {region} holds {figure[kind]} {kind} and has none")
                continue
            # whole numbers, so that a region at exactly the limit passes
            if figure[kind] * 100 > round(REGION_LIMIT * 100) * have[kind]:
                report.error(f"netlist: region {region} holds {figure[kind]} {kind} of {have[kind]} "
                             f"({figure[kind] / have[kind]:.1%}), above {REGION_LIMIT:.0%}")
            grown = figure[kind] + figure[kind] * round((UPGRADE_GROWTH - 1) * 10) // 10
            if grown * 1000 > round(GROWN_LIMIT * 1000) * have[kind]:
                report.error(f"netlist: region {region} would hold {grown} {kind} of {have[kind]} "
                             f"after the upgrade's tenth ({grown / have[kind]:.1%}), above {GROWN_LIMIT:.1%}")


def parse_lpf(path, report):
    entries = defaultdict(list)
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        for kind, form in LINE_FORMS:
            match = form.fullmatch(line)
            if match:
                entries[kind].append((number, match.groups()))
                break
        else:
            report.error(f"lpf line {number}: unparsed: {line}")
    return entries


def check_lpf(entries, pins, clocks, report):
    by_port = {p["port"]: p for p in pins}

    locates = defaultdict(list)
    for number, (port, site) in entries["locate"]:
        locates[port].append((number, site))
    iobufs = defaultdict(list)
    for number, (port, fields) in entries["iobuf"]:
        iobufs[port].append((number, fields.split()))

    for port in sorted(set(locates) | set(iobufs) | set(by_port)):
        row = by_port.get(port)
        if row is None:
            report.error(f"lpf: {port} is constrained but has no row in pins.csv")
            continue
        if len(locates[port]) != 1:
            report.error(f"lpf: {port} has {len(locates[port])} LOCATE lines")
        for number, site in locates[port]:
            if site != row["pin"]:
                report.error(f"lpf line {number}: {port} LOCATE {site}, table says {row['pin']}")
        if len(iobufs[port]) != 1:
            report.error(f"lpf: {port} has {len(iobufs[port])} IOBUF lines")
        for number, fields in iobufs[port]:
            expected = sorted([f"IO_TYPE={row['io_type']}"] + row["attributes"].split())
            if sorted(fields) != expected:
                report.error(f"lpf line {number}: {port} IOBUF {' '.join(fields)}, "
                             f"table says {' '.join(expected)}")

    frequencies = defaultdict(list)
    for number, (kind, name, mhz) in entries["frequency"]:
        frequencies[name].append((number, kind, mhz))
    by_clock = {c["clock"]: c for c in clocks}
    for name in sorted(set(frequencies) | set(by_clock)):
        clock = by_clock.get(name)
        if clock is None:
            report.error(f"lpf: FREQUENCY on {name}, which clocks.csv does not list")
            continue
        if len(frequencies[name]) != 1:
            report.error(f"lpf: {name} has {len(frequencies[name])} FREQUENCY lines")
        for number, kind, mhz in frequencies[name]:
            if kind != clock["kind"].upper() or float(mhz) != float(clock["mhz"]):
                report.error(f"lpf line {number}: FREQUENCY {kind} {name} {mhz} MHz, "
                             f"table says {clock['kind'].upper()} {clock['mhz']} MHz")
        if clock["kind"] == "port" and name not in by_port:
            report.error(f"clocks.csv: port clock {name} has no pin")

    if len(entries["sysconfig"]) > 1:
        report.error("lpf: more than one SYSCONFIG line")
    for number, (fields,) in entries["sysconfig"]:
        for field in fields.split():
            key, _, value = field.partition("=")
            if key not in SYSCONFIG_KEYS:
                report.error(f"lpf line {number}: SYSCONFIG {key} is not expected")
            if key == "MASTER_SPI_PORT" and value == "ENABLE":
                report.error(f"lpf line {number}: MASTER_SPI_PORT=ENABLE stops USRMCLK driving the flash clock")


def check_netlist(path, top, pins, clocks, report):
    ports, nets = netlist_names(path, top)
    for row in pins:
        if row["port"] not in ports:
            report.error(f"netlist: {row['port']} is not a port of {top}")
    for port in sorted(ports - {p["port"] for p in pins}):
        report.error(f"netlist: port bit {port} has no pin")
    for clock in clocks:
        if clock["kind"] == "net" and clock["clock"] not in nets:
            report.error(f"netlist: clock net {clock['clock']} does not exist, "
                         f"nextpnr would ignore its FREQUENCY")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=str(ROOT / "constraints/concentrator.lpf"))
    parser.add_argument("--tables", default=str(ROOT / "constraints"))
    parser.add_argument("--top-rtl", default=str(ROOT / "rtl/top/concentrator_top.sv"))
    parser.add_argument("--netlist", help="yosys JSON of the synthesized top level")
    parser.add_argument("--region-fill", metavar="NETLIST",
                        help="yosys JSON whose units must fit their regions as synthesized")
    parser.add_argument("--top", default="concentrator_top")
    args = parser.parse_args()

    report = Report()
    pins = read_table(args.tables, "pins.csv")
    banks = read_table(args.tables, "banks.csv")
    clocks = read_table(args.tables, "clocks.csv")
    regions = read_table(args.tables, "regions.csv")

    check_pins(pins, banks, top_ports(args.top_rtl), read_iodb(), report)
    check_clocks(clocks, report)
    check_regions(regions, report)
    entries = parse_lpf(args.lpf, report)
    check_lpf(entries, pins, clocks, report)
    if args.netlist:
        check_netlist(args.netlist, args.top, pins, clocks, report)
    if args.region_fill:
        check_region_fill(args.region_fill, args.top, regions, report)

    counts = {kind: len(entries[kind]) for kind in ("locate", "iobuf", "frequency")}
    for error in report.errors:
        print(f"FAIL: {error}")
    print(f"check_constraints: {counts['locate']} LOCATE, {counts['iobuf']} IOBUF, "
          f"{counts['frequency']} FREQUENCY lines, {len(pins)} pins, {len(clocks)} clocks, "
          f"{len(report.errors)} errors")
    if report.errors:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
