"""Layered EMS decoder and grader, bit-exact to the block."""

from dataclasses import dataclass

import gf64
from ldpc_code import CIRCULANT, COEFF, COEFF_INV, COLUMNS, LAYERS, SHIFT, SYMBOLS, check_symbols

ENTRIES = 10
COST_MAX = 63
GAP_MAX = 63


# Lists
def live_entries(entries):
    """(index, symbol, cost) of every entry that is not void."""
    live = []
    for index, (symbol, cost) in enumerate(entries):
        if index == 0 or symbol != entries[index - 1][0]:
            live.append((index, symbol, cost))
    return live


def filled(entries):
    entries = list(entries[:ENTRIES])
    while len(entries) < ENTRIES:
        entries.append(entries[-1])
    return entries


def last_cost(entries):
    return entries[ENTRIES - 1][1]


def multiplied(entries, factor):
    return [(gf64.mul(factor, symbol), cost) for symbol, cost in entries]


def candidates(x, y, offset):
    """Numbered candidates of X and Y as (cost, number, symbol), in pick order."""
    x_live = live_entries(x)
    y_live = live_entries(y)
    x_symbols = {symbol for _, symbol, _ in x_live}
    y_cost = {}
    for _, symbol, cost in y_live:
        y_cost.setdefault(symbol, cost)

    found = []
    y_missing = last_cost(y) + offset
    for index, symbol, cost in x_live:
        found.append((cost + y_cost.get(symbol, y_missing), index, symbol))
    x_missing = last_cost(x) + offset
    for index, symbol, cost in y_live:
        if symbol not in x_symbols:
            found.append((cost + x_missing, ENTRIES + index, symbol))
    found.sort()
    return found


# Variable-node step
def variable_node(x, y, offset):
    if y is None:
        entries = list(x)
    else:
        entries = filled([(symbol, cost) for cost, _, symbol in candidates(x, y, offset)])
    base = entries[0][1]
    return [(symbol, min(cost - base, COST_MAX)) for symbol, cost in entries]


# Elementary check node
TRACKS = (
    tuple((0, b) for b in range(ENTRIES)),
    tuple((a, 0) for a in range(1, ENTRIES)),
    tuple((1, b) for b in range(1, ENTRIES)),
    tuple((a, 1) for a in range(2, ENTRIES)),
)


def ecn(a_list, b_list):
    heads = [0] * len(TRACKS)
    emitted = []
    seen = set()
    for _ in range(ENTRIES):
        best_track = None
        best_cost = None
        for track, positions in enumerate(TRACKS):
            if heads[track] == len(positions):
                continue
            a, b = positions[heads[track]]
            cost = a_list[a][1] + b_list[b][1]
            if best_cost is None or cost < best_cost:
                best_track = track
                best_cost = cost
        a, b = TRACKS[best_track][heads[best_track]]
        heads[best_track] += 1
        symbol = a_list[a][0] ^ b_list[b][0]
        if symbol not in seen:
            seen.add(symbol)
            emitted.append((symbol, min(best_cost, COST_MAX)))
    return filled(emitted)


# Check-node step
def check_node(inputs):
    """Outputs C0 to C7 for the check-domain inputs U0 to U7."""
    last = COLUMNS - 1
    forward = [inputs[0]]
    for k in range(1, last):
        forward.append(ecn(forward[k - 1], inputs[k]))
    backward = {last: inputs[last]}
    for k in range(last - 1, 0, -1):
        backward[k] = ecn(backward[k + 1], inputs[k])

    outputs = [backward[1]]
    for k in range(1, last):
        outputs.append(ecn(forward[k - 1], backward[k + 1]))
    outputs.append(forward[last - 1])
    return outputs


# Posterior
def posterior(u, c, offset):
    """Best check-domain symbol, saturated gap and full-width gap.

    A posterior with a single candidate has no second cost, and we give it the
    saturated gap of 63 and a full-width gap of None.
    """
    ranked = candidates(u, c, offset)
    best_cost, _, best_symbol = ranked[0]
    if len(ranked) == 1:
        return best_symbol, GAP_MAX, None
    gap = ranked[1][0] - best_cost
    return best_symbol, min(gap, GAP_MAX), gap


# Decoder
@dataclass
class Result:
    decisions: list
    gaps: list
    full_gaps: list
    iterations: int
    converged: bool
    weak_count: int
    smallest_gap: int

    @property
    def failed(self):
        return not self.converged


def decode(channel, limit=8, offset=8, threshold=8):
    """Decode one codeword from its 768 channel lists."""
    if not 1 <= limit <= 8:
        raise ValueError("iteration limit must be 1 to 8")
    messages = [[None] * SYMBOLS for _ in range(LAYERS)]
    decisions = [[0] * SYMBOLS for _ in range(LAYERS)]
    gaps = [0] * SYMBOLS
    full_gaps = [None] * SYMBOLS

    for iteration in range(1, limit + 1):
        syndromes_zero = True
        for layer in range(LAYERS):
            for row in range(CIRCULANT):
                symbols = check_symbols(SHIFT, layer, row)

                # Variable-node step into the check domain
                inputs = []
                for column, symbol in enumerate(symbols):
                    combined = variable_node(channel[symbol], messages[1 - layer][symbol], offset)
                    inputs.append(multiplied(combined, COEFF[layer][column]))

                outputs = check_node(inputs)

                # Messages, decisions and syndrome
                syndrome = 0
                for column, symbol in enumerate(symbols):
                    messages[layer][symbol] = multiplied(outputs[column], COEFF_INV[layer][column])
                    best, gap, full_gap = posterior(inputs[column], outputs[column], offset)
                    syndrome ^= best
                    decisions[layer][symbol] = gf64.mul(COEFF_INV[layer][column], best)
                    if layer == 1:
                        gaps[symbol] = gap
                        full_gaps[symbol] = full_gap
                if syndrome:
                    syndromes_zero = False

        converged = syndromes_zero and decisions[0] == decisions[1]
        if converged:
            break

    return Result(decisions=list(decisions[1]),
                  gaps=list(gaps),
                  full_gaps=list(full_gaps),
                  iterations=iteration,
                  converged=converged,
                  weak_count=sum(1 for gap in gaps if gap < threshold),
                  smallest_gap=min(gaps))


# Output beats
BEATS = SYMBOLS // 8


def output_beats(result, frame_number):
    beats = []
    for beat in range(BEATS):
        word = 0
        for lane in range(8):
            word |= result.decisions[8 * beat + lane] << (6 * lane)
        beats.append(word)
    beats[0] |= (frame_number & 0x7FFF) << 48
    beats[0] |= int(result.failed) << 63
    beats[BEATS - 1] |= result.weak_count << 48
    beats[BEATS - 1] |= result.smallest_gap << 58
    return beats
