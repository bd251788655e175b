#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the power results of each level."""

import argparse
import csv
import os
import sys

import layout_files as lf


def read_results(path, full_run="full"):
    if not os.path.isfile(path):
        raise lf.CheckError(f"no power results {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    results = {}
    for row in rows:
        instance, _, run = row["activity"].rpartition(".")
        if run not in ("full", "fullload", "idle") or not instance:
            raise lf.CheckError(f"unread activity name {row['activity']} in {path}")
        results.setdefault(instance, {})[run] = float(row["standard_cells_w"])
    for instance, runs in results.items():
        if not {full_run, "idle"} <= set(runs):
            raise lf.CheckError(f"{path} lacks a run of {instance}")
        runs["full"] = runs[full_run]
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", action="append", required=True, help="power results (TSV) of a level")
    parser.add_argument("--judge", required=True,
                        help="the instance whose ratio is judged, or 'all' for the sum over every result")
    parser.add_argument("--full-run", default="full", choices=("full", "fullload"),
                        help="the run that stands for full load: the workload's window (full) or the full-load run's")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--reports", default="build/checks", help="folder of the reports, one folder a level")
    args = parser.parse_args()

    windows = {"full": "the workload's steady window", "fullload": "the full-load run's steady window"}
    lines = [f"full load: {windows[args.full_run]}; idle: the idle run, clocks running and no traffic"]
    try:
        limit = lf.target(lf.load_targets(args.targets), args.level, "idle_power_max_pct")
        instances = {}
        for path in args.results:
            lines.append(f"results: {path}")
            for instance, runs in read_results(path, args.full_run).items():
                instances[instance] = runs
                lines.append(f"{instance}: full {runs['full'] * 1e3:.3f} mW, idle {runs['idle'] * 1e3:.3f} mW "
                             f"({100.0 * runs['idle'] / runs['full']:.2f}%)")
        if args.judge == "all":
            full = sum(runs["full"] for runs in instances.values())
            idle = sum(runs["idle"] for runs in instances.values())
            lines.append(f"all {len(instances)} instances: full {full * 1e3:.3f} mW, idle {idle * 1e3:.3f} mW")
        elif args.judge in instances:
            full, idle = instances[args.judge]["full"], instances[args.judge]["idle"]
        else:
            raise lf.CheckError(f"no results for {args.judge}")
        if full <= 0.0:
            raise lf.CheckError("full-load power is not positive")
        share = 100.0 * idle / full
        passed = share <= limit
        line = lf.verdict(args.level, "idle power", share, "%", f"<= {limit:g} %", passed,
                          "" if args.judge == "all" else args.judge)
    except (lf.CheckError, OSError, ValueError, KeyError) as error:
        line = lf.verdict(args.level, "idle power", None, "", "", False, f"could not run: {error}")
        passed = False
    print(line)
    report = lf.write_report(args.reports, args.level, "idle_power", [line] + lines)
    print(f"{'':12} report {report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
