#!/usr/bin/env python3
"""Standard-cell power of each level by clock domain and part of the design, as a table."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import layout_files as lf

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
PARTS = (
    ("tree_root", "clock tree ahead of the gates, with the gates"),
    ("tree_gated", "clock tree behind the gates"),
    ("registers_free", "registers on the free-running clock"),
    ("registers_gated", "registers behind the gates"),
    ("logic", "logic"),
    ("leakage", "leakage"),
)
TOLERANCE = 0.001


def read_tsv(path):
    if not os.path.isfile(path):
        raise lf.CheckError(f"no file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_cells(path):
    cells = {}
    for row in read_tsv(path):
        pins = []
        for entry in row["pins"].split():
            pin, direction, net = entry.split(":", 2)
            pins.append((pin, direction, net))
        cells[row["instance"]] = {"master": row["master"], "clock_network": row["clock_network"] == "1",
                                  "pins": pins}
    if not cells:
        raise lf.CheckError(f"{path} lists no cells")
    return cells


class Netlist:
    def __init__(self, cells, ports):
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in cells.items():
            for pin, direction, net in cell["pins"]:
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.port_of = {}
        for row in ports:
            if row["direction"] == "input":
                self.driver[row["net"]] = (None, row["port"])
                self.port_of[row["net"]] = row["port"]

    def clock_source(self, name, pin, memo, depth=0):
        """Clock port that reaches a clock pin, and whether a clock gate stands on the way."""
        key = (name, pin)
        if key in memo:
            return memo[key]
        if depth > 200:
            raise lf.CheckError(f"clock path of {name}/{pin} does not end")
        net = next((net for p, d, net in self.cells[name]["pins"] if p == pin), None)
        result = (None, False)
        if net is not None and net in self.driver:
            driver, driver_pin = self.driver[net]
            if driver is None:
                result = (driver_pin, False)
            else:
                cell = self.cells[driver]
                if CLOCK_GATE.match(cell["master"]):
                    port, _ = self.clock_source(driver, "CLK", memo, depth + 1)
                    result = (port, True)
                elif cell["clock_network"]:
                    inputs = [p for p, d, n in cell["pins"] if d == "input"]
                    for input_pin in inputs:
                        port, gated = self.clock_source(driver, input_pin, memo, depth + 1)
                        if port is not None:
                            result = (port, gated)
                            break
        memo[key] = result
        return result


def clock_pin(cell):
    names = [pin for pin, direction, net in cell["pins"] if direction == "input"]
    for candidate in ("CLK", "CK", "clk"):
        if candidate in names:
            return candidate
    return names[0] if len(names) == 1 else None


def classify(netlist, masters, clocks):
    """Kind, part and clock domains of every cell."""
    memo = {}
    info = {}
    for name, cell in netlist.cells.items():
        master = cell["master"]
        kind = lf.kind(master, masters)
        if kind == "macro":
            info[name] = {"part": "macro", "domains": ()}
        elif kind in ("fill", "tap"):
            info[name] = {"part": "physical", "domains": ()}
        elif cell["clock_network"]:
            pin = clock_pin(cell)
            port, gated = netlist.clock_source(name, pin, memo) if pin else (None, False)
            gate = CLOCK_GATE.match(master) is not None
            info[name] = {"part": "tree_gated" if gated and not gate else "tree_root",
                          "domains": (port,) if port else ()}
        elif SEQUENTIAL.match(master):
            port, gated = netlist.clock_source(name, "CLK", memo)
            info[name] = {"part": "registers_gated" if gated else "registers_free", "domains": (port,) if port else ()}
        else:
            info[name] = {"part": "logic", "domains": None}

    # Logic takes the domains of the registers that launch into it, and where none
    # does (ports, macros, ties) those of the registers that capture from it
    launched = defaultdict(set)
    work = []
    for name, entry in info.items():
        if entry["part"].startswith("registers"):
            for pin, direction, net in netlist.cells[name]["pins"]:
                if direction == "output":
                    work.append((net, set(entry["domains"])))
    while work:
        net, domains = work.pop()
        for sink, _ in netlist.sinks.get(net, ()):
            if info[sink]["part"] != "logic" or domains <= launched[sink]:
                continue
            launched[sink] |= domains
            for pin, direction, out_net in netlist.cells[sink]["pins"]:
                if direction == "output":
                    work.append((out_net, set(launched[sink])))
    captured = defaultdict(set)
    work = []
    for name, entry in info.items():
        if entry["part"].startswith("registers"):
            for pin, direction, net in netlist.cells[name]["pins"]:
                if direction == "input" and pin != "CLK":
                    work.append((net, set(entry["domains"])))
    while work:
        net, domains = work.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            continue
        name = driver[0]
        if info[name]["part"] != "logic" or domains <= captured[name]:
            continue
        captured[name] |= domains
        for pin, direction, in_net in netlist.cells[name]["pins"]:
            if direction == "input":
                work.append((in_net, set(captured[name])))
    for name, entry in info.items():
        if entry["part"] == "logic":
            entry["domains"] = tuple(sorted(launched[name] or captured[name]))

    for name, entry in info.items():
        unknown = [domain for domain in entry["domains"] if domain not in clocks]
        if unknown:
            raise lf.CheckError(f"{name} is clocked by {unknown[0]}, which is not one of the given clocks")
    return info


def tabulate(info, power, runs):
    """Power in W by (domain, part) for each run, the cells of no domain under None, and
    the same power in the power tool's own groups."""
    table = {run: defaultdict(float) for run in runs}
    groups = {run: defaultdict(float) for run in runs}
    mixed = set()
    for row in power:
        run = row["activity"]
        if run not in table:
            continue
        entry = info.get(row["instance"])
        if entry is None:
            raise lf.CheckError(f"power of {row['instance']}, which the cell list lacks")
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        leakage = float(row["leakage_w"])
        part = entry["part"]
        if part == "macro":
            table[run][(None, "macro")] += dynamic + leakage
            groups[run]["macro"] += dynamic + leakage
            continue
        group = "clock" if part.startswith("tree") else "sequential" if part.startswith("registers") else "combinational"
        groups[run][group] += dynamic + leakage
        if part == "physical":
            part = "logic"
        domains = entry["domains"] or (None,)
        if len(domains) > 1:
            mixed.add(row["instance"])
        for domain in domains:
            table[run][(domain, part)] += dynamic / len(domains)
            table[run][(domain, "leakage")] += leakage / len(domains)
    return table, groups, mixed


def check_totals(table, groups, totals, runs, label):
    """The cells must add up to the power tool's own total and groups."""
    for run in runs:
        if run not in totals:
            raise lf.CheckError(f"no design totals for {run}")
        expected = totals[run]["total_w"] - totals[run]["macro_w"] - totals[run]["pad_w"]
        cells = sum(value for (domain, part), value in table[run].items() if part != "macro")
        if abs(cells - expected) > TOLERANCE * expected:
            raise lf.CheckError(f"{label} {run}: cells add up to {cells * 1e3:.4f} mW, "
                                f"the power tool gives {expected * 1e3:.4f} mW")
        for group in ("sequential", "combinational", "clock", "macro"):
            tool = totals[run][f"{group}_w"]
            if abs(groups[run][group] - tool) > TOLERANCE * max(expected, tool):
                raise lf.CheckError(f"{label} {run}: {group} cells add up to {groups[run][group] * 1e3:.4f} mW, "
                                    f"the power tool's group is {tool * 1e3:.4f} mW")


def register_name(instance):
    """RTL register of a flop, from the name that synthesis kept (u_config.route_q[12][1]$_SDFFE_PP0P_)."""
    name = instance.replace("\\", "").split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def free_registers(info, power, run, count):
    """The RTL registers on free-running clocks that draw most in one run."""
    registers = defaultdict(lambda: [0, 0.0, None])
    for row in power:
        if row["activity"] != run:
            continue
        entry = info[row["instance"]]
        if entry["part"] != "registers_free":
            continue
        register = registers[register_name(row["instance"])]
        register[0] += 1
        register[1] += float(row["internal_w"]) + float(row["switching_w"])
        register[2] = entry["domains"][0] if entry["domains"] else None
    return sorted(registers.items(), key=lambda item: -item[1][1])[:count]


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL:WORK:INSTANCE, the folder of its power_cells.tcl results and the instance shown")
    parser.add_argument("--run", action="append", required=True, help="RUN:HEADING, one column each, idle first")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--registers", type=int, default=0,
                        help="list this many RTL registers on free-running clocks, by their power in the first run")
    parser.add_argument("--source", required=True, help="what the table was generated from, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = [entry.split(":", 1) for entry in args.run]
    try:
        masters = lf.read_lefs(lf.kit_lefs(args.platform) + args.lef)
        lines = [f".. Generated by checks/power_breakdown.py (make power-breakdown) from {args.source}.",
                 "   Do not edit.", "",
                 "Standard-cell power at the typical corner. Macros, and at the top the partitions, are left out.",
                 "Clock tree and register power is internal and switching power, leakage is given apart,",
                 "and a logic cell between two domains is split evenly between them.", ""]
        notes = []
        for spec in args.level:
            level, work, instance = spec.split(":")
            cells = read_cells(os.path.join(work, "cells.tsv"))
            netlist = Netlist(cells, read_tsv(os.path.join(work, "ports.tsv")))
            info = classify(netlist, masters, args.clock)
            level_runs = [f"{instance}.{run}" for run, _ in runs]
            power = read_tsv(os.path.join(work, "power.tsv"))
            totals = {row["activity"]: {key: float(value) for key, value in row.items() if key != "activity"}
                      for row in read_tsv(os.path.join(work, "power.tsv.design"))}
            table, groups, mixed = tabulate(info, power, level_runs)
            check_totals(table, groups, totals, level_runs, level)

            lines += [f"``{level}`` (``{instance}``)", "~" * (len(level) + len(instance) + 11), "",
                      ".. list-table::", "   :header-rows: 1", "",
                      "   * - Clock", "     - Part"] + [f"     - {heading} (mW)" for _, heading in runs]
            domains = [clock for clock in args.clock if any(key[0] == clock for run in level_runs for key in table[run])]
            for domain in domains + [None]:
                keys = [part for part, _ in PARTS if any((domain, part) in table[run] for run in level_runs)]
                for part in keys:
                    label = dict(PARTS)[part] if domain else ("leakage of those, fill, decap and taps" if part == "leakage"
                                                              else "cells on no register's path (ties, feedthroughs)")
                    lines += [f"   * - {'``' + domain + '``' if domain else 'none'}", f"     - {label}"]
                    lines += [f"     - {mw(table[run].get((domain, part), 0.0))}" for run in level_runs]
                if domain:
                    lines += [f"   * - ``{domain}``", "     - all"]
                    lines += [f"     - {mw(sum(v for (d, p), v in table[run].items() if d == domain))}"
                              for run in level_runs]
            lines += ["   * - all", "     - standard cells"]
            cell_totals = [sum(v for (d, p), v in table[run].items() if p != "macro") for run in level_runs]
            lines += [f"     - {mw(value)}" for value in cell_totals]
            lines += ["   * - all", "     - idle share of this run"]
            lines += ["     -"] + [f"     - {100.0 * cell_totals[0] / value:.1f}%" for value in cell_totals[1:]]
            lines.append("")
            if args.registers:
                lines += [f"Registers of ``{level}`` on free-running clocks that draw most at idle:", "",
                          ".. list-table::", "   :header-rows: 1", "",
                          "   * - Register", "     - Clock", "     - Flops", f"     - {runs[0][1]} (mW)"]
                for register, (flops, value, domain) in free_registers(info, power, level_runs[0], args.registers):
                    lines += [f"   * - ``{register}``", f"     - ``{domain}``", f"     - {flops}", f"     - {mw(value)}"]
                lines.append("")
            counts = defaultdict(int)
            for entry in info.values():
                counts[entry["part"]] += 1
            notes.append(f"{level}: {counts['registers_free']} registers on free-running clocks, "
                         f"{counts['registers_gated']} behind gates, {counts['tree_root'] + counts['tree_gated']} "
                         f"clock tree cells, {len(mixed)} logic cells split between domains")
        lines += ["Cell counts: " + "; ".join(notes) + ".", ""]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
    except (lf.CheckError, OSError, ValueError, KeyError) as error:
        sys.exit(f"power_breakdown.py: {error}")
    print("\n".join(notes))
    print(f"table {args.out}")


if __name__ == "__main__":
    main()
