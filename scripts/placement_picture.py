#!/usr/bin/env python3
# ==========================================================================
# placement_picture.py  PNG of the placement, cells coloured by unit
# ==========================================================================

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DB = os.path.join(ROOT, "build", "orfs", "results", "asap7", "dpu", "base", "6_final.odb")
DUMP_SCRIPT = os.path.join(ROOT, "scripts", "placement_units.py")

# ==========================================================================
# Units: legend order and colour; the name rules are in unit_names.tsv
# ==========================================================================

CLOCK_REPAIR = "clock tree and repair buffers"
OTHER = "other"

UNITS = [
    # name (legend order)                colour
    ("load unit",                        0x1f77b4),
    ("register file",                    0xff7f0e),
    ("lane 0",                           0x0b5d1e),
    ("lane 1",                           0x2ca02c),
    ("lane 2",                           0x6cc46c),
    ("lane 3",                           0xa8e0a0),
    ("operand A mux",                    0x9ecae1),
    ("exponent look-ahead",              0xc5b0d5),
    ("adder tree",                       0xd62728),
    ("accumulator",                      0x7b3fb0),
    ("normalizer",                       0x8c564b),
    ("error bound",                      0xe377c2),
    ("psum store",                       0xbcbd22),
    ("beat control",                     0xff9896),
    ("op queue",                         0x17becf),
    ("result queue",                     0xf0b400),
    ("SRAM channel, operand",            0x2b2f8f),
    ("SRAM channel, psum",               0x6b6ecf),
    ("register bridge",                  0x843c39),
    ("reset synchronizers",              0x525252),
    (CLOCK_REPAIR,                       0xb4b4b4),
    (OTHER,                              0x000000),
]
COLOUR = dict(UNITS)

RULES_FILE = os.path.join(ROOT, "scripts", "unit_names.tsv")


def read_rules(path):
    rules = []
    if not os.path.isfile(path):
        fail(f"unit rules {path} do not exist")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or fields[1] not in COLOUR and not fields[1].startswith("lane "):
                fail(f"{path}:{number}: not 'pattern<TAB>unit of the legend': {line}")
            rules.append((re.compile(fields[0]), fields[1]))
    if not rules:
        fail(f"no rule in {path}")
    return rules


NAME_RULES = []

# Cells without a unit in their name: added by repair, resizing and scan, or
# synthesized logic with a generated name.
REPAIR = re.compile(r"^(hold|place|rebuffer|wire|input|output|load_slew|split|clone|fanout|"
                    r"max_cap|max_length|buffer|scan_mux_|scan_in_buf_|scan_out_buf_|scan_en_)")
# Flops, latches and clock gates of the kit
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")

# Ports count for the interface they belong to.
PORT_RULES = [(re.compile(p), u) for p, u in [
    (r"^ld_", "load unit"), (r"^op_", "op queue"), (r"^res_", "result queue"),
    (r"^cfg_(req|ack|write|addr|wdata|rdata)", "register bridge"),
    (r"^(rst_n|cfg_rst_n)$", "reset synchronizers")]]


def unit_by_name(name):
    for pattern, unit in NAME_RULES:
        match = pattern.match(name)
        if match:
            unit = match.expand(unit)
            if unit not in COLOUR:
                fail(f"rule {pattern.pattern} gives '{unit}', which has no colour in the legend")
            return unit
    return None


def unit_of_port(name):
    for pattern, unit in PORT_RULES:
        if pattern.match(name):
            return unit
    return None


def fail(message):
    sys.exit(f"placement_picture: FAIL {message}")


# ==========================================================================
# Dump
# ==========================================================================

def dump_database(db_path, dump_path):
    openroad = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    if not openroad:
        fail("openroad not found (PATH or OPENROAD_EXE)")
    env = dict(os.environ, DPU_DB=db_path, DPU_UNITS_DUMP=dump_path)
    run = subprocess.run([openroad, "-python", "-exit", "-no_splash", DUMP_SCRIPT], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.isfile(dump_path):
        fail(f"dump of {db_path} failed:\n{run.stdout}")


def read_dump(dump_path):
    data = {"insts": {}, "nets": {}, "pins": [], "ports": []}
    with open(dump_path) as dump:
        for line in dump:
            field = line.rstrip("\n").split("\t")
            tag = field[0]
            if tag == "P":
                data["pins"].append((int(field[1]), field[2], field[3], int(field[4])))
            elif tag == "I":
                data["insts"][int(field[1])] = (field[2].replace("\\", ""), field[3], field[4],
                                                tuple(int(v) for v in field[5:9]))
            elif tag == "N":
                data["nets"][int(field[1])] = (field[2], field[3])
            elif tag == "B":
                data["ports"].append((field[1], field[2], int(field[3]),
                                      tuple(int(v) for v in field[4:8])))
            elif tag == "U":
                data["dbu"] = int(field[1])
            elif tag == "D":
                data["die"] = tuple(int(v) for v in field[1:5])
            elif tag == "C":
                data["core"] = tuple(int(v) for v in field[1:5])
    return data


# ==========================================================================
# Attribution
# ==========================================================================

def attribute(data):
    insts = data["insts"]
    nets = data["nets"]
    label = {}
    kind_of = {}          # "named", "repair", "generated"
    for index, (name, master, kind, _) in insts.items():
        if kind != "cell":
            continue
        unit = unit_by_name(name)
        if unit is not None:
            label[index] = unit
            kind_of[index] = "named"
        elif SEQUENTIAL.match(master):
            # a register is attributed by its name only, so that a netlist
            # whose names the rules miss ends in "other" and fails
            label[index] = OTHER
            kind_of[index] = "named"
        elif REPAIR.match(name):
            kind_of[index] = "repair"
        else:
            # generated names, tie cells and anything else unnamed
            kind_of[index] = "generated"

    # Connectivity on signal nets; the clock nets carry no unit.
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for inst, pin, direction, net in data["pins"]:
        if nets[net][1] == "CLOCK" or inst not in kind_of:
            continue
        if direction == "O":
            drivers[net].append(inst)
            outputs[inst].append(net)
        else:
            sinks[net].append(inst)
            inputs[inst].append(net)
    port_sinks = collections.defaultdict(list)
    port_drivers = collections.defaultdict(list)
    for port, direction, net, _ in data["ports"]:
        unit = unit_of_port(port)
        if unit is None:
            continue
        (port_sinks if direction == "O" else port_drivers)[net].append(unit)

    open_cells = [i for i, k in kind_of.items() if k != "named"]

    def vote(cell, nets_of, others_of, ports_of):
        votes = collections.Counter()
        for net in nets_of[cell]:
            for other in others_of[net]:
                if other != cell and other in label and label[other] != OTHER:
                    votes[label[other]] += 1
            for unit in ports_of.get(net, ()):
                votes[unit] += 1
        return votes

    def settle(nets_of, others_of, ports_of):
        # level by level: a round sees only the labels of the rounds before
        rounds = 0
        while True:
            rounds += 1
            found = {}
            for cell in open_cells:
                if cell in label:
                    continue
                votes = vote(cell, nets_of, others_of, ports_of)
                if not votes:
                    continue
                (unit, count), = votes.most_common(1)
                if kind_of[cell] == "repair" and count * 2 < sum(votes.values()):
                    found[cell] = CLOCK_REPAIR
                else:
                    found[cell] = unit
            if not found:
                return rounds
            label.update(found)

    backward = settle(outputs, sinks, port_sinks)
    forward = settle(inputs, drivers, port_drivers)
    for cell in open_cells:
        if cell not in label:
            label[cell] = CLOCK_REPAIR if kind_of[cell] == "repair" else OTHER
    return label, kind_of, backward, forward


# ==========================================================================
# Picture
# ==========================================================================

def draw(data, label, png, width, physical, title):
    import klayout.db as kdb
    import klayout.lay as klay

    dbu = 1.0 / data["dbu"]
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell("placement")
    um = data["dbu"]

    layers = {}
    # KLayout draws the first layer of the list on top: text, outlines, cells.
    order = ["text", "macro", "ports", "outline"] + [unit for unit, _ in UNITS] + ["physical"]
    for number, name in enumerate(order):
        layers[name] = layout.layer(number + 1, 0)

    for index, (name, master, kind, (x0, y0, x1, y1)) in data["insts"].items():
        box = kdb.Box(x0, y0, x1, y1)
        if kind == "cell":
            top.shapes(layers[label[index]]).insert(box)
        elif kind == "phys" and physical:
            top.shapes(layers["physical"]).insert(box)

    font = kdb.TextGenerator.default_generator()

    def text(string, x, y, height_um):
        region = font.text(string, dbu, height_um / 0.7)
        top.shapes(layers["text"]).insert(region.moved(x, y))

    die = data["die"]
    core = data["core"]
    top.shapes(layers["outline"]).insert(kdb.Box(*die))
    top.shapes(layers["outline"]).insert(kdb.Box(*core))

    # SRAMs: outline and name
    for index, (name, master, kind, (x0, y0, x1, y1)) in data["insts"].items():
        if kind != "macro":
            continue
        top.shapes(layers["macro"]).insert(kdb.Box(x0, y0, x1, y1))
        short = name.split(".")[-2] if name.endswith(".u_macro") else name
        size = 2.2
        glyphs = font.text(short, dbu, size / 0.7)
        w = glyphs.bbox().width()
        top.shapes(layers["text"]).insert(
            glyphs.moved((x0 + x1) // 2 - w // 2, (y0 + y1) // 2))
        glyphs = font.text(master, dbu, 1.2 / 0.7)
        w = glyphs.bbox().width()
        top.shapes(layers["text"]).insert(
            glyphs.moved((x0 + x1) // 2 - w // 2, (y0 + y1) // 2 - int(3.0 * um)))

    # Ports: a mark on the die edge in the colour of their interface's unit
    for port, direction, net, (x0, y0, x1, y1) in data["ports"]:
        unit = unit_of_port(port) or "ports"
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        half = int(0.6 * um)
        top.shapes(layers[unit]).insert(kdb.Box(cx - half, cy - half, cx + half, cy + half))

    # Ticks every 20 um on the south and west die edges
    tick = int(20 * um)
    for x in range(die[0], die[2] + 1, tick):
        top.shapes(layers["text"]).insert(kdb.Box(x - int(0.15 * um), die[1] - int(1.2 * um),
                                                  x + int(0.15 * um), die[1]))
        glyphs = font.text(f"{(x - die[0]) // um}", dbu, 1.8 / 0.7)
        top.shapes(layers["text"]).insert(glyphs.moved(x - glyphs.bbox().width() // 2,
                                                       die[1] - int(3.4 * um)))
    for y in range(die[1], die[3] + 1, tick):
        top.shapes(layers["text"]).insert(kdb.Box(die[0] - int(1.2 * um), y - int(0.15 * um),
                                                  die[0], y + int(0.15 * um)))
        glyphs = font.text(f"{(y - die[1]) // um}", dbu, 1.8 / 0.7)
        top.shapes(layers["text"]).insert(glyphs.moved(die[0] - int(1.8 * um) - glyphs.bbox().width(),
                                                       y - int(0.9 * um)))

    # Title above, legend below the die, in three columns
    die_w = die[2] - die[0]
    text(title, die[0], die[3] + int(2.0 * um), 2.8)
    counts = collections.Counter(label.values())
    total = sum(counts.values())
    columns = 3
    col_w = die_w // columns
    swatch = int(4.5 * um)
    entries = [f"{unit}  {counts.get(unit, 0)} ({100.0 * counts.get(unit, 0) / total:.1f}%)"
               for unit, _ in UNITS]
    # text height so that the longest entry fits its column (0.6 um advance per 0.7 um)
    size = min(2.6, (col_w / um - swatch / um - 3.0) / (max(len(e) for e in entries) * 0.6 / 0.7))
    row_h = int((size + 1.6) * um)
    rows = (len(entries) + columns - 1) // columns
    y_top = die[1] - int(6.0 * um)
    for n, ((unit, colour), entry) in enumerate(zip(UNITS, entries)):
        col, row = divmod(n, rows)
        x = die[0] + col * col_w
        y = y_top - (row + 1) * row_h
        top.shapes(layers[unit]).insert(kdb.Box(x, y, x + swatch, y + int(size * um)))
        text(entry, x + swatch + int(1.5 * um), y, size)
    notes = ["SRAM fakeram_256x128: black outline. Fillers, decaps and taps: "
             + ("faint grey." if physical else "not drawn.") + " Ports: marks on the die edge (black: clocks and test).",
             "Unnamed logic and repair buffers take the unit of the cells they drive; "
             "register bridge = cfg_bridge + cfg_regs."]
    y = y_top - (rows + 1) * row_h
    for note in notes:
        text(note, die[0], y, min(size, 0.98 * die_w / um / (len(note) * 0.6 / 0.7)))
        y -= row_h
    frame = kdb.Box(die[0] - int(6 * um), y + row_h - int(1.5 * um),
                    die[2] + int(2 * um), die[3] + int(6 * um))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cv = view.create_layout(False)
    view.cellview(cv).layout().assign(layout)
    view.cellview(cv).cell = view.cellview(cv).layout().top_cell()
    view.max_hier()
    for name in order:
        props = klay.LayerPropertiesNode()
        props.source = f"{order.index(name) + 1}/0@{cv + 1}"
        if name == "text":
            colour, width_px, fill = 0x000000, 0, True
        elif name == "macro":
            colour, width_px, fill = 0x000000, 3, False
        elif name == "ports":
            colour, width_px, fill = 0x000000, 0, True
        elif name == "outline":
            colour, width_px, fill = 0x909090, 1, False
        elif name == "physical":
            colour, width_px, fill = 0xeeeeee, 0, True
        else:
            colour, width_px, fill = COLOUR[name], 0, True
        props.fill_color = colour
        props.frame_color = colour
        props.width = width_px
        props.dither_pattern = 0 if fill else 1
        props.transparent = False
        props.visible = True
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(kdb.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
    height = int(round(width * frame.height() / frame.width()))
    view.save_image(png, width, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        fail(f"no image written to {png}")
    return width, height


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png", help="output PNG")
    parser.add_argument("--db", default=DEFAULT_DB, help="database (default: the flow's 6_final.odb)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--max-other", type=float, default=0.20,
                        help="largest share of standard cells allowed in 'other'")
    parser.add_argument("--physical", action="store_true", help="draw fillers, decaps and taps faintly")
    parser.add_argument("--dump", help="keep the connectivity dump at this path")
    parser.add_argument("--rules", default=RULES_FILE, help="unit name rules (default scripts/unit_names.tsv)")
    args = parser.parse_args()

    if not NAME_RULES:
        NAME_RULES.extend(read_rules(args.rules))
    db_path = os.path.abspath(args.db)
    if not os.path.isfile(db_path):
        fail(f"database {db_path} does not exist")
    if os.path.dirname(os.path.abspath(args.png)) and not os.path.isdir(os.path.dirname(os.path.abspath(args.png))):
        fail(f"directory of {args.png} does not exist")

    with tempfile.TemporaryDirectory() as work:
        dump_path = args.dump or os.path.join(work, "units.tsv")
        dump_database(db_path, dump_path)
        data = read_dump(dump_path)

    cells = [i for i, inst in data["insts"].items() if inst[2] == "cell"]
    macros = [i for i, inst in data["insts"].items() if inst[2] == "macro"]
    if not cells:
        fail(f"no standard cell in {db_path}")
    label, kind_of, backward, forward = attribute(data)

    # Summary per unit: cells, area and where their area sits
    um = data["dbu"]
    stats = {unit: [0, 0.0, 0.0, 0.0, []] for unit, _ in UNITS}
    for index in cells:
        x0, y0, x1, y1 = data["insts"][index][3]
        area = (x1 - x0) * (y1 - y0) / um / um
        entry = stats[label[index]]
        entry[0] += 1
        entry[1] += area
        entry[2] += area * (x0 + x1) / 2 / um
        entry[3] += area * (y0 + y1) / 2 / um
        entry[4].append(((x0 + x1) / 2 / um, (y0 + y1) / 2 / um))

    def percentile(values, p):
        values = sorted(values)
        return values[min(len(values) - 1, int(p * len(values)))]

    print(f"placement_picture: {db_path}")
    print(f"placement_picture: {len(cells)} standard cells, {len(macros)} SRAMs; "
          f"attribution by name {sum(1 for k in kind_of.values() if k == 'named')}, "
          f"{backward} rounds from the loads back, {forward} from the drivers on")
    print(f"{'unit':32s} {'cells':>6s} {'share':>6s} {'area um2':>9s} {'centre x,y um':>14s}  "
          f"{'x 10..90% um':>13s} {'y 10..90% um':>13s}")
    for unit, _ in UNITS:
        n, area, ax, ay, points = stats[unit]
        if not n:
            print(f"{unit:32s} {0:6d}")
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        print(f"{unit:32s} {n:6d} {100.0 * n / len(cells):5.1f}% {area:9.1f} "
              f"{ax / area:6.1f},{ay / area:6.1f}  "
              f"{percentile(xs, 0.1):5.1f}..{percentile(xs, 0.9):5.1f} "
              f"{percentile(ys, 0.1):5.1f}..{percentile(ys, 0.9):5.1f}")

    # A picture with most cells unattributed would mislead, so none is written.
    other = stats[OTHER][0]
    share = other / len(cells)
    if share > args.max_other:
        fail(f"{other} of {len(cells)} standard cells ({100 * share:.1f}%) are 'other', "
             f"above {100 * args.max_other:.0f}%: the name patterns do not fit this netlist")

    title = f"dpu placement by unit: {os.path.basename(db_path)}"
    width, height = draw(data, label, args.png, args.width, args.physical, title)
    print(f"placement_picture: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
