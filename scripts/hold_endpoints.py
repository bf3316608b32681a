"""Hold slack change from the global-route estimate to the extraction, by percentile.

Reads estimate.hold.tsv and extract.hold.tsv (scripts/hold_endpoints.tcl) from a folder and prints an
RST table over the endpoints under 20 ps in either view.
"""
import statistics
import sys


def read(path):
    slacks = {}
    end = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"hold_endpoints: FAIL {path}:{number}: unparsed line")
            if fields[0] == "end":
                end = (int(fields[1]), float(fields[2]))
                continue
            slacks[fields[0]] = (fields[1], float(fields[2]))
    if end is None or end[0] != len(slacks):
        sys.exit(f"hold_endpoints: FAIL {path} has no end line or a wrong count")
    if not slacks:
        sys.exit(f"hold_endpoints: FAIL {path} lists no endpoint")
    return slacks, end[1]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    folder = sys.argv[1]
    estimate, estimate_worst = read(f"{folder}/estimate.hold.tsv")
    extract, extract_worst = read(f"{folder}/extract.hold.tsv")
    names = [name for name in set(estimate) | set(extract)
             if min(estimate.get(name, ("", 99))[1], extract.get(name, ("", 99))[1]) < 20]
    both = [name for name in names if name in estimate and name in extract]
    changes = [extract[name][1] - estimate[name][1] for name in both]
    if not changes:
        sys.exit("hold_endpoints: FAIL no endpoint under 20 ps in both views")
    kinds = {"scan inputs": [n for n in both if n.endswith("/SI")],
             "other endpoints": [n for n in both if not n.endswith("/SI")]}
    print(f"worst hold: estimate {estimate_worst:+.2f} ps, extraction {extract_worst:+.2f} ps")
    print(f"endpoints under 20 ps in one view: {len(names)}, in both lists: {len(both)}")
    print()
    rule = "=============== ===== ======= ======= ======= ======= ======="
    print(rule)
    print("endpoints       count mean    median  10%     90%     worst")
    print(rule)
    for kind, members in kinds.items():
        values = [extract[name][1] - estimate[name][1] for name in members]
        if not values:
            print(f"{kind:15} 0     -       -       -       -       -")
            continue
        print(f"{kind:15} {len(values):<5} {statistics.mean(values):+7.1f} {statistics.median(values):+7.1f} "
              f"{percentile(values, 0.1):+7.1f} {percentile(values, 0.9):+7.1f} {min(values):+7.1f}")
    print(rule)
    print()
    print("worst extracted endpoints (estimate, extraction, launch):")
    for name in sorted(extract, key=lambda n: extract[n][1])[:10]:
        before = estimate.get(name, ("", float("nan")))[1]
        print(f"  {name}  {before:+.2f}  {extract[name][1]:+.2f}  {extract[name][0]}")


if __name__ == "__main__":
    main()
