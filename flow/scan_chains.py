#!/usr/bin/env python3
"""Scan chains by location, one clock domain to a chain, and the scan_en buffer tree."""

import argparse
import math
import sys

import flowcfg


def chain_ports(settings, domains, limit):
    """Chain ports of each clock domain, as the constraints' scan layout gives them."""
    layout = flowcfg.scan_chain_ports(settings)
    ports = {}
    for domain, flops in domains.items():
        indices = layout.get(domain, [])
        if not indices:
            sys.exit(f"no scan chain ports for {len(flops)} flops on {domain}")
        if math.ceil(len(flops) / len(indices)) > limit:
            sys.exit(f"{len(flops)} flops on {domain} need more than {len(indices)} chains of {limit}")
        ports[domain] = indices
    return ports


def order_chains(flops, count):
    """Split flops into count bands across the longer side, each walked in a snake of 5 um lanes."""
    width = max(flop["x"] for flop in flops) - min(flop["x"] for flop in flops)
    height = max(flop["y"] for flop in flops) - min(flop["y"] for flop in flops)
    across, along = ("x", "y") if width > height else ("y", "x")
    flops = sorted(flops, key=lambda flop: (flop[across], flop[along]))
    chains = []
    for number in range(count):
        band = flops[round(number * len(flops) / count):round((number + 1) * len(flops) / count)]
        low = min(flop[along] for flop in band)
        high = max(flop[along] for flop in band)
        lanes = max(1, round((high - low) / 5.0))
        lane_width = (high - low) / lanes if high > low else 1.0
        ordered = []
        for lane in range(lanes + 1):
            members = [flop for flop in band if min(int((flop[along] - low) / lane_width), lanes) == lane]
            members.sort(key=lambda flop: flop[across], reverse=lane % 2 == 1)
            ordered += members
        chains.append(ordered)
    return chains, across


def keep_sync_inside(chain, first_stage):
    """A chain must not end on a synchronizer's first stage: swap it inwards."""
    for index in range(len(chain) - 1, -1, -1):
        if not first_stage(chain[index]["name"]):
            chain.append(chain.pop(index))
            return chain
    sys.exit("a chain holds synchronizer first stages alone")


def cluster(points, fanout):
    """Groups of at most fanout points, by halving along the longer side."""
    if len(points) <= fanout:
        return [points]
    width = max(p["x"] for p in points) - min(p["x"] for p in points)
    height = max(p["y"] for p in points) - min(p["y"] for p in points)
    axis = "x" if width >= height else "y"
    points = sorted(points, key=lambda p: p[axis])
    middle = len(points) // 2
    return cluster(points[:middle], fanout) + cluster(points[middle:], fanout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--enables", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tree", required=True)
    args = parser.parse_args()
    settings = flowcfg.read_settings(args.settings)

    flops = flowcfg.read_table(args.flops)
    for flop in flops:
        flop["x"] = float(flop["x"])
        flop["y"] = float(flop["y"])
    unclocked = [flop["name"] for flop in flops if not flop["clock"]]
    if unclocked:
        sys.exit(f"{len(unclocked)} scan flops have no clock port behind them, such as {unclocked[0]}")

    marker = settings.get("sync_first_stage", "stage1")

    def first_stage(name):
        leaf = name.replace("/", ".").split(".")[-1]
        return leaf.startswith(marker)

    domains = {}
    for flop in flops:
        domains.setdefault(flop["clock"], []).append(flop)
    ports = chain_ports(settings, domains, int(settings["scan_chain_max"]))

    # Bands go to the chain ports in the same order along the die, and each chain
    # runs towards its scan_out pin
    places = {row["name"]: (float(row["x"]), float(row["y"])) for row in flowcfg.read_table(args.ports)}
    chains = []
    for domain in sorted(domains):
        bands, axis = order_chains(domains[domain], len(ports[domain]))
        coordinate = 0 if axis == "x" else 1
        indices = sorted(ports[domain], key=lambda index: places[f"scan_out[{index}]"][coordinate])
        for index, chain in zip(indices, bands):
            end = places[f"scan_out[{index}]"]
            first = abs(chain[0]["x"] - end[0]) + abs(chain[0]["y"] - end[1])
            last = abs(chain[-1]["x"] - end[0]) + abs(chain[-1]["y"] - end[1])
            if first < last:
                chain.reverse()
            chains.append((index, domain, keep_sync_inside(chain, first_stage)))

    with open(args.chains, "w") as handle:
        handle.write("#chain\tclock\tposition\tflop\n")
        for index, domain, chain in sorted(chains):
            for position, flop in enumerate(chain):
                handle.write(f"{index}\t{domain}\t{position}\t{flop['name']}\n")
            print(f"scan: chain {index} on {domain}, {len(chain)} flops")

    # scan_en tree: leaf buffers over clusters of enable pins, then levels above
    fanout = int(settings["scan_en_fanout"])
    loads = flowcfg.read_table(args.enables)
    nodes = [{"name": row["inst"], "x": float(row["x"]), "y": float(row["y"])} for row in loads]
    level = 0
    rows = []
    while len(nodes) > fanout or level == 0:
        groups = cluster(nodes, fanout)
        parents = []
        for index, group in enumerate(groups):
            name = f"scan_en_tree_{level}_{index}"
            x = sum(p["x"] for p in group) / len(group)
            y = sum(p["y"] for p in group) / len(group)
            rows.append([name, level, x, y, [p["name"] for p in group]])
            parents.append({"name": name, "x": x, "y": y})
        nodes = parents
        level += 1
    with open(args.tree, "w") as handle:
        handle.write("#buffer\tlevel\tx\ty\tloads\n")
        for name, level_index, x, y, members in sorted(rows, key=lambda row: -row[1]):
            handle.write(f"{name}\t{level_index}\t{x:.3f}\t{y:.3f}\t{' '.join(members)}\n")
    print(f"scan: scan_en tree of {len(rows)} buffers over {len(loads)} enable pins, {level} levels")


if __name__ == "__main__":
    main()
