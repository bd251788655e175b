#!/usr/bin/env python3
"""Simulation models of every threshold flavour, written from the kit's RVT models."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--own", nargs="*", default=[], help="the project's own models, which take precedence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_RVT", path.name).group(1) for path in sources}
    missing = {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} - groups
    if missing:
        sys.exit(f"cell models: no {', '.join(sorted(missing))} file in {kit}")

    own = set()
    for path in args.own:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    text = "\n".join(path.read_text() for path in sources)

    # Taps, fillers and decaps stand in the final netlists as empty modules
    physical = kit / "empty.v"
    if not physical.exists():
        sys.exit(f"cell models: no {physical}")
    for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", physical.read_text(), re.M):
        text += f"\n`timescale 1ns/10ps\n`celldefine\nmodule {name}_ASAP7_75t_R;\nendmodule\n`endcelldefine\n"

    # Each module with its leading compiler directives
    pieces = re.split(r"(?=^`timescale[^\n]*\n`celldefine\nmodule )", text, flags=re.M)
    modules = []
    for piece in pieces:
        match = re.search(r"^module\s+(\w+)_ASAP7_75t_R\b", piece, re.M)
        if not match:
            modules.append((None, piece))
            continue
        modules.append((match.group(1), piece))

    written = 0
    with open(args.out, "w") as handle:
        for flavour in FLAVOURS:
            for base, piece in modules:
                if base is None:
                    if flavour == "R":
                        handle.write(piece)
                    continue
                name = f"{base}_ASAP7_75t_{flavour}"
                if name in own:
                    continue
                piece = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", piece)
                handle.write(piece)
                written += 1
    print(f"cell models: {written} cells in {len(FLAVOURS)} flavours, {len(own)} of the project's own")


if __name__ == "__main__":
    main()
