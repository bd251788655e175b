"""Records of how each hand-off view was made, and the manifest of them all."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

# Views of one level: kind, file name pattern, and whether it comes per corner or per mode
VIEWS = [
    ("gds", "{level}.gds", None),
    ("netlist", "{level}.v", None),
    ("lef", "{level}.lef", None),
    ("liberty", "{level}_{corner}.lib", "corner"),
    ("spef", "{level}_{corner}.spef", "corner"),
    ("sdc", "{level}.{mode}.sdc", "mode"),
    ("tied", "{level}.tied.tsv", None),
]

# First bytes or a line that each kind must hold
SIGNATURES = {
    "gds": lambda head, level: head[:4] == b"\x00\x06\x00\x02",
    "netlist": lambda head, level: f"module {level}".encode() in head,
    "lef": lambda head, level: f"MACRO {level}".encode() in head,
    "liberty": lambda head, level: b"library (" in head or b"library(" in head,
    "spef": lambda head, level: head.startswith(b"*SPEF") and f'*DESIGN "{level}"'.encode() in head,
    "sdc": lambda head, level: b"create_clock" in head,
    "tied": lambda head, level: head.startswith(f"# Outputs of {level} tied".encode()),
}
SIGNATURE_BYTES = 1 << 20

SPEF_NOTE = "one extraction with the kit's only rule set, written for each corner"


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_state():
    """Commit of the checkout, marked -dirty when tracked or new files differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"hand-off: no commit for the record ({error})")
    return commit + ("-dirty" if status.strip() else "")


def record_path(handoff, revision, level, view):
    return os.path.join(handoff, "log", revision, level, os.path.basename(view) + ".json")


def record(args):
    database_sha256 = None
    with open(args.inputs) as handle:
        for line in handle:
            digest, _, path = line.rstrip("\n").partition("  ")
            if path == args.database:
                database_sha256 = digest
    if database_sha256 is None:
        raise SystemExit(f"hand-off: {args.database} is not among the inputs in {args.inputs}")
    entry = {
        "revision": args.revision,
        "level": args.level,
        "kind": args.kind,
        "corner": args.corner or "",
        "mode": args.mode or "",
        "file": os.path.relpath(args.view, args.handoff),
        "target": args.target,
        "step": args.step,
        "source": args.source or "",
        "origin": args.origin or "",
        "database": args.database,
        "database_sha256": database_sha256,
        "log": args.log or "",
        "commit": checkout_state(),
        "note": SPEF_NOTE if args.kind == "spef" else "",
    }
    with open(record_path(args.handoff, args.revision, args.level, args.view), "w") as handle:
        json.dump(entry, handle, indent=1)
        handle.write("\n")
    return 0


def expected_views(args):
    for revision in args.revisions:
        for level in args.levels:
            for kind, pattern, per in VIEWS:
                if per == "corner":
                    for corner in args.corners:
                        yield revision, level, kind, corner, "", pattern.format(level=level, corner=corner.lower())
                elif per == "mode":
                    for mode in args.modes:
                        yield revision, level, kind, "", mode, pattern.format(level=level, mode=mode)
                else:
                    yield revision, level, kind, "", "", pattern.format(level=level)


def size_text(size):
    if size >= 1 << 20:
        return f"{size / (1 << 20):.1f} MiB"
    return f"{size / (1 << 10):.1f} KiB"


COLUMNS = ["revision", "level", "kind", "corner", "mode", "file", "size", "sha256",
           "target", "step", "source", "origin", "database", "database_sha256", "commit", "note"]


def write(args):
    errors = []
    rows = []
    listed = {}
    for revision, level, kind, corner, mode, name in expected_views(args):
        relative = os.path.join(revision, level, name)
        path = os.path.join(args.handoff, relative)
        listed.setdefault((revision, level), set()).add(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{relative}: missing or empty")
            continue
        with open(path, "rb") as handle:
            head = handle.read(SIGNATURE_BYTES)
        if not SIGNATURES[kind](head, level):
            errors.append(f"{relative}: does not read as a {kind} view of {level}")
        try:
            with open(record_path(args.handoff, revision, level, name)) as handle:
                entry = json.load(handle)
        except (OSError, ValueError):
            errors.append(f"{relative}: no record of the run that made it")
            continue
        made = (entry["revision"], entry["level"], entry["kind"], entry["corner"], entry["mode"], entry["file"])
        if made != (revision, level, kind, corner, mode, relative):
            errors.append(f"{relative}: its record describes {made}")
        entry.update(size=os.path.getsize(path), sha256=sha256_of(path))
        rows.append(entry)

    # Files left from an earlier run would be handed over unlisted
    for (revision, level), names in listed.items():
        folder = os.path.join(args.handoff, revision, level)
        for name in sorted(set(os.listdir(folder)) - names) if os.path.isdir(folder) else []:
            errors.append(f"{os.path.join(revision, level, name)}: not a view of the hand-off")

    # The corners' SPEF files come from one extraction, as their note says
    for revision in args.revisions:
        for level in args.levels:
            digests = {row["sha256"] for row in rows if (row["revision"], row["level"], row["kind"]) == (revision, level, "spef")}
            if len(digests) > 1:
                errors.append(f"{revision}/{level}: the corners' SPEF files differ, against their note")

    if errors:
        for error in errors:
            print(f"hand-off: {error}")
        print(f"hand-off: {len(errors)} errors, no manifest written")
        for name in ("manifest.tsv", "manifest.txt"):
            if os.path.exists(os.path.join(args.handoff, name)):
                os.remove(os.path.join(args.handoff, name))
        return 1

    with open(os.path.join(args.handoff, "manifest.tsv"), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    with open(os.path.join(args.handoff, "manifest.txt"), "w") as handle:
        handle.write(readable(rows, args))
    print(f"hand-off: {len(rows)} views listed in {os.path.join(args.handoff, 'manifest.tsv')}")
    return 0


def readable(rows, args):
    lines = ["NoC segment hand-off views", ""]
    for revision in args.revisions:
        for level in args.levels:
            group = [row for row in rows if (row["revision"], row["level"]) == (revision, level)]
            lines.append(f"{revision} revision, {level}")
            lines.append(f"  {'file':28} {'kind':8} {'corner/mode':12} {'size':>10}  {'sha256':16}  made by")
            for row in group:
                condition = row["corner"] or row["mode"] or "-"
                made_by = f"copy, from {row['origin']}" if row["step"] == "copy" else row["step"]
                lines.append(f"  {os.path.basename(row['file']):28} {row['kind']:8} {condition:12} "
                             f"{size_text(row['size']):>10}  {row['sha256'][:16]}  {made_by}")
            databases = sorted({(row["database"], row["database_sha256"]) for row in group})
            commits = sorted({row["commit"] for row in group})
            for database, digest in databases:
                lines.append(f"  from {database} (sha256 {digest[:16]}), make target {group[0]['target']}")
            lines.append(f"  at commit {', '.join(commits)}")
            lines.append("")
    lines += [
        "Notes",
        "",
        "The kit has one set of extraction rules, so the SS, TT and FF SPEF files of a",
        "level hold one extraction and are identical. The corners differ only in the",
        "cell libraries that the timer reads with them.",
        "",
        "Times are in ps and capacitances in fF, as in the kit's libraries. Each SDC is",
        "the mode's constraints as the timer reads them on the finished layout, with",
        "the clocks propagated and the port budgets referred to the register clock pin",
        "nearest the mean clock arrival.",
        "",
        "The top's LEF and Liberty views are written from its finished layout with the",
        "functional constraints, scan_en free and no driving cell at the inputs. The",
        "partitions' views are those that the top was placed and signed off with.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("record", help="record the run that made one view")
    one.add_argument("--handoff", required=True)
    one.add_argument("--revision", required=True)
    one.add_argument("--level", required=True)
    one.add_argument("--kind", required=True, choices=[kind for kind, _, _ in VIEWS])
    one.add_argument("--corner")
    one.add_argument("--mode")
    one.add_argument("--view", required=True)
    one.add_argument("--target", required=True)
    one.add_argument("--step", required=True, help="copy, or the script that wrote the view")
    one.add_argument("--source", help="file copied or constraints read")
    one.add_argument("--origin", help="what made the file copied")
    one.add_argument("--database", required=True)
    one.add_argument("--inputs", required=True, help="checksums of the level's inputs")
    one.add_argument("--log")

    every = commands.add_parser("write", help="check every view and write the manifest")
    every.add_argument("--handoff", required=True)
    every.add_argument("--revisions", nargs="+", required=True)
    every.add_argument("--levels", nargs="+", required=True)
    every.add_argument("--corners", nargs="+", required=True)
    every.add_argument("--modes", nargs="+", required=True)

    args = parser.parse_args()
    return record(args) if args.command == "record" else write(args)


if __name__ == "__main__":
    sys.exit(main())
