#!/usr/bin/env python3
"""Power of each partition instance at the top: its standard cells at full load and its register files."""

import argparse
import sys

import idle_power
import layout_files as lf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", action="append", required=True,
                        help="RESULTS:DEF, the power results of a partition and its layout")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of each register file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for entry in args.partition:
            results_path, def_path = entry.split(":")
            results = idle_power.read_results(results_path)
            design = lf.read_def(def_path)
            macros = sum(1 for c in design["components"].values() if c["master"] == "fakeregfile_64x64")
            for instance, runs in sorted(results.items()):
                lines.append(f"{instance} {runs['full'] + macros * args.macro_mw * 1e-3:.6e}")
    except (lf.CheckError, OSError, ValueError) as error:
        sys.exit(f"partition_power.py: {error}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
