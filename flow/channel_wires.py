#!/usr/bin/env python3
"""Wires along every channel segment of the top, from the floorplan."""

import argparse
import os
import sys

import flowcfg


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    settings = flowcfg.read_settings(args.settings)
    channel = flowcfg.number(settings, "channel_width")

    abstracts = {name: flowcfg.read_abstract(os.path.join(args.build, name, f"{name}.lef"))
                 for name in flowcfg.words(settings, "partitions")}
    _, router_pins, _ = abstracts["noc_router"]
    _, memory_pins, _ = abstracts["noc_mem"]

    def count(pins, prefix):
        found = sum(1 for name in pins if name.startswith(prefix))
        if not found:
            sys.exit(f"no pins {prefix}* in the abstract")
        return found

    link = count(router_pins, "outer_")
    memory_link = count(router_pins, "mem_")
    if count(memory_pins, "rtr0_") != memory_link:
        sys.exit("router and memory partition disagree on the memory link's width")
    configuration = count(router_pins, "cfg_") - 1
    strap = count(router_pins, "seg_id")

    # Tracks that run along a channel: M4 and M6 in the north and south channels,
    # M5 and M7 in the vertical ones
    horizontal = int(channel / flowcfg.TRACKS["M4"][1]) + int(channel / flowcfg.TRACKS["M6"][1])
    vertical = int(channel / flowcfg.TRACKS["M5"][1]) + int(channel / flowcfg.TRACKS["M7"][1])

    # Segments from west to east: channel k lies west of partition k. A group of
    # wires is charged to every segment that it runs along, not to those it crosses.
    row = flowcfg.words(settings, "partition_row")
    names = []
    for index, partition in enumerate(row):
        names += [f"channel {index}", partition]
    names.append(f"channel {len(row)}")
    # Under the memory partition the R0 and R3 links end at its two ends, where their
    # pins are, so that stretch is split into its ends and the middle between them
    memory = row.index(settings["memory"])
    ends = {}
    for prefix, end in (("rtr0_", "west end"), ("rtr3_", "east end")):
        xs = [box[axis] for name, boxes in memory_pins.items() if name.startswith(prefix)
              for box in boxes for axis in (0, 2)]
        ends[end] = max(xs) - min(xs)
    under_memory = [f"{row[memory]} west end", f"{row[memory]} middle", f"{row[memory]} east end"]
    south_names = names[:2 * memory + 1] + under_memory + names[2 * memory + 2:]
    segments = {}
    for name in names:
        segments[f"north {name}"] = {"tracks": horizontal, "groups": []}
    for name in south_names:
        segments[f"south {name}"] = {"tracks": horizontal, "groups": []}
    for index in range(len(row) + 1):
        segments[f"vertical channel {index}"] = {"tracks": vertical, "groups": []}

    def run(label, wires, along, is_link):
        for segment in along:
            segments[segment]["groups"].append((label, wires, is_link))

    first, last = row[0], row[-1]
    west_of_memory, east_of_memory = row[memory - 1], row[memory + 1]

    # R1 to R2: up the channels beside the memory partition and over it in the north channel
    run(f"{west_of_memory} to {east_of_memory} link", link,
        [f"vertical channel {memory}", f"north channel {memory}", f"north {row[memory]}",
         f"north channel {memory + 1}", f"vertical channel {memory + 1}"], True)

    # R0 and R3 memory links: down their inner channel, under the neighbour, up into the memory partition's ends
    run(f"{first} memory link", memory_link,
        ["vertical channel 1", "south channel 1", f"south {row[1]}", f"south channel {memory}",
         f"south {row[memory]} west end"], True)
    run(f"{last} memory link", memory_link,
        [f"vertical channel {len(row) - 1}", f"south channel {len(row) - 1}", f"south {row[-2]}",
         f"south channel {memory + 1}", f"south {row[memory]} east end"], True)

    # Configuration requests leave the ingress at the north end of each edge channel
    # and run along the north channel to the arbiter beside the memory partition.
    # Its bus comes down the channel east of the memory partition and runs under
    # every partition. A request carries the address and data with a valid bit and
    # a 3-bit target.
    request = configuration + 4
    run("west ingress to the arbiter", request, [f"north {name}" for name in names[:2 * memory + 2]], False)
    run("east ingress to the arbiter", request, [f"north {name}" for name in names[2 * memory + 2:]], False)
    bus = [f"south {name}" for name in south_names[1:-1]]
    run("configuration bus", configuration + len(row), [f"vertical channel {memory + 1}"] + bus, False)
    run("segment strap", strap, bus, False)

    print(f"{'segment':32} {'wires':>6} {'tracks':>6}  groups")
    failed = False
    for name, segment in segments.items():
        wires = sum(wires for _, wires, _ in segment["groups"])
        links = sum(1 for _, _, is_link in segment["groups"] if is_link)
        miss = wires > segment["tracks"] or links > 1
        failed |= miss
        groups = ", ".join(f"{label} ({wires})" for label, wires, _ in segment["groups"]) or "-"
        print(f"{name:32} {wires:6d} {segment['tracks']:6d}  {groups}{'  OVER' if miss else ''}")
    print(f"memory link pins take {ends['west end']:.1f} um at the west end of {row[memory]}"
          f" and {ends['east end']:.1f} um at its east end")
    print(f"links of {link} wires, {channel} um channels: "
          f"{'a segment is over' if failed else 'every segment fits'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
