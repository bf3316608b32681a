"""Trace the scan chains of a database and print one line for each.

Run as `openroad -python -exit scripts/scan_chains.py -- DATABASE`. Each chain is followed from scan_in[i]
through the SI and QN pins of the SDFH flops, and through any buffers, inverters and lockup latches that
placement, repair and the stitch put on the way, to scan_out[i]. It fails if a chain is missing, broken,
ends on another port, or if the lengths spread by more than 10% or a scan flop sits in no chain.
"""

import os
import re
import sys

import odb

CHAIN_COUNT = 16
SPREAD_LIMIT = 0.10
SYNCHRONIZER = re.compile(r"^u_control\..*\bu_\w*sync\.(first|second|q)\b")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CHAIN_NAME = re.compile(r"^scan_out\[(\d+)\]$")


class ChainError(Exception):
    pass


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def next_stages(net, inverted):
    """Scan inputs reached from a net through buffers and inverters: (kind, object, inverted)."""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if CHAIN_NAME.match(bterm.getName()):
                found.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            master = master_name(iterm)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", iterm.getInst(), inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", iterm.getInst(), inverted))
            elif PASS_THROUGH.match(master):
                output = next(t for t in iterm.getInst().getITerms() if t.isOutputSignal())
                if output.getNet() is not None:
                    pending.append((output.getNet(), inverted ^ master.startswith("INV")))
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return "none"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        inputs = [t for t in driver.getInst().getITerms() if t.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return "deep"


def trace(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        raise ChainError(f"scan_in[{index}] is missing or unconnected")
    flops, latches, clocks = [], 0, []
    net, inverted = port.getNet(), False
    while True:
        stages = next_stages(net, inverted)
        if len(stages) != 1:
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            names = [obj.getName() for _, obj, _ in stages]
            raise ChainError(f"chain {index} leads from {where} to {len(stages)} scan inputs {names[:3]}")
        kind, obj, inverted = stages[0]
        if kind == "port":
            if int(CHAIN_NAME.match(obj.getName()).group(1)) != index:
                raise ChainError(f"chain {index} ends on port {obj.getName()}")
            return flops, latches, inverted, clocks
        if kind == "latch":
            latches += 1
            net = obj.findITerm("Q").getNet()
            continue
        if len(flops) > 200000:
            raise ChainError(f"chain {index} does not end")
        flops.append(obj)
        clock = clock_root(obj)
        if not clocks or clocks[-1] != clock:
            clocks.append(clock)
        net, inverted = obj.findITerm("QN").getNet(), not inverted
        if net is None:
            raise ChainError(f"chain {index} stops at {obj.getName()}, whose QN is unconnected")


def main():
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    if len(args) != 1:
        raise SystemExit("usage: scan_chains.py DATABASE")
    if not os.path.isfile(args[0]):
        print(f"scan chains: FAIL  no database {args[0]}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    if odb.read_db(database, args[0]) is None or database.getChip() is None:
        print(f"scan chains: FAIL  cannot read {args[0]}")
        sys.exit(1)
    block = database.getChip().getBlock()

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF"))
    problems = []
    lengths = []
    in_chains = set()
    print("chain  length  lockups  inverting  clocks          first  last")
    for index in range(CHAIN_COUNT):
        try:
            flops, latches, inverted, clocks = trace(block, index)
        except ChainError as error:
            problems.append(str(error))
            print(f"{index:5d}  broken: {error}")
            continue
        names = [inst.getName() for inst in flops]
        repeated = in_chains.intersection(names)
        if repeated or len(set(names)) != len(names):
            problems.append(f"chain {index} repeats flops such as {sorted(repeated)[:1]}")
        in_chains.update(names)
        lengths.append(len(flops))
        print(f"{index:5d} {len(flops):7d} {latches:8d}  {'yes' if inverted else 'no':9s}  {','.join(clocks):14s}  "
              f"{names[0] if names else '-'}  {names[-1] if names else '-'}")

    if plain_flops:
        print(f"plain flops outside the chains ({len(plain_flops)}):")
        for name in plain_flops:
            print(f"  {name}")
    unsynchronized = [name for name in plain_flops if not SYNCHRONIZER.match(name)]
    if unsynchronized:
        problems.append(f"{len(unsynchronized)} plain flops are no synchronizer stage, e.g. {unsynchronized[0]}")
    missing = scan_flops - in_chains
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, e.g. {sorted(missing)[0]}")
    if len(lengths) == CHAIN_COUNT and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > SPREAD_LIMIT:
            problems.append(f"lengths spread {100 * spread:.1f}%, over {100 * SPREAD_LIMIT:.0f}%")
        summary = f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops (spread {100 * spread:.2f}%)"
    else:
        summary = f"{len(lengths)} of {CHAIN_COUNT} chains traced"
    summary += f", {len(in_chains)} of {len(scan_flops)} scan flops, {len(plain_flops)} plain flops"

    for problem in problems:
        print(f"problem: {problem}")
    print(f"scan chains: {'FAIL' if problems else 'PASS'}  {summary}")
    sys.exit(1 if problems else 0)


main()
