#!/usr/bin/env python3
"""Copy the small block's RTL activity under each router of the segment's testbench."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The block's own scope is tb.dut, and everything inside it moves below u_router<n>
match = re.search(r"^\(INSTANCE tb\n\(INSTANCE dut\n(.*)\)\n\)\n\)\n?$", text, re.S | re.M)
if not match:
    sys.exit(f"router_saif.py: no scope tb.dut in {source}")
header = text[:match.start()]
body = match.group(1)

with open(target, "w") as handle:
    handle.write(header + "(INSTANCE noc_segment_tb\n(INSTANCE dut\n")
    for router in range(4):
        handle.write(f"(INSTANCE u_router{router}\n{body})\n")
    handle.write(")\n)\n)\n")
