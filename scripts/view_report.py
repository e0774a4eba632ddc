#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_report.py
# Checks of the hand-off LEF and Liberty views
# ------------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
import textwrap
import tkinter
from fnmatch import fnmatchcase
from pathlib import Path

import numpy as np

import lef_pin_table

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=str(ROOT / "build/views"))
parser.add_argument("--lef")
parser.add_argument("--slow-lib")
parser.add_argument("--fast-lib")
parser.add_argument("--slow-min-lib")
parser.add_argument("--fast-min-lib")
parser.add_argument("--sdc", default=str(ROOT / "constraints/dpu_func.sdc"))
parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--tracks-def", help="read the M7 tracks from this DEF instead of make_tracks.tcl")
parser.add_argument("--signoff-report", default=str(ROOT / "build/signoff/dpu/report.json"),
                    help="sign-off report that gives the mean clock arrival per corner")
parser.add_argument("--release-table", default=str(ROOT / "doc/handoff/release_1_2_views.txt"),
                    help="release 1.2's table of pins, obstructions and arcs (lef_pin_table.py)")
parser.add_argument("--out", default=str(ROOT / "build/view_report/view_report.txt"))
args = parser.parse_args()

views = Path(args.views)
lef_path = Path(args.lef or views / "dpu.lef")
lib_paths = {"slow": Path(args.slow_lib or views / "dpu_slow.lib"),
             "fast": Path(args.fast_lib or views / "dpu_fast.lib")}
min_lib_paths = {"slow": Path(args.slow_min_lib or views / "dpu_slow_min.lib"),
                 "fast": Path(args.fast_min_lib or views / "dpu_fast_min.lib")}
corner_names = {"slow": "SS", "fast": "FF"}

lines = []
failures = []


def say(text=""):
    print(text)
    lines.append(text)


def title(text):
    say()
    say("=" * 78)
    say(text)
    say("=" * 78)


def check(ok, text):
    say(f"  {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def write_out(code):
    if code == 0 and failures:
        code = 1
    say()
    if code == 2:
        say("view_report: stopped, see the error above")
    elif failures:
        say(f"view_report: FAIL, {len(failures)} checks failed")
        for text in failures:
            say(f"  {text}")
    else:
        say("view_report: PASS")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return code


def finish(code):
    sys.exit(write_out(code))


# An unexpected error still leaves a report that says the run stopped.
def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    say(f"view_report: ERROR {kind.__name__}: {value}")
    sys.stdout.flush()
    os._exit(write_out(2))


sys.excepthook = crash


def stop(text):
    say(f"view_report: ERROR {text}")
    finish(2)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        stop(f"{what} {path} not found")
    return path.read_text(errors="replace")


def um(value):
    return f"{value / 1000:.3f}"


# ==============================================================================
# LEF reading
# ==============================================================================

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return LEF_TOKEN.findall(text)


class Tokens:
    def __init__(self, tokens, name):
        self.tokens = tokens
        self.index = 0
        self.name = name

    def more(self):
        return self.index < len(self.tokens)

    def next(self):
        if not self.more():
            stop(f"{self.name}: unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def peek(self):
        return self.tokens[self.index] if self.more() else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def to_dbu(word, dbu, where):
    try:
        return round(float(word) * dbu)
    except ValueError:
        stop(f"{where}: {word} is not a number")


def read_shapes(stream, dbu, where, end_words):
    shapes = []
    layer = None
    while True:
        word = stream.peek()
        if word in end_words:
            return shapes
        words = stream.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if len(numbers) != 4 or layer is None:
                stop(f"{where}: cannot read RECT {' '.join(words[1:])}")
            x0, y0, x1, y1 = (to_dbu(w, dbu, where) for w in numbers)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            stop(f"{where}: {words[0]} is not read by this script")


def read_lef(path):
    stream = Tokens(lef_tokens(read_text(path, "LEF")), str(path))
    dbu = 1000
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
        elif word == "MACRO":
            if macro is not None:
                stop(f"{path}: more than one MACRO")
            macro = read_macro(stream, stream.next(), dbu)
        elif word in ("VIA", "SITE", "PROPERTYDEFINITIONS"):
            name = stream.next() if word != "PROPERTYDEFINITIONS" else word
            stream.skip_to_end(name)
        elif word == "END":
            stream.next()
        else:
            stream.index -= 1
            stream.statement()
    if macro is None:
        stop(f"{path}: no MACRO")
    if dbu != 1000:
        stop(f"{path}: DATABASE MICRONS {dbu}, the script works in nanometres")
    return macro


def read_macro(stream, name, dbu):
    macro = {"name": name, "size": None, "pins": {}, "obs": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                stop(f"MACRO {name}: END does not match")
            return macro
        if word == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                stop(f"MACRO {name}: cannot read SIZE")
            macro["size"] = (to_dbu(words[0], dbu, "SIZE"), to_dbu(words[2], dbu, "SIZE"))
        elif word == "PIN":
            pin = stream.next()
            macro["pins"][pin] = read_pin(stream, pin, dbu)
        elif word == "OBS":
            macro["obs"] = read_shapes(stream, dbu, "OBS", ("END",))
            stream.next()
        else:
            stream.index -= 1
            stream.statement()


def read_pin(stream, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                stop(f"PIN {name}: END does not match")
            return pin
        if word == "PORT":
            pin["shapes"] += read_shapes(stream, dbu, f"PIN {name}", ("END",))
            stream.next()
        else:
            words = [word] + stream.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]


def read_tech_layers(path):
    text = re.sub(r"#[^\n]*", "", read_text(path, "technology LEF"))
    layers = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        stream = Tokens(lef_tokens(found.group(2)), f"{path} LAYER {found.group(1)}")
        layer = {}
        while stream.more():
            words = stream.statement()
            key = words[0]
            if key in ("TYPE", "DIRECTION") and key not in layer:
                layer[key] = words[1]
            elif key in ("PITCH", "WIDTH") and key not in layer:
                layer[key] = round(float(words[1]) * 1000)
            elif key == "SPACING" and len(words) == 2 and key not in layer:
                layer[key] = round(float(words[1]) * 1000)
            elif key == "SPACINGTABLE" and words[1:2] == ["PARALLELRUNLENGTH"]:
                rows = [index for index, word in enumerate(words) if word == "WIDTH"]
                layer["WIDTH_SPACING"] = [(round(float(words[index + 1]) * 1000),
                                           round(float(words[index + 2]) * 1000)) for index in rows]
        layers[found.group(1)] = layer
    if not layers:
        stop(f"{path}: no LAYER")
    return layers


# ==============================================================================
# Area and track geometry
# ==============================================================================

def uncovered(rects, box):
    """Area of box outside the union of rects, and one uncovered point."""
    bx0, by0, bx1, by1 = box
    clipped = [(max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)) for x0, y0, x1, y1 in rects]
    clipped = np.array([r for r in clipped if r[0] < r[2] and r[1] < r[3]], dtype=np.int64).reshape(-1, 4)
    edges = np.unique(np.concatenate(([bx0, bx1], clipped[:, 0], clipped[:, 2])))
    area = 0
    point = None
    for xa, xb in zip(edges[:-1], edges[1:]):
        inside = clipped[(clipped[:, 0] <= xa) & (clipped[:, 2] >= xb)]
        spans = inside[np.argsort(inside[:, 1])][:, [1, 3]] if len(inside) else []
        reach = by0
        gaps = []
        for y0, y1 in spans:
            if y0 > reach:
                gaps.append((reach, y0))
            reach = max(reach, y1)
        if reach < by1:
            gaps.append((reach, by1))
        for y0, y1 in gaps:
            area += int(xb - xa) * int(y1 - y0)
            if point is None:
                point = ((xa + xb) // 2, (y0 + y1) // 2)
    return area, point


def blocked_tracks(rects, first, pitch, count, margin, height):
    """Tracks that a rect comes within margin(rect) of, anywhere over the height."""
    change = np.zeros(count + 1, dtype=np.int64)
    for rect in rects:
        x0, y0, x1, y1 = rect
        if y1 <= 0 or y0 >= height:
            continue
        reach = margin(rect)
        low = math.floor((x0 - reach - first) / pitch) + 1
        high = math.ceil((x1 + reach - first) / pitch) - 1
        low, high = max(low, 0), min(high, count - 1)
        if low <= high:
            change[low] += 1
            change[high + 1] -= 1
    return np.cumsum(change[:-1]) > 0


def read_make_tracks(platform):
    for path in (Path(platform) / "make_tracks.tcl", Path(platform) / "openRoad/make_tracks.tcl"):
        if path.is_file():
            for line in path.read_text().splitlines():
                words = line.split()
                if words[:2] == ["make_tracks", "M7"]:
                    options = dict(zip(words[2::2], words[3::2]))
                    try:
                        return (round(float(options["-x_offset"]) * 1000),
                                round(float(options["-x_pitch"]) * 1000), str(path))
                    except (KeyError, ValueError):
                        stop(f"{path}: cannot read the M7 x offset and pitch")
            stop(f"{path}: no make_tracks M7")
    stop(f"no make_tracks.tcl under {platform}")


def read_def_tracks(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    found = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7\b", text)
    if not units or not found:
        stop(f"{path}: no M7 TRACKS X or UNITS")
    scale = 1000 / int(units.group(1))
    return (round(int(found.group(1)) * scale), round(int(found.group(3)) * scale),
            int(found.group(2)))


# ==============================================================================
# Liberty reading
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
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", str(path))
    stack = [root]
    group_open = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    simple = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
    complex_attr = re.compile(r'(\w+)\s*\((.*)\)\s*;?$')
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                stop(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif found := group_open.match(line):
            group = Group(found.group(1), found.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
        elif found := simple.match(line):
            stack[-1].attrs[found.group(1)] = found.group(2).strip()
        elif found := complex_attr.match(line):
            stack[-1].attrs[found.group(1)] = [v.strip().strip('"') for v in found.group(2).split('","')]
        else:
            stop(f"{path}:{number}: cannot read '{line[:60]}'")
    if len(stack) != 1:
        stop(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        stop(f"{path}: expected one library group")
    library = libraries[0]
    if library.attrs.get("time_unit") != "1ps" or "fF" not in "".join(library.attrs.get("capacitive_load_unit", [])):
        stop(f"{path}: time unit is not 1ps or capacitance unit not fF")
    cells = [cell for cell in library.find("cell") if cell.name == "dpu"]
    if len(cells) != 1:
        stop(f"{path}: no cell dpu")
    return cells[0]


def table_value(table, load, where):
    values = table.attrs.get("values")
    if values is None:
        stop(f"{where}: table without values")
    numbers = [float(v) for v in ",".join(values).replace('"', "").split(",") if v.strip()]
    if table.name == "scalar":
        return numbers[0]
    index = table.attrs.get("index_1")
    if index is None or "index_2" in table.attrs:
        stop(f"{where}: only scalar and one-axis tables are read")
    axis = [float(v) for v in index[0].split(",")]
    if len(axis) != len(numbers):
        stop(f"{where}: index and values differ in length")
    return float(np.interp(load, axis, numbers))


def liberty_ports(cell, load, where):
    """Per port: direction and the arcs by (timing_type, related clock)."""
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins += bus.find("pin")
    ports = {}
    for pin in pins:
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            values = []
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values.append(table_value(table, load, f"{where} {pin.name}"))
            if not values:
                stop(f"{where} {pin.name}: {kind} arc without a table")
            arcs[(kind, related)] = (min(values), max(values))
        ports[pin.name] = {"direction": pin.attrs.get("direction"), "arcs": arcs}
    return ports


# ==============================================================================
# Constraints
# ==============================================================================

def read_sdc(path, port_names):
    """Run the SDC in a Tcl interpreter whose commands only record."""
    text = read_text(path, "SDC")
    tcl = tkinter.Tcl()
    record = {"clocks": {}, "uncertainty": {}, "delays": [], "case": [], "max_delay": [], "load": None}

    def options(words):
        found = {}
        rest = []
        words = list(words)
        while words:
            word = words.pop(0)
            if word.startswith("-") and not re.match(r"-?\d", word):
                if word in ("-max", "-min", "-setup", "-hold", "-add_delay", "-ignore_clock_latency",
                            "-rise", "-fall", "-early", "-late", "-cell_delay", "-net_delay"):
                    found[word] = True
                else:
                    found[word] = words.pop(0)
            else:
                rest.append(word)
        return found, rest

    def create_clock(*words):
        found, rest = options(words)
        record["clocks"][found["-name"]] = float(found["-period"])
        return ""

    def uncertainty(*words):
        found, rest = options(words)
        for kind in ("-setup", "-hold"):
            if kind in found:
                record["uncertainty"][kind[1:]] = float(rest[0])
        return ""

    def delay(kind):
        def command(*words):
            found, rest = options(words)
            for port in tcl.splitlist(rest[-1]):
                record["delays"].append({"kind": kind, "port": port, "clock": found.get("-clock"),
                                         "bound": "max" if "-max" in found else "min",
                                         "value": float(rest[0])})
            return ""
        return command

    def case_analysis(*words):
        record["case"] += [(port, words[0]) for port in tcl.splitlist(words[1])]
        return ""

    def max_delay(*words):
        found, rest = options(words)
        record["max_delay"].append((float(rest[0]), found.get("-from", ""), found.get("-to", "")))
        return ""

    def load(*words):
        record["load"] = float(words[0])
        return ""

    def units(*words):
        found, rest = options(words)
        if found.get("-time") != "ps" or found.get("-capacitance") != "fF":
            raise tkinter.TclError("set_units must give ps and fF")
        record["units"] = True
        return ""

    tcl.createcommand("create_clock", create_clock)
    tcl.createcommand("set_clock_uncertainty", uncertainty)
    tcl.createcommand("set_input_delay", delay("input"))
    tcl.createcommand("set_output_delay", delay("output"))
    tcl.createcommand("set_case_analysis", case_analysis)
    tcl.createcommand("set_max_delay", max_delay)
    tcl.createcommand("set_load", load)
    tcl.createcommand("set_units", units)
    tcl.setvar("port_names", tuple(port_names))
    tcl.eval(r"""
        proc get_ports {args} {
            set pattern [lindex $args end]
            set found {}
            foreach pattern_word $pattern {
                set pattern_word [string map {[ \\[ ] \\]} $pattern_word]
                foreach name $::port_names {
                    if {[string match $pattern_word $name]} { lappend found $name }
                }
            }
            return $found
        }
        proc get_clocks {args} { return [lindex $args end] }
        proc all_clocks {} { return [array names ::clock_names] }
        proc all_inputs {} { return {} }
        proc all_outputs {} { return {} }
        proc get_lib_cells {args} { return fakeram_256x128 }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc source {args} {}
        foreach name {set_propagated_clock set_driving_cell set_timing_derate
                      set_false_path} {
            proc $name {args} {}
        }
        proc unknown {args} { error "command [lindex $args 0] is not modelled by view_report.py" }
        set ::clock_tree_built 1
    """)
    try:
        tcl.eval(text)
    except tkinter.TclError as error:
        stop(f"{path}: {error}")
    if not record["delays"] or not record["clocks"] or "units" not in record:
        stop(f"{path}: no port delays, clocks or units were read")
    return record


# ==============================================================================
# Inputs
# ==============================================================================

config = read_text(args.config, "flow configuration")
found = re.search(r"^\s*export\s+DIE_AREA\s*=\s*([\d.\s]+)$", config, re.M)
if not found or len(found.group(1).split()) != 4:
    stop(f"{args.config}: no DIE_AREA")
die = tuple(round(float(v) * 1000) for v in found.group(1).split())
width, height = die[2] - die[0], die[3] - die[1]

lef = read_lef(lef_path)
tech = read_tech_layers(Path(args.platform) / "lef/asap7_tech_1x_201209.lef")
cells = {corner: read_liberty(path) for corner, path in lib_paths.items()}
min_cells = {corner: read_liberty(path) for corner, path in min_lib_paths.items()}

say(f"view_report  {lef_path}")
for corner, path in lib_paths.items():
    say(f"             {path}")
    say(f"             {min_lib_paths[corner]}")
say(f"             {args.sdc}")

# ==============================================================================
# Abstract outline and obstructions
# ==============================================================================

title("1. LEF abstract")

say(f"Die from {args.config}: {um(width)} by {um(height)} um")
size = lef["size"]
if size is None:
    stop(f"{lef_path}: no SIZE")
check(size == (width, height), f"SIZE {um(size[0])} BY {um(size[1])} against the die")

say()
say("Obstructions over the outline (uncovered area in um2):")
obstructions = {}
for layer, x0, y0, x1, y1 in lef["obs"]:
    obstructions.setdefault(layer, []).append((x0, y0, x1, y1))
outline = (0, 0, width, height)
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    rects = obstructions.get(layer, [])
    area, point = uncovered(rects, outline)
    where = f", e.g. at ({um(point[0])}, {um(point[1])})" if point else ""
    check(area == 0, f"{layer:3}  {len(rects):5} rects, {area / 1e6:10.3f} uncovered{where}")

# ==============================================================================
# M7 reservation
# ==============================================================================

say()
m7 = tech.get("M7", {})
if not all(key in m7 for key in ("WIDTH", "SPACING", "PITCH")):
    stop("technology LEF: M7 has no WIDTH, SPACING or PITCH")
if args.tracks_def:
    first, pitch, count = read_def_tracks(args.tracks_def)
    source = f"TRACKS of {args.tracks_def}"
else:
    first, pitch, source = read_make_tracks(args.platform)
    count = (width - m7["WIDTH"] // 2 - first) // pitch + 1
say(f"M7 track grid from {source}:")
say(f"  first x {um(first)} um, pitch {um(pitch)} um, {count} tracks inside the die")

margin = m7["WIDTH"] // 2 + m7["SPACING"]
width_spacing = sorted(m7.get("WIDTH_SPACING", [(0, m7["SPACING"])]))


def shape_margin(rect):
    """Half the wire and the spacing that the shape's width calls for."""
    shape_width = min(rect[2] - rect[0], rect[3] - rect[1])
    spacing = max([m7["SPACING"]] + [space for least, space in width_spacing if shape_width >= least])
    return m7["WIDTH"] // 2 + spacing


say(f"  a track is open when no OBS or pin comes within half the {um(m7['WIDTH'])} um wire and the")
say("  spacing that the shape's width calls for ("
    + ", ".join(f"{um(space)} um from {um(least)} um" for least, space in width_spacing)
    + ") of its centre over the full height")

m7_obstructions = obstructions.get("M7", [])
m7_pins = [shape[1:] for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == "M7"]
blocked = blocked_tracks(m7_obstructions + m7_pins, first, pitch, count, shape_margin, height)
tracks = first + pitch * np.arange(count)
reserved = np.arange(count) % 3 == 0
open_tracks = tracks[~blocked]
closed_reserved = tracks[reserved & blocked]
open_free = tracks[~reserved & ~blocked]

area, point = uncovered(m7_obstructions, outline)
say(f"  OBS: {len(m7_obstructions)} rects, {100 * (1 - area / (width * height)):.2f}% of the outline")
say(f"  open tracks {len(open_tracks)}, expected {int(reserved.sum())} (every third from the first)")
if len(open_tracks):
    steps = np.unique(np.diff(open_tracks))
    say(f"  first open x {um(open_tracks[0])} um, pitch of open tracks "
        + ", ".join(f"{um(step)}" for step in steps[:4]) + (" ..." if len(steps) > 4 else "") + " um")
check(len(closed_reserved) == 0,
      f"{len(closed_reserved)} reserved tracks not open over the full height"
      + (" (x " + ", ".join(um(x) for x in closed_reserved[:6]) + (" ...)" if len(closed_reserved) > 6 else ")")
         if len(closed_reserved) else ""))
check(len(open_free) == 0,
      f"{len(open_free)} other tracks left open"
      + (" (x " + ", ".join(um(x) for x in open_free[:6]) + (" ...)" if len(open_free) > 6 else ")")
         if len(open_free) else ""))

# Outside the reserved tracks the other tracks are closed one by one, so the
# gaps between their obstructions must be too narrow for a wire.
bands = [(x - margin, 0, x + margin, height) for x in tracks[reserved]]
spans = sorted((x0, x1) for x0, y0, x1, y1 in m7_obstructions + m7_pins + bands if y0 <= 0 and y1 >= height)
widest, where, reach = 0, 0, 0
for x0, x1 in spans + [(width, width)]:
    if x0 - reach > widest:
        widest, where = x0 - reach, reach
    reach = max(reach, x1)
room = m7["WIDTH"] + 2 * m7["SPACING"]
check(widest < room, f"M7 outside the reserved tracks: widest strip without OBS or pin {um(widest)} um "
      f"at x {um(where)}, a wire needs {um(room)} um")

# ==============================================================================
# Supply and signal pins
# ==============================================================================

say()
say("Supply pins:")
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef["pins"].get(name)
    if pin is None:
        check(False, f"{name}: no pin")
        continue
    lines_m7 = [shape[1:] for shape in pin["shapes"] if shape[0] == "M7"]
    other = sorted({shape[0] for shape in pin["shapes"] if shape[0] != "M7"})
    centres = sorted((x0 + x1) // 2 for x0, y0, x1, y1 in lines_m7)
    on_grid = all((x - first) % pitch == 0 and ((x - first) // pitch) % 3 != 0 for x in centres)
    span = (min(y0 for _, y0, _, _ in lines_m7), max(y1 for _, _, _, y1 in lines_m7)) if lines_m7 else (0, 0)
    spacing = np.unique(np.diff(centres)) if len(centres) > 1 else []
    say(f"  {name}  USE {pin['use']}, {len(lines_m7)} M7 lines, y {um(span[0])} to {um(span[1])} um, "
        f"pitch {', '.join(um(s) for s in spacing)} um" + (f", also on {', '.join(other)}" if other else ""))
    check(pin["use"] == use and len(lines_m7) > 0 and on_grid,
          f"{name} is USE {use} on M7 lines, each on a track that is not reserved")

direction = {"west": "HORIZONTAL", "east": "HORIZONTAL", "south": "VERTICAL", "north": "VERTICAL"}

# Port edges
expected_edges = [("ld_*", "west"), ("op_*", "east"), ("res_*", "east"), ("cfg_*", "south"),
                  ("scan_*", "south"), ("clk", "south"), ("rst_n", "south")]

say()
say("Signal pins by edge and layer:")
counts = {}
wrong = []
for name, pin in sorted(lef["pins"].items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["shapes"]:
        wrong.append(f"{name} has no shape")
        continue
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x0 = min(s[1] for s in pin["shapes"])
    y0 = min(s[2] for s in pin["shapes"])
    x1 = max(s[3] for s in pin["shapes"])
    y1 = max(s[4] for s in pin["shapes"])
    edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    edge = edges[0] if len(edges) == 1 else "none"
    counts.setdefault((edge, "/".join(layers)), []).append(name)
    wanted = next((side for pattern, side in expected_edges if fnmatchcase(name, pattern)), None)
    if edge != wanted:
        wrong.append(f"{name} on {edge}, expected {wanted}")
    elif any(tech.get(layer, {}).get("DIRECTION") != direction[edge] for layer in layers):
        wrong.append(f"{name} on {edge} in {'/'.join(layers)}, which does not run off that edge")
    if name in ("clk", "rst_n") and abs((x0 + x1) / 2 - width / 2) > 5000:
        wrong.append(f"{name} at x {um((x0 + x1) // 2)}, more than 5 um from the middle of the south edge")

say(f"  {'edge':6} {'layer':6} {'pins':>5}  ports")
for (edge, layer), names in sorted(counts.items()):
    groups = sorted({re.sub(r"\[\d+\]$", "[*]", n) for n in names})
    text = textwrap.wrap(" ".join(groups), 56) or [""]
    say(f"  {edge:6} {layer:6} {len(names):5}  {text[0]}")
    for more in text[1:]:
        say(f"  {'':6} {'':6} {'':5}  {more}")
check(not wrong, f"{len(wrong)} signal pins off their edge or on a layer that does not run off it"
      + (" (" + "; ".join(wrong[:4]) + (" ...)" if len(wrong) > 4 else ")") if wrong else ""))

lef_signals = {n for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
for corner, cell in cells.items():
    lib_signals = {p.name for p in cell.find("pin")} | {p.name for b in cell.find("bus") for p in b.find("pin")}
    lib_signals -= {"VDD", "VSS"}
    difference = sorted(lef_signals ^ lib_signals)
    check(not difference, f"LEF and {lib_paths[corner].name} name the same {len(lef_signals)} signal ports"
          + (f" ({len(difference)} differ: {', '.join(difference[:4])})" if difference else ""))

# ==============================================================================
# Port timing against the budgets
# ==============================================================================

title("2. Liberty port timing against the budgets")

port_names = sorted(lef_signals)
sdc = read_sdc(args.sdc, port_names)
load = sdc["load"] if sdc["load"] is not None else 0.0
setup_margin = sdc["uncertainty"].get("setup", 0.0)
hold_margin = sdc["uncertainty"].get("hold", 0.0)

report_path = Path(args.signoff_report)
if not report_path.is_file():
    stop(f"{report_path} not found, which gives the mean clock arrival")
try:
    figures = json.loads(report_path.read_text())["figures"]
    arrival = {(clock, corner): 1000 * figures[f"clock_arrival_{clock}_func_{corner_names[corner]}_ns"]
               for clock in sdc["clocks"] for corner in lib_paths}
except (KeyError, ValueError, TypeError) as error:
    stop(f"{report_path}: no mean clock arrival ({error})")

say(f"Budgets from {args.sdc}, loads {load:g} fF, clock uncertainty "
    f"{setup_margin:g} ps setup and {hold_margin:g} ps hold taken off every margin.")
say(f"Mean clock arrival at the registers from {report_path} (func):")
for clock, period in sdc["clocks"].items():
    say(f"  {clock:8} period {period:6.0f} ps   " + "   ".join(
        f"{corner_names[c]} {arrival[(clock, c)]:6.1f} ps" for c in lib_paths))
say("Input:  setup margin = period - budget - setup - arrival,  hold margin = arrival + min delay - hold")
say("Output: setup margin = period - budget - (clock-to-output - arrival),")
say("        hold margin  = fastest clock-to-output - arrival - min delay")

interfaces = [("operand load", ["ld_*"]), ("operation", ["op_*"]), ("result", ["res_*"]),
              ("register port", ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]),
              ("scan enable", ["scan_en", "scan_mode"]), ("scan chains", ["scan_*"]),
              ("clocks, resets", ["clk", "cfg_clk", "rst_n", "cfg_rst_n"])]


def interface_of(port):
    return next(name for name, patterns in interfaces if any(fnmatchcase(port, p) for p in patterns))


# Ports held by case analysis have no arc, as at sign-off
held_ports = {port for port, _ in sdc["case"]}
budgets = {}
for entry in sdc["delays"]:
    if entry["port"] in held_ports:
        continue
    key = (entry["port"], entry["kind"])
    budgets.setdefault(key, {"clock": entry["clock"]})[entry["bound"]] = entry["value"]

models = {corner: liberty_ports(cell, load, lib_paths[corner].name) for corner, cell in cells.items()}
min_models = {corner: liberty_ports(cell, load, min_lib_paths[corner].name) for corner, cell in min_cells.items()}
port_margins = {corner: {} for corner in lib_paths}
order = [(name, clock, kind) for name, _ in interfaces for clock in sdc["clocks"] for kind in ("input", "output")]
missing_arcs = {}
unmodelled = []
for corner in lib_paths:
    ports = models[corner]
    rows = {}
    for (port, kind), budget in budgets.items():
        clock = budget["clock"]
        period = sdc["clocks"][clock]
        mean = arrival[(clock, corner)]
        arcs = ports.get(port, {}).get("arcs", {})
        min_arcs = min_models[corner].get(port, {}).get("arcs", {})
        row = rows.setdefault((interface_of(port), clock, kind), {
            "ports": 0, "budget": set(), "late": None, "early": None, "setup": None, "hold": None,
            "late_port": "", "hold_port": "", "no_arc": []})
        row["ports"] += 1
        row["budget"].add(budget.get("max"))
        if kind == "input":
            setup = arcs.get(("setup_rising", clock))
            hold = arcs.get(("hold_rising", clock))
            if setup is None or hold is None:
                row["no_arc"].append(port)
                continue
            late, early = setup[1], hold[1]
            setup_slack = period - budget["max"] - late - mean - setup_margin
            hold_slack = mean + budget.get("min", 0.0) - early - hold_margin
        else:
            delay = arcs.get(("rising_edge", clock))
            early_delay = min_arcs.get(("rising_edge", clock))
            if delay is None or early_delay is None:
                row["no_arc"].append(port)
                continue
            late, early = delay[1], early_delay[0]
            setup_slack = period - budget["max"] - (late - mean) - setup_margin
            hold_slack = early - mean - budget.get("min", 0.0) - hold_margin
        port_margins[corner][(port, kind)] = (setup_slack, hold_slack)
        if row["late"] is None or late > row["late"]:
            row["late"] = late
        if row["early"] is None or (early > row["early"] if kind == "input" else early < row["early"]):
            row["early"] = early
        if row["setup"] is None or setup_slack < row["setup"]:
            row["setup"], row["late_port"] = setup_slack, port
        if row["hold"] is None or hold_slack < row["hold"]:
            row["hold"], row["hold_port"] = hold_slack, port

    say()
    say(f"{corner_names[corner]} ({lib_paths[corner].name}), ps. Inputs give the worst setup and hold "
        "constraint, outputs the")
    say("slowest and fastest clock-to-output. Margins are the smallest of the group.")
    say()
    say(f"  {'interface':14} {'clock':8} {'dir':3} {'ports':>5} {'budget':>6} {'setup':>7} {'hold':>7}"
        f" {'c2q max':>7} {'c2q min':>7} {'setup m':>8} {'hold m':>7}  worst ports")
    for key in order:
        if key not in rows:
            continue
        name, clock, kind = key
        row = rows[key]
        budget = "/".join(f"{b:g}" for b in sorted(row["budget"]))
        if row["no_arc"]:
            missing_arcs.setdefault((name, kind), set()).update(row["no_arc"])
        if row["late"] is None:
            say(f"  {name:14} {clock:8} {kind.replace('put', ''):3} {row['ports']:5} {budget:>6}  no arc in the model")
            unmodelled.append((corner, name, kind, clock, row["no_arc"]))
            continue
        if kind == "input":
            values = f"{row['late']:7.1f} {row['early']:7.1f} {'':7} {'':7}"
        else:
            values = f"{'':7} {'':7} {row['late']:7.1f} {row['early']:7.1f}"
        worst = row["late_port"] if row["late_port"] == row["hold_port"] else \
            f"{row['late_port']}, {row['hold_port']}"
        within = row["setup"] >= 0 and row["hold"] >= 0
        say(f"  {name:14} {clock:8} {kind.replace('put', ''):3} {row['ports']:5} {budget:>6} {values}"
            f" {row['setup']:+8.1f} {row['hold']:+7.1f}  {worst}{'' if within else '  FAIL'}")
        if not within:
            failures.append(f"{corner_names[corner]} {name} {kind}s on {clock} outside the budget")

    say()
    say(f"  Clock pins and resets at {corner_names[corner]}:")
    for clock in sdc["clocks"]:
        arcs = ports.get(clock, {}).get("arcs", {})
        low = arcs.get(("min_clock_tree_path", ""))
        high = arcs.get(("max_clock_tree_path", ""))
        if low is None or high is None:
            check(False, f"{corner_names[corner]} {clock}: no clock tree path in the model")
            continue
        say(f"    {clock:9} insertion {low[0]:6.1f} to {high[1]:6.1f} ps, mean arrival "
            f"{arrival[(clock, corner)]:6.1f} ps")
    for reset in ("rst_n", "cfg_rst_n"):
        arcs = ports.get(reset, {}).get("arcs", {})
        bound = [value for value, source, _ in sdc["max_delay"] if reset in source.split()]
        text = ", ".join(f"{kind} to {clock} {pair[1]:.1f} ps" for (kind, clock), pair in arcs.items()) or "no arc"
        say(f"    {reset:9} {text}, set_max_delay {'/'.join(f'{b:g}' for b in bound) or 'none'} ps "
            "from the pin")

say()
if missing_arcs:
    say("Ports with a budget but no arc in either model (unread or held constant):")
    for (name, kind), names in missing_arcs.items():
        groups = sorted({re.sub(r"\[\d+\]$", "[*]", n) for n in names})
        say(f"  {name} {kind}s: {len(names)} ({', '.join(groups)})")
unbudgeted = sorted(p for p in port_names if (p, "input") not in budgets and (p, "output") not in budgets
                    and p not in sdc["clocks"])
if unbudgeted:
    say("Ports without a port budget: " + ", ".join(unbudgeted))

say()
say("Left out of the model:")
held = ", ".join(f"{port} = {value}" for port, value in sdc["case"])
say(f"  - case analysis of the test mode ({held or 'none'}): ports held constant have no arc,")
say("    as at sign-off's functional mode, so the models give no shift-mode figure.")
crossings = [(v, f, t) for v, f, t in sdc["max_delay"] if t]
say(f"  - the register port's clock crossing ({len(crossings)} set_max_delay between clk and cfg_clk);")
say("    cfg_* arcs are timed against cfg_clk only, and the crossing rests on the handshake.")
say("  - reset timing as recovery and removal: rst_n and cfg_rst_n carry only the bound from the pin.")
say("  - input slew: the arcs are scalar, taken with the BUFx2 driver of the constraints.")
say("  - clock uncertainty and OCV of the chip's own paths; the margins above take the block's off.")
say("  - SRAM timing rests on the abstract, typical-only model with a 10% derate; figures are estimates.")

# ==============================================================================
# Models against sign-off
# ==============================================================================

title("3. Model margins against sign-off")

signoff_dir = report_path.parent
tolerance = 5.0


def signoff_ports(path):
    """Per (port, kind): the least setup and hold slack of sign-off's paths, in ps."""
    text = read_text(path, "sign-off timing facts")
    found = {}
    for line in text.splitlines():
        words = line.split("\t")
        if words[0] != "slack" or words[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        if len(words) != 7:
            stop(f"{path}: cannot read '{line[:60]}'")
        side, role, on_port, slack, end, start = words[1:]
        if on_port == "1":
            key = (end, "output")
        elif start in port_names:
            key = (start, "input")
        else:
            continue
        index = 0 if side == "max" else 1
        value = 1000 * float(slack)
        pair = found.setdefault(key, [None, None])
        if pair[index] is None or value < pair[index]:
            pair[index] = value
    if not found:
        stop(f"{path}: no port slack")
    return found


say(f"Sign-off's port slack from {signoff_dir}/timing/func/<corner>/sta.tsv, the least over the")
say("paths that sign-off lists from or to each port. A model margin must not exceed sign-off's,")
say(f"and must not fall more than {tolerance:g} ps below it, at any port of the interface.")
for corner in lib_paths:
    label = corner_names[corner]
    measured = signoff_ports(signoff_dir / "timing" / "func" / label / "sta.tsv")
    groups = {}
    for (port, kind), (setup, hold) in port_margins[corner].items():
        if (port, kind) not in measured:
            continue
        reference = measured[(port, kind)]
        for check_name, model, signoff in (("setup", setup, reference[0]), ("hold", hold, reference[1])):
            if signoff is None:
                continue
            group = groups.setdefault((interface_of(port), budgets[(port, kind)]["clock"], kind, check_name), {
                "model": None, "signoff": None, "over": None, "under": None, "ports": 0, "bad": []})
            group["ports"] += 1
            group["model"] = model if group["model"] is None else min(group["model"], model)
            group["signoff"] = signoff if group["signoff"] is None else min(group["signoff"], signoff)
            difference = model - signoff
            if group["over"] is None or difference > group["over"][0]:
                group["over"] = (difference, port)
            if group["under"] is None or difference < group["under"][0]:
                group["under"] = (difference, port)
            if difference > 0.05 or difference < -tolerance:
                group["bad"].append(port)
    say()
    say(f"{label}, ps. Difference is model less sign-off, the least of each, then its range over the ports.")
    say()
    say(f"  {'interface':14} {'clock':8} {'dir':3} {'check':5} {'ports':>5} {'model':>8} {'sign-off':>8}"
        f" {'diff':>6} {'lowest':>7} {'highest':>7}  worst port")
    for name, clock, kind in order:
        for check_name in ("setup", "hold"):
            group = groups.get((name, clock, kind, check_name))
            if group is None:
                continue
            ok = not group["bad"]
            worst = group["under"] if abs(group["under"][0]) > abs(group["over"][0]) else group["over"]
            say(f"  {name:14} {clock:8} {kind.replace('put', ''):3} {check_name:5} {group['ports']:5}"
                f" {group['model']:+8.1f} {group['signoff']:+8.1f} {group['model'] - group['signoff']:+6.1f}"
                f" {group['under'][0]:+7.1f} {group['over'][0]:+7.1f}  {worst[1]}{'' if ok else '  FAIL'}")
            if not ok:
                failures.append(f"{label} {name} {kind}s on {clock} {check_name}: {len(group['bad'])} ports "
                                f"where the model leaves more margin than sign-off or {tolerance:g} ps less "
                                f"({', '.join(group['bad'][:3])})")
    for where, name, kind, clock, names in unmodelled:
        timed = [port for port in names if (port, kind) in measured]
        if where == corner:
            check(not timed, f"{label} {name} {kind}s on {clock} have no arc, and sign-off times "
                  f"{len(timed)} of them" + (f" ({', '.join(timed[:3])})" if timed else ""))
    unmatched = sorted(p for (p, k) in port_margins[corner] if (p, k) not in measured)
    if unmatched:
        groups_text = ", ".join(sorted({re.sub(r"\[\d+\]$", "[*]", p) for p in unmatched}))
        say(f"  Ports with a model margin but no sign-off path: {len(unmatched)} ({groups_text})")

# ==============================================================================
# Drop-in against release 1.2
# ==============================================================================

title("4. Drop-in against release 1.2")

# Mean clk arrival at the registers in release 1.2's run of record, R13, in ps.
# The chip balances its boundary flops to it.
RELEASE_ARRIVAL = {"slow": 299.8, "fast": 178.8}
ARRIVAL_TOLERANCE = 8.0
SHOWN = 20

table_path = Path(args.release_table)
table_lib_paths = {"slow": lib_paths["slow"], "slow_min": min_lib_paths["slow"],
                   "fast": lib_paths["fast"], "fast_min": min_lib_paths["fast"]}
try:
    reference = lef_pin_table.read_table(table_path)
    current = lef_pin_table.view_lines(lef_path, table_lib_paths, Path(args.platform) / "lef/asap7_tech_1x_201209.lef")
    differences, unjudged = lef_pin_table.compare(reference, current)
except lef_pin_table.TableError as error:
    stop(str(error))

say(f"Views against release 1.2's table {table_path}:")
items = lef_pin_table.grouped(reference)
for kind, found in differences.items():
    count = sum(1 for key in items if key[0] == kind)
    check(not found, f"{lef_pin_table.KIND_TITLES[kind]}: {len(found)} of {count} differ from release 1.2"
          + (f" ({found[0]}{' ...' if len(found) > 1 else ''})" if found else ""))
    for text in found[:SHOWN]:
        say(f"        {text}")
    if len(found) > SHOWN:
        say(f"        and {len(found) - SHOWN} more")
judged = " and ".join(lef_pin_table.JUDGED_LAYER_TYPES).lower()
say(f"  Obstructions on layers other than {judged} layers are not judged: {len(unjudged)} differ")
for text in unjudged[:SHOWN]:
    say(f"        {text}")

say()
say(f"Mean clk arrival at the registers against release 1.2's run of record R13, within {ARRIVAL_TOLERANCE:g} ps:")
if "clk" not in sdc["clocks"]:
    stop(f"{args.sdc}: no clock clk")
for corner, released in RELEASE_ARRIVAL.items():
    difference = arrival[("clk", corner)] - released
    check(abs(difference) <= ARRIVAL_TOLERANCE,
          f"{corner_names[corner]} clk mean arrival {arrival[('clk', corner)]:.1f} ps, release 1.2 {released:.1f} ps, "
          f"difference {difference:+.1f} ps")

finish(0)
