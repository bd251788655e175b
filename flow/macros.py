#!/usr/bin/env python3
"""Macro positions of a level from the ports that each macro serves."""

import argparse
import sys

import flowcfg

# The register file has all its pins on its west edge; this is the side that
# edge faces in each orientation, and every macro is turned to face the logic
PIN_SIDE = {"R0": "W", "MY": "E", "R180": "E", "MX": "W",
            "R90": "S", "MXR90": "S", "R270": "N", "MYR90": "N"}


def snap_x(value, core):
    return round(core[0] + flowcfg.snap_down(value - core[0], flowcfg.SITE_WIDTH), 3)


def snap_y(value, core):
    return round(core[1] + flowcfg.snap_down(value - core[1], flowcfg.ROW_HEIGHT), 3)


# Centre of the register file's first pin above its south edge, and of every
# pin in from its west edge, as the LEF draws them
FIRST_PIN = 0.108
PIN_DEPTH = 0.012


def turned_origin(x, y, width):
    """Origin at or left of x and at or above y that puts the pins of a macro
    turned to R270, in a row along its north edge, on the M5 and M4 tracks."""
    offset, pitch = flowcfg.TRACKS["M5"]
    x = offset + flowcfg.snap_down(x + FIRST_PIN - offset, pitch) - FIRST_PIN
    offset, pitch = flowcfg.TRACKS["M4"]
    row = width - PIN_DEPTH
    y = offset + flowcfg.snap_up(y + row - offset, pitch) - row
    return round(x, 3), round(y, 3)


def link_span(settings, ports, prefix):
    count = sum(1 for port in ports if port["name"].startswith(prefix))
    if count == 0:
        sys.exit(f"no ports named {prefix}*")
    return flowcfg.span_length(flowcfg.words(settings, "side_pin_layers"),
                               int(settings["pin_spacing_tracks"]), count)


def pair_by_nets(macros):
    """Pairs of macros that share the most nets, taken in list order."""
    left = list(macros)
    pairs = []
    while left:
        first = left.pop(0)
        nets = set(first["nets"].split())
        best = max(left, key=lambda other: len(nets & set(other["nets"].split())))
        left.remove(best)
        pairs.append((first, best))
    return pairs


def pair_rows(plan, pairs, left, right, top, settings, core, group):
    """Facing pairs in rows from top down, each pair's pins meeting in its channel.

    Returns the lowest edge of the rows.
    """
    gap = flowcfg.number(settings, "macro_gap")
    pin_room = flowcfg.number(settings, "macro_pin_room")
    width = float(pairs[0][0]["width"])
    height = float(pairs[0][0]["height"])
    pair_width = 2 * width + pin_room
    per_row = int((right - left + gap) // (pair_width + gap))
    if per_row == 0:
        sys.exit(f"a pair of macros needs {pair_width:.2f} um, {right - left:.2f} um are free")
    y = top
    for start in range(0, len(pairs), per_row):
        row = pairs[start:start + per_row]
        band = len(row) * pair_width + (len(row) - 1) * gap
        x = (left + right - band) / 2
        y -= height
        for west, east in row:
            plan.append((west["name"], snap_x(x, core), snap_y(y, core), "MY", group))
            x += width + pin_room
            plan.append((east["name"], snap_x(x, core), snap_y(y, core), "R0", group))
            x += width + gap
        y -= gap
    return y + gap


def column(plan, macros, x, top, orient, gap, core, group):
    y = top
    for macro in macros:
        height = float(macro["height"])
        y -= height
        plan.append((macro["name"], snap_x(x, core), snap_y(y, core), orient, group))
        y -= gap
    return y + gap


def router_plan(settings, core, macros, ports):
    gap = flowcfg.number(settings, "macro_gap")
    room = flowcfg.number(settings, "corner_room")
    pin_room = flowcfg.number(settings, "macro_pin_room")
    width = float(macros[0]["width"])
    height = float(macros[0]["height"])

    # Input buffers by the port they serve, crossing macros by name
    groups = {"fabric": [], "outer": [], "inner": [], "mem": []}
    for macro in sorted(macros, key=lambda macro: flowcfg.bus_order(macro["name"])):
        name = macro["name"].lower()
        for key, words in (("fabric", ("fab", "cross")), ("outer", ("outer",)),
                           ("inner", ("inner",)), ("mem", ("mem",))):
            if any(word in name for word in words):
                groups[key].append(macro)
                break
        else:
            sys.exit(f"macro {macro['name']} serves no known port")
    for key in groups:
        expected = int(settings[f"macros_{key}"])
        if len(groups[key]) != expected:
            sys.exit(f"{len(groups[key])} {key} macros, expected {expected}")

    outer_span = link_span(settings, ports, "outer_")
    inner_span = link_span(settings, ports, "inner_")
    mem_span = link_span(settings, ports, "mem_")
    plan = []

    # Link buffers: columns on the outer and inner edges, below the link pins
    top = core[3] - max(outer_span, inner_span) - room
    column(plan, groups["outer"], core[0], top, "MY", gap, core, "outer")
    bottom = column(plan, groups["inner"], core[2] - width, top, "R0", gap, core, "inner")
    if bottom < core[1] + mem_span + room:
        sys.exit(f"inner column ends at {bottom:.2f} um, over the memory pins")

    # Memory input buffers on the south edge, west of the memory pins
    right = core[2] - mem_span - room
    if settings["mem_macros_turned"] == "1":
        # Lying along the edge in a row, pins to the north, laid from the east.
        # Their pins are off the rows' grid, so the origin is put on the tracks.
        row = []
        x = right + gap
        for macro in reversed(groups["mem"]):
            x, y = turned_origin(x - gap - height, core[1], width)
            row.insert(0, (macro["name"], x, y, "R270", "mem"))
        if x < core[0] + width + room:
            sys.exit("memory buffers run into the outer column")
        plan.extend(row)
    else:
        # Upright: a facing pair, and one facing the memory pins
        x = right - 3 * width - pin_room - gap
        if x < core[0] + width + room:
            sys.exit("memory buffers run into the outer column")
        offsets = (0.0, width + pin_room, 2 * width + pin_room + gap)
        for macro, offset, orient in zip(groups["mem"], offsets, ("MY", "R0", "MY")):
            plan.append((macro["name"], snap_x(x + offset, core), snap_y(core[1], core), orient, "mem"))

    # Crossing macros: facing pairs on the north edge, written from the fabric side first
    crossing = sorted(groups["fabric"], key=lambda macro: (macro["write_clock"] != "fab_clk",
                                                           flowcfg.bus_order(macro["name"])))
    pairs = pair_by_nets(crossing)
    free_left = core[0] + width + room
    free_right = core[2] - width - room
    band = len(pairs) * (2 * width + pin_room) + (len(pairs) - 1) * gap
    if band > free_right - free_left:
        sys.exit(f"crossing macros need {band:.2f} um, the north edge has {free_right - free_left:.2f}")
    pair_rows(plan, pairs, free_left, free_right, core[3], settings, core, "fabric")
    return plan


def memory_plan(settings, core, macros, ports):
    room = flowcfg.number(settings, "corner_room")
    ordered = sorted(macros, key=lambda macro: flowcfg.bus_order(macro["name"]))

    # Write buffer is written on noc_clk, read buffer on mc_clk: facing pairs on the
    # north edge, write pairs to the west, as many rows as the width needs
    write = [macro for macro in ordered if macro["write_clock"] == "noc_clk"]
    read = [macro for macro in ordered if macro["write_clock"] == "mc_clk"]
    if len(write) != int(settings["macros_write"]) or len(read) != int(settings["macros_read"]):
        sys.exit(f"{len(write)} write and {len(read)} read buffer macros found by their write clock")

    side_span = max(link_span(settings, ports, "rtr1_"), link_span(settings, ports, "rtr2_"))
    plan = []
    pairs = pair_by_nets(write) + pair_by_nets(read)
    bottom = pair_rows(plan, pairs, core[0] + room, core[2] - room, core[3], settings, core, "buffer")
    if bottom < core[1] + side_span + room:
        sys.exit(f"macro rows end at {bottom:.2f} um, over the router pins")
    return plan


def segment_plan(settings, core, macros, ports):
    channel = flowcfg.number(settings, "channel_width")
    by_name = {macro["name"]: macro for macro in macros}
    mirrored = flowcfg.words(settings, "mirrored")
    plan = []

    # Die coordinates: the channels run from the die edge
    x = channel
    for name in flowcfg.words(settings, "partition_row"):
        if name not in by_name:
            sys.exit(f"partition {name} not found")
        orient = "MY" if name in mirrored else "R0"
        plan.append((name, round(x, 3), channel, orient, "partition"))
        x += float(by_name[name]["width"]) + channel
    # The core ends on the last whole site of the die
    if abs(x - core[2]) > flowcfg.SITE_WIDTH:
        sys.exit(f"partitions and channels end at {x:.3f} um, the core at {core[2]:.3f}")
    return plan


def check(settings, core, placed_path, plan_path):
    plan = {row["name"]: row for row in flowcfg.read_table(plan_path)}
    placed = flowcfg.read_table(placed_path)
    errors = []
    boxes = []
    for macro in placed:
        name = macro["name"]
        box = [float(macro[key]) for key in ("xmin", "ymin", "xmax", "ymax")]
        boxes.append((name, box))
        if name not in plan:
            errors.append(f"{name} is not in the plan")
            continue
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"{name} is {macro['status']}, not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            errors.append(f"{name} lies outside the core")
        # The placer moves a macro by up to one row to put its pins on tracks
        if abs(box[0] - float(plan[name]["x"])) > 0.3 or abs(box[1] - float(plan[name]["y"])) > 0.3:
            errors.append(f"{name} at {box[0]} {box[1]}, planned {plan[name]['x']} {plan[name]['y']}")
        if macro["orient"] != plan[name]["orient"]:
            errors.append(f"{name} is {macro['orient']}, planned {plan[name]['orient']}")
        if macro["pin_x"]:
            x, y = float(macro["pin_x"]), float(macro["pin_y"])
            distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
            side = min(distances, key=distances.get)
            if side != plan[name]["pin_side"]:
                errors.append(f"{name} has its pins on the {side} side, planned {plan[name]['pin_side']}")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                errors.append(f"{name} overlaps {other}")
    for error in errors:
        print(f"FLOW-ERROR: {error}")
    if errors:
        sys.exit(1)
    print(f"macros: {len(placed)} placed, inside the core, apart and facing as planned")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--macros")
    parser.add_argument("--ports")
    parser.add_argument("--tcl")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--check")
    args = parser.parse_args()
    settings = flowcfg.read_settings(args.settings)

    if args.check:
        check(settings, args.core, args.check, args.plan)
        return

    macros = flowcfg.read_table(args.macros)
    ports = flowcfg.read_table(args.ports)
    builders = {"router": router_plan, "memory": memory_plan, "segment": segment_plan}
    plan = builders[settings["macro_plan"]](settings, args.core, macros, ports)

    sizes = {macro["name"]: (macro["width"], macro["height"]) for macro in macros}
    with open(args.tcl, "w") as tcl, open(args.plan, "w") as table:
        table.write("#name\tx\ty\torient\tpin_side\tgroup\twidth\theight\n")
        for name, x, y, orient, group in plan:
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
            width, height = sizes[name]
            table.write(f"{name}\t{x:.3f}\t{y:.3f}\t{orient}\t{PIN_SIDE[orient]}\t{group}\t{width}\t{height}\n")
    print(f"macros: {len(plan)} planned")


if __name__ == "__main__":
    main()
