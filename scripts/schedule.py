#!/usr/bin/env python3
"""Write rtl/nbldpc_schedule_pkg.sv, the static bank table of the decoder."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "nbldpc_schedule_pkg.sv"

# Fixed timing of the check-node unit and the buses, in cycles
PERIOD = 66
OP_CYCLES = 11
CHECKS = 96
COLUMNS = 8
READ_LATENCY = 7
WRITE_DELAY = 4
WRITE_BUS = 2
LEAD = 4
DECIDE_DELAY = 3
DECIDE_MARGIN = 8

# Merge outputs in merge order, posterior cycle relative to period n + 1
MERGE_POSTERIOR = {1: 11, 6: 22, 2: 33, 5: 44, 3: 55, 4: 66}

# F6 and B1 keep their list-store slots only up to this cycle of period n + 1
STORE_POSTERIOR_LAST = 2 * OP_CYCLES - 1


def landing_window(column, post_c0, post_c7):
    """Cycles, relative to period n, in which U(column) of check n may land."""
    if column == 0:
        return post_c0 - PERIOD + 1, -1
    if column == 7:
        # The merge of check n - 2 reads U7 in cycle 11, whatever its posterior
        return max(post_c7, OP_CYCLES) - PERIOD + 1, -1
    if column in (1, 6):
        return MERGE_POSTERIOR[column] - PERIOD + 1, -1
    if column in (2, 5):
        return MERGE_POSTERIOR[column] - PERIOD + 1, OP_CYCLES - 1
    return MERGE_POSTERIOR[column] - PERIOD + 1, 2 * OP_CYCLES - 1


def write_cycles(post_c0, post_c7):
    """Write register cycle of each column, relative to period n + 1."""
    cycles = {column: posterior + WRITE_DELAY for column, posterior in MERGE_POSTERIOR.items()}
    cycles[0] = post_c0 + WRITE_DELAY
    cycles[7] = post_c7 + WRITE_DELAY
    return cycles


def match_reads(reads, taken):
    """Give every read its own phase, or return None."""
    owner = {}

    def place(index, seen):
        for time in reads[index]["times"]:
            phase = time % PERIOD
            if phase in taken[reads[index]["column"]] or phase in seen:
                continue
            seen.add(phase)
            if phase not in owner or place(owner[phase], seen):
                owner[phase] = index
                return True
        return False

    for index in range(len(reads)):
        if not place(index, set()):
            return None
    return {index: phase for phase, index in owner.items()}


def build(num_cnu, offsets, posts, earliest):
    """Read times for fixed offsets and posterior cycles, all reads at or after earliest."""
    bank_writes = {column: set() for column in range(COLUMNS)}
    for unit in range(num_cnu):
        for column, cycle in write_cycles(*posts[unit]).items():
            bank_writes[column].add((offsets[unit] + PERIOD + cycle + WRITE_BUS) % PERIOD)
    reads = []
    for unit in range(num_cnu):
        for column in range(COLUMNS):
            low, high = landing_window(column, *posts[unit])
            first = max(low - READ_LATENCY, earliest - offsets[unit])
            last = high - READ_LATENCY
            # Latest first, so that the matching keeps reads late
            times = [offsets[unit] + r for r in range(last, first - 1, -1)]
            reads.append({"unit": unit, "column": column, "times": times})
    placed = match_reads(reads, bank_writes)
    if placed is None:
        return None
    table = {}
    for index, phase in placed.items():
        read = reads[index]
        time = next(t for t in read["times"] if t % PERIOD == phase)
        table[(read["unit"], read["column"])] = time - offsets[read["unit"]]
    return table


def search(num_cnu):
    """Deterministic search for offsets, posterior cycles and read times."""
    best = None
    for step in range(1, PERIOD):
        offsets = [step * unit for unit in range(num_cnu)]
        if offsets[-1] >= PERIOD or len({o % OP_CYCLES for o in offsets}) < num_cnu:
            continue
        # Posterior cycles of C0 and C7: the first two whose writes find the bus free
        used = {(o + p + WRITE_DELAY) % PERIOD for o in offsets for p in MERGE_POSTERIOR.values()}
        posts = []
        for unit in range(num_cnu):
            pair = []
            for cycle in range(1, STORE_POSTERIOR_LAST + 1):
                phase = (offsets[unit] + cycle + WRITE_DELAY) % PERIOD
                if cycle % OP_CYCLES == 0 or phase in used:
                    continue
                pair.append(cycle)
                used.add(phase)
                if len(pair) == 2:
                    break
            if len(pair) < 2:
                break
            posts.append(tuple(pair))
        if len(posts) < num_cnu:
            continue
        # Latest first read that still leaves a complete read table
        low, high = -3 * PERIOD, 0
        table = None
        while low < high:
            middle = (low + high + 1) // 2
            candidate = build(num_cnu, offsets, posts, middle)
            if candidate is None:
                high = middle - 1
            else:
                low = middle
                table = candidate
        if table is None:
            table = build(num_cnu, offsets, posts, low)
        if table is None:
            continue
        figures = measure(num_cnu, offsets, posts, table)
        score = (figures["layer_periods"], -figures["decide_margin"], figures["lead"])
        if best is None or score < best[0]:
            best = (score, offsets, posts, table)
    if best is None:
        return None
    return best[1], best[2], best[3]


def measure(num_cnu, offsets, posts, table):
    """Layer length and the margins that follow from one table."""
    periods = CHECKS // num_cnu
    first_read = min(offsets[u] + table[(u, j)] for u in range(num_cnu) for j in range(COLUMNS))
    lead_periods = max(0, -(first_read // PERIOD))
    last_landing = max(offsets[u] + PERIOD + max(write_cycles(*posts[u]).values()) + WRITE_BUS for u in range(num_cnu))
    drain_periods = (last_landing - first_read) // PERIOD
    layer_periods = periods + drain_periods
    layer = PERIOD * layer_periods
    last_write = max(offsets[u] + PERIOD + max(write_cycles(*posts[u]).values()) for u in range(num_cnu))
    decide = PERIOD * (periods - 1 + lead_periods) + last_write + DECIDE_DELAY
    first_check_next = layer + PERIOD * lead_periods + min(offsets)
    return {
        "periods": periods,
        "first_read": first_read,
        "lead": -first_read,
        "lead_periods": lead_periods,
        "last_landing": last_landing,
        "drain_periods": drain_periods,
        "layer_periods": layer_periods,
        "layer": layer,
        "iteration": 2 * layer,
        "decide": decide,
        "first_check_next": first_check_next,
        "decide_margin": first_check_next - 1 - decide,
    }


def verify(num_cnu, offsets, posts, table):
    """Every rule that the table must keep, as a list of failures."""
    failures = []
    figures = measure(num_cnu, offsets, posts, table)
    layer = figures["layer"]
    read_bus = {}
    write_bus = {}
    bank = {}

    if len({o % OP_CYCLES for o in offsets}) < num_cnu:
        failures.append(f"offsets {offsets} share a residue mod {OP_CYCLES}")

    for unit in range(num_cnu):
        post_c0, post_c7 = posts[unit]
        for name, cycle in (("POST_C0_CYCLE", post_c0), ("POST_C7_CYCLE", post_c7)):
            if not 0 < cycle <= STORE_POSTERIOR_LAST or cycle % OP_CYCLES == 0:
                failures.append(f"CNU {unit}: {name} = {cycle} meets a merge posterior or comes after cycle {STORE_POSTERIOR_LAST}")
        if post_c0 == post_c7:
            failures.append(f"CNU {unit}: C0 and C7 posteriors in one cycle")

        # Reads, one channel and one message word a cycle, and their landing
        for column in range(COLUMNS):
            time = offsets[unit] + table[(unit, column)]
            phase = time % PERIOD
            if phase in read_bus:
                failures.append(f"read bus: CNU {unit} column {column} and {read_bus[phase]} at phase {phase}")
            read_bus[phase] = f"CNU {unit} column {column}"
            bank.setdefault((column, phase), []).append(f"read by CNU {unit}")
            landing = table[(unit, column)] + READ_LATENCY
            low, high = landing_window(column, post_c0, post_c7)
            if not low <= landing <= high:
                failures.append(f"CNU {unit}: U{column} lands at {landing}, outside [{low}, {high}]")

        # Writes, one word a cycle, and the bank write edge
        for column, cycle in write_cycles(post_c0, post_c7).items():
            time = offsets[unit] + PERIOD + cycle
            phase = time % PERIOD
            if phase in write_bus:
                failures.append(f"write bus: CNU {unit} C{column} and {write_bus[phase]} at phase {phase}")
            write_bus[phase] = f"CNU {unit} C{column}"
            bank_phase = (time + WRITE_BUS) % PERIOD
            bank.setdefault((column, bank_phase), []).append(f"write by CNU {unit}")

    for (column, phase), users in sorted(bank.items()):
        if len(users) > 1:
            failures.append(f"message bank {column} at phase {phase}: {', '.join(users)}")

    # Window: the layer's reads fall inside it, and the next layer reads only after the last write landed
    lead = PERIOD * figures["lead_periods"]
    last_read = PERIOD * (figures["periods"] - 1) + lead + max(offsets[u] + table[(u, j)] for u in range(num_cnu) for j in range(COLUMNS))
    if lead + figures["first_read"] < 0 or last_read >= layer:
        failures.append("a read falls outside its layer")
    last_landing = PERIOD * (figures["periods"] - 1) + lead + figures["last_landing"]
    next_read = layer + lead + figures["first_read"]
    if next_read <= last_landing:
        failures.append(f"next layer reads at {next_read}, before the last write lands at {last_landing}")
    last_start = PERIOD * (figures["periods"] - 1) + lead + max(offsets) - 1 + LEAD
    if last_start >= layer:
        failures.append("a period start falls outside its layer")
    if figures["decide_margin"] < DECIDE_MARGIN:
        failures.append(f"stop decision only {figures['decide_margin']} cycles ahead of the next layer's first check")
    return failures, figures


def render(num_cnu, offsets, posts, table, figures, codeword):
    lead_periods = figures["lead_periods"]
    rows = []
    for phase in range(PERIOD):
        rows.append((0, 0, 0, 0, 0))
    for (unit, column), relative in table.items():
        window_time = PERIOD * lead_periods + offsets[unit] + relative
        phase = window_time % PERIOD
        delta = -(window_time // PERIOD)
        rows[phase] = (1, unit, column, unit + num_cnu * delta, delta)
    start_phase = []
    start_step = []
    start_delta = []
    for unit in range(num_cnu):
        master = PERIOD * lead_periods + offsets[unit] - 1 + LEAD
        start_phase.append(master % PERIOD)
        start_delta.append(-(master // PERIOD))
        start_step.append(unit + num_cnu * start_delta[-1])

    def int_list(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    read_table = []
    for phase in range(PERIOD):
        valid, unit, column, step, delta = rows[phase]
        if valid:
            read_table.append(f"  //   phase {phase:2d}: CNU {unit} U{column}, period {delta:+d}")

    by_unit = []
    for unit in range(num_cnu):
        reads = " ".join(f"U{j}@{table[(unit, j)]:+d}" for j in range(COLUMNS))
        writes = write_cycles(*posts[unit])
        order = sorted(writes, key=lambda j: writes[j])
        written = " ".join(f"C{j}@{PERIOD + writes[j]}" for j in order)
        by_unit.append(f"  //   CNU {unit}, offset {offsets[unit]:2d}: reads {reads}")
        by_unit.append(f"  //     writes {written}")

    f = figures
    lines = [
        "// Generated by scripts/schedule.py, do not edit",
        "package nbldpc_schedule_pkg;",
        "",
        f"  // Static bank table for NUM_CNU = {num_cnu}",
        "  //",
        "  // Cycle c of a CNU counts from its period start, which sits at phase",
        "  // CNU_OFFSET of the 66-cycle period. Read times are the cycle in which the",
        "  // bank holds the address (it samples at the end), so U(j) of check n lands in",
        "  // the list store 7 cycles later. Writes are given by their write register",
        "  // cycle, counted from period n of the check, and reach the bank 2 cycles",
        "  // later (transport register, wrapper input register).",
        "  //",
    ] + by_unit + [
        "  //",
        f"  // Layer. Check k of CNU u starts at layer cycle 66 (k + {lead_periods}) + offset.",
        f"  // The first read of a layer is at cycle {PERIOD * lead_periods + f['first_read']}, the last write of its",
        f"  // last check lands at {PERIOD * (f['periods'] - 1 + lead_periods) + f['last_landing']}, so the next layer may read from",
        f"  // cycle {PERIOD * (f['periods'] - 1 + lead_periods) + f['last_landing'] + 1} on. Periods run on unbroken across layers, so a layer",
        f"  // lasts a whole number of periods: {f['periods']} checks + {f['drain_periods']} drain = {f['layer_periods']} periods = {f['layer']} cycles.",
        f"  // An iteration is {f['iteration']} cycles. A codeword of 8 iterations takes at most",
        f"  // {codeword} cycles from its start request: up to 65 cycles to the next period",
        "  // boundary, 15 layers, the last layer up to its stop decision, and the",
        "  // hand-over of the output slot.",
        "  //",
        "  // The next layer's reads begin before the stop decision of an iteration",
        f"  // (cycle {f['decide']}, counted in the old layer), and its first check starts at",
        f"  // cycle {f['first_check_next']}. A stop cancels the reads, which only fill list stores.",
        "  //",
        "  // Read table by phase of the bank cycle:",
    ] + read_table + [
        "",
        f"  localparam int LAYER_PERIODS = {f['layer_periods']};",
        f"  localparam int CHECK_PERIODS = {f['periods']};",
        f"  localparam int READ_LEAD = {LEAD};",
        f"  localparam int CNU_OFFSET [{num_cnu}] = {int_list(offsets)};",
        f"  localparam int POST_C0_CYCLE [{num_cnu}] = {int_list([p[0] for p in posts])};",
        f"  localparam int POST_C7_CYCLE [{num_cnu}] = {int_list([p[1] for p in posts])};",
        f"  localparam int START_PHASE [{num_cnu}] = {int_list(start_phase)};",
        f"  localparam int START_STEP [{num_cnu}] = {int_list(start_step)};",
        f"  localparam int START_DELTA [{num_cnu}] = {int_list(start_delta)};",
        "",
        "  // Reads by phase of the bank cycle: valid, CNU, column, check and period",
        "  // of the check relative to the layer's period counter",
        f"  localparam logic [{PERIOD - 1}:0] READ_VALID = {PERIOD}'b{''.join(str(rows[p][0]) for p in reversed(range(PERIOD)))};",
        f"  localparam int READ_CNU [{PERIOD}] = {int_list([r[1] for r in rows])};",
        f"  localparam int READ_COLUMN [{PERIOD}] = {int_list([r[2] for r in rows])};",
        f"  localparam int READ_STEP [{PERIOD}] = {int_list([r[3] for r in rows])};",
        f"  localparam int READ_DELTA [{PERIOD}] = {int_list([r[4] for r in rows])};",
        "",
        "endpackage",
    ]
    wrapped = []
    for line in lines:
        if len(line) > 110 and "'{" in line:
            head, values = line.split("'{", 1)
            items = values.rstrip("};").split(", ")
            wrapped.append(head + "'{")
            for start in range(0, len(items), 16):
                chunk = ", ".join(items[start:start + 16])
                last = start + 16 >= len(items)
                wrapped.append("    " + chunk + ("" if last else ","))
            wrapped.append("  };")
        else:
            wrapped.append(line)
    return "\n".join(wrapped) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-cnu", type=int, help="number of CNUs (default: NUM_CNU of nbldpc_pkg)")
    parser.add_argument("--offsets", help="comma-separated CNU offsets instead of the search")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--check", action="store_true", help="compare with the committed package")
    args = parser.parse_args()

    # Size
    num_cnu = args.num_cnu
    if num_cnu is None:
        text = (ROOT / "rtl" / "nbldpc_pkg.sv").read_text()
        num_cnu = int(re.search(r"NUM_CNU\s*=\s*(\d+)", text).group(1))
    if num_cnu not in (2, 3, 4, 6):
        sys.exit(f"schedule: NUM_CNU = {num_cnu} is not supported")

    # Table
    if args.offsets:
        offsets = [int(v) for v in args.offsets.split(",")]
        if len(offsets) != num_cnu:
            sys.exit("schedule: one offset per CNU is needed")
        posts = [(1 + u, 2 + u) for u in range(num_cnu)]
        table = build(num_cnu, offsets, posts, -3 * PERIOD)
        if table is None:
            sys.exit(f"schedule: no read table for offsets {offsets}")
    else:
        found = search(num_cnu)
        if found is None:
            sys.exit(f"schedule: no table found for NUM_CNU = {num_cnu}")
        offsets, posts, table = found

    # Checks
    failures, figures = verify(num_cnu, offsets, posts, table)
    codeword = 65 + 15 * figures["layer"] + figures["decide"] + 16
    limit_iteration = 3600 * 4 // num_cnu
    limit_codeword = 30000 * 4 // num_cnu
    if figures["iteration"] > limit_iteration:
        failures.append(f"iteration {figures['iteration']} cycles, over {limit_iteration}")
    if codeword > limit_codeword:
        failures.append(f"codeword {codeword} cycles, over {limit_codeword}")
    for failure in failures:
        print(f"schedule: {failure}", file=sys.stderr)
    print(f"schedule: NUM_CNU = {num_cnu}, offsets {offsets}, posteriors {posts}")
    print(f"schedule: layer {figures['layer']} cycles ({figures['layer_periods']} periods), "
          f"iteration {figures['iteration']} (limit {limit_iteration}), "
          f"codeword at 8 iterations {codeword} (limit {limit_codeword}), "
          f"read lead {figures['lead']}, stop decision margin {figures['decide_margin']}")
    if failures:
        sys.exit(1)

    # Package
    text = render(num_cnu, offsets, posts, table, figures, codeword)
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            sys.exit(f"schedule: {args.output} differs from the generator's output")
        print(f"schedule: {args.output} is up to date")
        return
    args.output.write_text(text)


if __name__ == "__main__":
    main()
