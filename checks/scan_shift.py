#!/usr/bin/env python3
"""Shift simulation through every scan chain of one level, with the chains traced from its netlist."""

import argparse
import random
import sys
from pathlib import Path

import benches
import netlist
import scan_trace


def load_models(paths):
    outputs = {}
    for path in paths:
        outputs.update(netlist.cell_outputs(path))
    return outputs


def compare_file(chains, stitch):
    """Faults where the traced chains and the stitch stage's record differ."""
    faults = {}
    for index, chain in chains.items():
        own = [flop for flop in chain.flops if "/" not in flop]
        if not own and chain.route:
            continue
        recorded = stitch.get(index)
        if recorded is None:
            faults[index] = "not in the stitch record"
        elif recorded != own:
            position = next((number for number, (a, b) in enumerate(zip(recorded, own)) if a != b),
                            min(len(recorded), len(own)))
            faults[index] = f"differs from the stitch record at position {position} ({len(recorded)} recorded)"
    for index in stitch:
        if index not in chains:
            faults[index] = "recorded but has no scan_out port"
    return faults


def read_trace(path, chains):
    """scan_in and scan_out bits of each cycle, chain 0 first."""
    scan_in, scan_out = [], []
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line == "end":
            complete = True
            break
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains or int(fields[0]) != len(scan_in):
            raise ValueError(f"{path}:{number}: unexpected line")
        scan_in.append(fields[1][::-1])
        scan_out.append(fields[2][::-1])
    if not complete:
        raise ValueError(f"{path}: the trace stops before its end")
    return scan_in, scan_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch", required=True, help="the stitch stage's chain record of this level")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.mkdir(parents=True, exist_ok=True)
    summary = report / f"shift_{args.level}.txt"
    table = report / f"shift_{args.level}.tsv"
    summary.unlink(missing_ok=True)
    table.unlink(missing_ok=True)

    def fail(message):
        summary.write_text(f"{args.level}: FAIL, {message}\n")
        print(f"shift {args.level}: FAIL, {message}")
        sys.exit(1)

    for path in [args.netlist, args.stitch] + [path for _, path in args.partition] + args.models:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # Chains traced through the netlist and the partitions' netlists
    try:
        outputs = load_models(args.models)
        partitions = {}
        for module, path in args.partition:
            partition = scan_trace.load(path, outputs)
            if partition.module.name != module:
                fail(f"{path} holds {partition.module.name}, not {module}")
            partition.trace_all()
            partitions[module] = partition
        level = scan_trace.load(args.netlist, outputs, partitions)
        chains = level.trace_all()
        stitch = scan_trace.read_stitch(args.stitch)
    except (ValueError, StopIteration) as error:
        fail(f"netlist or record not read: {error}")
    if level.module.name != args.level:
        fail(f"{args.netlist} holds {level.module.name}")
    if not chains:
        fail("no scan_out ports")
    file_faults = compare_file(chains, stitch)

    # Own flops on no chain, and partition chains that no port reaches
    on_chains = {flop for chain in chains.values() for flop in chain.flops}
    loose = [flop for flop in level.own_scan_flops() if flop not in on_chains]
    reached = {hop for chain in chains.values() for hop in chain.route}
    unreached = []
    for instance in level.module.instances:
        if instance.cell in partitions:
            unreached += [f"{instance.name}:{index}" for index in partitions[instance.cell].chains
                          if f"{instance.name}:{index}" not in reached]

    # Pattern: a seeded random sequence for each chain, twice the longest chain and more
    longest = max(len(chain.flops) for chain in chains.values())
    cycles = 2 * longest + 64
    count = max(chains) + 1
    generators = [random.Random(f"{args.level}:{index}") for index in range(count)]
    with open(work / "pattern.mem", "w") as handle:
        for _ in range(cycles):
            handle.write("".join(str(generator.getrandbits(1)) for generator in generators)[::-1] + "\n")
    (work / "scan_shift_tb.sv").write_text(benches.shift_bench(level.module, count, cycles))

    files = list(args.models) + [path for _, path in args.partition] + [args.netlist, work / "scan_shift_tb.sv"]
    (work / "shift.trace").unlink(missing_ok=True)
    ran, seconds, message = benches.simulate(args.simulate, "scan_shift_tb", files, work, args.timeout)
    if not ran:
        fail(message)
    try:
        scan_in, scan_out = read_trace(work / "shift.trace", count)
    except (OSError, ValueError) as error:
        fail(f"trace not read: {error}")
    if len(scan_in) != cycles:
        fail(f"the trace holds {len(scan_in)} of {cycles} cycles")

    # out[m] must equal in[m - length], inverted when the chain's parity is odd
    rows = []
    failed = 0
    for index in range(count):
        chain = chains.get(index)
        if chain is None:
            rows.append((index, "-", "-", "-", "-", "FAIL", "no scan_out port"))
            failed += 1
            continue
        length = len(chain.flops)
        notes = list(chain.faults)
        if index in file_faults:
            notes.append(file_faults[index])
        mismatches = 0
        first = None
        if length:
            for cycle in range(length, cycles):
                expected = str(int(scan_in[cycle - length][index]) ^ chain.parity)
                if scan_out[cycle][index] != expected:
                    mismatches += 1
                    first = cycle if first is None else first
        if mismatches:
            notes.append(f"{mismatches} of {cycles - length} bits wrong, first at cycle {first}")
        status = "FAIL" if notes else "pass"
        failed += bool(notes)
        route = "+".join(chain.route) or "own"
        rows.append((index, length, chain.inversions, "odd" if chain.parity else "even", route, status,
                     "; ".join(notes)))

    with open(table, "w") as handle:
        handle.write("#chain\tlength\tinversions\tparity\tthrough\tresult\tnote\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    problems = []
    if failed:
        problems.append(f"{failed} of {count} chains fail")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    if unreached:
        problems.append(f"{len(unreached)} partition chains reach no port, such as {unreached[0]}")
    lengths = [len(chain.flops) for chain in chains.values()]
    figures = (f"{count} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"{cycles} cycles in {seconds:.0f} s")
    verdict = f"FAIL, {'; '.join(problems)}; {figures}" if problems else f"pass, {figures}"
    lines = [f"{args.level}: {verdict}", f"netlist {args.netlist}", f"stitch record {args.stitch}"]
    lines += [f"partition {module} {path}" for module, path in args.partition]
    lines += [f"chain {row[0]}: {row[5]}, {row[1]} flops, {row[3]} parity, {row[4]}" + (f", {row[6]}" if row[6] else "")
              for row in rows]
    lines += [f"flop on no chain: {flop}" for flop in loose[:20]]
    lines += [f"partition chain reaching no port: {hop}" for hop in unreached]
    summary.write_text("\n".join(lines) + "\n")
    print(f"shift {args.level}: {verdict}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
