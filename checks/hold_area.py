#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, against the level's standard-cell area."""

import argparse
import os
import sys

import layout_files as lf


def read_list(path):
    if not os.path.isfile(path):
        raise lf.CheckError(f"no hold cell list {path}")
    with open(path) as handle:
        return [lf.unescape(line.strip()) for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", action="append", default=[], help="a stage's hold cell list, one name a line")
    parser.add_argument("--lef", action="append", default=[], help="partition LEFs (the top)")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--reports", default="build/checks", help="folder of the reports, one folder a level")
    args = parser.parse_args()

    lines = [f"inputs: {args.def_path} " + " ".join(args.list),
             "cell area: standard cells with a logic function; fill, decap, taps and macros are left out"]
    try:
        if not args.list:
            raise lf.CheckError("no hold cell lists given")
        limit = lf.target(lf.load_targets(args.targets), args.level, "hold_area_below_pct")
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        design = lf.read_def(args.def_path)
        components = design["components"]
        cell_area = sum(lf.area(c["master"], masters) for c in components.values()
                        if lf.kind(c["master"], masters) == "logic")
        if cell_area <= 0.0:
            raise lf.CheckError("no standard cells")

        # Later repair may take out a few hold cells again, but a list of which
        # most names are gone belongs to another run than the layout
        seen = set()
        hold_area = 0.0
        for path in args.list:
            names = read_list(path)
            stage_area = 0.0
            removed = 0
            for name in names:
                if name in seen:
                    continue
                seen.add(name)
                component = components.get(name)
                if component is None:
                    removed += 1
                    continue
                if lf.kind(component["master"], masters) != "logic":
                    raise lf.CheckError(f"{name} from {path} is a {lf.kind(component['master'], masters)} cell")
                stage_area += lf.area(component["master"], masters)
            if names and removed > len(names) / 2:
                raise lf.CheckError(f"{removed} of {len(names)} cells of {path} are not in the layout")
            hold_area += stage_area
            lines.append(f"{os.path.basename(path)}: {len(names)} cells, {removed} taken out again by later repair, "
                         f"{stage_area:.2f} um2")
        share = 100.0 * hold_area / cell_area
        passed = share < limit
        line = lf.verdict(args.level, "hold cell area", share, "%", f"< {limit:g} %", passed)
        lines.append(f"hold cells {len(seen)}, {hold_area:.2f} um2 of {cell_area:.2f} um2 of standard cells")
    except (lf.CheckError, OSError, ValueError) as error:
        line = lf.verdict(args.level, "hold cell area", None, "", "", False, f"could not run: {error}")
        passed = False
    print(line)
    report = lf.write_report(args.reports, args.level, "hold_area", [line] + lines)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
