#!/usr/bin/env python3
"""Bad netlists for the scan and reset simulations, made from a good one at test time."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))

import netlist  # noqa: E402
import scan_trace  # noqa: E402


def set_pin(text, instance, pin, net):
    """Reconnect one pin of one instance in the netlist text."""
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(");", start.end())
    block = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"{instance} has no single {pin} pin")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=["broken-chain", "scan-enable-low", "reset-removed"])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--output", default="outer_rx_up")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    outputs = {}
    for path in args.models:
        outputs.update(netlist.cell_outputs(path))
    level = scan_trace.load(args.netlist, outputs)
    text = Path(args.netlist).read_text()

    if args.case in ("broken-chain", "scan-enable-low"):
        chain = level.trace_all()[args.chain]
        flop = chain.flops[len(chain.flops) // 2]
        if args.case == "broken-chain":
            # The middle flop of the chain takes a constant in place of its neighbour
            text = set_pin(text, flop, "SI", "1'b0")
        else:
            # The middle flop keeps scan_en low, so it captures its functional input in shift
            text = set_pin(text, flop, "SE", "1'b0")
        print(f"{args.case}: chain {args.chain}, flop {flop}")
    else:
        # The flop behind a control output holds its own state, without its reset term
        net = args.output
        while True:
            instance, pin = level.drivers[net]
            if instance == "port":
                sys.exit(f"{args.output} comes from an input")
            if scan_trace.SCAN_FLOPS.match(instance.cell):
                break
            if not (scan_trace.BUFFERS.match(instance.cell) or scan_trace.INVERTERS.match(instance.cell)):
                sys.exit(f"{args.output} comes from {instance.cell} {instance.name}, not from a flop")
            net = instance.pins["A"][0]
        state = instance.pins["QN"][0]
        text = set_pin(text, instance.name, "D", state)
        print(f"{args.case}: {args.output} from flop {instance.name}, D tied to its own QN")

    Path(args.result).write_text(text)


if __name__ == "__main__":
    main()
