#!/usr/bin/env python3
"""Utilization of a partition, or the channel widths of the top, on a routed DEF."""

import argparse
import sys

import layout_files as lf


def utilization(design, masters, level, targets):
    core = lf.core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sums = {"logic": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    counts = dict.fromkeys(sums, 0)
    for component in design["components"].values():
        kind = lf.kind(component["master"], masters)
        sums[kind] += lf.area(component["master"], masters)
        counts[kind] += 1
    used = sums["logic"] + sums["tap"] + sums["macro"]
    value = 100.0 * used / core_area
    limit = lf.target(targets, level, "utilization_min_pct")
    details = [
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2",
        f"standard cells {counts['logic']}, {sums['logic']:.1f} um2",
        f"taps {counts['tap']}, {sums['tap']:.1f} um2",
        f"macros {counts['macro']}, {sums['macro']:.1f} um2",
        f"fill and decap {counts['fill']}, {sums['fill']:.1f} um2 (not counted)",
        f"utilization (cells, taps and macros over the core) {value:.2f}%",
    ]
    return value, f">= {limit:g} %", value >= limit, details


def channels(design, masters, level, targets):
    """Gaps around the partitions, which stand in one row inside the die."""
    die = design["die"]
    boxes = {name: lf.placed_box(component, masters) for name, component in design["components"].items()
             if lf.kind(component["master"], masters) == "macro"}
    if not boxes:
        raise lf.CheckError("the top has no partitions")
    row = sorted(boxes.items(), key=lambda item: item[1][0])
    low = max(box[1] for _, box in row)
    high = min(box[3] for _, box in row)
    if high <= low:
        raise lf.CheckError("the partitions do not stand in one row, so the channels are not defined")
    gaps = [("west end", row[0][1][0] - die[0])]
    for (left, left_box), (right, right_box) in zip(row, row[1:]):
        gaps.append((f"{left} to {right}", right_box[0] - left_box[2]))
    gaps.append(("east end", die[2] - row[-1][1][2]))
    for name, box in row:
        gaps.append((f"north of {name}", die[3] - box[3]))
        gaps.append((f"south of {name}", box[1] - die[1]))
    limit = lf.target(targets, level, "channel_max_um")
    details = [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, partitions west to east: "
               + " ".join(name for name, _ in row)]
    details += [f"{name}: {width:.3f} um" for name, width in gaps]
    overlaps = [name for name, width in gaps if width < 0.0]
    widest = max(width for _, width in gaps)
    passed = not overlaps and widest <= limit + 1e-6
    if overlaps:
        details.append("overlap or outside the die: " + ", ".join(overlaps))
    return widest, f"<= {limit:g} um", passed, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition LEFs (the top)")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--reports", default="build/checks", help="folder of the reports, one folder a level")
    args = parser.parse_args()

    is_top = args.level == "noc_segment"
    name = "channel width" if is_top else "utilization"
    lines = [f"inputs: {args.def_path} " + " ".join(args.lef)]
    try:
        targets = lf.load_targets(args.targets)
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        design = lf.read_def(args.def_path)
        measure = channels if is_top else utilization
        figure, limit_text, passed, details = measure(design, masters, args.level, targets)
        line = lf.verdict(args.level, name, figure, "um" if is_top else "%", limit_text, passed)
        lines += details
    except (lf.CheckError, OSError, ValueError, KeyError) as error:
        line = lf.verdict(args.level, name, None, "", "", False, f"could not run: {error}")
        passed = False
    print(line)
    report = lf.write_report(args.reports, args.level, "utilization", [line] + lines)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
