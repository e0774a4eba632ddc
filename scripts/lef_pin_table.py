#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_pin_table.py
# Pin, obstruction and arc table of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIBERTY_VIEWS = ("slow", "slow_min", "fast", "fast_min")
TECH_LEF = Path("/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")

# The abstract writer copies every cell's own implant shapes into OBS, so those
# layers follow the placement. A router reads only routing and cut layers,
# and the comparison judges only those.
JUDGED_LAYER_TYPES = ("ROUTING", "CUT")

# Columns that name a line's item, after the kind. The rest is its value.
KEY_COLUMNS = {"macro": 1, "pin": 1, "obs": 1, "cell": 1, "bus": 1, "port": 1, "arc": 3}

KIND_TITLES = {"macro": "outline", "pin": "pins", "obs": "obstructions", "cell": "model cell",
               "bus": "model buses", "port": "model ports", "arc": "model arcs"}


class TableError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ==============================================================================
# LEF
# ==============================================================================

class Tokens:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.index = 0
        self.path = path

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index] if self.more() else None

    def next(self):
        if not self.more():
            raise TableError(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.peek() == name):
            pass
        self.next()


def read_lef(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"LEF {path} not found")
    stream = Tokens(path)
    dbu = None
    macro = None
    while stream.more():
        word = stream.next()
        if word == "UNITS":
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words[2])
            stream.next()
            stream.next()
        elif word in ("VIA", "SITE"):
            stream.skip_block(stream.next())
        elif word == "PROPERTYDEFINITIONS":
            stream.skip_block(word)
        elif word == "MACRO":
            if macro is not None:
                raise TableError(f"{path}: more than one MACRO")
            macro = read_macro(stream, stream.next())
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.next()
        else:
            stream.index -= 1
            stream.statement()
    if macro is None:
        raise TableError(f"{path}: no MACRO")
    if dbu is None:
        raise TableError(f"{path}: no DATABASE MICRONS")
    macro["dbu"] = dbu
    return macro


def read_macro(stream, name):
    macro = {"name": name, "statements": [], "pins": {}, "obs": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise TableError(f"MACRO {name}: END does not match")
            return macro
        if word == "PIN":
            pin = stream.next()
            if pin in macro["pins"]:
                raise TableError(f"MACRO {name}: PIN {pin} given twice")
            macro["pins"][pin] = read_pin(stream, pin)
        elif word == "OBS":
            macro["obs"] += read_shapes(stream, "OBS")
            stream.next()
        else:
            macro["statements"].append([word] + stream.statement())


def read_pin(stream, name):
    pin = {"statements": [], "shapes": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise TableError(f"PIN {name}: END does not match")
            return pin
        if word == "PORT":
            pin["shapes"] += read_shapes(stream, f"PIN {name}")
            stream.next()
        else:
            pin["statements"].append([word] + stream.statement())


def read_shapes(stream, where):
    shapes = []
    layer = None
    while stream.peek() != "END":
        words = stream.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if len(numbers) != 4 or layer is None:
                raise TableError(f"{where}: cannot read RECT {' '.join(words[1:])}")
            shapes.append((layer, numbers))
        else:
            raise TableError(f"{where}: {words[0]} is not read by lef_pin_table.py")
    return shapes


def rect_in_dbu(numbers, dbu, where):
    values = []
    for word in numbers:
        try:
            scaled = float(word) * dbu
        except ValueError:
            raise TableError(f"{where}: {word} is not a number")
        if abs(scaled - round(scaled)) > 1e-6:
            raise TableError(f"{where}: {word} is off the {dbu} per um grid")
        values.append(round(scaled))
    x0, y0, x1, y1 = values
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_layer_types(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"technology LEF {path} not found")
    text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
    types = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", found.group(2), re.M)
        types[found.group(1)] = kind.group(1) if kind else "-"
    if not types:
        raise TableError(f"{path}: no LAYER")
    return types


def lef_lines(path, layer_types):
    macro = read_lef(path)
    dbu = macro["dbu"]
    if not re.fullmatch(r"10*", str(dbu)):
        raise TableError(f"{path}: DATABASE MICRONS {dbu} is not a power of ten")
    places = len(str(dbu)) - 1

    def um(value):
        return f"{value / dbu:.{places}f}"

    lines = [("macro", "NAME", macro["name"]), ("macro", "DATABASE", "MICRONS", str(dbu))]
    for words in macro["statements"]:
        lines.append(("macro", words[0], *words[1:]))
    if not any(line[1] == "SIZE" for line in lines):
        raise TableError(f"{path}: MACRO {macro['name']} has no SIZE")

    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        settings = {words[0]: " ".join(words[1:]) for words in pin["statements"]}
        direction = settings.pop("DIRECTION", "-")
        use = settings.pop("USE", "SIGNAL")
        for key, value in sorted(settings.items()):
            lines.append(("pin", name, key, value))
        if not pin["shapes"]:
            raise TableError(f"{path}: PIN {name} has no shape")
        shapes = sorted((layer, rect_in_dbu(numbers, dbu, f"PIN {name}")) for layer, numbers in pin["shapes"])
        for layer, rect in shapes:
            lines.append(("pin", name, direction, use, layer, *map(um, rect)))

    layers = {}
    for layer, numbers in macro["obs"]:
        layers.setdefault(layer, []).append(rect_in_dbu(numbers, dbu, f"OBS {layer}"))
    if not layers:
        raise TableError(f"{path}: MACRO {macro['name']} has no OBS")
    for layer in sorted(layers, key=natural):
        rects = sorted(layers[layer])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        box = (min(r[0] for r in rects), min(r[1] for r in rects),
               max(r[2] for r in rects), max(r[3] for r in rects))
        digest = hashlib.sha256(" ".join(f"{x0},{y0},{x1},{y1}" for x0, y0, x1, y1 in rects).encode()).hexdigest()
        if layer not in layer_types:
            raise TableError(f"{path}: OBS layer {layer} is not in the technology LEF")
        lines.append(("obs", layer, layer_types[layer], f"{len(rects)}", f"{area / dbu / dbu:.{2 * places}f}",
                      *map(um, box), digest[:16]))
    return lines


# ==============================================================================
# Liberty
# ==============================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"Liberty {path} not found")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", str(path))
    stack = [root]
    group_open = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    simple = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
    complex_attribute = re.compile(r'(\w+)\s*\((.*)\)\s*;?$')
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise TableError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif found := group_open.match(line):
            group = Group(found.group(1), found.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
        elif found := simple.match(line):
            stack[-1].attrs[found.group(1)] = found.group(2).strip()
        elif found := complex_attribute.match(line):
            stack[-1].attrs[found.group(1)] = found.group(2)
        else:
            raise TableError(f"{path}:{number}: cannot read '{line[:60]}'")
    if len(stack) != 1:
        raise TableError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise TableError(f"{path}: expected one library group")
    return libraries[0]


def liberty_items(path):
    """Cell, buses, ports and arcs of one Liberty view, as table lines less the views column."""
    library = read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise TableError(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    types = {}
    for declared in library.find("type"):
        types[declared.name] = (declared.attrs.get("bit_from", "-"), declared.attrs.get("bit_to", "-"))

    items = [("cell", cell.name)]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        kind = bus.attrs.get("bus_type")
        if kind not in types:
            raise TableError(f"{path}: bus {bus.name} has no type declaration")
        items.append(("bus", bus.name, bus.attrs.get("direction", "-"), *types[kind]))
        pins += bus.find("pin")
    for pin in cell.find("pg_pin"):
        items.append(("port", pin.name, pin.attrs.get("pg_type", "-")))
    if not pins:
        raise TableError(f"{path}: cell {cell.name} has no pin")

    for pin in pins:
        direction = pin.attrs.get("direction")
        if direction is None:
            raise TableError(f"{path}: pin {pin.name} has no direction")
        items.append(("port", pin.name, direction))
        for timing in pin.find("timing"):
            items.append(("arc", pin.name, timing.attrs.get("related_pin", "-"),
                          timing.attrs.get("timing_type", "combinational"),
                          timing.attrs.get("timing_sense", "-")))
    return items


def liberty_lines(paths):
    """Each item once, with the views that carry it."""
    carried = {}
    for view, path in paths.items():
        for item in liberty_items(path):
            carried.setdefault(item, []).append(view)
    order = {"cell": 0, "bus": 1, "port": 2, "arc": 3}
    lines = []
    for item in sorted(carried, key=lambda item: (order[item[0]], [natural(word) for word in item[1:]])):
        lines.append((*item, ",".join(carried[item])))
    return lines


# ==============================================================================
# Table text
# ==============================================================================

def view_lines(lef_path, lib_paths, tech_path=TECH_LEF):
    return lef_lines(lef_path, read_layer_types(tech_path)) + liberty_lines(lib_paths)


SECTIONS = [("Outline", ["macro"]),
            ("Pins: name, direction, use, layer, rectangle (um)", ["pin"]),
            ("Obstructions by layer: type, rectangles, area (um2), bounding box (um), digest", ["obs"]),
            ("Liberty cell, buses (direction, first and last bit) and ports", ["cell", "bus", "port"]),
            ("Liberty arcs: pin, related pin, timing type, timing sense", ["arc"])]


NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def format_lines(lines):
    """Columns aligned within each kind, numbers to the right."""
    widths = {}
    for line in lines:
        for column, word in enumerate(line):
            widths[(line[0], column)] = max(widths.get((line[0], column), 0), len(word))
    text = []
    for line in lines:
        words = [word.rjust(widths[(line[0], column)]) if NUMBER.match(word) else word.ljust(widths[(line[0], column)])
                 for column, word in enumerate(line)]
        text.append(" ".join(words).rstrip())
    return text


def table_text(lines, name, source, files):
    text = [f"# Generated by scripts/lef_pin_table.py from {source}. Not edited by hand.",
            "# " + "-" * 78,
            f"# {name}",
            "# Outline, pins, obstructions and arcs of the hand-off views",
            "# " + "-" * 78,
            f"# Read from {', '.join(files)}.",
            "# The last column of a Liberty line names the views that carry it."]
    for title, kinds in SECTIONS:
        section = [line for line in lines if line[0] in kinds]
        text += ["", "# " + "=" * 78, f"# {title}", "# " + "=" * 78, ""]
        for kind in kinds:
            text += format_lines([line for line in section if line[0] == kind])
    return "\n".join(text) + "\n"


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"release table {path} not found")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in KEY_COLUMNS or len(words) <= KEY_COLUMNS[words[0]] + 1:
            raise TableError(f"{path}:{number}: cannot read '{line[:60]}'")
        lines.append(tuple(words))
    return lines


# ==============================================================================
# Comparison
# ==============================================================================

def grouped(lines):
    groups = {}
    for line in lines:
        keys = KEY_COLUMNS[line[0]]
        groups.setdefault((line[0], line[1:keys + 1]), []).append(" ".join(line[keys + 1:]))
    return {key: sorted(values) for key, values in groups.items()}


def compare(reference, current):
    """Per kind, the items that differ as lines of text, and apart from them the
    obstruction layers that are not judged. A kind that either side lacks is an error."""
    for kind in KEY_COLUMNS:
        if not any(line[0] == kind for line in reference):
            raise TableError(f"the release table has no {KIND_TITLES[kind]}")
        if not any(line[0] == kind for line in current):
            raise TableError(f"the views give no {KIND_TITLES[kind]}")
    before = grouped(reference)
    after = grouped(current)
    differences = {kind: [] for kind in KEY_COLUMNS}
    unjudged = []
    for key in sorted(before.keys() | after.keys(), key=lambda key: (key[0], [natural(word) for word in key[1]])):
        if before.get(key) == after.get(key):
            continue
        kind, names = key
        old = " / ".join(before[key]) if key in before else "none"
        new = " / ".join(after[key]) if key in after else "none"
        text = f"{kind} {' '.join(names)}: release {old}; now {new}"
        types = {values.split()[0] for values in before.get(key, []) + after.get(key, [])}
        if kind == "obs" and not types & set(JUDGED_LAYER_TYPES):
            unjudged.append(text)
        else:
            differences[kind].append(text)
    return differences, unjudged


# ==============================================================================
# Command line
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=str(ROOT / "build/views"), help="folder of dpu.lef and the Liberty views")
    parser.add_argument("--tech", default=str(TECH_LEF), help="technology LEF that gives each layer's type")
    parser.add_argument("--source", required=True, help="which release's views, for the header line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    lef_path = views / "dpu.lef"
    lib_paths = {view: views / f"dpu_{view}.lib" for view in LIBERTY_VIEWS}
    try:
        lines = view_lines(lef_path, lib_paths, args.tech)
    except TableError as error:
        sys.exit(f"lef_pin_table.py: ERROR {error}")
    files = [lef_path.name] + [path.name for path in lib_paths.values()]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(table_text(lines, Path(args.out).name, args.source, files))
    counts = {kind: sum(1 for line in lines if line[0] == kind) for kind in KEY_COLUMNS}
    print(f"lef_pin_table.py: {args.out}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
