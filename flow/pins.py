#!/usr/bin/env python3
"""Pin positions of a level, grouped by interface on the edge that faces its neighbour."""

import argparse
import os
import sys

import flowcfg


def ports_with(ports, prefix):
    return sorted((name for name in ports if name.startswith(prefix)), key=flowcfg.bus_order)


def link(ports, prefix, first, second):
    """A link's pins, one channel after the other (valid, flit, credit, up).

    The sender's tx channel and the receiver's rx channel take the same slots on
    facing edges, so the wires of a link cross the channel between them straight.
    """
    order = []
    for channel in (first, second):
        for field in ("valid", "flit", "credit", "up"):
            order += ports_with(ports, f"{prefix}_{channel}_{field}")
    return order


class Edges:
    def __init__(self, settings, die, build):
        self.settings = settings
        self.die = die
        self.build = build
        self.spacing = int(settings["pin_spacing_tracks"])
        self.side_layers = flowcfg.words(settings, "side_pin_layers")
        self.end_layers = flowcfg.words(settings, "end_pin_layers")
        self.placed = {}
        self.taken = {"N": [], "E": [], "S": [], "W": []}

    def free(self, edge, begin, end, layer=None):
        """No pin group, and no single pin on the same layer, between begin and end."""
        return all(end <= low or begin >= high or (layer and other and layer != other)
                   for low, high, other in self.taken[edge])

    def span(self, names, edge):
        layers = self.side_layers if edge in ("W", "E") else self.end_layers
        return flowcfg.span_length(layers, self.spacing, len(names))

    def put(self, names, edge, start, downward=False):
        """Pins in order from start along the edge, upward or eastward unless downward."""
        layers = self.side_layers if edge in ("W", "E") else self.end_layers
        length = self.span(names, edge)
        begin = start - length if downward else start
        if not self.free(edge, begin, begin + length):
            sys.exit(f"pins {names[0]} and on run into other pins on the {edge} edge")
        self.taken[edge].append((begin, begin + length, None))
        slots = flowcfg.pin_slots(layers, begin, length, self.spacing, len(names), downward)
        for name, (layer, position) in zip(names, slots):
            if name in self.placed:
                sys.exit(f"pin {name} placed twice")
            self.placed[name] = (edge, layer, position)
        return begin + length if not downward else begin

    def put_at(self, name, edge, layer, position):
        """One pin at a given place, facing a partition's pin across a channel."""
        if not self.free(edge, position - 0.02, position + 0.02, layer):
            sys.exit(f"pin {name} runs into other pins on the {edge} edge")
        if name in self.placed:
            sys.exit(f"pin {name} placed twice")
        self.taken[edge].append((position - 0.02, position + 0.02, layer))
        self.placed[name] = (edge, layer, round(position, 3))

    def put_near(self, names, edge, centre):
        """Pins as close to centre as the pins already placed let them go."""
        length = self.span(names, edge)
        for step in range(2000):
            for start in (centre - length / 2 + step * 0.5, centre - length / 2 - step * 0.5):
                if self.free(edge, start - 0.5, start + length + 0.5):
                    return self.put(names, edge, start)
        sys.exit(f"no room for pins {names[0]} and on near {centre:.1f} um on the {edge} edge")


def router_pins(edges, ports, core, macros):
    die = edges.die
    edges.put(link(ports, "outer", "rx", "tx"), "W", core[3], downward=True)
    edges.put(link(ports, "inner", "tx", "rx"), "E", core[3], downward=True)
    edges.put(link(ports, "mem", "tx", "rx"), "E", core[1])

    # Write data goes straight into the request macros, so each pair's slice of
    # fab_wdata and fab_wstrb stands over the pair's pin channel. In port order
    # all of it stood over one channel, and global routing overflowed there.
    crossing = [macro for macro in macros if macro["group"] == "fabric"]
    request = sorted((macro for macro in crossing if "req_data" in macro["name"]),
                     key=lambda macro: float(macro["x"]))
    wdata = ports_with(ports, "fab_wdata")
    wstrb = ports_with(ports, "fab_wstrb")
    pairs = [request[index:index + 2] for index in range(0, len(request), 2)]
    for number, pair in enumerate(pairs):
        share = slice(number * len(wdata) // len(pairs), (number + 1) * len(wdata) // len(pairs))
        strobes = slice(number * len(wstrb) // len(pairs), (number + 1) * len(wstrb) // len(pairs))
        channel = (float(pair[0]["x"]) + float(pair[0]["width"]) + float(pair[-1]["x"])) / 2
        edges.put_near(wdata[share] + wstrb[strobes], "N", channel)

    # The rest of the fabric port over the middle of the macro row, clock and reset first
    rest = [name for name in ports_with(ports, "fab_") if name not in wdata + wstrb + ["fab_clk", "fab_rst_n"]]
    centre = (min(float(m["x"]) for m in crossing) + max(float(m["x"]) + float(m["width"]) for m in crossing)) / 2
    edges.put_near(["fab_clk", "fab_rst_n"], "N", centre)
    middle = len(rest) // 2
    edges.put_near(rest[:middle], "N", centre - edges.span(rest[:middle], "N") / 2 - 1.0)
    edges.put_near(rest[middle:], "N", centre + edges.span(rest[middle:], "N") / 2 + 1.0)

    # South edge: clock in the middle, configuration, straps and scan west of the memory buffers
    edges.put(["noc_clk", "noc_rst_n"], "S", (die[0] + die[2]) / 2)
    misc = ports_with(ports, "cfg_") + ports_with(ports, "seg_id") + ports_with(ports, "router_id") \
        + ["scan_en"] + ports_with(ports, "scan_in") + ports_with(ports, "scan_out")
    buffers = [macro for macro in macros if macro["group"] == "mem"]
    west_end = min(float(m["x"]) for m in buffers)
    start = core[0] + 9.0
    if start + edges.span(misc, "S") > west_end:
        sys.exit("configuration and scan pins do not fit west of the memory buffers")
    edges.put(misc, "S", start)


def memory_pins(edges, ports, core, macros):
    edges.put(link(ports, "rtr1", "rx", "tx"), "W", core[1])
    edges.put(link(ports, "rtr2", "rx", "tx"), "E", core[1])

    # South edge from west to east: R0's link, configuration and scan, clocks, controller port, R3's link
    x = edges.put(link(ports, "rtr0", "rx", "tx"), "S", core[0])
    misc = ports_with(ports, "cfg_") + ports_with(ports, "seg_id") + ["noc_rst_n", "mc_rst_n", "scan_en"] \
        + ports_with(ports, "scan_in") + ports_with(ports, "scan_out")
    x = edges.put(misc, "S", x + 1.0)
    x = edges.put(["noc_clk", "mc_clk"], "S", x + 1.0)
    controller = ports_with(ports, "mc_cmd") + ports_with(ports, "mc_wdata") + ports_with(ports, "mc_rdata")
    x = edges.put(controller, "S", x + 1.0)
    rtr3 = link(ports, "rtr3", "rx", "tx")
    end = edges.put(list(reversed(rtr3)), "S", core[2], downward=True)
    if end < x:
        sys.exit("south edge of the memory partition is full")


def facing(edges, ports, prefix, partition, inner_prefix, abstract, edge):
    """Top pins straight across the channel from the partition pins that they feed."""
    _, boxes, layers = abstract
    width = float(partition["width"])
    for name in ports_with(ports, prefix):
        inner = inner_prefix + name[len(prefix):]
        box = boxes[inner][0]
        local = (box[0] + box[2]) / 2
        x = float(partition["x"]) + (width - local if partition["orient"] == "MY" else local)
        edges.put_at(name, edge, layers[inner], x)


def segment_pins(edges, ports, core, macros):
    settings = edges.settings
    die = edges.die
    channel = flowcfg.number(settings, "channel_width")

    # Edge link pins level with the outer link pins of R0 and R3
    router = flowcfg.read_settings(settings["router_settings"])
    partition_top = die[1] + channel + flowcfg.core_box(router, 0.0)[3]
    edges.put(link(ports, "west", "rx", "tx"), "W", partition_top, downward=True)
    edges.put(link(ports, "east", "rx", "tx"), "E", partition_top, downward=True)

    # Fabric ports above their routers and the controller port under the memory
    # partition, each pin over the partition pin that it feeds (mirrored for R2 and R3)
    routers = {macro["name"]: macro for macro in macros}
    router_view = flowcfg.read_abstract(os.path.join(edges.build, "noc_router", "noc_router.lef"))
    memory_view = flowcfg.read_abstract(os.path.join(edges.build, "noc_mem", "noc_mem.lef"))
    for index, name in enumerate(flowcfg.words(settings, "routers")):
        facing(edges, [p for p in ports if p not in ("fab_clk", "fab_rst_n")], f"fab{index}_", routers[name],
               "fab_", router_view, "N")
    middle = (die[0] + die[2]) / 2
    edges.put(["fab_clk", "fab_rst_n"], "N", middle - 1.0)
    memory = routers[settings["memory"]]
    facing(edges, [p for p in ports if p not in ("mc_clk", "mc_rst_n")], "mc_", memory, "mc_", memory_view, "S")
    x = max(position for edge, _, position in edges.placed.values() if edge == "S")

    # Clocks, resets, the strap and scan_en reach the whole die, so they enter at the middle
    edges.put(["noc_clk", "mc_clk", "noc_rst_n", "mc_rst_n"] + ports_with(ports, "seg_id") + ["scan_en"],
              "S", x + 1.0)

    # Scan ports under the partition whose chains they serve, so that none runs along the channel
    layouts = flowcfg.scan_layouts()
    owned = set()
    chain = 0
    for word in flowcfg.words(settings, "scan_owners"):
        name, layout = word.split(":")
        scan = []
        for _ in range(sum(count for _, count in layouts[layout])):
            scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
            chain += 1
        owned.update(scan)
        partition = routers[name]
        centre = float(partition["x"]) + float(partition["width"]) / 2
        edges.put_near(scan, "S", centre - 20.0)

    # The top's own chains of each clock are stitched in bands across the die, so
    # their ports are spread along the south edge to meet the band that each serves
    for clock, chains in flowcfg.scan_chain_ports(settings).items():
        for index, chain in enumerate(chains):
            pair = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
            edges.put_near(pair, "S", die[0] + (die[2] - die[0]) * (index + 0.5) / len(chains))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--build", default="build", help="where the partitions' abstracts lie")
    args = parser.parse_args()
    settings = flowcfg.read_settings(args.settings)

    ports = [row["name"] for row in flowcfg.read_table(args.ports)]
    ports = [name for name in ports if name not in ("VDD", "VSS")]
    macros = flowcfg.read_table(args.macros)
    edges = Edges(settings, args.die, args.build)
    builders = {"router": router_pins, "memory": memory_pins, "segment": segment_pins}
    builders[settings["pin_plan"]](edges, ports, args.core, macros)

    missing = [name for name in ports if name not in edges.placed]
    if missing:
        sys.exit(f"{len(missing)} ports have no place, such as {missing[0]}")

    die = args.die
    with open(args.tcl, "w") as handle:
        for name in ports:
            edge, layer, position = edges.placed[name]
            if edge in ("W", "E"):
                x, y = (die[0] if edge == "W" else die[2]), position
            else:
                x, y = position, (die[1] if edge == "S" else die[3])
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                         f" -force_to_die_boundary\n")
    counts = {}
    for edge, _, _ in edges.placed.values():
        counts[edge] = counts.get(edge, 0) + 1
    print("pins: " + ", ".join(f"{counts.get(edge, 0)} on {edge}" for edge in "NESW"))


if __name__ == "__main__":
    main()
