#!/usr/bin/env python3
"""SS setup slack of the ECO layout against the base layout, by mode and clock.

Figures are compared as the timing session printed them, to 0.01 ps, with no
further tolerance.
"""

import argparse
import sys
from decimal import Decimal, InvalidOperation

import layout_files as lf

LAYOUTS = ("base", "eco")


def read_results(path, modes):
    """{(layout, mode): {clock: (wns, tns, failing)}}, from one session's rows each."""
    try:
        text = open(path).read()
    except OSError as error:
        raise lf.CheckError(f"no results {path} ({error})")
    results = {}
    closed = set()
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("# "):
            words = line.split()
            if len(words) < 4 or words[2] not in LAYOUTS:
                raise lf.CheckError(f"{path}:{number}: unparsed line '{line}'")
            closed.add((words[2], words[3]))
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in LAYOUTS or fields[1] not in modes:
            raise lf.CheckError(f"{path}:{number}: unparsed line '{line}'")
        try:
            wns, tns = Decimal(fields[3]), Decimal(fields[4])
            failing = int(fields[5])
        except (InvalidOperation, ValueError):
            raise lf.CheckError(f"{path}:{number}: not a number in '{line}'")
        if wns.as_tuple().exponent != -2 or tns.as_tuple().exponent != -2:
            raise lf.CheckError(f"{path}:{number}: figures not printed to 0.01 ps in '{line}'")
        clocks = results.setdefault((fields[0], fields[1]), {})
        if fields[2] in clocks:
            raise lf.CheckError(f"{path}:{number}: {fields[2]} given twice")
        clocks[fields[2]] = (wns, tns, failing)

    # Each session writes its closing line last, so a session without one was cut short
    for layout in LAYOUTS:
        for mode in modes:
            if (layout, mode) not in results or (layout, mode) not in closed:
                raise lf.CheckError(f"{path} has no complete {layout} session in {mode} mode")
            if "all" not in results[(layout, mode)]:
                raise lf.CheckError(f"{path} has no total of {layout} in {mode} mode")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="TSV of both layouts' sessions")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--reports", default="build/checks")
    args = parser.parse_args()

    modes = args.modes.split()
    lines = []
    details = [f"results: {args.results}", "tolerance: none beyond the 0.01 ps to which the figures are printed",
               "clock 'all' is the whole layout; a clock's total counts each endpoint once, at its worst path "
               "to that clock"]
    passed = True
    try:
        results = read_results(args.results, modes)
        for mode in modes:
            base, eco = results[("base", mode)], results[("eco", mode)]
            if set(base) != set(eco):
                raise lf.CheckError(f"{mode} mode times clocks {sorted(base)} in the base and {sorted(eco)} "
                                    f"in the ECO")
            for clock in ["all"] + sorted(set(base) - {"all"}):
                for index, figure in ((0, "WNS"), (1, "TNS")):
                    ok = eco[clock][index] >= base[clock][index]
                    passed &= ok
                    lines.append(lf.verdict(args.level, f"SS setup {figure} {mode} {clock}", float(eco[clock][index]),
                                            "ps", f">= {base[clock][index]} ps", ok))
                details.append(f"{mode} {clock}: base WNS {base[clock][0]} ps, TNS {base[clock][1]} ps, "
                               f"{base[clock][2]} failing endpoints; ECO WNS {eco[clock][0]} ps, TNS {eco[clock][1]} ps, "
                               f"{eco[clock][2]} failing endpoints")
    except lf.CheckError as error:
        lines = [lf.verdict(args.level, "SS setup", None, "", "", False, f"could not run: {error}")]
        passed = False
    for line in lines:
        print(line)
    report = lf.write_report(args.reports, args.level, "eco_setup", lines + details)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
