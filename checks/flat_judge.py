#!/usr/bin/env python3
"""Flat timing and skew of the segment against their limits, from the sessions' figures."""

import argparse
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def session_error(log):
    """The last error line of a session's log, or why there is none."""
    if not log.exists():
        return f"no log {log}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    errors = [line for line in lines if line.startswith(("FLAT-ERROR", "[ERROR", "Error"))]
    return errors[-1] if errors else f"no figures; see {log}"


def read_timing_figures(path, sides):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner", "clocks", "seconds"):
            figures[words[0]] = words[1]
        elif len(words) == 3 and words[0] in ("setup", "hold") and words[1] in ("wns", "tns", "failing"):
            try:
                figures[(words[0], words[1])] = float(words[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {words[1]} is not a number")
        elif len(words) == 3 and words[0] in ("setup", "hold") and words[1] in ("start", "end", "report"):
            figures[(words[0], words[1])] = words[2]
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    for side in sides:
        for key in ("wns", "tns", "failing", "start", "end", "report"):
            if (side, key) not in figures:
                raise Unreadable(f"{path}: no {side} {key}")
    # The session writes its time last, so a file without it was cut short
    for key in ("mode", "corner", "clocks", "seconds"):
        if key not in figures:
            raise Unreadable(f"{path}: no {key}")
    return figures


def judge_timing(arguments):
    reports = Path(arguments.reports)
    lines = []
    failed = False
    clock_modes = set()
    for mode in arguments.modes.split():
        corners = dict.fromkeys(arguments.setup_corners.split() + arguments.hold_corners.split())
        for corner in corners:
            sides = [side for side, listed in (("setup", arguments.setup_corners), ("hold", arguments.hold_corners))
                     if corner in listed.split()]
            path = reports / f"timing_{mode}_{corner}.figures"
            try:
                if not path.exists():
                    raise Unreadable(session_error(reports / f"timing_{mode}_{corner}.log"))
                figures = read_timing_figures(path, sides)
                if (figures["mode"], figures["corner"]) != (mode, corner):
                    raise Unreadable(f"{path} holds {figures['mode']} at {figures['corner']}")
            except Unreadable as problem:
                for side in sides:
                    lines.append(f"flat timing {mode} {corner} {side}: did not run ({problem}): FAIL")
                failed = True
                continue
            clock_modes.add(figures["clocks"])
            for side in sides:
                wns = figures[(side, "wns")]
                verdict = "PASS" if wns >= arguments.limit else "FAIL"
                failed |= verdict == "FAIL"
                lines.append(
                    f"flat timing {mode} {corner} {side}: WNS {wns:.2f} ps, TNS {figures[(side, 'tns')]:.2f} ps, "
                    f"{int(figures[(side, 'failing')])} failing endpoints, limit {arguments.limit:g} ps, "
                    f"clocks {figures['clocks']}: {verdict}")
                lines.append(f"  worst {figures[(side, 'start')]} -> {figures[(side, 'end')]}"
                             f" ({figures[(side, 'report')]}, session {figures['seconds']} s)")
    return finish(arguments, "timing", lines, failed, clock_modes)


def read_arrivals(path):
    header = {}
    rows = []
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) != 2:
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            header[words[0]] = words[1]
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != ["pin", "kind", "block", "early", "late"]:
                raise Unreadable(f"{path}:{number}: unexpected columns '{line}'")
            columns = fields
            continue
        if len(fields) != 5 or fields[1] not in ("register", "macro"):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise Unreadable(f"{path}:{number}: no clock arrival at {fields[0]}")
        if not (abs(early) < 1e6 and abs(late) < 1e6):
            raise Unreadable(f"{path}:{number}: no clock arrival at {fields[0]}")
        # Midway between early and late, so the OCV derates, which timing counts, stay out of the skew
        rows.append((fields[0], fields[1], fields[2], (early + late) / 2))
    for key in ("corner", "clock", "clocks", "seconds"):
        if key not in header:
            raise Unreadable(f"{path}: no {key}")
    if header["clocks"] != "propagated":
        raise Unreadable(f"{path}: clocks are {header['clocks']}, and skew needs them propagated")
    if not any(kind == "register" for _, kind, _, _ in rows):
        raise Unreadable(f"{path}: no register")
    return header, rows


def judge_skew(arguments):
    reports = Path(arguments.reports)
    lines = []
    details = []
    failed = False
    for corner in arguments.corners.split():
        path = reports / f"skew_{corner}.tsv"
        try:
            if not path.exists():
                raise Unreadable(session_error(reports / f"skew_{corner}.log"))
            header, rows = read_arrivals(path)
            if header["corner"] != corner or header["clock"] != arguments.clock:
                raise Unreadable(f"{path} holds {header['clock']} at {header['corner']}")
        except Unreadable as problem:
            lines.append(f"flat skew {arguments.clock} {corner}: did not run ({problem}): FAIL")
            failed = True
            continue

        registers = sorted((arrival, pin, block) for pin, kind, block, arrival in rows if kind == "register")
        earliest, latest = registers[0], registers[-1]
        spread = latest[0] - earliest[0]
        verdict = "PASS" if spread <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(
            f"flat skew {arguments.clock} {corner}: spread {spread:.1f} ps over {len(registers)} registers, "
            f"limit {arguments.limit:g} ps: {verdict}")
        lines.append(f"  earliest {earliest[1]} at {earliest[0]:.1f} ps, latest {latest[1]} at {latest[0]:.1f} ps"
                     f" (session {header['seconds']} s)")

        mean = sum(arrival for arrival, _, _ in registers) / len(registers)
        macros = sorted((arrival, pin) for pin, kind, _, arrival in rows if kind == "macro")
        if macros:
            macro_mean = sum(arrival for arrival, _ in macros) / len(macros)
            lines.append(
                f"flat skew {arguments.clock} {corner} macros: {len(macros)} clock pins from {macros[0][0]:.1f} "
                f"to {macros[-1][0]:.1f} ps, mean {macro_mean:.1f} ps against the registers' {mean:.1f} ps "
                f"(reported apart, no limit)")
            lines.append(f"  earliest {macros[0][1]}, latest {macros[-1][1]}")
        else:
            lines.append(f"flat skew {arguments.clock} {corner} macros: none on this clock")

        details.append(f"{corner}: registers by block (ps)")
        details.append(f"  {'block':<12} {'registers':>9} {'earliest':>9} {'latest':>9} {'mean':>9}")
        for block in sorted({block for _, _, block in registers}):
            times = [arrival for arrival, _, owner in registers if owner == block]
            details.append(f"  {block:<12} {len(times):>9} {min(times):>9.1f} {max(times):>9.1f} "
                           f"{sum(times) / len(times):>9.1f}")
    return finish(arguments, "skew", lines, failed, {"propagated"}, details)


def finish(arguments, check, lines, failed, clock_modes, details=()):
    summary = [f"Flat {check} of the segment", f"data: {arguments.data}", ""] + lines
    if "ideal" in clock_modes:
        summary.append("clocks ideal: figures for comparison only, not a result of the check: FAIL")
        failed = True
    summary.append(f"flat {check}: {'FAIL' if failed else 'PASS'}")
    if details:
        summary += [""] + list(details)
    out = Path(arguments.summary)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(summary) + "\n")
    for line in summary[3:]:
        if line == "":
            break
        print(line)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--modes", required=True)
    timing.add_argument("--setup-corners", default="")
    timing.add_argument("--hold-corners", default="")
    skew = commands.add_parser("skew")
    skew.add_argument("--corners", required=True)
    skew.add_argument("--clock", required=True)
    for command in (timing, skew):
        command.add_argument("--reports", required=True)
        command.add_argument("--summary", required=True)
        command.add_argument("--limit", type=float, required=True)
        command.add_argument("--data", default="not stated")
    arguments = parser.parse_args()
    if arguments.check == "timing":
        if not (arguments.setup_corners.split() or arguments.hold_corners.split()):
            parser.error("no corner to judge")
        return judge_timing(arguments)
    return judge_skew(arguments)


if __name__ == "__main__":
    sys.exit(main())
