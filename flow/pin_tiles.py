#!/usr/bin/env python3
"""Supply pins of a partition's abstract, cut into short abutting tiles.

The top's drop analysis draws a partition's current at the middle of each shape
of its supply pins. A whole strap as one shape puts a pin's current into the one
via stack at its middle, where the partition's own grid spreads it over every
crossing. Tiles about half the top's strap pitch long spread it the same way.
No tile edge may fall under a top strap that can connect to the pin, so the
edges keep clear of every crossing of each placed copy of the partition.
"""

import argparse
import re
import sys

import flowcfg

# Clearance of a tile edge from a top strap's edge: the placer moves a
# partition by up to 0.048 um onto the tracks
CLEARANCE = 0.2


def settings_of(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(\w+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def die_width(settings):
    return float(settings["core_width"]) + 2 * float(settings["core_margin"])


def placed_copies(top, level, partition_settings):
    """Left edge and mirroring of each copy of the partition in the top's row."""
    channel = float(top["channel_width"])
    mirrored = flowcfg.words(top, "mirrored")
    widths = {}
    for name in flowcfg.words(top, "partitions"):
        widths[name] = die_width(partition_settings[name])
    masters = {name: ("noc_mem" if name in flowcfg.words(top, "memory") else "noc_router")
               for name in flowcfg.words(top, "partition_row")}
    copies = []
    x = channel
    for name in flowcfg.words(top, "partition_row"):
        if masters[name] == level:
            copies.append((x, name in mirrored))
        x += widths[masters[name]] + channel
    if not copies:
        sys.exit(f"pin_tiles: the top's row holds no {level}")
    return copies


def strap_centres(top, net, die_right):
    """Centres of the top's M7 straps of a net, as the grid script lays them."""
    pitch = float(top["top_strap_pitch"])
    offset = pitch / 2 if net == "VSS" else pitch
    centres = []
    x = offset
    while x < die_right:
        centres.append(x)
        x += pitch
    return centres


def keep_out(top, level, partition_settings, net, width):
    """Windows in the partition's x where a tile edge must not fall."""
    half = float(top["strap_width_m7"]) / 2 + CLEARANCE
    die_right = 1e6
    windows = []
    for left, mirrored in placed_copies(top, level, partition_settings):
        for centre in strap_centres(top, net, die_right):
            local = centre - left
            if mirrored:
                local = width - local
            if -half < local < width + half:
                windows.append((local - half, local + half))
    merged = []
    for start, end in sorted(windows):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def cut_points(low, high, length, windows):
    """Tile edges between low and high, about length apart, outside the windows."""
    edges = [low]
    target = low + length
    while target < high - length / 2:
        point = target
        for start, end in windows:
            if start < point < end:
                point = end if end - point < point - start else start
        if point - edges[-1] > length / 4 and high - point > length / 4:
            edges.append(point)
        target += length
    edges.append(high)
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to rewrite in place")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="LEVEL=PATH for each partition")
    args = parser.parse_args()

    top = settings_of(args.top_settings)
    partition_settings = {}
    for item in args.settings:
        name, path = item.split("=", 1)
        partition_settings[name] = settings_of(path)
    own = partition_settings[args.level]
    width = die_width(own)
    layer = own["supply_pin_layer"]
    length = float(top["top_strap_pitch"]) / 2

    text = open(args.lef).read()
    count = 0

    def tile_pin(match):
        nonlocal count
        net = match.group(1)
        body = match.group(2)
        windows = keep_out(top, args.level, partition_settings, net, width)
        out = []
        current = None
        for line in body.splitlines(keepends=True):
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                current = layer_match.group(1)
            rect = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not rect or current != layer:
                out.append(line)
                continue
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            if x1 - x0 < y1 - y0:
                sys.exit(f"pin_tiles: {net} shape at x {x0} on {layer} is not a horizontal strap")
            edges = cut_points(x0, x1, length, windows)
            for left, right in zip(edges, edges[1:]):
                out.append(f"{rect.group(1)}RECT  {left:.3f} {y0:.3f} {right:.3f} {y1:.3f} ;\n")
                count += 1
        return f"PIN {net}\n{''.join(out)}END {net}"

    new_text, pins = re.subn(r"PIN (VDD|VSS)\n(.*?)END \1", tile_pin, text, flags=re.S)
    if pins != 2:
        sys.exit(f"pin_tiles: found {pins} supply pins in {args.lef}, expected VDD and VSS")
    open(args.lef, "w").write(new_text)
    print(f"pin_tiles: {args.level} supply pins on {layer} cut into {count} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
