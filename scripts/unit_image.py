"""Placed standard cells shaded by unit, with the macros outlined (make unit-image)."""

import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_figure import GLYPHS, INK, Canvas, text_width

# Capitals that the floorplan figure's font lacks
GLYPHS.update({
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
})

# Units by the first element of the hierarchical instance name
UNITS = [
    ("CNU 0", (31, 119, 180), r"gen_cnu\[0\]"),
    ("CNU 1", (255, 127, 14), r"gen_cnu\[1\]"),
    ("sequencer", (214, 39, 40), r"u_sequencer"),
    ("bank interface", (44, 160, 44), r"u_bank_buses|u_(channel|message)_bank_\d+"),
    ("detector writer", (148, 103, 189), r"u_detector_writer"),
    ("output path", (140, 86, 75), r"u_decision_writer|u_output_slot_\d+|u_output_reader"),
    ("BIST", (227, 119, 194), r"u_bist_\d+"),
    ("ring and registers", (23, 190, 207), r"u_control"),
]
OTHER = "other"
OTHER_COLOUR = (150, 150, 150)

# Cells without a unit, by the prefix that the flow gives them
OTHER_CLASSES = [
    ("repair buffers", r"(place|wire|hold|rebuffer|load_slew|max_cap|clone|split)\d+"),
    ("clock tree", r"clkbuf_.*|clkload\d+|u_\w+_clkbuf"),
    ("port buffers", r"(input|output)\d+|port_buffer_\w+"),
    ("scan buffers and lockups", r"scan_in_buffer_\d+|scan_lockup_\d+_\d+"),
]
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
MACRO_NAME = re.compile(r"^u_(message_bank|channel_bank|output_slot)_(\d+)\.u_(sram|regfile)$")
MACRO_PREFIX = {"message_bank": "M", "channel_bank": "C", "output_slot": "O"}
MACRO_COUNT = 18

# A pin cap keeps reset, scan-enable and BIST-select trees from spreading a unit across the block.
NET_PIN_LIMIT = 48

SCALE = 2.4
MARGIN_SIDE = 22
MARGIN_TOP = 40
LEGEND_ROW = 24
WHITE = (255, 255, 255)
DIE_FILL = (238, 238, 238)
# A pixel takes its unit's colour once cells cover this share of it
COVER_MIN = 0.1


def fail(message):
    sys.exit(f"unit_image: {message}")


def unit_of_prefix(prefix):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.fullmatch(pattern, prefix):
            return index
    return None


def other_class(name):
    for label, pattern in OTHER_CLASSES:
        if re.fullmatch(pattern, name):
            return label
    return "other names"


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def main():
    db_path = os.environ.get("IMAGE_DB", "")
    out_path = os.environ.get("IMAGE_FILE", "")
    if not db_path or not out_path:
        fail("IMAGE_DB and IMAGE_FILE must be set")
    if not os.path.isfile(db_path):
        fail(f"{db_path} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_um = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]

    # Sort the instances
    macros = []
    cells = []
    unit = []
    not_drawn = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = inst.getName().replace("\\", "")
        if kind == "BLOCK":
            match = MACRO_NAME.match(name)
            if match is None:
                fail(f"unknown macro {name}")
            macros.append((MACRO_PREFIX[match.group(1)] + match.group(2), inst.getBBox()))
            continue
        if kind in ("CORE_SPACER", "CORE_WELLTAP"):
            not_drawn["fill and decap" if kind == "CORE_SPACER" else "taps"] += 1
            continue
        if not kind.startswith("CORE"):
            fail(f"{name}: unexpected master type {kind}")
        if not inst.isPlaced():
            fail(f"{name} is not placed")
        if "." in name:
            index = unit_of_prefix(name.split(".", 1)[0])
            if index is None:
                fail(f"{name}: no unit for hierarchy {name.split('.', 1)[0]}")
        elif SYNTHESIS_NAME.match(name):
            index = None
        else:
            index = OTHER
        cells.append(inst)
        unit.append(index)
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros, {MACRO_COUNT} expected")

    # Signal nets, joined through unit-less buffers and inverters
    net_ids = {}
    for net in block.getNets():
        if net.getSigType() == "SIGNAL":
            net_ids[net.getName()] = len(net_ids)
    parent = list(range(len(net_ids)))
    cell_nets = []
    for inst, index in zip(cells, unit):
        inputs, outputs = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in net_ids:
                continue
            if iterm.isOutputSignal():
                outputs.append(net_ids[net.getName()])
            else:
                inputs.append(net_ids[net.getName()])
        if index == OTHER and len(inputs) == 1 and len(outputs) == 1:
            parent[find(parent, inputs[0])] = find(parent, outputs[0])
        cell_nets.append(inputs + outputs)

    cell_nets = [{find(parent, net) for net in nets} for nets in cell_nets]
    members = defaultdict(list)
    for number, nets in enumerate(cell_nets):
        if unit[number] != OTHER:
            for net in nets:
                members[net].append(number)
    members = {net: cells_on for net, cells_on in members.items() if len(cells_on) <= NET_PIN_LIMIT}

    # The flat netlist keeps the hierarchy only in flop and tie-cell names, so each synthesis cell (_NNN_)
    # takes the unit that most of its labelled neighbours have, in rounds outward from the flops.
    by_name = Counter(index for index in unit if index not in (None, OTHER))
    pending = [number for number, index in enumerate(unit) if index is None]
    while pending:
        decided = {}
        for number in pending:
            votes = Counter()
            for net in cell_nets[number]:
                for neighbour in members.get(net, ()):
                    if unit[neighbour] is not None:
                        votes[unit[neighbour]] += 1
            if votes:
                decided[number] = min(votes, key=lambda index: (-votes[index], index))
        if not decided:
            break
        for number, index in decided.items():
            unit[number] = index
        pending = [number for number in pending if number not in decided]
    unreached = len(pending)

    # Counts
    total = len(cells)
    counts = Counter(unit)
    others = Counter(other_class(cells[number].getName()) for number, index in enumerate(unit) if index == OTHER)
    print(f"{'unit':26} {'by name':>8} {'by net':>8} {'cells':>8} {'share':>6}")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:26} {by_name[index]:8,} {counts[index] - by_name[index]:8,} {counts[index]:8,} "
              f"{100 * counts[index] / total:5.1f}%")
    print(f"{OTHER:26} {'':8} {'':8} {counts[OTHER] + unreached:8,} {100 * (counts[OTHER] + unreached) / total:5.1f}%")
    for label, _ in OTHER_CLASSES + [("other names", "")]:
        if others[label]:
            print(f"  {label:24} {'':8} {'':8} {others[label]:8,}")
    print(f"  {'synthesis cells unreached':24} {'':8} {'':8} {unreached:8,}")
    print(f"{'total':26} {'':8} {'':8} {total:8,}")
    print(f"not drawn: {not_drawn['fill and decap']:,} fill and decap cells, {not_drawn['taps']:,} taps")
    for index in range(len(UNITS)):
        if by_name[index] == 0:
            fail(f"no instance of unit {UNITS[index][0]}")

    # Cell area of every unit in each pixel
    die_width, die_height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    columns, rows = round(die_width * SCALE), round(die_height * SCALE)
    colours = [colour for _, colour, _ in UNITS] + [OTHER_COLOUR]
    cover = defaultdict(lambda: [0.0] * len(colours))
    for inst, index in zip(cells, unit):
        slot = len(UNITS) if index in (None, OTHER) else index
        box = inst.getBBox()
        x0, x1 = (box.xMin() / dbu - die_um[0]) * SCALE, (box.xMax() / dbu - die_um[0]) * SCALE
        y0, y1 = (die_um[3] - box.yMax() / dbu) * SCALE, (die_um[3] - box.yMin() / dbu) * SCALE
        for row in range(int(y0), min(rows, int(y1) + 1)):
            height = min(y1, row + 1) - max(y0, row)
            if height <= 0:
                continue
            for column in range(int(x0), min(columns, int(x1) + 1)):
                width = min(x1, column + 1) - max(x0, column)
                if width > 0:
                    cover[(column, row)][slot] += width * height

    legend_rows = (len(colours) + 1) // 2
    canvas = Canvas(columns + 2 * MARGIN_SIDE, MARGIN_TOP + rows + 20 + legend_rows * LEGEND_ROW + 10)
    canvas.fill(MARGIN_SIDE, MARGIN_TOP, MARGIN_SIDE + columns, MARGIN_TOP + rows, DIE_FILL)
    for (column, row), areas in cover.items():
        if sum(areas) >= COVER_MIN:
            slot = max(range(len(areas)), key=lambda item: areas[item])
            x, y = MARGIN_SIDE + column, MARGIN_TOP + row
            canvas.fill(x, y, x + 1, y + 1, colours[slot])

    def px(x):
        return MARGIN_SIDE + round((x / dbu - die_um[0]) * SCALE)

    def py(y):
        return MARGIN_TOP + round((die_um[3] - y / dbu) * SCALE)

    # Macros and die outline
    for label, box in macros:
        left, top, right, bottom = px(box.xMin()), py(box.yMax()), px(box.xMax()), py(box.yMin())
        canvas.fill(left, top, right, bottom, WHITE)
        canvas.frame(left, top, right, bottom, INK)
        canvas.text((left + right) // 2 - text_width(label) // 2 + 1, (top + bottom) // 2 - 7, label, INK)
    canvas.frame(MARGIN_SIDE - 2, MARGIN_TOP - 2, MARGIN_SIDE + columns + 2, MARGIN_TOP + rows + 2, INK, 2)

    # Title and scale
    source = os.environ.get("IMAGE_RUN") or "/".join(os.path.abspath(db_path).split(os.sep)[-2:])
    canvas.text(MARGIN_SIDE, 12, f"nbldpc cells by unit, {source}", INK)
    length = 50.0
    right = MARGIN_SIDE + columns
    left = right - round(length * SCALE)
    canvas.fill(left, 18, right, 22, INK)
    canvas.fill(left, 13, left + 2, 27, INK)
    canvas.fill(right - 2, 13, right, 27, INK)
    label = f"{length:.0f} um"
    canvas.text(left - text_width(label) - 10, 12, label, INK)

    # Legend with counts
    entries = [(label, counts[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append((OTHER, counts[OTHER] + unreached))
    half = columns // 2
    for number, ((label, count), colour) in enumerate(zip(entries, colours)):
        x = MARGIN_SIDE + (number // legend_rows) * half
        y = MARGIN_TOP + rows + 20 + (number % legend_rows) * LEGEND_ROW
        canvas.fill(x, y, x + 16, y + 16, colour)
        canvas.frame(x, y, x + 16, y + 16, INK)
        canvas.text(x + 24, y + 1, label, INK)
        figure = f"{count:,}"
        canvas.text(x + half - 28 - text_width(figure), y + 1, figure, INK)

    canvas.write_png(out_path)
    print(f"{out_path}: {canvas.width} x {canvas.height} px, {len(macros)} macros")


main()
