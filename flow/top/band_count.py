#!/usr/bin/env python3
"""Logic band count of a routed top."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")


def fail(message):
    sys.exit(f"band count: {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    if not sizes:
        fail("no cell sizes in the LEF views")
    return sizes


def unit_of(name):
    """The floorplan unit a cell belongs to, by its instance name."""
    name = name.replace("\\", "")
    match = re.match(r"u_interconnect\.u_atom_network\.g_tile\[(\d+)\]\.|g_tile\[(\d+)\]\.", name)
    if match:
        return "column %d" % (int(match.group(1) or match.group(2)) // 2)
    match = re.match(r"g_column\[(\d+)\]\.", name)
    if match:
        return "column %d" % int(match.group(1))
    if re.match(r"u_unload[./]", name):
        return "unload"
    if (re.match(r"u_interconnect\.u_atom_network\.g_bus\[\d+\]\.u_bus[./]", name)
            or re.match(r"u_interconnect\.u_return_network\.g_bus\[\d+\]\.u_bus\."
                        r"(bus_|full_seen|sent_before|u_arbiter)", name)):
        return "buses"
    if re.match(r"u_axi_regs[./]|u_axi_reset_sync[./]", name):
        return "registers"
    match = re.match(r"g_bank\[(\d+)\]\.u_force_bank\.|u_interconnect\.u_return_network\.g_bank\[(\d+)\]\.",
                     name)
    if match:
        return "bank %d" % int(match.group(1) or match.group(2))
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"clkbuf_|clkload|clock_repeater|port_clock|sram_clock|tile_clock|axi_clk_delay", name):
        return "clock tree"
    if re.match(r"(rebuffer|load_slew|max_length|split|wire|input|output|remap)\d+$", name):
        return "repair buffers"
    return "other logic"


def parse_def(path):
    design = {"components": [], "pins": [], "tracks": defaultdict(list), "straps": defaultdict(list),
              "wires": defaultdict(list)}
    section = None
    net = None
    layer = None
    point = None
    with open_text(path) as handle:
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
                continue
            if words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"-?\d+$", w)]
                design["die"] = numbers
                continue
            if words[0] == "TRACKS" and words[1] == "Y":
                design["tracks"][words[-2]].append((int(words[2]), int(words[4]), int(words[6])))
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        parse_component(design, statement)
                    else:
                        parse_pin(design, statement)
                    statement = []
                continue
            if section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                    layer = None
                    point = None
                tokens = iter(words)
                for word in tokens:
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = next(tokens, None)
                        point = None
                        width = None
                        if section == "SPECIALNETS":
                            width = next(tokens, None)
                    elif word == "(" and layer:
                        x = next(tokens)
                        y = next(tokens)
                        extra = next(tokens)
                        if extra != ")":
                            next(tokens, None)
                        if point is None:
                            point = (int(x), int(y))
                        else:
                            new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                            if new[1] == point[1] and new[0] != point[0] and layer in HORIZONTAL:
                                low, high = sorted((point[0], new[0]))
                                if section == "NETS":
                                    design["wires"][layer].append((net, low, high, new[1]))
                                else:
                                    design["straps"][layer].append((low, high, new[1], int(width)))
                            point = new
                    elif word in ("RECT", "VIRTUAL", "MASK", "SHAPE"):
                        if word == "RECT":
                            for _ in range(6):
                                next(tokens, None)
                        else:
                            next(tokens, None)
    for key in ("dbu", "die"):
        if key not in design:
            fail(f"the DEF has no {key}")
    return design


def parse_component(design, words):
    name, master = words[1], words[2]
    if "PLACED" in words or "FIXED" in words:
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        design["components"].append((name, master, x, y, orient))


def parse_pin(design, words):
    name = words[1]
    if "PLACED" in words or "FIXED" in words:
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        design["pins"].append((name, int(words[at + 2]), int(words[at + 3]), layer))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--density", type=float, required=True, help="placement density")
    parser.add_argument("--capacity", type=float, required=True,
                        help="share of each layer's tracks that the router plans with")
    parser.add_argument("--use", type=float, required=True,
                        help="share of the planned tracks that the busiest cut may use")
    parser.add_argument("--cut-step", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = parse_def(args.def_file)
    dbu = design["dbu"]
    halo = args.halo * dbu
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Macros and the band as the outline script defines it
    srams = []
    tiles = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"no size for {master} ({name})")
        width, height = (v * dbu for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("fakeram"):
            srams.append((name, box))
        elif master == "rse_tile":
            tiles.append((name, box))
        else:
            cells.append((name, master, box))
    if len(srams) != 16 or not tiles:
        fail(f"found {len(srams)} SRAMs and {len(tiles)} tiles")
    sram_bottom = min(box[1] for _, box in srams)
    sram_top = max(box[3] for _, box in srams)
    array_bottom = min(box[1] for _, box in tiles)
    band_bottom = sram_top + halo
    band_top = array_bottom - halo
    middle = (die_x0 + die_x1) / 2
    gap_west = max(box[2] for _, box in srams if box[2] <= middle)
    gap_east = min(box[0] for _, box in srams if box[0] >= middle)
    core_x0 = min(box[0] for _, _, box in cells)
    core_x1 = max(box[2] for _, _, box in cells)

    # Bank channels: between the two SRAMs of each slice
    ordered = sorted(box for _, box in srams)
    channels = []
    for west, east in zip(ordered[0::2], ordered[1::2]):
        channels.append((west[2] + halo, sram_bottom, east[0] - halo, sram_top))
    gap = (gap_west + halo, sram_bottom, gap_east - halo, sram_top)

    def um(value):
        return value / dbu

    def area(box):
        return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1]) / dbu / dbu

    def overlap(a, b):
        return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))

    band = (core_x0, band_bottom, core_x1, band_top)
    places = [("band", [band]), ("bank channels", channels), ("central gap", [gap])]

    def place_of(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for label, boxes in places:
            for room in boxes:
                if room[0] <= cx <= room[2] and room[1] <= cy <= room[3]:
                    return label
        if cy < band_bottom:
            return "SRAM row, blocked"
        if cy > band_top:
            return "tile array"
        return "band halo"

    out = []
    out.append(f"band count of {args.def_file}")
    out.append("band as the outline script defines it: SRAM top + halo to array bottom - halo")
    out.append(f"die {um(die_x1 - die_x0):.2f} x {um(die_y1 - die_y0):.2f} um, core x {um(core_x0):.2f} to {um(core_x1):.2f} um")
    out.append(f"SRAM row y {um(sram_bottom):.2f} to {um(sram_top):.2f} um, array from y {um(array_bottom):.2f} um")
    out.append(f"band y {um(band_bottom):.2f} to {um(band_top):.2f} um: {um(band_top - band_bottom):.2f} um high")
    out.append(f"central gap x {um(gap[0]):.2f} to {um(gap[2]):.2f} um")
    out.append("")

    # Room and cells
    room = {"band": area(band), "bank channels": sum(area(b) for b in channels), "central gap": area(gap)}
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    taps = defaultdict(float)
    for name, master, box in cells:
        if master.startswith(("FILLER", "DECAP")):
            continue
        label = place_of(box)
        size = area(box)
        if master.startswith("TAPCELL"):
            taps[label] += size
            continue
        unit = unit_of(name)
        table[unit][label] += size
        counts[unit] += 1
    labels = ["band", "bank channels", "central gap", "SRAM row, blocked", "band halo", "tile array"]
    out.append("cell area by unit and where it stands (um2; taps, fill and decap left out)")
    out.append("%-16s %7s %9s" % ("unit", "cells", "total") + "".join(" %13s" % l[:13] for l in labels))
    totals = defaultdict(float)
    for unit in sorted(table, key=lambda u: (u.split()[0], int(u.split()[1]) if u.split()[-1].isdigit() else 0)):
        row = table[unit]
        out.append("%-16s %7d %9.1f" % (unit, counts[unit], sum(row.values()))
                   + "".join(" %13.1f" % row[l] for l in labels))
        for l in labels:
            totals[l] += row[l]
    out.append("%-16s %7d %9.1f" % ("all", sum(counts.values()), sum(totals.values()))
               + "".join(" %13.1f" % totals[l] for l in labels))
    out.append("%-16s %7s %9.1f" % ("taps", "", sum(taps.values())) + "".join(" %13.1f" % taps[l] for l in labels))
    out.append("")
    out.append("room and fill (cells and taps against the room's area)")
    for label in ("band", "bank channels", "central gap"):
        used = totals[label] + taps[label]
        out.append(f"  {label:14s} {room[label]:10.1f} um2 of room, {used:9.1f} um2 of cells, "
                   f"fill {used / room[label]:.3f} against a placement density of {args.density:.2f}")
    allowed = sum(room.values())
    used = sum(totals[l] + taps[l] for l in ("band", "bank channels", "central gap"))
    out.append(f"  {'all three':14s} {allowed:10.1f} um2 of room, {used:9.1f} um2 of cells, fill {used / allowed:.3f}")
    logic = sum(totals.values())
    out.append(f"  all top cells ({logic:.1f} um2) over the band alone: fill {logic / room['band']:.3f}")
    out.append("")

    # Wires across vertical cuts
    spans = {"band": (band_bottom, band_top), "SRAM row": (sram_bottom, sram_top)}

    def free_tracks(layer, x, low, high):
        # The SRAMs block M1 to M4 over their whole height
        if layer in ("M2", "M4") and any(box[0] <= x <= box[2] and box[1] < high and box[3] > low
                                         for _, box in srams):
            return 0, 0
        tracks = []
        for start, count, step in design["tracks"].get(layer, []):
            first = max(0, int((low - start) // step))
            for k in range(first, count):
                y = start + k * step
                if y > high:
                    break
                if y >= low:
                    tracks.append(y)
        tracks = sorted(set(tracks))
        if not tracks:
            return 0, 0
        pitch = min(b - a for a, b in zip(tracks, tracks[1:])) if len(tracks) > 1 else 0
        blocked = 0
        for y in tracks:
            for x0, x1, sy, width in design["straps"].get(layer, ()):
                if x0 <= x <= x1 and abs(sy - y) < width / 2 + pitch:
                    blocked += 1
                    break
        return len(tracks), len(tracks) - blocked

    cuts = []
    x = core_x0 + args.cut_step * dbu / 2
    while x < core_x1:
        cuts.append(x)
        x += args.cut_step * dbu
    out.append(f"routed nets across vertical cuts every {args.cut_step:.0f} um, against free horizontal tracks "
               f"at {args.capacity:.2f} of each")
    worst = {}
    by_cut = defaultdict(dict)
    for span, (low, high) in spans.items():
        segments = {layer: [(net, x0, x1) for net, x0, x1, y in design["wires"][layer] if low <= y <= high]
                    for layer in HORIZONTAL}
        header = "%-9s %8s" % (span, "x um") + "".join(" %11s" % layer for layer in HORIZONTAL) + " %11s %7s" % ("all", "use")
        out.append(header)
        for x in cuts:
            row = []
            used_all = 0
            cap_all = 0.0
            for layer in HORIZONTAL:
                nets = {net for net, x0, x1 in segments[layer] if x0 < x < x1}
                total, free = free_tracks(layer, x, low, high)
                cap = free * args.capacity
                row.append(f"{len(nets):4d}/{cap:6.0f}")
                used_all += len(nets)
                cap_all += cap
            use = used_all / cap_all if cap_all else float("inf")
            out.append("%-9s %8.1f" % ("", um(x)) + "".join(" %11s" % r for r in row)
                       + " %4d/%6.0f %7.3f" % (used_all, cap_all, use))
            by_cut[x][span] = (used_all, cap_all)
            if span not in worst or use > worst[span][0]:
                worst[span] = (use, um(x), used_all, cap_all)
        out.append("")
    for span, (use, at, used_all, cap_all) in worst.items():
        out.append(f"busiest cut of the {span}: x = {at:.1f} um, {used_all} nets on {cap_all:.0f} planned tracks ({use:.3f})")
    # Band that each cut needs, with the SRAM row's tracks at that cut
    band_um = um(band_top - band_bottom)
    out.append(f"band each cut needs for its nets of band and SRAM row together at {args.use:.2f} of the planned tracks:")
    needs = []
    for x, entry in by_cut.items():
        band_nets, band_cap = entry["band"]
        row_nets, row_cap = entry["SRAM row"]
        per_um = band_cap / band_um
        needs.append(((band_nets + row_nets) / args.use - row_cap) / per_um if per_um else float("inf"))
        needs[-1] = (needs[-1], um(x), band_nets + row_nets, row_cap, per_um)
    for need, at, nets, row_cap, per_um in sorted(needs, reverse=True)[:5]:
        out.append(f"  x = {at:6.1f} um: {nets} nets, {row_cap:.0f} planned tracks in the SRAM row, "
                   f"{per_um:.2f} per um of band, band of {need:.1f} um")
    out.append(f"band each cut needs for its band nets alone at {args.use:.2f} of the band's planned tracks:")
    alone = []
    for x, entry in by_cut.items():
        band_nets, band_cap = entry["band"]
        per_um = band_cap / band_um
        alone.append((band_nets / args.use / per_um if per_um else float("inf"), um(x), band_nets, per_um))
    for need, at, nets, per_um in sorted(alone, reverse=True)[:5]:
        out.append(f"  x = {at:6.1f} um: {nets} nets, {per_um:.2f} per um of band, band of {need:.2f} um")
    for layer in HORIZONTAL:
        total, free = free_tracks(layer, middle, band_bottom, band_top)
        out.append(f"  {layer} in the band at the centre: {total} tracks, {free} free of supply shapes "
                   f"({free / um(band_top - band_bottom):.1f} per um of band)")
    out.append("")

    # Stream pins and clock buffers
    stream = sorted(y for name, x, y, layer in design["pins"] if re.match(r"(atom_in|force_out)_", name))
    layers = defaultdict(int)
    for name, x, y, layer in design["pins"]:
        if re.match(r"(atom_in|force_out)_", name):
            layers[layer] += 1
    if stream:
        out.append(f"stream pins: {len(stream)} on the west edge from y {um(stream[0]):.2f} to {um(stream[-1]):.2f} um "
                   f"({um(stream[-1] - stream[0]):.2f} um), layers "
                   + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    else:
        out.append("stream pins: none found")
    clock = defaultdict(int)
    for name, master, box in cells:
        if unit_of(name) == "clock tree":
            clock[place_of(box)] += 1
    out.append("clock tree buffers by where they stand: " + ", ".join(f"{k} {v}" for k, v in sorted(clock.items())))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("          ")))


if __name__ == "__main__":
    main()
