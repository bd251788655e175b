#!/usr/bin/env python3
"""Four-state simulation of one level from an unknown start: no control output may be unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

import benches
import netlist

# Control outputs are the handshake and flow control ports: valid, ready, credit and up
CONTROL = benches.HANDSHAKE


def clock_periods(sdc):
    """Functional periods in ns, as the level's constraints declare them (noc_clock NAME PS)."""
    periods = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"\s*noc_clock\s+(\w+)\s+([\d.]+)\s*$", line)
        if match:
            periods[match.group(1)] = float(match.group(2)) / 1000
    return periods


def read_trace(path, widths):
    releases = {}
    samples = []
    end = None
    total = sum(widths)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "release" and len(fields) == 3:
            releases[fields[1]] = float(fields[2])
        elif fields and fields[0] == "end" and len(fields) == 2:
            end = float(fields[1])
            break
        elif len(fields) == len(widths) + 1 and all(len(value) == size for value, size in zip(fields[1:], widths)):
            samples.append((float(fields[0]), fields[1:]))
        else:
            raise ValueError(f"{path}:{number}: unexpected line")
    if end is None:
        raise ValueError(f"{path}: the trace stops before its end")
    if total == 0 or not samples:
        raise ValueError(f"{path}: no samples")
    return releases, samples, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="the level's functional constraints, for the clock periods")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--strap", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"))
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.mkdir(parents=True, exist_ok=True)
    summary = report / f"reset_{args.level}.txt"
    summary.unlink(missing_ok=True)

    def fail(message):
        summary.write_text(f"{args.level}: FAIL, {message}\n")
        print(f"reset {args.level}: FAIL, {message}")
        sys.exit(1)

    for path in [args.netlist, args.sdc] + [path for _, path in args.partition] + args.models:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    try:
        modules = netlist.read_modules(args.netlist)
    except (ValueError, StopIteration) as error:
        fail(f"netlist not read: {error}")
    module = modules.get(args.level)
    if module is None or len(modules) != 1:
        fail(f"{args.netlist} does not hold {args.level} alone")

    periods = clock_periods(args.sdc)
    clocks = [port for port in module.ports if port.endswith("_clk") and module.directions[port] == "input"]
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        fail(f"no period for {', '.join(missing)} in {args.sdc}")
    straps = dict((port, int(value)) for port, value in args.strap)
    unset = [port for port in module.ports if benches.STRAP.match(port) and port not in straps]
    if unset:
        fail(f"no value for strap {', '.join(unset)}")

    outputs = [port for port in module.ports if module.directions[port] == "output"]
    widths = [benches.width(module, port) for port in outputs]
    control = [port for port in outputs if CONTROL.search(port)]
    if not control:
        fail("no control outputs found")
    (work / "reset_x_tb.sv").write_text(
        benches.reset_bench(module, periods, args.reset_cycles, args.window_cycles, straps))

    files = list(args.models) + [path for _, path in args.partition] + [args.netlist, work / "reset_x_tb.sv"]
    (work / "reset.trace").unlink(missing_ok=True)
    ran, seconds, message = benches.simulate(args.simulate, "reset_x_tb", files, work, args.timeout)
    if not ran:
        fail(message)
    try:
        releases, samples, end = read_trace(work / "reset.trace", widths)
    except (OSError, ValueError) as error:
        fail(f"trace not read: {error}")
    resets = [port for port in module.ports if port.endswith("_rst_n") and module.directions[port] == "input"]
    if sorted(releases) != sorted(resets):
        fail(f"the trace releases {sorted(releases)}, the level has {sorted(resets)}")
    released = max(releases.values())
    window = [(time, values) for time, values in samples if time >= released]
    if not window:
        fail("no samples after the last reset release")

    # Unknown bits in the window, and the last time each control output was unknown
    unknown = {}
    last_unknown = {}
    for time, values in window:
        for port, value in zip(outputs, values):
            if re.search(r"[xXzZ]", value):
                bits = {len(value) - 1 - position for position, digit in enumerate(value) if digit in "xXzZ"}
                unknown.setdefault(port, set()).update(bits)
                last_unknown[port] = time
    unknown_until = {}
    for port in control:
        position = outputs.index(port)
        times = [time for time, values in samples if re.search(r"[xXzZ]", values[position])]
        unknown_until[port] = max(times) if times else None

    def named(port):
        bits = sorted(unknown[port])
        if benches.width(module, port) == 1:
            return port
        if len(bits) == benches.width(module, port):
            return f"{port}[all]"
        return f"{port}[{','.join(str(bit) for bit in bits[:8])}{',...' if len(bits) > 8 else ''}]"

    failing = [port for port in control if port in unknown]
    data_unknown = [port for port in outputs if port in unknown and port not in control]
    cycles = round((end - released) / periods.get("noc_clk", periods[clocks[0]]))
    figures = (f"{len(control)} control outputs, {cycles} noc_clk cycles after the last release at "
               f"{released:.3f} ns, {seconds:.0f} s")
    if failing:
        verdict = f"FAIL, unknown: {', '.join(named(port) for port in failing)}; {figures}"
    else:
        verdict = f"pass, {figures}"

    lines = [f"{args.level}: {verdict}", f"netlist {args.netlist}"]
    lines += [f"partition {module_name} {path}" for module_name, path in args.partition]
    lines += [f"release {port} at {time:.3f} ns" for port, time in sorted(releases.items(), key=lambda item: item[1])]
    lines.append(f"window {released:.3f} to {end:.3f} ns")
    final = dict(zip(outputs, window[-1][1]))
    for port in control:
        state = f"UNKNOWN {named(port)}, last at {last_unknown[port]:.3f} ns" if port in unknown else "known"
        since = "from the start" if unknown_until[port] is None else f"last unknown at {unknown_until[port]:.3f} ns"
        lines.append(f"control {port}: {state} ({since}), ends at {final[port]}")
    for port in data_unknown:
        lines.append(f"data {named(port)}: unknown in the window, not a control output")
    summary.write_text("\n".join(lines) + "\n")
    print(f"reset {args.level}: {verdict}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
