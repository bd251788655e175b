#!/usr/bin/env python3
"""Switching activity (SAIF) of a window of one testbench run, simulated by Poppy."""

import argparse
import os
import re
import subprocess
import sys


def simulate(args, plusargs, log, extra):
    command = ["poppy", "sim", "-f", args.files, "--top", args.top, "--timescale", "1ns/1ps",
               "--threads", str(args.threads), "--build-threads", str(args.threads)] + extra + plusargs
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def figure(log, name):
    with open(log) as handle:
        values = re.findall(rf"^FIGURE {name} (\S+)", handle.read(), re.M)
    if len(values) != 1:
        sys.exit(f"sim_activity.py: {log} prints FIGURE {name} {len(values)} times, not once")
    return float(values[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="option file of the bench and the design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, as one word list")
    parser.add_argument("--window", required=True,
                        help="NAME: the run prints FIGURE NAME_from_ns and FIGURE NAME_to_ns")
    parser.add_argument("--scope", required=True, help="instance path whose nets are recorded")
    parser.add_argument("--out", required=True, help="SAIF file")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    plusargs = args.plusargs.split()
    base = os.path.splitext(args.out)[0]

    # Whole run first: it must pass, and it tells where the window lies
    whole_log = base + ".whole.log"
    code = simulate(args, plusargs, whole_log, [])
    # The simulator's own summary of its warnings may follow the verdict
    with open(whole_log) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("poppy: warning:")]
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"sim_activity.py: the run {args.plusargs} did not pass (exit {code}), see {whole_log}")
    start = figure(whole_log, f"{args.window}_from_ns")
    end = figure(whole_log, f"{args.window}_to_ns")
    if not 0.0 < start < end:
        sys.exit(f"sim_activity.py: window {start} to {end} ns is empty")

    # The same run again, recorded from the window's start and stopped at its end. Poppy
    # exits 1 when it stops at the time limit, so its status file tells how the run ended:
    # no errors, and ended by the limit or by $finish no earlier than the window's end.
    start_ps = int(round(start * 1000))
    end_ps = int(round(end * 1000))
    status = base + ".status"
    window_log = base + ".log"
    simulate(args, plusargs + ["+vcd_arrays"], window_log,
             ["--activity", args.out, "--activity-scope", args.scope, "--activity-from", str(start_ps),
              "-timeout", str(end_ps), "--status", status, "--status-ended"])
    with open(status) as handle:
        words = handle.read().split()
    clean = len(words) == 4 and words[1] == "0" and (
        words[2] == "timeout" or (words[2] == "finish" and int(words[3]) >= end_ps))
    if not clean:
        sys.exit(f"sim_activity.py: the recorded run did not end cleanly at the window's end ({' '.join(words)}), "
                 f"see {window_log}")
    if figure(window_log, f"{args.window}_from_ns") != start:
        sys.exit("sim_activity.py: the recorded run does not repeat the whole run")
    with open(args.out) as handle:
        header = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    timescale = re.search(r"\(TIMESCALE 1 ps\)", header)
    if not duration or not timescale or abs(int(duration.group(1)) - (end_ps - start_ps)) > 1000:
        sys.exit(f"sim_activity.py: {args.out} does not cover {start} to {end} ns")
    print(f"activity of {args.plusargs} from {start} to {end} ns in {args.out}")


if __name__ == "__main__":
    main()
