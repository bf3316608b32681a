"""Hold the floorplan and the placed block to the floorplan targets of the design specification.

Run as `openroad -python -exit scripts/check_floorplan.py -- RESULTS_DIR CONFIG [PLACED_DB [--global]]`.
It reads the flow's settings from CONFIG, 2_floorplan.odb from RESULTS_DIR and the placed block from
PLACED_DB (3_place.odb in RESULTS_DIR by default; --global for a global placement), prints one line per
check and exits non-zero if any check fails or cannot run.
"""

import os
import re
import sys

import odb

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.05
PIN_CHANNEL_UM = 24.0
SLVT_MAX_PCT = 28.0
SIGNAL_TOP_LAYER = "M7"
POWER_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

MACRO_NAME = re.compile(r"^u_(message_bank|channel_bank|output_slot)_(\d+)[./]u_(sram|regfile)$")
FILLER_OR_TAP = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def read_settings(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  input: {path} is missing")
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  input: {path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL  input: cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not FILLER_OR_TAP.match(master.getName())


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = MACRO_NAME.match(inst.getName())
        if match is None:
            check("macros", False, f"{inst.getName()} is not a known bank or slot")
            continue
        kind, index = match.group(1), int(match.group(2))
        macros[(kind, index)] = inst
    return macros


SCAN_FLOP = re.compile(r"^SDFHx(\d)_ASAP7_75t_(\w+)$")


def netlist_area(master, database):
    """Area of the cell that synthesis placed: a scan flop counts as the plain flop that it replaced."""
    match = SCAN_FLOP.match(master.getName())
    if match:
        plain = database.findMaster(f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if plain is None:
            raise SystemExit(f"FAIL  utilization: no plain twin of {master.getName()}")
        master = plain
    return master.getWidth() * master.getHeight()


def check_utilization(block, settings):
    """Utilization of the synthesised netlist, as the outline was sized from it, and after the scan swap."""
    core = block.getCoreArea()
    dbu2 = block.getDbUnitsPerMicron() ** 2
    core_area = core.dx() * core.dy() / dbu2
    database = block.getDataBase()
    before = after = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_standard_cell(inst):
            master = inst.getMaster()
            before += netlist_area(master, database) / dbu2
            after += master.getWidth() * master.getHeight() / dbu2
    utilization = 100.0 * before / core_area
    fixed = bool(settings.get("CORE_AREA")) and bool(settings.get("DIE_AREA")) \
        and "CORE_UTILIZATION" not in settings
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE and fixed,
          f"{utilization:.1f}% of a {microns(block, core.dx()):.1f} x {microns(block, core.dy()):.1f} um core "
          f"before the scan swap, {100.0 * after / core_area:.1f}% after it (target {UTILIZATION_PCT:g}%, "
          f"outline {'fixed by DIE_AREA and CORE_AREA' if fixed else 'not fixed in the settings'})")
    aspect = core.dx() / core.dy()
    check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"width over height {aspect:.3f}, target {ASPECT}")


def pin_centre(inst, prefix):
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith(prefix):
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys)


def check_macros(block, macros, settings, global_placement):
    expected = [("message_bank", i) for i in range(8)] + [("channel_bank", i) for i in range(8)] \
        + [("output_slot", i) for i in range(2)]
    missing = [f"{kind}_{index}" for kind, index in expected if (kind, index) not in macros]
    check("macro count", not missing, f"{len(macros)} of 18 found" + (f", missing {missing}" if missing else ""))
    if missing:
        return

    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() or 1
    problems = []
    boxes = []
    for (kind, index), inst in sorted(macros.items()):
        box = inst.getBBox()
        name = f"{kind}_{index}"
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                or box.yMax() > core.yMax():
            problems.append(f"{name} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the manufacturing grid")
        for other_name, other in boxes:
            if overlap(box_of(inst), other):
                problems.append(f"{name} overlaps {other_name}")
        boxes.append((name, box_of(inst)))
    check("macro legality", not problems, "; ".join(problems) or "18 macros fixed, inside the core, on grid, apart")

    # Rows: message banks flush with the north edge, channel banks with the south edge, west to east
    problems = []
    track = block.findTrackGrid(block.getTech().findLayer("M4")).getGridPatternY(0)[2]
    north = {"even": "MY", "odd": "R0"}
    south = {"even": "R180", "odd": "MX"}
    for kind, edge, orientations in (("message_bank", "north", north), ("channel_bank", "south", south)):
        row = [macros[(kind, i)] for i in range(8)]
        for i, inst in enumerate(row):
            box = inst.getBBox()
            want = orientations["even" if i % 2 == 0 else "odd"]
            if inst.getOrient() != want:
                problems.append(f"{kind}_{i} is {inst.getOrient()}, not {want}")
            if edge == "north" and not 0 <= core.yMax() - box.yMax() < track:
                problems.append(f"{kind}_{i} is not flush with the north edge")
            if edge == "south" and not 0 <= box.yMin() - core.yMin() < track:
                problems.append(f"{kind}_{i} is not flush with the south edge")
            if i and box.xMin() <= row[i - 1].getBBox().xMin():
                problems.append(f"{kind}_{i} is not east of {kind}_{i - 1}")
            read_data = pin_centre(inst, "rd_out")
            centre_y = (box.yMin() + box.yMax()) / 2
            if read_data is None or (edge == "north") != (read_data[1] < centre_y):
                problems.append(f"{kind}_{i} read data does not face the band")
        for p in range(4):
            left, right = row[2 * p], row[2 * p + 1]
            left_pins, right_pins = pin_centre(left, "addr_in"), pin_centre(right, "addr_in")
            channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            if not (left_pins[0] > (left.getBBox().xMin() + left.getBBox().xMax()) / 2
                    and right_pins[0] < (right.getBBox().xMin() + right.getBBox().xMax()) / 2):
                problems.append(f"{kind} pair {p} pins do not face each other")
            if abs(channel - PIN_CHANNEL_UM) > 1.0:
                problems.append(f"{kind} pair {p} channel is {channel:.1f} um")
    east_of_banks = max(inst.getBBox().xMax() for (kind, _), inst in macros.items() if kind != "output_slot")
    for i in range(2):
        inst = macros[("output_slot", i)]
        pins = pin_centre(inst, "rdata_out")
        if inst.getBBox().xMin() <= east_of_banks:
            problems.append(f"output_slot_{i} is not at the east end")
        if pins is None or pins[0] > (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2:
            problems.append(f"output_slot_{i} pins do not face west")
    check("macro rows", not problems, "; ".join(problems) or
          "M0..M7 north as MY/R0 pairs, C0..C7 south as R180/MX pairs, read data toward the band, O0 and O1 east")

    # Keep-outs: no standard cell within the halo of a macro
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "nan")) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * block.getDbUnitsPerMicron())
    keep_outs = []
    for inst in macros.values():
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    # Global placement ignores the rows, so there we judge the rows that legalization will use.
    if global_placement:
        rows = [row for row in block.getRows()
                if any(overlap((row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(),
                                row.getBBox().yMax()), k) for k in keep_outs)]
        check("keep-outs", not rows, f"{len(rows)} of {len(block.getRows())} rows inside a "
              f"{microns(block, halo_x)} um macro halo (global placement, so rows and not cells)"
              + (f", e.g. {[row.getName() for row in rows[:3]]}" if rows else ""))
        return
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlap(box_of(inst), k) for k in keep_outs)]
    check("keep-outs", not intruders, f"{len(intruders)} cells inside a {microns(block, halo_x)} um macro halo"
          + (f", e.g. {intruders[:3]}" if intruders else ""))


def check_pins(block):
    die = block.getDieArea()
    sides = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        box = boxes[0]
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "inside"
        name = bterm.getName()
        want = "west" if name.startswith("det_") else "east" if name.startswith("bm_") else "south"
        sides[want] = sides.get(want, 0) + 1
        if side != want:
            wrong.append(f"{name} on the {side} side")
    check("pin sides", not wrong, "; ".join(wrong[:5]) or
          f"det_ west ({sides.get('west', 0)}), bm_ east ({sides.get('east', 0)}), the rest south ({sides.get('south', 0)})")


def check_layers(block, settings):
    tech = block.getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer != SUPPLY_PIN_LAYER:
                    problems.append(f"supply pin {bterm.getName()} on {layer}")
                if not supply and box.getTechLayer().getRoutingLevel() > top:
                    problems.append(f"signal pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in POWER_LAYERS and not supply:
                    problems.append(f"signal net {net.getName()} on {box.getTechLayer().getName()}")
    supply_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if sorted(supply_pins) != ["VDD", "VSS"]:
        problems.append(f"supply pins {supply_pins}")
    check("routing layers", not problems, "; ".join(problems[:5]) or
          f"signals up to {SIGNAL_TOP_LAYER}, M8 and M9 carry supply only, VDD and VSS pins on {SUPPLY_PIN_LAYER}")


def check_threshold_voltage(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_standard_cell(inst)]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else float("nan")
    check("SLVT share", share <= SLVT_MAX_PCT, f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_MAX_PCT:g}%)")


def main():
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    global_placement = "--global" in args
    args = [arg for arg in args if arg != "--global"]
    if len(args) not in (2, 3):
        raise SystemExit("usage: check_floorplan.py RESULTS_DIR CONFIG [PLACED_DB [--global]]")
    results_dir, config = args[:2]
    placed_path = args[2] if len(args) == 3 else f"{results_dir}/3_place.odb"
    settings = read_settings(config)

    floorplan = read_block(f"{results_dir}/2_floorplan.odb")
    check_utilization(floorplan, settings)

    placed = read_block(placed_path)
    check_macros(placed, find_macros(placed), settings, global_placement)
    check_pins(placed)
    check_layers(placed, settings)
    check_threshold_voltage(placed)

    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
