#!/usr/bin/env python3
"""Take the parameter values off the hardened partitions' instances in a top netlist."""

import argparse
import re
import sys


def parse_value(text):
    # Verilog number as synthesis writes it: 2, 32'd2, 32'sh00000002
    match = re.fullmatch(r"(?:\d+)?'s?([bdho])([0-9a-fA-F_xzXZ]+)|(\d+)", text.strip())
    if not match:
        return None
    if match.group(3):
        return int(match.group(3))
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(1).lower()]
    try:
        return int(match.group(2).replace("_", ""), base)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="NAME=VALUE that each instance must carry")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        name, value = item.split("=", 1)
        expected[name] = int(value)

    # A hardened partition has no parameters, so each value that the top passes must be the one
    # it was built with, and the netlist then names the module alone
    pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, args.modules)) + r")\s*#\((.*)\)\s+(\S+)\s*\($")
    errors = []
    stripped = 0
    lines = open(args.netlist).read().split("\n")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            if re.match(r"^\s*(" + "|".join(map(re.escape, args.modules)) + r")\s*#", line):
                errors.append(f"line {number + 1}: parameter list not read: {line.strip()}")
            continue
        indent, module, assignments, instance = match.groups()
        for assignment in re.findall(r"\.(\w+)\(([^()]*)\)", assignments):
            name, text = assignment
            value = parse_value(text)
            if name not in expected:
                errors.append(f"{instance}: parameter {name} has no expected value")
            elif value != expected[name]:
                errors.append(f"{instance}: {name} is {text}, the partition is built with {expected[name]}")
        lines[number] = f"{indent}{module} {instance} ("
        stripped += 1

    if errors:
        for error in errors:
            print(f"FLOW-ERROR: {error}")
        sys.exit(1)
    open(args.netlist, "w").write("\n".join(lines))
    print(f"partition parameters taken off {stripped} instances")


if __name__ == "__main__":
    main()
