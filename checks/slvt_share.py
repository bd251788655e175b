#!/usr/bin/env python3
"""Share of SLVT cells among a level's own standard cells, by count."""

import argparse
import sys

import layout_files as lf

# Threshold flavour from the kit's cell name suffix
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    raise lf.CheckError(f"no threshold flavour in the name of {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition LEFs (the top)")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--reports", default="build/checks", help="folder of the reports, one folder a level")
    args = parser.parse_args()

    lines = [f"inputs: {args.def_path}",
             "counted: standard cells with a logic function; fill, decap, taps and macros are left out"]
    try:
        limit = lf.target(lf.load_targets(args.targets), args.level, "slvt_max_pct")
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        design = lf.read_def(args.def_path)
        counts = dict.fromkeys(FLAVOURS.values(), 0)
        areas = dict.fromkeys(FLAVOURS.values(), 0.0)
        for component in design["components"].values():
            if lf.kind(component["master"], masters) != "logic":
                continue
            name = flavour(component["master"])
            counts[name] += 1
            areas[name] += lf.area(component["master"], masters)
        total = sum(counts.values())
        if total == 0:
            raise lf.CheckError("no standard cells")
        share = 100.0 * counts["SLVT"] / total
        passed = share <= limit
        line = lf.verdict(args.level, "SLVT share", share, "%", f"<= {limit:g} %", passed)
        total_area = sum(areas.values())
        for name in FLAVOURS.values():
            lines.append(f"{name}: {counts[name]} cells ({100.0 * counts[name] / total:.2f}%), "
                         f"{areas[name]:.1f} um2 ({100.0 * areas[name] / total_area:.2f}% of the area)")
    except (lf.CheckError, OSError, ValueError) as error:
        line = lf.verdict(args.level, "SLVT share", None, "", "", False, f"could not run: {error}")
        passed = False
    print(line)
    report = lf.write_report(args.reports, args.level, "slvt", [line] + lines)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
