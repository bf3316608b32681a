#!/usr/bin/env python3
"""Reduces the output of scripts/grt_slew_probe.tcl: slew pins over the repair level with placement and with
global-route parasitics, and the global-route length against the half-perimeter of the nets behind them.

Fails on a missing file, an unparsed line or an empty table."""
import csv
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

ROW = re.compile(r"^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$")


def fail(message):
    print(f"grt_slew_probe: FAIL {message}")
    sys.exit(1)


def slew_report(path):
    """Pins and slews of a report_check_types -max_slew -violators table."""
    if not path.is_file():
        fail(f"{path.name} is missing")
    rows, table = [], False
    for line in path.read_text().splitlines():
        if line.startswith("---"):
            table = True
        elif table and line.strip():
            match = ROW.match(line)
            if not match:
                fail(f"unparsed line in {path.name}: {line!r}")
            rows.append((match.group(1), float(match.group(3)), float(match.group(2))))
    if not table:
        fail(f"{path.name} has no table")
    return rows


def tsv(path, columns):
    if not path.is_file():
        fail(f"{path.name} is missing")
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != columns:
            fail(f"{path.name} has columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        fail(f"{path.name} is empty")
    return rows


def percentiles(values):
    values = sorted(values)
    return [values[min(len(values) - 1, int(len(values) * q))] for q in (0.1, 0.5, 0.9)]


def main():
    folder = Path(sys.argv[1])
    placement = slew_report(folder / "placement.slew.rpt")
    routed = slew_report(folder / "global_routing.slew.rpt")
    nets = {row["net"]: row for row in tsv(folder / "nets.tsv", ["net", "pins", "hpwl", "guide"])}
    pins = tsv(folder / "pin_nets.tsv", ["pin", "net", "driver", "driver_cell"])
    if len(pins) != len(routed):
        fail(f"pin_nets.tsv lists {len(pins)} pins, the global-route report {len(routed)}")
    level = routed[0][2]
    print(f"level {level:.1f} ps (the Liberty limit less the repair's slew margin)")
    print(f"pins over the level: placement parasitics {len(placement)}, global-route parasitics {len(routed)}")
    for threshold in (level, 224, 240, 256, 272, 288, 320):
        print(f"  global-route parasitics, pins over {threshold:.0f} ps: {sum(1 for row in routed if row[1] > threshold)}")
    over = {}
    for row in pins:
        if row["net"] in nets:
            over.setdefault(row["net"], row["driver_cell"])
    missing = sum(1 for row in pins if row["net"] not in nets and row["driver"] != "(port)")
    if missing:
        fail(f"{missing} pins on nets that nets.tsv does not list")
    ratio_all = [float(r["guide"]) / float(r["hpwl"]) for r in nets.values() if float(r["hpwl"]) > 20]
    ratio_over = [float(nets[n]["guide"]) / float(nets[n]["hpwl"]) for n in over if float(nets[n]["hpwl"]) > 0]
    if not ratio_all or not ratio_over:
        fail("no net to compare")
    print(f"nets behind those pins: {len(over)}")
    print("global-route length / half-perimeter, 10% / median / 90%:")
    print("  nets over the level:            " + " / ".join(f"{v:.2f}" for v in percentiles(ratio_over)))
    print("  every net of more than 20 um:   " + " / ".join(f"{v:.2f}" for v in percentiles(ratio_all)))
    print("half-perimeter of the nets over the level (um), 10% / median / 90%: "
          + " / ".join(f"{v:.1f}" for v in percentiles([float(nets[n]["hpwl"]) for n in over])))
    print("pins of those nets, 10% / median / 90%: "
          + " / ".join(str(v) for v in percentiles([int(nets[n]["pins"]) for n in over])))
    print("driver cells: " + ", ".join(f"{cell} {count}" for cell, count in Counter(over.values()).most_common(6)))
    print(f"median half-perimeter of every net: {statistics.median(float(r['hpwl']) for r in nets.values()):.1f} um")


if __name__ == "__main__":
    main()
