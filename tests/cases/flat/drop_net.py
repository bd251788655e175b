#!/usr/bin/env python3
"""Copy a SPEF without one driven and loaded net: the flat check's bad input for parasitics."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

dropped = None
start = 0
while dropped is None:
    begin = text.find("*D_NET ", start)
    if begin < 0:
        sys.exit(f"drop_net.py: no driven and loaded net in {source}")
    end = text.index("*END", begin) + len("*END")
    block = text[begin:end]
    conn = block.split("*CONN", 1)[1].split("*CAP", 1)[0]
    pins = [line.split() for line in conn.splitlines() if line.startswith("*I ")]
    if any(pin[2] == "O" for pin in pins) and any(pin[2] == "I" for pin in pins):
        dropped = block.split()[1]
        text = text[:begin] + text[end:]
    start = end

with open(target, "w") as handle:
    handle.write(text)
print(f"drop_net.py: {dropped} left out of {target}")
