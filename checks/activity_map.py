#!/usr/bin/env python3
"""Carries the switching activity of an RTL simulation onto the pins of one level's netlist."""

import argparse
import re
import sys

import layout_files as lf

# Output pins that carry a register's value, and whether they invert it
REGISTER_OUTPUTS = {"Q": False, "QN": True}
INSERTED_PORTS = re.compile(r"^scan_(en|in)(\[\d+\])?$")


def read_saif(path):
    """Nets of every instance of a SAIF file, by instance path (a tuple of names)."""
    nets = {}
    stack = []
    duration = None
    timescale = None
    in_net = False
    net_line = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if in_net:
                if line == ")":
                    in_net = False
                    continue
                match = net_line.match(line)
                if not match:
                    raise lf.CheckError(f"{path}:{number}: unread net line")
                name = lf.unescape(match.group(1))
                nets.setdefault(tuple(stack), {})[name] = tuple(int(match.group(i)) for i in range(2, 6))
            elif line.startswith("(INSTANCE "):
                stack.append(lf.unescape(line.split()[1]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE "):
                timescale = line
            elif not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                      "(DIVIDER", "(VENDOR", "(VERSION", "(DATE")):
                raise lf.CheckError(f"{path}:{number}: unread line")
    if duration is None or timescale != "(TIMESCALE 1 ps)":
        raise lf.CheckError(f"{path} has no duration or is not in ps")
    return nets, duration


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_path(instance):
    """RTL scope and bit of a register, from the name that synthesis kept (u_alloc.busy_q[3]$_SDFFE_PP0P_)."""
    name = instance.split("$", 1)[0]
    parts = name.split(".")
    return tuple(parts[:-1]), parts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="the simulation's activity")
    parser.add_argument("--scope", required=True, help="the level's instance in it, such as noc_segment_tb.dut.u_mem")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition LEFs (the top)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock ports, which are not annotated")
    parser.add_argument("--out", required=True, help="SAIF of the netlist's pins")
    parser.add_argument("--min-mapped-pct", type=float, default=95.0,
                        help="share of register outputs that must find their RTL bit")
    args = parser.parse_args()

    try:
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        design = lf.read_def(args.def_path)
        nets, duration = read_saif(args.saif)
        scope = tuple(args.scope.split("."))
        if scope not in nets:
            raise lf.CheckError(f"no instance {args.scope} in {args.saif}")

        def activity(path, net, invert=False):
            found = nets.get(scope + path, {})
            values = found.get(net)
            if values is None and not net.endswith("]"):
                # a one-bit vector loses its index in the netlist
                values = found.get(net + "[0]")
            if values is None:
                return None
            zero, one, unknown, toggles = values
            return (one, zero, unknown, toggles) if invert else values

        annotated = {}
        counts = {"registers": 0, "registers mapped": 0, "clock gates": 0, "clock gates mapped": 0,
                  "macro outputs": 0, "macro outputs mapped": 0}
        missing = []
        for name, component in sorted(design["components"].items()):
            master = component["master"]
            cell_kind = lf.kind(master, masters)
            outputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
            if cell_kind == "macro":
                for pin in outputs:
                    counts["macro outputs"] += 1
                    value = activity(tuple(name.split(".")), pin)
                    if value is None:
                        missing.append(f"{name}/{pin}")
                    else:
                        counts["macro outputs mapped"] += 1
                        annotated.setdefault(name, {})[pin] = value
            elif master.startswith("ICG"):
                counts["clock gates"] += 1
                value = activity(tuple(name.split(".")), "GCLK")
                if value is None:
                    missing.append(f"{name}/GCLK")
                else:
                    counts["clock gates mapped"] += 1
                    annotated.setdefault(name, {})["GCLK"] = value
            elif re.match(r"^(DFF|SDF|DHL|DLL)", master):
                counts["registers"] += 1
                path, bit = register_path(name)
                pins = [pin for pin in outputs if pin in REGISTER_OUTPUTS]
                values = {pin: activity(path, bit, REGISTER_OUTPUTS[pin]) for pin in pins}
                if not pins or any(value is None for value in values.values()):
                    missing.append(name)
                else:
                    counts["registers mapped"] += 1
                    annotated.setdefault(name, {}).update(values)

        ports = {}
        held = []
        for port, pin in sorted(design["pins"].items()):
            if pin["direction"] != "INPUT" or pin["use"] in ("POWER", "GROUND") or port in args.clock:
                continue
            value = activity((), port)
            if value is None and INSERTED_PORTS.match(port):
                value = (duration, 0, 0, 0)
                held.append(port)
            if value is None:
                missing.append(port)
            else:
                ports[port] = value

        mapped_pct = 100.0 * counts["registers mapped"] / counts["registers"] if counts["registers"] else 0.0
        with open(args.out, "w") as handle:
            handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                         f'(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {design["name"]}\n(NET\n')
            for port, (zero, one, unknown, toggles) in ports.items():
                handle.write(f"({escape(port)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles}))\n")
            handle.write(")\n")
            for name, pins in annotated.items():
                handle.write(f"(INSTANCE {escape(name)}\n(NET\n")
                for pin, (zero, one, unknown, toggles) in pins.items():
                    handle.write(f"({escape(pin)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles}))\n")
                handle.write(")\n)\n")
            handle.write(")\n)\n")

        lines = [f"activity of {args.scope} in {args.saif} ({duration / 1000.0:.1f} ns) on {args.def_path}"]
        lines += [f"{key}: {value}" for key, value in counts.items()]
        lines.append(f"input ports annotated: {len(ports)}, held at 0 as inserted in layout: {' '.join(held) or 'none'}")
        lines.append(f"register outputs mapped: {mapped_pct:.2f}% (at least {args.min_mapped_pct:g}%)")
        lines += [f"not found in the simulation: {name}" for name in missing]
        with open(args.out + ".txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{args.out}: {counts['registers mapped']} of {counts['registers']} registers, "
              f"{counts['clock gates mapped']} of {counts['clock gates']} clock gates, "
              f"{counts['macro outputs mapped']} of {counts['macro outputs']} macro outputs and {len(ports)} ports")
        if counts["registers"] == 0 or mapped_pct < args.min_mapped_pct:
            raise lf.CheckError(f"only {mapped_pct:.2f}% of the register outputs found their RTL bit")
        if counts["clock gates mapped"] != counts["clock gates"]:
            raise lf.CheckError("a clock gate has no activity in the simulation")
    except (lf.CheckError, OSError, ValueError) as error:
        sys.exit(f"activity_map.py: {error}")


if __name__ == "__main__":
    main()
