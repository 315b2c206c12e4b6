#!/usr/bin/env python3
"""Floorplan check of a placed level."""

import argparse
import fnmatch
import pathlib
import re
import sys

# Floorplan targets of each level
# The tile is planned at 68% and placement repair adds a few points, so it
# may lie a little either side. The top's logic may pack no denser than that.
TARGETS = {
    "tile": {
        "design": "rse_tile",
        "max_layer": "M6",
        "utilization": (65.0, 72.0),
        "pins": [("*", "south")],
        "keep_out": 1.0,
    },
    "top": {
        "design": "rse_top",
        "max_layer": "M7",
        "utilization": (0.0, 68.0),
        "pins": [
            ("atom_in_*", "west"),
            ("force_out_*", "west"),
            ("s_axi_*", "south"),
            ("irq", "south"),
            ("clk", "south"),
            ("axi_clk", "south"),
            ("rst_n", "south"),
            ("axi_rst_n", "south"),
            ("scan_*", "north"),
        ],
        "keep_out": 1.0,
        "aspect": 1.5,
        # outline goal of release 1.3, the die of its taller tile
        "die_area_max": 303600.0,
        "tile_rows": 2,
        "channel_max": 10.0,
        "orientation": [
            (r"^g_tile\[\d+\][./]u_tile$", "rse_tile", "N"),
            (r"^g_bank\[\d+\][./]u_atom_sram[./]", "fakeram_256x128", "FN"),
            (r"^g_bank\[\d+\][./]u_force_bank[./]", "fakeram_256x128", "N"),
        ],
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.005


class CheckError(Exception):
    """An input that the check cannot read."""


def read_lef_sizes(paths):
    """Return the size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)), "SITE")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def section(text, name):
    """Return the lines of one DEF section."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Return the die, components, pins and placement blockages of a DEF."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise CheckError("DEF has no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    count, body = section(text, "COMPONENTS")
    components = []
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            raise CheckError(f"unplaced or unread component: {entry[:80]}")
        name, master, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if len(components) != count:
        raise CheckError(f"DEF declares {count} components and lists {len(components)}")

    count, body = section(text, "PINS")
    pins = []
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            raise CheckError(f"unread pin: {entry[:80]}")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            layers = re.findall(r"\+ LAYER (\w+)", entry)
            pins.append((name.group(1), "supply", layers, None, None))
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise CheckError(f"pin {name.group(1)} is not placed")
        x, y = (int(value) / scale for value in place.groups())
        pins.append((name.group(1).replace("\\", ""), "signal", [layer.group(1)], x, y))
    if len(pins) != count:
        raise CheckError(f"DEF declares {count} pins and lists {len(pins)}")

    blockages = []
    if re.search(r"^BLOCKAGES ", text, re.M):
        _, body = section(text, "BLOCKAGES")
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            blockages.append([int(value) / scale for value in match.groups()])

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across) * int(step_x) / scale))
    if not rows:
        raise CheckError("DEF has no rows")

    _, body = section(text, "NETS")
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) ", body))
    nets = {}
    for entry in body.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        head = entry.split(" + ", 1)[0]
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                                 for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return design.group(1), die, rows, components, pins, blockages, routed_layers, nets


# Settings given on the command line, which stand for variables that the
# flow's settings derive
OVERRIDES = {}


def read_words(config, name):
    """Return the words of a variable that the flow's settings export, or None."""
    if name in OVERRIDES:
        return OVERRIDES[name].split()
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(rf"\s*export\s+{name}\s*[:?]?=(.*)$", line)
        if match:
            if "$(" in match.group(1):
                raise CheckError(f"{config} derives {name}, give it with --setting")
            return match.group(1).split()
    return None


def read_setting(config, name):
    """Return a variable that the flow's settings export."""
    words = read_words(config, name)
    if not words:
        raise CheckError(f"{config} does not set {name}")
    return words[0]


class Report:
    """Counts and prints the result of each check."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(x, y, die):
    """Name the die edge that a pin lies on."""
    x0, y0, x1, y1 = die
    sides = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    side = min(sides, key=sides.get)
    return side if sides[side] < 1.0 else "inside"


def check_pins(report, target, pins, die, regions):
    """Hold every signal pin to its edge, and the top's to their spans."""
    misplaced = []
    for name, kind, layers, x, y in pins:
        if kind != "signal":
            continue
        wanted = next((side for pattern, side in target["pins"] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            misplaced.append(f"{name} has no side in the plan")
            continue
        side = edge_of(x, y, die)
        if side != wanted:
            misplaced.append(f"{name} on {side}, wants {wanted}")
            continue
        span = regions.get(wanted)
        position = y if wanted in ("west", "east") else x
        if span and not span[0] - TOLERANCE <= position <= span[1] + TOLERANCE:
            misplaced.append(f"{name} at {position:.2f} outside {span[0]:.2f}-{span[1]:.2f} on the {wanted} edge")
    signal = sum(1 for pin in pins if pin[1] == "signal")
    report.check("pin sides", not misplaced, f"{signal} signal pins" + (", " + "; ".join(misplaced[:8]) if misplaced else ""))


def check_layers(report, target, config, pins, routed_layers):
    """Hold the routing layer setting, the pins and any wires to the level's top layer."""
    limit = LAYERS.index(target["max_layer"])
    setting = read_setting(config, "MAX_ROUTING_LAYER")
    report.check("routing layers", setting == target["max_layer"],
                 f"MAX_ROUTING_LAYER {setting}, plan {target['max_layer']}")
    high = sorted({layer for _, kind, layers, _, _ in pins if kind == "signal" for layer in layers
                   if LAYERS.index(layer) > limit})
    report.check("pin layers", not high, "every signal pin at or below " + target["max_layer"] +
                 (f", found {' '.join(high)}" if high else ""))
    high = sorted(layer for layer in routed_layers if LAYERS.index(layer) > limit)
    report.check("wire layers", not high, f"signal wires on {' '.join(sorted(routed_layers)) or 'no layer yet'}" +
                 (f", above {target['max_layer']}: {' '.join(high)}" if high else ""))


# Cells that a scan path may pass through
PASS_CELLS = ("BUF", "INV", "HB", "CKINV", "CKBUF")


def net_map(nets):
    """Return the net on each instance pin."""
    pins = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            pins[(inst, pin)] = net
    return pins


def clock_root(flop, nets, pin_net, masters):
    """Follow a flop's clock back through gates and buffers to its port."""
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ends = nets[net]
        port = next((pin for inst, pin in ends if inst == "PIN"), None)
        if port is not None:
            return port
        driver = next(((inst, pin) for inst, pin in ends if pin in ("GCLK", "Y")), None)
        if driver is None:
            return None
        inst = driver[0]
        net = pin_net.get((inst, "CLK" if masters[inst].startswith("ICG") else "A"))
    return None


def next_links(net, nets, pin_net, masters, end_port):
    """Find the scan inputs and the end port that a net reaches through buffers."""
    found = []
    reached_end = False
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                reached_end = reached_end or pin == end_port
                continue
            master = masters[inst]
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, None))
            elif master == "rse_tile" and pin.startswith("scan_in["):
                found.append((inst, pin))
            elif master.startswith(PASS_CELLS) and pin == "A":
                output = pin_net.get((inst, "Y"))
                if output is not None:
                    queue.append(output)
    return found, reached_end


def trace_chain(port, nets, pin_net, masters):
    """Return the flops and tile segments of one chain, from scan_in to scan_out."""
    net = next((name for name, ends in nets.items() if ("PIN", f"scan_in[{port}]") in ends), None)
    if net is None:
        raise CheckError(f"scan_in[{port}] drives no net")
    links = []
    visited = set()
    while True:
        found, reached_end = next_links(net, nets, pin_net, masters, f"scan_out[{port}]")
        if reached_end and not found:
            return links, None
        if len(found) != 1:
            what = "forks to " + ", ".join(inst for inst, _ in found[:3]) if found else "stops"
            return links, f"chain {port} {what} after {len(links)} links"
        inst, tile_pin = found[0]
        if (inst, tile_pin) in visited:
            return links, f"chain {port} runs into itself at {inst}"
        visited.add((inst, tile_pin))
        links.append((inst, tile_pin))
        if tile_pin is None:
            net = pin_net.get((inst, "QN"))
        else:
            net = pin_net.get((inst, tile_pin.replace("scan_in", "scan_out")))
        if net is None:
            return links, f"chain {port} ends at {inst} with no output net"


def check_chains(report, target, config, components, nets):
    """Trace every scan chain and hold it to the plan."""
    masters = {name: master for name, master, _, _, _ in components}
    pin_net = net_map(nets)
    plan = read_words(config, "SCAN_CHAINS")
    if not plan or len(plan) % 3:
        raise CheckError(f"{config} sets no SCAN_CHAINS of clock, first chain and count")
    avoid_last = read_words(config, "SCAN_AVOID_LAST") or []
    excluded = read_words(config, "SCAN_EXCLUDE") or []
    max_length = int((read_words(config, "SCAN_MAX_LENGTH") or ["2000"])[0])
    clocks = {}
    for clock, first, count in zip(plan[0::3], plan[1::3], plan[2::3]):
        for port in range(int(first), int(first) + int(count)):
            clocks[port] = clock
    ports = sorted(int(match) for net in nets.values() for inst, pin in net if inst == "PIN"
                   for match in re.findall(r"^scan_in\[(\d+)\]$", pin))
    tiles_per_chain = target.get("tile_chains", 0)
    if tiles_per_chain == 0 and "tiles" in target:
        first = min((int(first) for clock, first, count in zip(plan[0::3], plan[1::3], plan[2::3])), default=0)
        tiles_per_chain = first // target["tiles"]

    faults = []
    stitched = set()
    lengths = []
    for port in ports:
        links, fault = trace_chain(port, nets, pin_net, masters)
        if fault:
            faults.append(fault)
            continue
        flops = [inst for inst, tile_pin in links if tile_pin is None]
        tiles = [(inst, tile_pin) for inst, tile_pin in links if tile_pin is not None]
        stitched.update(flops)
        own = [inst for inst in flops if not any(fnmatch.fnmatchcase(inst, pattern) for pattern in excluded)]
        if port in clocks:
            if tiles:
                faults.append(f"chain {port} passes through {tiles[0][0]}")
            roots = {clock_root(inst, nets, pin_net, masters) for inst in flops}
            if roots != {clocks[port]}:
                faults.append(f"chain {port} is clocked by {' '.join(sorted(map(str, roots)))}, plan {clocks[port]}")
            if len(own) > max_length:
                faults.append(f"chain {port} holds {len(own)} flops, over {max_length}")
            if own and any(fnmatch.fnmatchcase(own[-1], pattern) for pattern in avoid_last):
                faults.append(f"chain {port} ends on {own[-1]}")
            lengths.append(len(own))
        else:
            index, bit = divmod(port, tiles_per_chain) if tiles_per_chain else (None, None)
            wanted = f"g_tile[{index}].u_tile"
            if tiles != [(wanted, f"scan_in[{bit}]")] or own:
                faults.append(f"chain {port} should run through {wanted} scan_in[{bit}] alone, "
                              f"found {len(tiles)} tile links and {len(own)} top flops")
    report.check("scan chains", not faults and len(ports) > 0,
                 f"{len(ports)} chains, {len(lengths)} stitched from {min(lengths, default=0)} to "
                 f"{max(lengths, default=0)} flops, plan at most {max_length}" +
                 ("; " + "; ".join(faults[:6]) if faults else ""))

    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    loose = sorted(flops - stitched)
    report.check("scan coverage", not loose,
                 f"{len(stitched)} of {len(flops)} scan flops on a chain" +
                 (", off every chain: " + " ".join(loose[:6]) if loose else ""))


def overlaps(a, b):
    """Tell whether two rectangles share area."""
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--tiles", type=int, help="count of tiles that the RTL package gives")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="value of a variable that the flow's settings derive")
    args = parser.parse_args()
    target = dict(TARGETS[args.level])
    for setting in args.setting:
        name, _, value = setting.partition("=")
        OVERRIDES[name] = value
    if args.level == "top":
        if args.tiles is None or args.tiles < 1:
            raise CheckError("the top's check needs the count of tiles (--tiles)")
        target["tiles"] = args.tiles
        target["tile_columns"] = (args.tiles + 1) // 2
    report = Report()

    print(f"floorplan check: {args.level} from {args.def_file}", flush=True)
    sizes = read_lef_sizes(args.lef)
    design, die, rows, components, pins, blockages, routed_layers, nets = read_def(args.def_file)
    report.check("design", design == target["design"], f"{design}, plan {target['design']}")
    print(f"floorplan check: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(components)} components, {len(pins)} pins", flush=True)

    # Sort the components into macros and cells
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise CheckError(f"no LEF gives the size of {master}")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        (macros if kind == "BLOCK" else cells).append((name, master, box, orient))

    # Utilization of the core that macros and their keep-outs leave
    keep_out = target["keep_out"]
    if any(site not in sizes for site, _, _, _ in rows):
        raise CheckError("no LEF gives the row site")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] + sizes[row[0]][1] for row in rows))
    free = (core[2] - core[0]) * (core[3] - core[1])
    for _, _, box, _ in macros:
        left, bottom = max(box[0] - keep_out, core[0]), max(box[1] - keep_out, core[1])
        right, top = min(box[2] + keep_out, core[2]), min(box[3] + keep_out, core[3])
        free -= max(0.0, right - left) * max(0.0, top - bottom)
    # Fill and decap cells of a routed layout take no part
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, master, box, _ in cells
                    if not master.startswith(("FILLER", "DECAP")))
    utilization = 100.0 * cell_area / free
    low, high = target["utilization"]
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {free:.0f} um2 free core, plan {low:.0f} to {high:.0f}%")

    # Keep-outs around macros
    intruders = []
    for name, master, box, _ in macros:
        zone = (box[0] - keep_out, box[1] - keep_out, box[2] + keep_out, box[3] + keep_out)
        for cell, _, cell_box, _ in cells:
            if overlaps(zone, cell_box):
                intruders.append(f"{cell} within {keep_out} um of {name}")
    report.check("keep-outs", not intruders,
                 f"{len(macros)} macros clear by {keep_out} um" if not intruders else "; ".join(intruders[:8]))

    regions = {}
    if args.level == "top":
        if "rse_tile" not in sizes:
            raise CheckError("no LEF gives the size of rse_tile")
        regions = check_top(report, target, die, macros, blockages, sizes, args.config)
    elif macros:
        report.check("macros", False, f"the tile holds no macro, found {len(macros)}")

    check_pins(report, target, pins, die, regions)
    check_layers(report, target, args.config, pins, routed_layers)
    check_chains(report, target, args.config, components, nets)

    print(f"floorplan check: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


def check_top(report, target, die, macros, blockages, sizes, config):
    """Hold the top's outline, tile array, bank slices and channels to the plan."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check("outline", abs(width / height - target["aspect"]) < 0.005,
                 f"{width:.2f} x {height:.2f} um, ratio {width / height:.4f}, plan 3:2")
    report.check("die area", width * height <= target["die_area_max"] + TOLERANCE,
                 f"{width * height:,.0f} um2, goal at most {target['die_area_max']:,.0f}")

    # Orientation of every macro
    wrong = []
    for name, master, _, orient in macros:
        rule = next((rule for rule in target["orientation"] if re.search(rule[0], name)), None)
        if rule is None or rule[1] != master:
            wrong.append(f"{name} ({master}) has no place in the plan")
        elif orient != rule[2]:
            wrong.append(f"{name} is {orient}, wants {rule[2]}")
    report.check("macro orientation", not wrong, f"{len(macros)} macros" + ("; " + "; ".join(wrong[:8]) if wrong else ""))

    # Tile array of two rows, from the RTL's count and the tile's LEF
    tiles = sorted((box for _, master, box, _ in macros if master == "rse_tile"), key=lambda box: (box[1], box[0]))
    columns = sorted({round(box[0], 2) for box in tiles})
    rows = sorted({round(box[1], 2) for box in tiles})
    tile_width, tile_height, _ = sizes["rse_tile"]
    shape_ok = (len(tiles) == target["tiles"] and len(columns) == target["tile_columns"]
                and len(rows) == target["tile_rows"])
    report.check("tile array", shape_ok,
                 f"{len(tiles)} tiles of {tile_width:.3f} x {tile_height:.3f} um (LEF) in {len(columns)} columns "
                 f"and {len(rows)} rows, plan {target['tiles']} tiles (TILES) in {target['tile_columns']} columns "
                 f"and {target['tile_rows']} rows")
    if not shape_ok:
        return {}

    # Channels between neighbouring tiles
    gaps = []
    for row in range(target["tile_rows"]):
        line = tiles[row * target["tile_columns"]:(row + 1) * target["tile_columns"]]
        gaps += [right[0] - left[2] for left, right in zip(line, line[1:])]
    south = tiles[:target["tile_columns"]]
    north = tiles[target["tile_columns"]:]
    gaps += [upper[1] - lower[3] for lower, upper in zip(south, north)]
    worst = max(gaps)
    report.check("tile channels", 0 < min(gaps) and worst <= target["channel_max"] + TOLERANCE,
                 f"{len(gaps)} channels from {min(gaps):.3f} to {worst:.3f} um, plan at most {target['channel_max']:.0f}")

    # Array at the north and the logic band under it
    # The band is measured as the outline script measures it, from the SRAM
    # row's top and its halo to the array's bottom less its halo, and held
    # to the least height that the top's settings give.
    srams = [box for _, master, box, _ in macros if master == "fakeram_256x128"]
    sram_top = max(box[3] for box in srams)
    array_bottom = min(box[1] for box in tiles)
    halo = float(read_setting(config, "MACRO_ROWS_HALO_Y"))
    band_min = float(read_setting(config, "BAND_MIN"))
    band = array_bottom - halo - (sram_top + halo)
    report.check("logic band", band >= band_min - TOLERANCE and all(box[1] < die[1] + height / 2 for box in srams),
                 f"{band:.2f} um from the SRAM row's halo to the array's, plan at least {band_min:.2f}")

    # Soft blockages over the tile channels
    open_channels = 0
    for left, right in zip(south, south[1:]):
        channel = (left[2], south[0][1], right[0], north[0][3])
        if not any(channel[0] >= block[0] - TOLERANCE and channel[2] <= block[2] + TOLERANCE and overlaps(channel, block)
                   for block in blockages):
            open_channels += 1
    report.check("channel blockages", open_channels == 0,
                 f"{len(south) - 1 - open_channels} of {len(south) - 1} column channels under a placement blockage")

    # Central gap between the west and east bank slices
    middle = (die[0] + die[2]) / 2
    gap = (max(box[2] for box in srams if box[2] <= middle), min(box[0] for box in srams if box[0] >= middle))
    return {"west": (sram_top, array_bottom), "south": gap}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  floorplan check could not run: {error}", flush=True)
        print("floorplan check: 0 passed, 1 failed", flush=True)
        sys.exit(1)
