"""Cell count and area per unit from the stat report of a hierarchical synthesis.

Each module that the top instantiates is one unit, grouped by module name, and its figures include
everything beneath it. The top's own cells are listed as glue. Fails if the report has no hierarchy.
"""

import re
import sys
from collections import defaultdict


def read_hierarchy(path):
    with open(path) as report:
        lines = report.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "=== design hierarchy ===")
    except StopIteration:
        raise SystemExit(f"{path}: no design hierarchy section; was synthesis hierarchical?")
    top = None
    local = {}
    for line in lines[start + 1:]:
        match = re.match(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", line)
        if match is None:
            if local and "+---" in line:
                break
            continue
        count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if "$" not in name:
            top = (name, count, area)
        else:
            local[name.split("$", 1)[1]] = (name.split("$", 1)[0], count, area)
    if top is None or not local:
        raise SystemExit(f"{path}: the design hierarchy section has no top or no modules")

    # The hierarchy rounds areas to three digits, so we take each module's own line instead.
    for line in lines:
        match = re.match(r"^\s*Chip area for (top )?module '\\?(\S+)': ([\d.]+)$", line)
        if match is None:
            continue
        name, area = match.group(2), float(match.group(3))
        if match.group(1) and name == top[0]:
            top = (top[0], top[1], area)
        elif "$" in name and name.split("$", 1)[1] in local:
            module, count, _ = local[name.split("$", 1)[1]]
            local[name.split("$", 1)[1]] = (module, count, area)
    return top, local


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_cells.py synth_stat.txt")
    (top, total_cells, total_area), local = read_hierarchy(sys.argv[1])

    # A unit is a module whose path no other module's path encloses
    units = defaultdict(lambda: [0, 0, 0.0])
    for path, (module, _, _) in local.items():
        if any(path.startswith(other + ".") for other in local if other != path):
            continue
        beneath = [figures for inner, figures in local.items() if inner == path or inner.startswith(path + ".")]
        units[module][0] += 1
        units[module][1] += sum(count for _, count, _ in beneath)
        units[module][2] += sum(area for _, _, area in beneath)

    print(f"{'unit':28} {'instances':>9} {'cells each':>11} {'cells':>9} {'share':>6} {'area um2':>10}")
    listed_cells = 0
    listed_area = 0.0
    for module, (instances, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        listed_cells += cells
        listed_area += area
        print(f"{module:28} {instances:9} {cells / instances:11.0f} {cells:9} {100 * cells / total_cells:5.1f}% {area:10.0f}")
    glue = total_cells - listed_cells
    print(f"{'top-level glue':28} {'':9} {'':11} {glue:9} {100 * glue / total_cells:5.1f}% {total_area - listed_area:10.0f}")
    print(f"{'total (' + top + ')':28} {'':9} {'':11} {total_cells:9} {'':6} {total_area:10.0f}")


main()
