#!/usr/bin/env python3
"""Self-test of the reference model: code tables, encoder, decoder steps, output format."""

import os
import sys
import tempfile
import time
import traceback

import channel
import decoder
import gf64
import ldpc_code
import make_cases
from prng import SplitMix64

failures = []


def check(name, condition, detail=""):
    if condition:
        print("PASS %s" % name)
    else:
        print("FAIL %s %s" % (name, detail))
        failures.append(name)


def full_list(entries, filler_cost=60):
    """Pads a short list with unused symbols at filler_cost."""
    used = {symbol for symbol, _ in entries}
    spare = [symbol for symbol in range(64) if symbol not in used]
    return list(entries) + [(spare[i], filler_cost) for i in range(decoder.ENTRIES - len(entries))]


# Code
def test_code():
    shift, coeff = ldpc_code.SHIFT, ldpc_code.COEFF
    rows = ldpc_code.parity_check_rows(shift, coeff)
    check("shift differences distinct mod 96", ldpc_code.distinct_differences(shift))
    girth = ldpc_code.girth(shift)
    check("girth 12, no 4-cycles", girth == 12, "girth %d" % girth)
    check("rank of H is 192", ldpc_code.rank(rows) == 192)
    parity_rank = ldpc_code.column_rank(rows, range(ldpc_code.INFO_SYMBOLS, ldpc_code.SYMBOLS))
    check("parity block on columns 6 and 7 is invertible", parity_rank == 192)
    check("coefficient inverses",
          all(gf64.mul(h, g) == 1 for hs, gs in zip(coeff, ldpc_code.COEFF_INV)
              for h, g in zip(hs, gs)))

    # The checks must reject known bad tables.
    bad_shift = (tuple(range(8)), (0,) * 8)
    bad_coeff = (tuple(gf64.power(21 * j) for j in range(8)), (1,) * 8)
    bad_rank = ldpc_code.rank(ldpc_code.parity_check_rows(bad_shift, bad_coeff))
    check("rank check rejects s(0,j) = j, h(0,j) = alpha^(21j): rank 191", bad_rank == 191,
          "rank %d" % bad_rank)
    cycle_shift = ((0, 5, 9, 14, 20, 27, 35, 44), (0, 5, 1, 2, 3, 4, 6, 7))
    check("girth check finds a 4-cycle in a bad shift table",
          not ldpc_code.distinct_differences(cycle_shift) and ldpc_code.girth(cycle_shift) == 4)

    shift_found, coeff_found = ldpc_code.find_tables(ldpc_code.SEARCH_SEED)
    check("table search reproduces the tables", (shift_found, coeff_found) == (shift, coeff))

    try:
        with open(ldpc_code.PACKAGE_PATH) as handle:
            package = handle.read()
    except OSError as error:
        package = ""
        print("     %s" % error)
    check("rtl/nbldpc_code_pkg.sv matches the tables", package == ldpc_code.package_text())
    check("package comparison sees a changed table",
          package.replace("7'd79", "7'd78") != ldpc_code.package_text())


def test_encoder():
    generator = SplitMix64(7)
    good = True
    for _ in range(4):
        info = [generator.below(64) for _ in range(ldpc_code.INFO_SYMBOLS)]
        codeword = ldpc_code.encode(info)
        good = good and codeword[:ldpc_code.INFO_SYMBOLS] == info
        good = good and not any(ldpc_code.syndrome(codeword))
    check("encoder keeps the information and gives zero syndromes", good)
    codeword[0] ^= 1
    check("syndrome sees a changed symbol", any(ldpc_code.syndrome(codeword)))


def random_list(generator):
    symbols = []
    while len(symbols) < 10:
        symbol = generator.below(64)
        if symbol not in symbols:
            symbols.append(symbol)
    costs = sorted(generator.below(40) for _ in range(9))
    return list(zip(symbols, [0] + costs))


# Decoder steps
def test_variable_node():
    x = [(4, 0), (7, 3), (1, 5)] + [(1, 5)] * 7
    y = [(7, 0), (2, 2), (4, 6), (9, 9)] + [(9, 9)] * 6
    expected = [(7, 0), (4, 3), (2, 12), (1, 19)] + [(9, 19)] * 6
    result = decoder.variable_node(x, y, 8)
    check("variable-node step with void entries and a tie", result == expected, str(result))

    first = decoder.variable_node([(3, 2)] + [(5, 40)] * 9, None, 8)
    check("first layer normalizes the channel list", first == [(3, 0)] + [(5, 38)] * 9)

    saturated = decoder.variable_node(full_list([(1, 0)], 63), full_list([(2, 0)], 63), 20)
    check("variable-node costs saturate at 63", max(cost for _, cost in saturated) == 63)


def test_ecn():
    # Both inputs (0, 0), (1, 1), (2, 2), ... meet the same symbol along the
    # tracks many times, so ten picks emit four symbols.
    ladder = [(k, k) for k in range(10)]
    expected = [(0, 0), (1, 1), (2, 2), (3, 3)] + [(3, 3)] * 6
    result = decoder.ecn(ladder, ladder)
    check("ECN duplicate example fills four symbols by repetition", result == expected, str(result))

    generator = SplitMix64(11)
    a = [(generator.below(64), 0)]
    symbol = 1
    while len(a) < 10:
        symbol = (symbol * 5 + 3) % 64
        if symbol not in {s for s, _ in a}:
            a.append((symbol, len(a) * 7))
    b = [(s ^ 0x2A, min(63, c * 2)) for s, c in a]
    output = decoder.ecn(a, b)
    costs = [cost for _, cost in output]
    check("ECN output starts at 0, sorted, saturated", costs[0] == 0 and costs == sorted(costs)
          and max(costs) <= 63)
    live = decoder.live_entries(output)
    check("ECN output symbols distinct", len({s for _, s, _ in live}) == len(live))

    # Each track is sorted, so the picks are the first ten positions of the
    # four tracks sorted by cost, then track, then position.
    tracks = ([(0, k, (0, k)) for k in range(10)]
              + [(1, k, (k + 1, 0)) for k in range(9)]
              + [(2, k, (1, k + 1)) for k in range(9)]
              + [(3, k, (k + 2, 1)) for k in range(8)])
    agree = True
    for _ in range(200):
        a = random_list(generator)
        b = random_list(generator)
        positions = list(tracks)
        positions.sort(key=lambda item: (a[item[2][0]][1] + b[item[2][1]][1], item[0], item[1]))
        emitted = []
        for _, _, (i, j) in positions[:10]:
            symbol = a[i][0] ^ b[j][0]
            if symbol not in [s for s, _ in emitted]:
                emitted.append((symbol, min(63, a[i][1] + b[j][1])))
        emitted += [emitted[-1]] * (10 - len(emitted))
        agree = agree and decoder.ecn(a, b) == emitted
    check("ECN agrees with a sorted merge of its tracks on random lists", agree)

    # Lowest track wins a tie: (0, 1) and (1, 0) both cost 1.
    tie = decoder.ecn([(0, 0), (1, 1)] + [(1, 1)] * 8, [(0, 0), (2, 1)] + [(2, 1)] * 8)
    check("ECN tie goes to the lowest track", tie[1] == (2, 1), str(tie))


def test_posterior():
    # The rule does not rely on sorted lists, so we run the example both as
    # written in the specification and with C sorted.
    u = full_list([(5, 0), (9, 1)], 50)
    for c in (full_list([(5, 40), (9, 2)], 45), full_list([(9, 0), (5, 38)], 45)):
        best, gap, full_gap = decoder.posterior(u, c, 8)
        check("posterior example picks symbol 9 with gap 37", (best, gap, full_gap) == (9, 37, 37),
              str((best, gap, full_gap)))

    clean = [(6, 0)] + [(s, 63) for s in range(7, 16)]
    best, gap, full_gap = decoder.posterior(clean, clean, 8)
    check("posterior gap saturates after the subtraction", (best, gap, full_gap) == (6, 63, 126),
          str((best, gap, full_gap)))

    single = [(6, 0)] * 10
    check("posterior with one candidate has gap 63",
          decoder.posterior(single, single, 8) == (6, 63, None))


# Whole decoder
def test_decoder():
    generator = SplitMix64(21)
    codeword = channel.random_codeword(generator)
    lists = channel.read_frame(codeword, 22, 0, 40)
    started = time.perf_counter()
    result = decoder.decode(lists)
    elapsed = time.perf_counter() - started
    check("noiseless read decodes in one iteration",
          result.iterations == 1 and result.converged and result.decisions == codeword
          and result.weak_count == 0 and result.smallest_gap == 63)
    print("     one iteration took %.2f s" % elapsed)

    for seed in range(3):
        codeword = channel.random_codeword(SplitMix64(30 + seed))
        lists = channel.read_frame(codeword, 40 + seed, 120, 12)
        errors = sum(1 for symbol, entries in zip(codeword, lists) if entries[0][0] != symbol)
        result = decoder.decode(lists)
        check("noisy read %d (%d channel errors) decodes in %d iterations"
              % (seed, errors, result.iterations),
              errors > 0 and result.converged and result.decisions == codeword)

    codeword = channel.random_codeword(SplitMix64(50))
    lists = channel.read_frame(codeword, 51, 135, 12)
    result = decoder.decode(lists, limit=1)
    check("limit 1 stops after one iteration and marks the failure",
          result.iterations == 1 and result.failed)


def test_beats():
    result = decoder.Result(decisions=[(v * 7) % 64 for v in range(768)], gaps=[0] * 768,
                            full_gaps=[0] * 768, iterations=8, converged=False, weak_count=768,
                            smallest_gap=41)
    beats = decoder.output_beats(result, 0x8123)
    check("beat 0 header", beats[0] >> 48 == 0x8000 | 0x0123, "%016x" % beats[0])
    check("beat 95 grade", beats[95] >> 48 == (41 << 10 | 768), "%016x" % beats[95])
    check("other beats zero in [63:48]", all(beat >> 48 == 0 for beat in beats[1:95]))
    check("symbol lanes", all(((beats[v // 8] >> (6 * (v % 8))) & 63) == result.decisions[v]
                              for v in range(768)))
    entries = [(s, c) for s, c in zip(range(3, 13), range(0, 60, 6))]
    check("list packing round trip", channel.unpack_list(channel.pack_list(entries)) == entries)
    check("entry 0 in the low bits", channel.pack_list(entries) & 0xFFF == 3)


def test_vector_compare():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        for folder, text in ((first, "00\n"), (second, "01\n")):
            with open(os.path.join(folder, "x.info.hex"), "w") as handle:
                handle.write(text)
        check("vector comparison sees a changed file",
              make_cases.compare(first, second) == ["differs x.info.hex"])


def main():
    started = time.perf_counter()
    for test in (test_code, test_encoder, test_variable_node, test_ecn, test_posterior,
                 test_decoder, test_beats, test_vector_compare):
        try:
            test()
        except Exception:
            traceback.print_exc()
            check(test.__name__, False, "raised an exception")
    print("%d failed, %.1f s" % (len(failures), time.perf_counter() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
