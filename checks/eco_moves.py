#!/usr/bin/env python3
"""Cells that the ECO moved or removed, and its macros, against the routed base it started from."""

import argparse
import sys

import layout_files as lf


def placement(component):
    return (component.get("status"), component.get("x"), component.get("y"), component.get("orient"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="the routed base DEF that the ECO started from")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's finished DEF")
    parser.add_argument("--lef", action="append", default=[], help="partition LEFs (the top)")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--reports", default="build/checks")
    args = parser.parse_args()

    lines = [f"start: {args.start}", f"ECO: {args.def_path}",
             "counted: standard cells of the start with a logic function and taps; fill and decap cells are "
             "taken out and put back by the ECO, so they are not counted"]
    moves_line = macros_line = None
    passed = False
    try:
        limit = lf.target(lf.load_targets(args.targets), args.level, "eco_moved_max_pct")
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        start = lf.read_def(args.start)["components"]
        final = lf.read_def(args.def_path)["components"]
        kinds = {name: lf.kind(component["master"], masters) for name, component in start.items()}
        for name, component in final.items():
            if name not in kinds:
                kinds[name] = lf.kind(component["master"], masters)

        # Standard cells
        counted = [name for name, component in start.items() if kinds[name] in ("logic", "tap")]
        if not counted:
            raise lf.CheckError(f"no standard cells in {args.start}")
        moved, removed, resized = [], [], []
        for name in counted:
            before, after = start[name], final.get(name)
            if after is None:
                removed.append(name)
                continue
            if "x" not in before:
                raise lf.CheckError(f"{name} is not placed in {args.start}")
            if placement(before)[1:] != placement(after)[1:]:
                moved.append(name)
            if before["master"] != after["master"]:
                resized.append(name)
        added = [name for name in final if name not in start and kinds[name] in ("logic", "tap")]
        share = 100.0 * (len(moved) + len(removed)) / len(counted)
        moves_passed = share <= limit
        moves_line = lf.verdict(args.level, "ECO moved cells", share, "%", f"<= {limit:g} %", moves_passed,
                                f"{len(moved)} moved, {len(removed)} removed of {len(counted)}; "
                                "fill and decap not counted")
        lines += [f"standard cells of the start: {len(counted)}",
                  f"moved (location or orientation): {len(moved)}",
                  f"removed: {len(removed)}",
                  f"resized: {len(resized)} (counted only where also moved)",
                  f"added by the ECO: {len(added)} (not counted)"]
        lines += [f"  moved {name}: {start[name]['x']:.3f} {start[name]['y']:.3f} {start[name]['orient']} -> "
                  f"{final[name]['x']:.3f} {final[name]['y']:.3f} {final[name]['orient']}" for name in sorted(moved)]
        lines += [f"  removed {name} ({start[name]['master']})" for name in sorted(removed)]

        # Macros and hardened blocks keep place, orientation and master
        macros = sorted(name for name, kind in kinds.items() if kind == "macro")
        if not [name for name in macros if name in start]:
            raise lf.CheckError(f"no macro or block instance in {args.start}")
        changed = []
        for name in macros:
            before, after = start.get(name), final.get(name)
            if before is None:
                changed.append(f"{name}: added by the ECO ({after['master']})")
            elif after is None:
                changed.append(f"{name}: removed ({before['master']})")
            elif before["master"] != after["master"]:
                changed.append(f"{name}: master {before['master']} -> {after['master']}")
            elif placement(before)[1:] != placement(after)[1:]:
                changed.append(f"{name}: {' '.join(map(str, placement(before)[1:]))} -> "
                               f"{' '.join(map(str, placement(after)[1:]))}")
        macros_passed = not changed
        macros_line = lf.verdict(args.level, "ECO macros", len(changed), "", "= 0", macros_passed,
                                 f"{len(macros)} instances compared")
        lines += [f"macro and block instances: {len(macros)}, changed: {len(changed)}"]
        lines += [f"  {text}" for text in changed]
        passed = moves_passed and macros_passed
    except (lf.CheckError, OSError, ValueError, KeyError) as error:
        detail = f"could not run: {error}"
        moves_line = lf.verdict(args.level, "ECO moved cells", None, "", "", False, detail)
        macros_line = lf.verdict(args.level, "ECO macros", None, "", "", False, detail)
    print(moves_line)
    print(macros_line)
    report = lf.write_report(args.reports, args.level, "eco_moves", [moves_line, macros_line] + lines)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
