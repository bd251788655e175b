"""LEF and DEF readers and the verdict line shared by the layout checks."""

import glob
import os
import re
import tomllib


class CheckError(Exception):
    """An input that is missing or can't be read: the check fails without a figure."""


def kit_lefs(platform_dir):
    lef_dir = os.path.join(platform_dir, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths = [path for path in paths if "_SRAM_" not in path]
    paths.append(os.path.join(lef_dir, "fakeregfile_64x64.lef"))
    return paths


def read_lefs(paths):
    """Masters by name: class, size in um and pin directions."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def kind(master_name, masters):
    """macro, fill (fill and decap), tap or logic."""
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"no LEF view of {master_name}")
    cell_class = master["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE SPACER" or re.match(r"^(FILLER|DECAP)", master_name):
        return "fill"
    if cell_class == "CORE WELLTAP" or master_name.startswith("TAPCELL"):
        return "tap"
    return "logic"


def area(master_name, masters):
    width, height = masters[master_name]["size"]
    return width * height


def read_def(path):
    """Die, rows, components and pins of a DEF, in um."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    design["rows"].append(stripped)
                elif re.match(r"^(COMPONENTS|PINS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                parse_statement(design, section, " ".join(statement))
                statement = []
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no units or die area")
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])
    design["rows"] = [parse_row(row, units) for row in design["rows"]]
    for component in design["components"].values():
        if "x" in component:
            component["x"] /= units
            component["y"] /= units
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"unread component line: {text[:80]}")
        name, master = unescape(words[1]), words[2]
        component = {"master": master, "status": "UNPLACED"}
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            component.update(status=match.group(1), x=float(match.group(2)), y=float(match.group(3)),
                             orient=match.group(4))
        design["components"][name] = component
    elif section == "PINS":
        words = text.split()
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][unescape(words[1])] = {"direction": direction.group(1) if direction else "INPUT",
                                             "use": use.group(1) if use else "SIGNAL"}


def parse_row(text, units):
    words = text.split()
    x, y = float(words[3]), float(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = float(words[11]) if len(words) > 11 else 0.0
    return {"x": x / units, "y": y / units, "count_x": count_x, "count_y": count_y, "step_x": step_x / units,
            "site": words[2]}


def unescape(name):
    return name.replace("\\", "")


def core_box(design):
    """Bounding box of the rows, which is the core as the floorplan made it.

    Rows are cut around macros, so their union is not the core, but their bounding
    box is. The row height is the pitch of the rows, which abut.
    """
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    if any(row["count_y"] != 1 for row in rows):
        raise CheckError("rows of more than one site high are not read")
    ys = sorted({row["y"] for row in rows})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b - a > 1e-6]
    if not steps:
        raise CheckError("the row height can't be told from a single row")
    height = min(steps)
    return (min(row["x"] for row in rows), ys[0],
            max(row["x"] + row["step_x"] * row["count_x"] for row in rows), ys[-1] + height)


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component.get("orient") in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def load_targets(path):
    if not os.path.isfile(path):
        raise CheckError(f"no targets file {path}")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def target(targets, level, key):
    value = targets.get(level, {}).get(key)
    if value is None:
        raise CheckError(f"{key} is not set for {level}")
    return value


def verdict(level, name, figure, unit, limit_text, passed, detail=""):
    """The check's line: level, what, figure, limit and PASS or FAIL."""
    shown = "-" if figure is None else f"{figure:.2f} {unit}".rstrip()
    line = f"{level:<12} {name:<18} {shown:>12}   limit {limit_text:<12} {'PASS' if passed else 'FAIL'}"
    if detail:
        line += f" ({detail})"
    return line


def write_report(reports, level, check, lines):
    folder = os.path.join(reports, level)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{check}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path
