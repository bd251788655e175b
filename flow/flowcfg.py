"""Settings and geometry shared by the floorplan, macro, pin and check scripts."""

import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DBU = 1000

# Track grid of each routing layer as the floorplan makes it (offset, pitch) in um
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(.*)$", line)
            if not match:
                raise SystemExit(f"{path}:{number}: expected 'name = value'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def number(settings, key):
    return float(settings[key])


def words(settings, key):
    return settings.get(key, "").split()


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def core_box(settings, die_width):
    """Core of a partition: whole rows inside the die height, centred, with the margin at the sides."""
    die_height = number(settings, "die_height")
    margin = number(settings, "core_margin")
    rows = int((die_height - 2 * margin) / ROW_HEIGHT + 1e-9)
    height = rows * ROW_HEIGHT
    bottom = snap_down((die_height - height) / 2, 0.001)
    return (margin, bottom, round(die_width - margin, 3), round(bottom + height, 3))


def scan_layouts(path="constraints/noc_common.sdc"):
    """Scan layouts of the constraints: clock and chain count pairs, by variable name."""
    with open(path) as handle:
        text = handle.read()
    layouts = {}
    for name, body in re.findall(r"^set (\w+_scan) \{([^}]*)\}", text, re.M):
        words_ = body.split()
        layouts[name] = [(words_[index], int(words_[index + 1])) for index in range(0, len(words_), 2)]
    return layouts


def scan_chain_ports(settings, path="constraints/noc_common.sdc"):
    """Chain port indices of each clock at this level, after the chains of the blocks before it."""
    layouts = scan_layouts(path)
    chain = sum(count for name in words(settings, "scan_layouts_before") for _, count in layouts[name])
    ports = {}
    for clock, count in layouts[settings["scan_layout"]]:
        ports.setdefault(clock, []).extend(range(chain, chain + count))
        chain += count
    return ports


def read_abstract(path):
    """Size of a partition's abstract LEF, and the boxes and layer of each pin."""
    size = None
    pins = {}
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words_ = line.split()
            if not words_:
                continue
            if words_[0] == "SIZE" and size is None:
                size = (float(words_[1]), float(words_[3]))
            elif words_[0] == "PIN":
                name = words_[1]
                pins[name] = []
            elif words_[0] == "LAYER" and name is not None:
                layers.setdefault(name, words_[1])
            elif words_[0] == "RECT" and name is not None:
                pins[name].append([float(value) for value in words_[1:5]])
            elif words_[0] == "END" and len(words_) > 1 and words_[1] == name:
                name = None
    return size, pins, layers


def read_table(path):
    """Rows of a tab-separated dump written by a stage script; '#' starts a header."""
    rows = []
    with open(path) as handle:
        header = None
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].split("\t")
                continue
            if line:
                rows.append(dict(zip(header, line.split("\t"))))
    return rows


def bus_order(name):
    """Sort key that keeps bus bits in numeric order (flit[2] before flit[10])."""
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def pin_slots(layers, start, length, spacing_tracks, count, downward=False):
    """Track positions for count pins along one edge, shared by the given layers.

    Each layer offers every spacing_tracks-th track from start on; the slots of all
    layers are merged by position, so neighbouring pins alternate between layers.
    Returns (layer, position) pairs in the order the pins are given.
    """
    slots = []
    for layer in layers:
        offset, pitch = TRACKS[layer]
        step = pitch * spacing_tracks
        first = offset + math.ceil((start - offset) / pitch - 1e-9) * pitch
        position = first
        while position <= start + length + 1e-9:
            slots.append((position, layer))
            position += step
    slots.sort()
    if downward:
        slots.reverse()
    if len(slots) < count:
        raise ValueError(f"{count} pins need more than {length:.2f} um on {' '.join(layers)}")
    return [(layer, round(position, 3)) for position, layer in slots[:count]]


def span_length(layers, spacing_tracks, count):
    """Shortest edge length that holds count pins on the given layers."""
    per_um = sum(1.0 / (TRACKS[layer][1] * spacing_tracks) for layer in layers)
    length = count / per_um
    while True:
        try:
            pin_slots(layers, 0.0, length, spacing_tracks, count)
            return round(length, 3)
        except ValueError:
            length += 0.1
