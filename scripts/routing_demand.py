#!/usr/bin/env python3
"""Routing demand of the top's strips, row ends and channels, read from a routed DEF."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

HORIZONTAL = ("Metal1", "Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    nets = {}
    section = None
    net = None
    layer = None
    points = []
    with open(path) as stream:
        text = "".join(line for line in stream if not line.lstrip().startswith("#"))
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers[:4]]
            continue
        if words[0] == "END":
            # the next section's header follows END X within one statement
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            where = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                    where = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            components[name.replace("\\", "")] = (master, where)
        elif section == "NETS" and words[0] == "-":
            net = words[1].replace("\\", "")
            terminals = []
            segments = []
            index = 2
            while index < len(words) and words[index] == "(":
                terminals.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            layer = None
            points = []
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    points = []
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) >= 2:
                        x = points[-1][0] if values[0] == "*" and points else float(values[0]) / units
                        y = points[-1][1] if values[1] == "*" and points else float(values[1]) / units
                        if values[0] != "*" or points:
                            if points:
                                segments.append((layer, points[-1], (x, y)))
                            points.append((x, y))
                    index = end + 1
                    continue
                if word == "RECT":
                    end = words.index(")", index + 2)
                    index = end + 1
                    continue
                index += 1
            nets[net] = (terminals, segments)
    return die, components, nets


def crossings(intervals, cuts):
    """Number of open intervals (low, high) that contain each cut position."""
    lows = sorted(low for low, high in intervals)
    highs = sorted(high for low, high in intervals)
    return [bisect.bisect_left(lows, cut) - bisect.bisect_right(highs, cut) for cut in cuts]


def classify(terminals):
    kinds = set()
    for instance, pin in terminals:
        if instance == "PIN":
            if re.match(r"(phy|sched)_", pin):
                kinds.add("south pins")
            elif re.match(r"(axi|cfg)_|clk_(core|cfg)_out", pin):
                kinds.add("north pins")
            else:
                kinds.add("west pins")
        elif instance.startswith("u_slice"):
            if re.match(r"gb_|cmd_|flush|load_done", pin):
                kinds.add("slice inputs")
            elif re.match(r"out_|log_|pop", pin):
                kinds.add("slice outputs")
            else:
                kinds.add("slice control")
    for name in ("slice inputs", "slice outputs", "south pins", "north pins", "slice control", "west pins"):
        if name in kinds:
            return name
    return "top logic"


def nets_across(wires, layers, band, cut, net_class):
    """Nets with a wire on the layers that lies in the band and crosses the cut, by class."""
    by_class = defaultdict(set)
    for layer in layers:
        for low, high, position, net in wires[layer]:
            if band[0] <= position < band[1] and low < cut < high:
                by_class[net_class[net]].add(net)
    return ", ".join("%s %d" % (name, len(members)) for name, members in sorted(by_class.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edge", type=float, default=30.24)
    parser.add_argument("--step", type=float, default=20.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components, nets = read_def(arguments.def_file)
    if die is None or not nets:
        sys.exit("no die area or no routed nets in " + arguments.def_file)

    slices = sorted((where[0], where[1], name) for name, (master, where) in components.items()
                    if master == "lrc_slice" and where)
    if len(slices) != 4:
        sys.exit("expected four slices, found %d" % len(slices))
    slice_width, slice_height = sizes["lrc_slice"]
    core = (die[0] + arguments.edge, die[1] + arguments.edge, die[2] - arguments.edge, die[3] - arguments.edge)
    row_low = slices[0][1]
    row_high = row_low + slice_height
    row_west = slices[0][0]
    row_east = slices[-1][0] + slice_width

    regions = {
        "south strip": (core[0], core[1], core[2], row_low),
        "north strip": (core[0], row_high, core[2], core[3]),
        "west row end": (core[0], row_low, row_west, row_high),
        "east row end": (row_east, row_low, core[2], row_high),
    }
    for index in range(3):
        west = slices[index][0] + slice_width
        regions["channel %d-%d" % (index, index + 1)] = (west, row_low, slices[index + 1][0], row_high)
    regions = {name: box for name, box in regions.items() if box[2] - box[0] > 1.0 and box[3] - box[1] > 1.0}

    print("# routing demand of %s" % arguments.def_file)
    print("die %.2f x %.2f um, core %.2f x %.2f um, slice row %.2f to %.2f um across, %.2f to %.2f um up"
          % (die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1], row_west, row_east, row_low, row_high))

    # CELL AREA BY REGION
    print("\nregion              width x height um      area mm2  cells um2   utilization")
    area_by_region = defaultdict(float)
    unplaced = 0
    for name, (master, where) in components.items():
        if master == "lrc_slice" or SKIPPED_MASTERS.match(master) or master.startswith("RM_IHP"):
            continue
        if master not in sizes:
            sys.exit("no size for master " + master)
        if not where:
            unplaced += 1
            continue
        width, height = sizes[master]
        x, y = where[0] + width / 2, where[1] + height / 2
        for region, (x0, y0, x1, y1) in regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                area_by_region[region] += width * height
                break
        else:
            area_by_region["elsewhere"] += width * height
    if unplaced:
        sys.exit("%d cells are not placed" % unplaced)
    for region, (x0, y0, x1, y1) in regions.items():
        area = (x1 - x0) * (y1 - y0)
        print("%-18s %8.1f x %-8.1f %9.3f %10.0f %8.1f%%" % (region, x1 - x0, y1 - y0, area / 1e6,
              area_by_region[region], 100 * area_by_region[region] / area))
    if area_by_region["elsewhere"]:
        print("%-18s %30.0f" % ("elsewhere", area_by_region["elsewhere"]))

    # WIRES ACROSS CUT LINES
    # Horizontal wires are counted across upright cuts in the strips, upright
    # wires across level cuts at mid-row in the row ends and channels.
    horizontal = defaultdict(list)
    vertical = defaultdict(list)
    net_class = {}
    for net, (terminals, segments) in nets.items():
        net_class[net] = classify(terminals)
        for layer, (xa, ya), (xb, yb) in segments:
            if ya == yb and xa != xb and layer in HORIZONTAL:
                horizontal[layer].append((min(xa, xb), max(xa, xb), ya, net))
            elif xa == xb and ya != yb and layer in VERTICAL:
                vertical[layer].append((min(ya, yb), max(ya, yb), xa, net))

    for strip in ("south strip", "north strip"):
        x0, y0, x1, y1 = regions[strip]
        cuts = [x0 + arguments.step * (index + 0.5) for index in range(int((x1 - x0) / arguments.step))]
        print("\n%s: horizontal wires across upright cuts every %.0f um (height %.1f um)" % (strip, arguments.step, y1 - y0))
        totals = [0] * len(cuts)
        peaks = {}
        for layer in HORIZONTAL:
            intervals = [(low, high) for low, high, y, net in horizontal[layer] if y0 <= y < y1]
            counts = crossings(intervals, cuts)
            totals = [total + count for total, count in zip(totals, counts)]
            tracks = (y1 - y0) / PITCH[layer]
            peaks[layer] = (max(counts), sum(counts) / len(counts), tracks)
        for layer, (peak, mean, tracks) in peaks.items():
            print("  %-8s peak %5d  mean %7.1f  tracks %6.0f  peak use %5.1f%%" % (layer, peak, mean, tracks, 100 * peak / tracks))
        worst = max(range(len(cuts)), key=lambda index: totals[index])
        print("  all      peak %5d at x %.0f um, mean %.1f" % (totals[worst], cuts[worst], sum(totals) / len(totals)))
        print("  nets across the peak cut: " + nets_across(horizontal, HORIZONTAL, (y0, y1), cuts[worst], net_class))
        profile = " ".join("%d" % total for total in totals[::max(1, len(totals) // 40)])
        print("  profile west to east: " + profile)

    for region in [name for name in regions if "row end" in name or name.startswith("channel")]:
        x0, y0, x1, y1 = regions[region]
        cuts = [y0 + (y1 - y0) * fraction for fraction in (0.1, 0.5, 0.9)]
        print("\n%s: upright wires across level cuts at 10, 50 and 90%% of the row (width %.1f um)" % (region, x1 - x0))
        for layer in VERTICAL:
            intervals = [(low, high) for low, high, x, net in vertical[layer] if x0 <= x < x1]
            counts = crossings(intervals, cuts)
            tracks = (x1 - x0) / PITCH[layer]
            print("  %-9s %s  tracks %5.0f" % (layer, " ".join("%5d" % count for count in counts), tracks))
        print("  nets across mid-row: " + nets_across(vertical, VERTICAL, (x0, x1), cuts[1], net_class))


if __name__ == "__main__":
    main()
