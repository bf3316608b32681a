"""Code tables, parity-check matrix, rank and girth checks, encoder."""

import argparse
import os
import sys
from collections import deque

import gf64
from prng import SplitMix64

COLUMNS = 8
LAYERS = 2
CIRCULANT = 96
SYMBOLS = COLUMNS * CIRCULANT
CHECKS = LAYERS * CIRCULANT
INFO_SYMBOLS = 6 * CIRCULANT

SEARCH_SEED = 0x4E424C445043
PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                            "nbldpc_code_pkg.sv")

# s(L, j) and h(L, j), as found by find_tables(SEARCH_SEED)
SHIFT = (
    (79, 61, 91, 93, 2, 34, 31, 94),
    (67, 37, 58, 91, 46, 40, 2, 45),
)
COEFF = (
    (38, 20, 60, 23, 14, 16, 41, 18),
    (24, 38, 7, 52, 44, 49, 58, 12),
)
COEFF_INV = tuple(tuple(gf64.inv(h) for h in layer) for layer in COEFF)


# Matrix
def check_symbols(shift, layer, row):
    return [CIRCULANT * column + (row + shift[layer][column]) % CIRCULANT
            for column in range(COLUMNS)]


def parity_check_rows(shift, coeff):
    rows = []
    for layer in range(LAYERS):
        for row in range(CIRCULANT):
            entries = bytearray(SYMBOLS)
            for column, symbol in enumerate(check_symbols(shift, layer, row)):
                entries[symbol] = coeff[layer][column]
            rows.append(bytes(entries))
    return rows


# Elimination
def _xor(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


def _scale(row, scalar):
    return row.translate(gf64.MUL_TABLE[scalar])


def _eliminate(rows, columns, reduce_above):
    """Bring rows to echelon form on the given columns, return (rows, pivot columns)."""
    rows = list(rows)
    pivots = []
    for column in columns:
        rank = len(pivots)
        pivot = next((i for i in range(rank, len(rows)) if rows[i][column]), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        lead = _scale(rows[rank], gf64.inv(rows[rank][column]))
        rows[rank] = lead
        targets = range(len(rows)) if reduce_above else range(rank + 1, len(rows))
        for i in targets:
            if i != rank and rows[i][column]:
                rows[i] = _xor(rows[i], _scale(lead, rows[i][column]))
        pivots.append(column)
        if len(pivots) == len(rows):
            break
    return rows, pivots


def rank(rows):
    width = len(rows[0])
    return len(_eliminate(rows, range(width), False)[1])


def column_rank(rows, columns):
    picked = [bytes(row[c] for c in columns) for row in rows]
    return rank(picked)


def parity_inverse(shift, coeff):
    """Inverse of the square block of H on the parity symbols, as a list of rows."""
    rows = parity_check_rows(shift, coeff)
    augmented = []
    for index, row in enumerate(rows):
        identity = bytearray(CHECKS)
        identity[index] = 1
        augmented.append(row[INFO_SYMBOLS:] + bytes(identity))
    reduced, pivots = _eliminate(augmented, range(CHECKS), True)
    if len(pivots) != CHECKS:
        raise ValueError("parity block is singular")
    return [row[CHECKS:] for row in reduced]


# Girth
def girth(shift):
    """Length of the shortest cycle of the Tanner graph, 0 when there is none."""
    symbol_checks = [[] for _ in range(SYMBOLS)]
    for layer in range(LAYERS):
        for row in range(CIRCULANT):
            for symbol in check_symbols(shift, layer, row):
                symbol_checks[symbol].append(layer * CIRCULANT + row)
    check_neighbours = [[] for _ in range(CHECKS)]
    for symbol, checks in enumerate(symbol_checks):
        for check in checks:
            check_neighbours[check].append(SYMBOLS + symbol)

    def neighbours(node):
        if node < CHECKS:
            return check_neighbours[node]
        return symbol_checks[node - SYMBOLS]

    # Every cycle passes through a check, and rotating all circulants by one
    # maps check r of a layer to check r + 1, so the first check of each layer
    # is enough as a BFS root.
    shortest = 0
    for root in (0, CIRCULANT):
        depth = {root: 0}
        parent = {root: None}
        queue = deque([root])
        while queue:
            node = queue.popleft()
            if shortest and 2 * depth[node] + 1 >= shortest:
                break
            for other in neighbours(node):
                if other == parent[node]:
                    continue
                if other in depth:
                    length = depth[node] + depth[other] + 1
                    if not shortest or length < shortest:
                        shortest = length
                else:
                    depth[other] = depth[node] + 1
                    parent[other] = node
                    queue.append(other)
    return shortest


def distinct_differences(shift):
    return len({(shift[0][j] - shift[1][j]) % CIRCULANT for j in range(COLUMNS)}) == COLUMNS


# Table search
def find_tables(seed, target_girth=12, attempts=20000):
    generator = SplitMix64(seed)
    shift = None
    for _ in range(attempts):
        candidate = tuple(tuple(generator.below(CIRCULANT) for _ in range(COLUMNS))
                          for _ in range(LAYERS))
        if distinct_differences(candidate) and girth(candidate) >= target_girth:
            shift = candidate
            break
    if shift is None:
        raise RuntimeError("no shift table of girth %d found" % target_girth)

    # Coefficients avoid 1 so that the multiplication by h is never trivial.
    for _ in range(attempts):
        coeff = tuple(tuple(2 + generator.below(62) for _ in range(COLUMNS))
                      for _ in range(LAYERS))
        rows = parity_check_rows(shift, coeff)
        if column_rank(rows, range(INFO_SYMBOLS, SYMBOLS)) == CHECKS:
            return shift, coeff
    raise RuntimeError("no coefficient table found")


# Encoder
_parity_inverse = None


def syndrome(word, shift=SHIFT, coeff=COEFF):
    values = []
    for layer in range(LAYERS):
        for row in range(CIRCULANT):
            total = 0
            for column, symbol in enumerate(check_symbols(shift, layer, row)):
                total ^= gf64.mul(coeff[layer][column], word[symbol])
            values.append(total)
    return values


def encode(info):
    """Codeword with the 576 information symbols in columns 0 to 5."""
    global _parity_inverse
    if len(info) != INFO_SYMBOLS:
        raise ValueError("need %d information symbols" % INFO_SYMBOLS)
    if _parity_inverse is None:
        _parity_inverse = parity_inverse(SHIFT, COEFF)

    # Parity p solves P p = A i, since minus is plus in GF(64).
    partial = syndrome(list(info) + [0] * CHECKS)
    parity = []
    for row in _parity_inverse:
        total = 0
        for factor, value in zip(row, partial):
            if factor and value:
                total ^= gf64.mul(factor, value)
        parity.append(total)
    return list(info) + parity


# Package
def package_text():
    def table(name, width, values):
        lines = ["  localparam logic [%d:0] %s [2][8] = '{" % (width - 1, name)]
        for layer, row in enumerate(values):
            items = ", ".join("%d'd%d" % (width, value) for value in row)
            lines.append("    '{%s}%s" % (items, "," if layer == 0 else ""))
        lines.append("  };")
        return lines

    lines = ["// Generated by model/ldpc_code.py from its code tables, do not edit",
             "package nbldpc_code_pkg;",
             "",
             "  // Shift s(L, j), coefficient h(L, j) and its inverse, indexed [L][j]"]
    lines += table("SHIFT", 7, SHIFT)
    lines += table("COEFF", 6, COEFF)
    lines += table("COEFF_INV", 6, COEFF_INV)
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="code tables of the decoder")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="write rtl/nbldpc_code_pkg.sv")
    action.add_argument("--check", action="store_true",
                        help="fail when rtl/nbldpc_code_pkg.sv differs from the tables")
    action.add_argument("--search", action="store_true",
                        help="rerun the table search and compare with the tables")
    arguments = parser.parse_args()

    if arguments.write:
        with open(PACKAGE_PATH, "w") as handle:
            handle.write(package_text())
        return 0
    if arguments.check:
        try:
            with open(PACKAGE_PATH) as handle:
                current = handle.read()
        except OSError as error:
            print("FAIL %s" % error)
            return 1
        if current != package_text():
            print("FAIL rtl/nbldpc_code_pkg.sv differs from model/ldpc_code.py")
            return 1
        print("PASS rtl/nbldpc_code_pkg.sv matches the tables")
        return 0
    shift, coeff = find_tables(SEARCH_SEED)
    print("SHIFT", shift)
    print("COEFF", coeff)
    if (shift, coeff) != (SHIFT, COEFF):
        print("FAIL search result differs from the tables")
        return 1
    print("PASS search reproduces the tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
