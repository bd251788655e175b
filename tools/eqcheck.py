#!/usr/bin/env python3
"""Prove a netlist of one level equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def without_port(text, top, port):
    """The netlist with one output of the top module turned into a plain wire."""
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck.py: no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        return text
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def with_scan_inputs_tied(text):
    """The netlist with the open SI pins of scan flops tied low, as before the chains are stitched."""
    def tie(match):
        body = match[0]
        return body if ".SI(" in body else body[:-2].rstrip() + ",\n    .SI(1'b0));"
    return re.sub(r"^\s*SDF\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--stages")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    root = Path.cwd()

    # Reference from the RTL, scan outputs left off
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", "scan_out", "-o", str(inputs / "reference.v"),
               "--findings", str(work / "findings.txt")]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for param in args.param:
        command += ["-G", param]
    command += [str(root / name) for name in args.files]
    if subprocess.run(command).returncode != 0:
        sys.exit("eqcheck.py: the reference could not be written")

    # Netlist copy without the scan outputs, which the reference lacks
    # Scan inputs that placement leaves open until stitching are tied low. scan_en is held at 0, so
    # nothing reads them, but eqcheck refuses an open input that it compares.
    text = with_scan_inputs_tied(Path(args.netlist).read_text())
    (inputs / "netlist.v").write_text(without_port(text, args.top, "scan_out"))

    # An x or an undriven net of the RTL may take any value, which dont_care allows
    loose = [line.strip() for line in (work / "findings.txt").read_text().splitlines()
             if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in loose:
        print(f"eqcheck.py: the reference has {line}")
    golden_x = "dont_care" if loose else "free"

    hints = ""
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = "'in/stages'"
    job = (HERE / "eqcheck.job").read_text()
    values = {"TOP": args.top, "LIBS": ", ".join(f"'{lib}'" for lib in args.lib), "CLOCKS": ", ".join(args.clock),
              "RESETS": ", ".join(f"{name}: 0" for name in args.reset),
              "HINTS": hints, "GOLDEN_X": golden_x, "THREADS": args.threads, "WALL": args.wall}
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    (work / "job.yaml").write_text(job)

    # Only exit 0 is a proof, and 2 means no answer
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent"}.get(result.returncode, f"no proof (exit {result.returncode})")
    print(f"eqcheck {args.top}: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
