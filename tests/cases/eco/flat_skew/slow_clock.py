#!/usr/bin/env python3
"""Copy a SPEF with the resistance of every clock tree net scaled: the flat skew check's bad input."""

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Clock tree nets by their index in the name map
clock_ids = set()
scaled_nets = 0
scaled_resistors = 0
section = None
in_clock_net = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                in_clock_net = fields[1] in clock_ids
                scaled_nets += in_clock_net
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*END", "*PORTS"):
                section = keyword
            elif section == "map" and len(fields) == 2 and fields[1].startswith("clknet_"):
                clock_ids.add(fields[0])
        elif in_clock_net and section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:g}"
            line = " ".join(fields) + "\n"
            scaled_resistors += 1
        writer.write(line)

if not scaled_nets:
    sys.exit(f"slow_clock.py: no clock tree net in {source}")
print(f"slow_clock.py: {scaled_resistors} resistors of {scaled_nets} clock tree nets scaled by {factor:g} in {target}")
