"""Count SLVT cells as a share of the standard cells in a database or a netlist, and fail over 28%.

Run as `python3 scripts/slvt_share.py FILE`, where FILE is an .odb or a Verilog netlist. Taps, fillers
and decaps are left out of both counts, and so are the SRAM macros. A database is read through
OpenROAD's Python, which the script starts by itself when plain Python has no odb module.
"""

import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt share: FAIL  {message}")
    sys.exit(1)


def masters_of_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        fail(f"{path} holds no Verilog module")
    return [match.group(1) for match in CELL.finditer(text)]


def masters_of_database(path):
    try:
        import odb
    except ImportError:
        try:
            result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--", path])
        except FileNotFoundError:
            fail("no openroad to read the database with")
        if result.returncode not in (0, 1):
            fail(f"openroad stopped with code {result.returncode} reading {path}")
        sys.exit(result.returncode)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()
            if not inst.getMaster().isBlock()]


def main():
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    if len(args) != 1:
        fail("usage: slvt_share.py DATABASE_OR_NETLIST")
    path = args[0]
    if not os.path.isfile(path):
        fail(f"no file {path}")
    masters = masters_of_database(path) if path.endswith(".odb") else masters_of_netlist(path)

    flavors = collections.Counter()
    for name in masters:
        if PHYSICAL_ONLY.match(name):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if match is None:
            fail(f"cell {name} is of no known Vt flavor")
        flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        fail(f"no standard cells in {path}")

    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share: {verdict}  {flavors['SL']} of {total} cells are SLVT, {share:.1f}% (at most {LIMIT_PCT:g}%); "
          f"LVT {flavors['L']}, RVT {flavors['R']}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
