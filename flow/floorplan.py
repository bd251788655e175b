#!/usr/bin/env python3
"""Outline of a partition from its synthesized cell area and utilization target."""

import argparse
import math
import re
import sys

import flowcfg


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = flowcfg.read_settings(args.settings)
    rows = flowcfg.read_table(args.cells)
    sizes = {row["master"]: float(row["width"]) * float(row["height"]) for row in rows}
    if settings.get("floorplan_plan") == "segment":
        segment(settings, rows, args.tcl)
        return

    # Areas as placed: flops counted as their scan twins
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    for row in rows:
        count = int(row["count"])
        area = sizes[row["master"]]
        if row["kind"] in ("scan", "tap"):
            continue
        if row["kind"] == "block":
            macro_area += area * count
            continue
        twin = scan_twin(row["master"])
        if twin:
            if twin not in sizes:
                sys.exit(f"no scan twin {twin} for {row['master']}")
            area = sizes[twin]
            flops += count
        cell_area += area * count
        cells += count

    utilization = flowcfg.number(settings, "utilization")
    die_height = flowcfg.number(settings, "die_height")
    margin = flowcfg.number(settings, "core_margin")
    _, core_bottom, _, core_top = flowcfg.core_box(settings, 0.0)
    core_height = core_top - core_bottom
    rows_count = round(core_height / flowcfg.ROW_HEIGHT)

    # Taps: one at each row end and one every tap_distance, plus a share for rows cut by macros
    tap_area = sizes["TAPCELL_ASAP7_75t_R"]
    tap_distance = flowcfg.number(settings, "tap_distance")
    core_width = (cell_area + macro_area) / utilization / core_height
    for _ in range(4):
        taps = rows_count * (math.ceil(core_width / tap_distance) + 2) * 1.2
        core_width = (cell_area + taps * tap_area + macro_area) / utilization / core_height
    core_width = flowcfg.snap_down(core_width, flowcfg.SITE_WIDTH)

    # A fixed outline, once frozen, holds against a larger netlist
    if "core_width" in settings:
        fixed = flowcfg.number(settings, "core_width")
        if fixed < core_width:
            print(f"floorplan: the netlist asks for a core {core_width:.3f} um wide, the fixed outline gives {fixed:.3f}")
        core_width = fixed
        taps = rows_count * (math.ceil(core_width / tap_distance) + 2) * 1.2
    die_width = round(core_width + 2 * margin, 3)
    placed_area = cell_area + taps * tap_area + macro_area

    print(f"floorplan: {cells} cells ({flops} flops as scan flops), cell area {cell_area:.1f} um2, "
          f"taps about {taps * tap_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um at utilization "
          f"{placed_area / (core_width * core_height):.4f} (target {utilization}), "
          f"die {die_width:.3f} x {die_height:.3f} um")

    with open(args.tcl, "w") as handle:
        handle.write(f"initialize_floorplan -site asap7sc7p5t"
                     f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
                     f" -core_area {{{margin:.3f} {core_bottom:.3f} {margin + core_width:.3f}"
                     f" {core_bottom + core_height:.3f}}}\n")


def segment(settings, rows, tcl):
    """The top: its partitions in one row, with channels between them and round them."""
    channel = flowcfg.number(settings, "channel_width")
    blocks = [row for row in rows if row["kind"] == "block"]
    count = sum(int(row["count"]) for row in blocks)
    heights = {float(row["height"]) for row in blocks}
    if len(heights) != 1:
        sys.exit(f"partitions differ in height: {sorted(heights)}")
    die_width = round(sum(float(row["width"]) * int(row["count"]) for row in blocks) + (count + 1) * channel, 3)
    die_height = round(heights.pop() + 2 * channel, 3)
    settings = dict(settings, die_height=str(die_height))
    core = flowcfg.core_box(settings, die_width)
    cells = sum(int(row["count"]) for row in rows if row["kind"] == "core")
    print(f"floorplan: {count} partitions in a row with {channel} um channels, {cells} cells of the top's own, "
          f"die {die_width:.3f} x {die_height:.3f} um")
    with open(tcl, "w") as handle:
        handle.write(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
                     f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")


if __name__ == "__main__":
    main()
