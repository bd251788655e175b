#!/usr/bin/env python3
"""Holds a placed level's DEF and flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

import flowcfg

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Side that the kit register file's pin edge faces, by DEF orientation
PIN_SIDE = {"N": "W", "FN": "E", "S": "E", "FS": "W"}


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "units": 1000.0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = [v / design["units"] for v in numbers[:2] + numbers[-2:]]
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement.append(stripped)
                if stripped.endswith(";"):
                    parse_statement(design, section, " ".join(statement))
                    statement = []
    return design


def parse_statement(design, section, text):
    units = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                          "orient": orient, "status": status}
        else:
            name, master = text.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        name = text.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][name] = connections
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"\+ (?:ROUTED|NEW|SHIELD) (M\d)", text))
        design["special_layers"].update(re.findall(r"NEW (M\d)", text))


def size_of(master, masters, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


class Checker:
    def __init__(self, settings, level, design, masters, limits, layout_path):
        self.layout_path = layout_path
        self.settings = settings
        self.level = level
        self.design = design
        self.masters = masters
        self.limits = limits
        self.errors = []
        die = design["die"]
        self.die = die
        self.core = flowcfg.core_box(dict(settings, die_height=str(die[3] - die[1])), die[2])
        self.macros = {}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                self.fail(f"no LEF for {component['master']}")
                continue
            if master["class"].startswith("BLOCK") and component["status"] != "UNPLACED":
                width, height = size_of(component["master"], masters, component["orient"])
                self.macros[name] = (component["x"], component["y"], component["x"] + width,
                                     component["y"] + height)

    def fail(self, message):
        self.errors.append(message)

    def utilization(self):
        if "utilization" not in self.settings:
            return
        target = flowcfg.number(self.settings, "utilization")
        area = 0.0
        for name, component in self.design["components"].items():
            master = component["master"]
            if re.match(r"^(FILLER|DECAP)", master) or master not in self.masters:
                continue
            width, height = self.masters[master]["size"]
            area += width * height
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = area / core_area
        print(f"utilization {value:.4f} of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
              f"(at least {target})")
        if value < target - 1e-4:
            self.fail(f"utilization {value:.4f} is under {target}")

    def keep_outs(self):
        halo = flowcfg.number(self.settings, "macro_row_halo")
        core = self.core
        boxes = list(self.macros.items())
        for index, (name, box) in enumerate(boxes):
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                self.fail(f"macro {name} lies outside the core")
            if self.design["components"][name]["status"] not in ("FIXED", "COVER"):
                self.fail(f"macro {name} is not fixed")
            for other, other_box in boxes[index + 1:]:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    self.fail(f"macros {name} and {other} overlap")
        crowded = 0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if not master or master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
                continue
            width, height = master["size"]
            x0, y0, x1, y1 = component["x"], component["y"], component["x"] + width, component["y"] + height
            for box in self.macros.values():
                if x0 < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x1 and \
                        y0 < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y1:
                    crowded += 1
                    if crowded <= 5:
                        self.fail(f"cell {name} lies within {halo} um of a macro")
                    break
        if crowded > 5:
            self.fail(f"{crowded} cells lie within {halo} um of a macro in all")

    def macro_orientation(self):
        """Each macro's pin edge faces open core: logic or a pin channel, never a wall."""
        room = flowcfg.number(self.settings, "macro_pin_room_min")
        core = self.core
        for name, box in self.macros.items():
            component = self.design["components"][name]
            if component["master"] != "fakeregfile_64x64":
                continue
            side = PIN_SIDE.get(component["orient"])
            if side is None:
                self.fail(f"macro {name} is turned ({component['orient']}); its pins would run along its length")
                continue
            if side == "W":
                free = box[0] - core[0]
                others = [o[2] for n, o in self.macros.items() if n != name and o[2] <= box[0] + 1e-3
                          and o[1] < box[3] and box[1] < o[3]]
                free = min([free] + [box[0] - edge for edge in others])
            else:
                free = core[2] - box[2]
                others = [o[0] for n, o in self.macros.items() if n != name and o[0] >= box[2] - 1e-3
                          and o[1] < box[3] and box[1] < o[3]]
                free = min([free] + [edge - box[2] for edge in others])
            if free < room:
                self.fail(f"macro {name} ({component['orient']}) has its pins {free:.2f} um from a wall or "
                          f"another macro, under {room} um")

    def pins(self):
        rules = dict(word.split(":") for word in flowcfg.words(self.settings, "pin_sides"))
        ends = dict(word.split(":") for word in flowcfg.words(self.settings, "pin_ends"))
        die = self.die
        max_layer = LAYERS.index(self.settings["max_layer"])
        groups = {}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != self.settings["supply_pin_layer"]:
                    self.fail(f"supply pin {name} on {pin['layer']}, not {self.settings['supply_pin_layer']}")
                continue
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            if LAYERS.index(pin["layer"]) > max_layer:
                self.fail(f"pin {name} on {pin['layer']}, above {self.settings['max_layer']}")
            distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
            side = min(distances, key=distances.get)
            prefix = max((p for p in rules if name.startswith(p)), key=len, default=None)
            if prefix is None:
                self.fail(f"pin {name} has no side in the settings")
                continue
            if side != rules[prefix]:
                self.fail(f"pin {name} on the {side} edge, planned {rules[prefix]}")
            groups.setdefault(prefix, []).append(pin)
        for prefix, end in ends.items():
            pins = groups.get(prefix, [])
            if not pins:
                self.fail(f"no pins {prefix}*")
                continue
            if end in ("north", "south"):
                values, low, high = [p["y"] for p in pins], die[1], die[3]
            else:
                values, low, high = [p["x"] for p in pins], die[0], die[2]
            third = (high - low) / 3
            inside = all(v >= high - third for v in values) if end in ("north", "east") else \
                all(v <= low + third for v in values)
            if not inside:
                self.fail(f"pins {prefix}* are not all at the {end} end of their edge")

    def channel_groups(self):
        """The top's own logic lies in the channel beside what it serves.

        A channel group is named by its instances' prefix, a port group by the
        prefix of the ports whose cells (port buffers) it holds.
        """
        channel = flowcfg.number(self.settings, "channel_width") if "channel_width" in self.settings else 0.0
        die = self.die
        on_port = {}
        for net, connections in self.design["nets"].items():
            ports = [pin for inst, pin in connections if inst == "PIN"]
            for inst, _ in connections:
                if inst != "PIN" and ports:
                    on_port.setdefault(inst, []).extend(ports)
        entries = [(entry, False) for entry in flowcfg.words(self.settings, "channel_groups")] + \
            [(entry, True) for entry in flowcfg.words(self.settings, "port_groups")]
        for entry, by_port in entries:
            prefix, place = entry.split(":")
            side, _, partition = place.partition("@")
            if side == "west":
                box = (die[0], die[1], die[0] + channel, die[3])
            elif side == "east":
                box = (die[2] - channel, die[1], die[2], die[3])
            else:
                span = self.macros[partition]
                low = die[3] - channel if side == "north" else die[1]
                box = (span[0] - channel, low, span[2] + channel, low + channel)
            if by_port:
                members = [c for name, c in self.design["components"].items() if name not in self.macros
                           and any(port.startswith(prefix) for port in on_port.get(name, []))]
            else:
                members = [c for name, c in self.design["components"].items()
                           if name.startswith(prefix) and c["status"] != "UNPLACED"]
            inside = sum(1 for c in members if box[0] <= c["x"] <= box[2] and box[1] <= c["y"] <= box[3])
            share = inside / len(members) if members else 0.0
            print(f"channel group {prefix}*: {inside} of {len(members)} cells in the {side} channel {partition}")
            if share < 0.9:
                self.fail(f"only {share:.0%} of {prefix}* lie in the {side} channel {partition}")

    def layers(self):
        limits = self.limits.get("routing", {})
        for key, setting in (("top_layer", "max_layer"), ("top_supply_layer", "supply_pin_layer")):
            if key in limits and limits[key] != self.settings[setting]:
                self.fail(f"settings {setting} = {self.settings[setting]}, the limits give {key} = {limits[key]}")
        max_layer = LAYERS.index(self.settings["max_layer"])
        for layer in sorted(self.design["special_layers"]):
            if LAYERS.index(layer) > max_layer:
                self.fail(f"power grid on {layer}, above {self.settings['max_layer']}")

    def scan(self):
        nets = self.design["nets"]
        components = self.design["components"]
        masters = self.masters
        driver = {}
        loads = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    # an input port drives its net, an output port loads it
                    port = self.design["pins"].get(pin, {"direction": "OUTPUT"})
                    direction = "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
                else:
                    direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net

        def clock_of(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(32):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = components[source]["master"]
                net = net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
            return None

        def reach(net):
            """Pins that a net reaches through buffers and inverters, with the inversions on the way."""
            found = []
            front = [(net, 0)]
            while front:
                current, inversions = front.pop()
                for inst, pin in loads.get(current, []):
                    master = components[inst]["master"] if inst != "PIN" else ""
                    if master.startswith(("BUF", "INV", "CKINV")):
                        front.append((net_of.get((inst, "Y")), inversions + (not master.startswith("BUF"))))
                    else:
                        found.append((inst, pin, inversions, current))
            return found

        chain_clock = {index: clock for clock, indices in
                       flowcfg.scan_chain_ports(self.settings, self.layout_path).items() for index in indices}
        limit = int(self.settings["scan_chain_max"])
        marker = self.settings.get("sync_first_stage", "stage1")
        seen = set()
        for index, clock in sorted(chain_clock.items()):
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            flops = []
            reaches = False
            while net is not None:
                reached = reach(net)
                scan_loads = [(inst, pin) for inst, pin, _, _ in reached if pin == "SI"]
                if any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin, _, _ in reached):
                    reaches = True
                if len(scan_loads) > 1:
                    self.fail(f"chain {index} forks after {len(flops)} flops")
                    break
                if not scan_loads:
                    break
                inst = scan_loads[0][0]
                if inst in seen:
                    self.fail(f"chain {index} meets {inst} a second time")
                    break
                seen.add(inst)
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            if not flops or not reaches:
                self.fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                continue
            if len(flops) > limit:
                self.fail(f"chain {index} holds {len(flops)} flops, over {limit}")
            clocks = {clock_of(inst) for inst in flops}
            if clocks != {clock}:
                self.fail(f"chain {index} is clocked by {', '.join(sorted(str(c) for c in clocks))}, planned {clock}")
            leaf = flops[-1].replace("\\", "").replace("/", ".").split(".")[-1]
            if leaf.startswith(marker):
                self.fail(f"chain {index} ends on a synchronizer first stage, {flops[-1]}")
            print(f"scan chain {index}: {len(flops)} flops on {clock}")
        scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
        plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
        if plain:
            self.fail(f"{len(plain)} registers are no scan flops, such as {plain[0]}")
        if scan_flops - seen:
            self.fail(f"{len(scan_flops - seen)} scan flops are on no chain, such as {sorted(scan_flops - seen)[0]}")

        # scan_en reaches every enable, uninverted, through buffers of bounded fanout. Repair
        # may move a few loads between the tree's nets, so the bound is a third over the build's.
        fanout = int(int(self.settings["scan_en_fanout"]) * 4 / 3)
        enables = 0
        for inst, pin, inversions, net in reach(net_of.get(("PIN", "scan_en"))):
            if pin == "SE" and inversions % 2 == 0:
                enables += 1
        for net, net_loads in loads.items():
            source = driver.get(net, ("", ""))
            if (source == ("PIN", "scan_en") or source[0].startswith("scan_en_tree")) and len(net_loads) > fanout:
                self.fail(f"scan_en net {net} drives {len(net_loads)} pins, over {fanout}")
        expected = sum(1 for c in components.values() if c["master"].startswith(("SDFH", "ICG")))
        if enables != expected:
            self.fail(f"scan_en reaches {enables} enable pins of {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--scan-layouts", default="constraints/noc_common.sdc",
                        help="constraints that give each chain port its clock")
    args = parser.parse_args()

    settings = flowcfg.read_settings(args.settings)
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(args.lef_dir, "fakeregfile_64x64.lef"))
    for partition in flowcfg.words(settings, "partitions"):
        lefs.append(os.path.join(args.build, partition, f"{partition}.lef"))
    masters = read_lefs(lefs)
    design = read_def(args.def_path)
    limits_path = args.limits or f"signoff/{args.level}.limits.toml"
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    checker = Checker(settings, args.level, design, masters, limits, args.scan_layouts)
    checker.utilization()
    checker.keep_outs()
    checker.macro_orientation()
    checker.pins()
    checker.channel_groups()
    checker.layers()
    checker.scan()
    for error in checker.errors:
        print(f"FLOOR-ERROR: {error}")
    print(f"{args.level}: {'fails' if checker.errors else 'meets'} the floorplan and scan targets"
          f"{f' ({len(checker.errors)} misses)' if checker.errors else ''}")
    sys.exit(1 if checker.errors else 0)


if __name__ == "__main__":
    main()
