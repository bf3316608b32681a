#!/usr/bin/env python3
"""Tables of the global-route estimate against extraction, from the outputs of scripts/estimate_vs_extraction.tcl."""

import argparse
import re
import statistics
import sys

VIEWS = ("estimate", "extract")
VIEW_TITLES = {"estimate": "estimate", "extract": "extraction"}
KINDS = ("register", "macro", "port", "other")
NET_FIELDS = ["net", "type", "driver", "cell", "fanout", "hpwl", "driver_slew", "worst_load", "worst_slew",
              "wire_delay_at_worst", "max_wire_delay"]
LENGTH_FIELDS = ["tool", "net", "total_wl", "#pins", "#vias"] + [f"M{layer}_wl" for layer in range(1, 10)] + ["Pad_wl"]
LENGTH_TOOLS = {"estimate": "grt:", "extract": "drt:"}
COMPARE_LIMIT = 100.0
NET_ROWS = 5

NUMBER = re.compile(r"-?\d+(\.\d+)?")
PIN_ROW = re.compile(r"([\^v]) (\S+) \((\S+)\)")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)")
LAUNCH_LABELS = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)",
                 "input external delay"}
CAPTURE_CLOCK_LABELS = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)"}
CHECK_LABELS = {"clock reconvergence pessimism", "clock uncertainty", "library setup time", "library recovery time",
                "output external delay"}


class Fail(Exception):
    pass


def plain(name):
    """A name without the escapes that the database and SPEF put before brackets, dots and dollars."""
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fail(f"{where}: '{text}' is not a number") from None


def read_lines(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}") from None
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Fail(f"{path} is empty")
    return lines


def tcl_list(text, where):
    """Elements of one line written by Tcl's list: bare words and braced words."""
    items = []
    index = 0
    while True:
        while index < len(text) and text[index] == " ":
            index += 1
        if index == len(text):
            return items
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth or (end < len(text) and text[end] != " "):
                raise Fail(f"{where}: unbalanced braces")
            items.append(text[index + 1:end - 1])
            index = end
        else:
            word = []
            while index < len(text) and text[index] != " ":
                if text[index] in '{}"':
                    raise Fail(f"{where}: unexpected {text[index]} in a list element")
                if text[index] == "\\":
                    index += 1
                    if index == len(text):
                        raise Fail(f"{where}: list ends in a backslash")
                word.append(text[index])
                index += 1
            items.append("".join(word))


def read_pick(path):
    paths, slews, nets = [], [], set()
    for number_, line in enumerate(read_lines(path), start=1):
        where = f"{path}:{number_}"
        items = tcl_list(line, where)
        if len(items) >= 4 and items[0] == "path":
            paths.append({"slack": number(items[1], where), "pins": [plain(name) for name in items[2:]]})
        elif len(items) == 4 and items[0] == "slew":
            slews.append({"slew": number(items[1], where), "pin": plain(items[2]), "net": plain(items[3])})
        elif len(items) == 2 and items[0] == "net":
            nets.add(plain(items[1]))
        else:
            raise Fail(f"{where}: unparsed line")
    for kind, found in (("path", paths), ("slew", slews), ("net", nets)):
        if not found:
            raise Fail(f"{path} has no {kind} line")
    return paths, slews, nets


def read_nets(path):
    lines = read_lines(path)
    if lines[0].split("\t") != NET_FIELDS:
        raise Fail(f"{path}: not a net table of scripts/estimate_vs_extraction.tcl")
    nets, drivers = {}, {}
    for number_, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_}"
        values = line.split("\t")
        if len(values) != len(NET_FIELDS):
            raise Fail(f"{where}: expected {len(NET_FIELDS)} fields")
        row = dict(zip(NET_FIELDS, values))
        name = plain(row["net"])
        if name in nets:
            raise Fail(f"{where}: net {name} appears twice")
        if not row["fanout"].isdigit():
            raise Fail(f"{where}: unparsed fanout")
        net = {"cell": row["cell"], "fanout": int(row["fanout"]), "hpwl": number(row["hpwl"], where),
               "driver": plain(row["driver"])}
        nets[name] = net
        if row["driver"] != "-":
            drivers[net["driver"]] = name
    if not nets:
        raise Fail(f"{path} holds no net")
    return nets, drivers


def read_endpoints(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["endpoint", "kind", "slack"]:
        raise Fail(f"{path}: not an endpoint list of scripts/estimate_vs_extraction.tcl")
    last = lines[-1].split("\t")
    if len(last) != 3 or last[0] != "end" or not last[1].isdigit():
        raise Fail(f"{path} does not end in its end line, so it is incomplete")
    endpoints = {}
    for number_, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{number_}"
        values = line.split("\t")
        if len(values) != 3 or values[1] not in KINDS:
            raise Fail(f"{where}: unparsed line")
        if values[0] in endpoints:
            raise Fail(f"{where}: endpoint {values[0]} appears twice")
        endpoints[values[0]] = {"kind": values[1], "slack": number(values[2], where)}
    if len(endpoints) != int(last[1]):
        raise Fail(f"{path} lists {len(endpoints)} endpoints, its end line says {last[1]}")
    if not endpoints:
        raise Fail(f"{path} has no endpoint under 150 ps")
    worst = number(last[2], f"{path}:{len(lines)}")
    if abs(min(endpoint["slack"] for endpoint in endpoints.values()) - worst) > 0.011:
        raise Fail(f"{path}: the worst endpoint listed is not the worst slack {worst:.2f} ps")
    return endpoints, worst


def read_lengths(path, view):
    lines = read_lines(path)
    if lines[0].split() != LENGTH_FIELDS:
        raise Fail(f"{path}: not a report_wire_length -verbose report")
    lengths = {}
    for number_, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_}"
        values = line.split()
        if len(values) != len(LENGTH_FIELDS) or values[0] != LENGTH_TOOLS[view]:
            raise Fail(f"{where}: unparsed line")
        lengths[plain(values[1])] = number(values[2], where)
    return lengths


def read_slews(path, picked):
    lines = read_lines(path)
    if lines[0].split("\t") != ["pin", "net", "slew"]:
        raise Fail(f"{path}: not a slew list of scripts/estimate_vs_extraction.tcl")
    rows = [line.split("\t") for line in lines[1:]]
    # The pick holds plain names; the lists keep the escapes that STA prints before brackets.
    if [[plain(row[0]), plain(row[1])] for row in rows] != [[pin["pin"], pin["net"]] for pin in picked]:
        raise Fail(f"{path} does not list the picked slew pins in their order")
    slews = {}
    for number_, (pin, net, text) in enumerate(rows, start=2):
        slew = number(text, f"{path}:{number_}")
        if slew < 0:
            raise Fail(f"{path}:{number_}: the session could not read the slew at {pin}")
        slews[plain(pin)] = slew
    return slews


def read_spef(path, wanted):
    """Total resistance (ohm, the sum of the resistors) and capacitance (fF) of the wanted nets."""
    scale = {}
    names = {}
    found = {}
    net = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number_, line in enumerate(stream, start=1):
            if net is None and not line.startswith("*"):
                continue
            where = f"{path}:{number_}"
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = {"*C_UNIT": {"FF": 1.0, "PF": 1000.0}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1000.0}}[keyword]
                if len(fields) != 3 or fields[2] not in units:
                    raise Fail(f"{where}: unknown unit")
                scale[keyword] = number(fields[1], where) * units[fields[2]]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if len(scale) != 2:
                    raise Fail(f"{where}: a net before the units")
                if len(fields) != 3:
                    raise Fail(f"{where}: unparsed line")
                name = names.get(fields[1], plain(fields[1]))
                net = None
                section = None
                if name in found:
                    raise Fail(f"{where}: a second D_NET for {name}")
                if name in wanted:
                    net = found[name] = {"c": number(fields[2], where) * scale["*C_UNIT"], "r": 0.0}
            elif section == "names":
                if not keyword[1:].isdigit():
                    section = None
                elif len(fields) != 2:
                    raise Fail(f"{where}: unparsed name map line")
                else:
                    names[keyword] = plain(fields[1])
            elif net is not None:
                if keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                elif section == "*RES":
                    if len(fields) != 4:
                        raise Fail(f"{where}: unparsed resistor")
                    net["r"] += number(fields[3], where) * scale["*R_UNIT"]
    missing = sorted(wanted - set(found))
    if missing:
        raise Fail(f"{path} has no D_NET for {len(missing)} nets, the first {missing[0]}")
    return found


def read_report(path, picks, view):
    """Paths of report_checks -format full_clock_expanded, one a pick, split into clock, cell and wire delay."""
    blocks = []
    for number_, line in enumerate(read_lines(path), start=1):
        header = re.fullmatch(r"### path (\d+) extraction slack (-?\d+\.\d+)", line)
        if header:
            if int(header.group(1)) != len(blocks) + 1:
                raise Fail(f"{path}:{number_}: path {header.group(1)} out of order")
            blocks.append((number_, float(header.group(2)), []))
        elif not blocks:
            raise Fail(f"{path}:{number_}: text before the first path")
        else:
            blocks[-1][2].append((number_, line))
    if len(blocks) != len(picks):
        raise Fail(f"{path} holds {len(blocks)} paths, the pick {len(picks)}")
    paths = []
    for (start, slack, lines), pick in zip(blocks, picks):
        if abs(slack - pick["slack"]) > 0.011:
            raise Fail(f"{path}:{start}: the header's slack differs from the pick's")
        paths.append(read_path(f"{path}:{start}", lines, pick, view))
    return paths


def read_row(where, line):
    """One line of a path: a pin row or a labelled row, with its leading numbers."""
    fields = line.split()
    count = 0
    while count < len(fields) and NUMBER.fullmatch(fields[count]):
        count += 1
    values = fields[:count]
    text = " ".join(fields[count:])
    pin = PIN_ROW.fullmatch(text)
    if pin:
        if count == 5 and values[0].isdigit():
            fanout, slew, delay, time = int(values[0]), values[2], values[3], values[4]
        elif count == 3:
            fanout, slew, delay, time = None, values[0], values[1], values[2]
        else:
            raise Fail(f"{where}: unparsed pin row")
        return {"pin": plain(pin.group(2)), "edge": pin.group(1), "cell": pin.group(3), "fanout": fanout,
                "slew": number(slew, where), "delay": number(delay, where), "time": number(time, where)}
    if count == 2:
        return {"label": text, "delay": number(values[0], where), "time": number(values[1], where)}
    if count == 1:
        return {"label": text, "time": number(values[0], where)}
    raise Fail(f"{where}: unparsed line")


def read_path(block, lines, pick, view):
    """One path of the report; block names the report and the line of the path's header."""
    path = block.rpartition(":")[0]
    state = "head"
    arrival_rows, required_rows, summary = [], [], []
    for number_, line in lines:
        where = f"{path}:{number_}"
        if state == "head":
            if line.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                state = "rule"
            elif line.strip() == "Path Type: max" or line.strip() == "" or re.match(
                    r"(Startpoint|Endpoint|Path Group|Corner): \S|\s+\(", line):
                pass
            else:
                raise Fail(f"{where}: unparsed line")
        elif state == "rule":
            if not re.fullmatch(r"-{20,}", line):
                raise Fail(f"{where}: expected the rule under the heading")
            state = "arrival"
        elif state == "arrival":
            row = read_row(where, line)
            arrival_rows.append((where, row))
            if row.get("label") == "data arrival time":
                state = "gap"
        elif state == "gap":
            if line.strip():
                raise Fail(f"{where}: expected a blank line after the data arrival time")
            state = "required"
        elif state == "required":
            row = read_row(where, line)
            required_rows.append((where, row))
            if row.get("label") == "data required time":
                state = "summary"
        elif state == "summary":
            if re.fullmatch(r"-{20,}", line):
                continue
            row = read_row(where, line)
            summary.append(row.get("label"))
            if row.get("label") in ("slack (VIOLATED)", "slack (MET)"):
                slack = row["time"]
                state = "done"
        elif line.strip():
            raise Fail(f"{where}: text after the slack")
    if state != "done":
        raise Fail(f"{block}: the path ends before its slack")
    if summary != ["data required time", "data arrival time", summary[-1]]:
        raise Fail(f"{block}: unexpected lines above the slack")

    # Launch clock up to the start pin, then the data part
    where, first = arrival_rows[0]
    if not CLOCK_EDGE.fullmatch(first.get("label", "")):
        raise Fail(f"{where}: the path does not begin at a clock edge")
    launch_edge = first["time"]
    pins = [row.get("pin") for _, row in arrival_rows]
    start_pin = pick["pins"][0]
    if start_pin not in pins:
        raise Fail(f"{block}: the path does not pass {start_pin}")
    start = pins.index(start_pin)
    for where, row in arrival_rows[1:start]:
        if "label" in row and row["label"] not in LAUNCH_LABELS:
            raise Fail(f"{where}: unexpected line in the launch clock")
    data = [row for _, row in arrival_rows[start:-1]]
    if any("pin" not in row for row in data) or [row["pin"] for row in data] != pick["pins"]:
        raise Fail(f"{block}: the {view} path does not run through the picked pins")
    arrival = arrival_rows[-1][1]["time"]
    cells = sum(row["delay"] for row in data[1:] if row["fanout"] is not None)
    wires = sum(row["delay"] for row in data[1:] if row["fanout"] is None)
    if abs(data[0]["time"] + cells + wires - arrival) > 0.005 * len(data) + 0.011:
        raise Fail(f"{block}: the delays of the data pins do not add up to the arrival time")

    # Capture clock up to the last clock pin, then the check
    where, first = required_rows[0]
    if not CLOCK_EDGE.fullmatch(first.get("label", "")):
        raise Fail(f"{where}: the required time does not begin at a clock edge")
    capture_time = first["time"]
    checks = False
    for where, row in required_rows[1:-1]:
        if "pin" in row or row["label"] in CAPTURE_CLOCK_LABELS:
            if checks:
                raise Fail(f"{where}: clock line after the check lines")
            capture_time = row["time"]
        elif row["label"] in CHECK_LABELS:
            checks = True
        else:
            raise Fail(f"{where}: unparsed line")
    required = required_rows[-1][1]["time"]
    if abs(required - arrival - slack) > 0.011:
        raise Fail(f"{block}: the slack is not the required time less the arrival")
    return {"slack": slack, "launch": data[0]["time"] - launch_edge, "capture": capture_time - first["time"],
            "cells": cells, "wires": wires, "data": data, "edges": [row["edge"] for row in data]}


def signed(value, digits=1):
    if round(value, digits) == 0:
        value = 0.0
    return f"{value:+.{digits}f}"


def literal(text):
    return f"``{text}``"


def short_cell(name):
    return name.replace("_ASAP7_75t", "")


def table(headings, rows):
    if not rows:
        raise Fail(f"empty table under {' | '.join(headings)}")
    widths = [max(len(line[column]) for line in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(values) for values in rows] + [rule]) + "\n"


def section(title, body):
    return f"{title}\n{'=' * len(title)}\n\n{body}\n"


def worst_slack_table(endpoints):
    rows = []
    for view in VIEWS:
        listed, worst = endpoints[view]
        name = min(listed, key=lambda endpoint: listed[endpoint]["slack"])
        failing = [endpoint["slack"] for endpoint in listed.values() if endpoint["slack"] < 0]
        rows.append([VIEW_TITLES[view], signed(worst, 2), signed(sum(failing), 1), f"{len(failing):,}",
                     literal(name)])
    return table(["view", "worst slack (ps)", "TNS (ps)", "failing endpoints", "worst endpoint"], rows)


def endpoint_table(endpoints):
    estimate, extract = endpoints["estimate"][0], endpoints["extract"][0]
    changes = {"register": [], "macro": []}
    one_sided = 0
    others = {"port": 0, "other": 0}
    for name in sorted(set(estimate) | set(extract)):
        slacks = [view[name]["slack"] for view in (estimate, extract) if name in view]
        if min(slacks) >= COMPARE_LIMIT:
            continue
        if name not in estimate or name not in extract:
            one_sided += 1
            continue
        kind = extract[name]["kind"]
        if estimate[name]["kind"] != kind:
            raise Fail(f"endpoint {name} is a {estimate[name]['kind']} in the estimate and a {kind} once extracted")
        if kind in changes:
            changes[kind].append(extract[name]["slack"] - estimate[name]["slack"])
        else:
            others[kind] += 1
    if not changes["register"] and not changes["macro"]:
        raise Fail(f"no register or macro endpoint is under {COMPARE_LIMIT:.0f} ps in either view")
    rows = []
    for kind, title in (("register", "registers"), ("macro", "macro pins")):
        values = sorted(changes[kind])
        if not values:
            rows.append([title, "0", "-", "-", "-", "-", "-"])
            continue
        if len(values) > 1:
            deciles = statistics.quantiles(values, n=10, method="inclusive")
        else:
            deciles = values * 9
        rows.append([title, f"{len(values):,}", signed(statistics.fmean(values)), signed(statistics.median(values)),
                     signed(deciles[0]), signed(deciles[8]), signed(values[0])])
    text = table(["endpoints", "count", "mean", "median", "10%", "90%", "worst"], rows)
    notes = [f"Changes are extraction minus estimate in ps, over the endpoints under {COMPARE_LIMIT:.0f} ps in "
             f"either view, so a positive change means the extraction is better."]
    if one_sided:
        notes.append(f"{one_sided} endpoints under {COMPARE_LIMIT:.0f} ps in one view are at 150 ps or more in the "
                     f"other, so their change is not known and they are left out.")
    else:
        notes.append(f"Every endpoint under {COMPARE_LIMIT:.0f} ps in one view is listed in the other.")
    left_out = [f"{count} {title}" for title, count in (("ports", others["port"]),
                                                        ("endpoints on other cells", others["other"])) if count]
    if left_out:
        notes.append(f"Not in the table: {' and '.join(left_out)}.")
    return text + "\n" + " ".join(notes) + "\n"


def path_table(paths):
    estimate, extract = paths["estimate"], paths["extract"]
    fields = ["slack", "launch", "capture", "cells", "wires"]
    changes = [{field: after[field] - before[field] for field in fields} for before, after in zip(estimate, extract)]
    count = len(changes)
    mean = {field: statistics.fmean(change[field] for change in changes) for field in fields}
    rows = [["path 1"] + [signed(changes[0][field]) for field in fields],
            [f"mean of the {count}"] + [signed(mean[field]) for field in fields]]
    text = table(["paths", "slack", "launch clock", "capture clock", "data cells", "data wires"], rows)
    same = sum(before["edges"] == after["edges"] for before, after in zip(estimate, extract))
    first = extract[0]["data"]
    notes = (f"The {count} worst setup paths of the extraction were reported through the same pins in both views "
             f"({same} of {count} with the same edge at every pin). Changes are extraction minus estimate, in ps. "
             f"Path 1 runs from {literal(first[0]['pin'])} to {literal(first[-1]['pin'])} and reads "
             f"{signed(estimate[0]['slack'], 2)} ps in the estimate and {signed(extract[0]['slack'], 2)} ps once "
             f"extracted.")
    return text + "\n" + notes + "\n"


def net_table(paths, nets, drivers, lengths, parasitics):
    estimate, extract = paths["estimate"][0]["data"], paths["extract"][0]["data"]
    rows = []
    for index in range(1, len(extract)):
        load = extract[index]
        if load["fanout"] is not None:
            continue
        driver = extract[index - 1]
        if driver["fanout"] is None:
            raise Fail(f"path 1: {load['pin']} follows another load pin")
        if driver["pin"] not in drivers:
            raise Fail(f"path 1: no net in extract.nets.tsv is driven by {driver['pin']}")
        name = drivers[driver["pin"]]
        wire = [estimate[index]["delay"], load["delay"]]
        cell = [0.0, 0.0]
        if index + 1 < len(extract):
            following = extract[index + 1]
            if following["fanout"] is None or following["pin"].rpartition("/")[0] != load["pin"].rpartition("/")[0]:
                raise Fail(f"path 1: {following['pin']} does not drive from the cell of {load['pin']}")
            cell = [estimate[index + 1]["delay"], following["delay"]]
        rows.append({"net": name, "wire": wire, "slew": [estimate[index]["slew"], load["slew"]],
                     "change": wire[1] - wire[0] + cell[1] - cell[0]})
    if not rows:
        raise Fail("path 1 has no net")
    total = sum(row["change"] for row in rows)
    rows.sort(key=lambda row: -row["change"] if total >= 0 else row["change"])
    rows = rows[:NET_ROWS]
    lines = []
    for row in rows:
        name = row["net"]
        for view in VIEWS:
            if name not in lengths[view]:
                raise Fail(f"net {name} of path 1 is not in {view}.length.rpt")
        estimate_rc, extract_rc = parasitics["estimate"][name], parasitics["extract"][name]
        lines.append([literal(name), short_cell(nets[name]["cell"]), str(nets[name]["fanout"]),
                      f"{lengths['estimate'][name]:.1f}", f"{lengths['extract'][name]:.1f}",
                      f"{estimate_rc['r']:.0f}/{extract_rc['r']:.0f}", f"{estimate_rc['c']:.2f}/{extract_rc['c']:.2f}",
                      f"{row['wire'][0]:.1f}/{row['wire'][1]:.1f}", f"{row['slew'][0]:.1f}/{row['slew'][1]:.1f}",
                      signed(row["change"])])
    text = table(["net", "driver", "fanout", "global (um)", "routed (um)", "R est/ext (ohm)", "C est/ext (fF)",
                  "wire delay est/ext (ps)", "load slew est/ext (ps)", "delay change (ps)"], lines)
    listed = sum(row["change"] for row in rows)
    notes = (f"A net's delay change is that of its wire on the path and of the cell that it drives there. The "
             f"{len(rows)} nets listed make {signed(listed)} ps of the {signed(total)} ps that path 1's nets carry "
             f"together.")
    if extract[0]["fanout"] is None:
        notes += (f" The launching cell's own delay changed by {signed(extract[1]['delay'] - estimate[1]['delay'])} "
                  f"ps.")
    notes += (" R is the sum of the net's resistors and C its total capacitance in the SPEF of each view. Lengths "
              "come from the length reports.")
    return text + "\n" + notes + "\n"


def slew_table(picked, slews, nets, lengths):
    rows = []
    for pin in picked:
        name = pin["net"]
        if name not in nets:
            raise Fail(f"net {name} of slew pin {pin['pin']} is not in extract.nets.tsv")
        for view in VIEWS:
            if name not in lengths[view]:
                raise Fail(f"net {name} of slew pin {pin['pin']} is not in {view}.length.rpt")
        if abs(slews["extract"][pin["pin"]] - pin["slew"]) > 0.011:
            raise Fail(f"slew pin {pin['pin']}: extract.slews.tsv differs from the pick")
        hpwl = nets[name]["hpwl"]
        ratio = f"{lengths['extract'][name] / hpwl:.2f}" if hpwl > 0 else "-"
        rows.append([literal(pin["pin"]), literal(name), short_cell(nets[name]["cell"]),
                     f"{slews['estimate'][pin['pin']]:.1f}/{pin['slew']:.1f}",
                     f"{lengths['estimate'][name]:.1f}/{lengths['extract'][name]:.1f}", ratio])
    return table(["pin", "net", "driver", "slew est/ext (ps)", "global/routed (um)", "routed/half-perimeter"], rows)


def same_netlist(nets):
    estimate, extract = nets["estimate"], nets["extract"]
    if set(estimate) != set(extract):
        extra = sorted(set(estimate) ^ set(extract))
        raise Fail(f"the views hold different nets ({len(extra)} in one only, the first {extra[0]})")
    for name, net in extract.items():
        if (estimate[name]["cell"], estimate[name]["fanout"]) != (net["cell"], net["fanout"]):
            raise Fail(f"net {name} has another driver cell or fanout in the estimate")
    return len(extract)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="output folder of both sessions")
    parser.add_argument("--extract-spef", required=True, help="SPEF that the extract session read")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    folder = args.dir

    try:
        picks, picked_slews, picked_nets = read_pick(f"{folder}/pick.txt")
        nets, drivers, endpoints, paths, lengths, slews = {}, {}, {}, {}, {}, {}
        for view in VIEWS:
            nets[view], drivers[view] = read_nets(f"{folder}/{view}.nets.tsv")
            endpoints[view] = read_endpoints(f"{folder}/{view}.endpoints.tsv")
            paths[view] = read_report(f"{folder}/{view}.paths.rpt", picks, view)
            lengths[view] = read_lengths(f"{folder}/{view}.length.rpt", view)
            slews[view] = read_slews(f"{folder}/{view}.slews.tsv", picked_slews)
        net_count = same_netlist(nets)
        missing = sorted(picked_nets - set(lengths["estimate"]) - set(lengths["extract"]))
        if missing:
            raise Fail(f"{len(missing)} picked nets are in neither length report, the first {missing[0]}")

        path_nets = {drivers["extract"][row["pin"]] for row in paths["extract"][0]["data"]
                     if row["fanout"] is not None and row["pin"] in drivers["extract"]}
        parasitics = {"estimate": read_spef(f"{folder}/estimate.spef", path_nets),
                      "extract": read_spef(args.extract_spef, path_nets)}

        text = (f".. Written by scripts/estimate_vs_extraction.py from {folder}\n\n"
                f"Both views hold the same {net_count:,} nets besides power and ground, each with the same driver cell "
                f"and fanout. "
                f"The extraction's SPEF is {args.extract_spef}.\n\n")
        text += section("Worst slack", worst_slack_table(endpoints))
        text += section("Endpoint slack", endpoint_table(endpoints))
        text += section("Worst paths", path_table(paths))
        text += section("Nets of path 1", net_table(paths, nets["extract"], drivers["extract"], lengths, parasitics))
        text += section("Slew pins", slew_table(picked_slews, slews, nets["extract"], lengths))
    except Fail as error:
        sys.exit(f"estimate_vs_extraction: FAIL {error}")

    with open(args.output, "w") as output:
        output.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
