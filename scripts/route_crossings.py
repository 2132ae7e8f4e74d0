#!/usr/bin/env python3
# ============================================================================
# route_crossings.py
# Routed wires across global-routing cell edges
# ============================================================================

"""Counts the horizontal wires of a routed DEF that cross each vertical
edge between two global-routing cells, by layer, and compares them with
the capacity and usage that the global router reported at those edges.

Usage: route_crossings.py ROUTED_DEF CONGESTION_REPORT [GCELL_DBU]
"""

import collections
import re
import statistics
import sys

HORIZONTAL = ("M2", "M4", "M6")

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------


def crossings(def_path, gcell):
    counts = collections.Counter()
    in_nets = False
    layer = None
    previous = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    previous = None
                    index += 2
                    continue
                if token == "(" and layer:
                    close = tokens.index(")", index)
                    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                    if previous and layer in HORIZONTAL and y == previous[1] and x != previous[0]:
                        low, high = sorted((x, previous[0]))
                        for edge in range(low // gcell + 1, (high - 1) // gcell + 1):
                            counts[(layer, edge, y // gcell)] += 1
                    previous = (x, y)
                    index = close + 1
                    continue
                if token in (";", "-"):
                    layer = None
                index += 1
    return counts


# ----------------------------------------------------------------------------
# Congested cells of the global route
# ----------------------------------------------------------------------------

ENTRY = re.compile(
    r"violation type: Horizontal congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)"
    r".*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gcell = int(sys.argv[3]) if len(sys.argv) == 4 else 570
    counts = crossings(sys.argv[1], gcell)
    if not counts:
        sys.exit("route_crossings: no routed horizontal wire in " + sys.argv[1])

    cells = []
    for match in ENTRY.finditer(open(sys.argv[2]).read()):
        capacity, usage, _, x, y = match.groups()
        column = int(round(float(x) * 1000 / gcell))
        row = int(round(float(y) * 1000 / gcell))
        routed = {layer: max(counts.get((layer, column, row), 0), counts.get((layer, column + 1, row), 0))
                  for layer in HORIZONTAL}
        cells.append((int(capacity), int(usage), routed))
    if not cells:
        sys.exit("route_crossings: no horizontal congestion entry in " + sys.argv[2])

    # Summary
    above = sum(1 for capacity, _, routed in cells if sum(routed.values()) > capacity)
    print(f"congested_cells       {len(cells)}")
    print(f"routed_above_capacity {above}")
    print(f"mean_capacity         {statistics.mean(c for c, _, _ in cells):.1f}")
    print(f"mean_global_usage     {statistics.mean(u for _, u, _ in cells):.1f}")
    print(f"mean_routed           {statistics.mean(sum(r.values()) for _, _, r in cells):.1f}")
    for layer in HORIZONTAL:
        values = [r[layer] for _, _, r in cells]
        print(f"routed_{layer}             mean {statistics.mean(values):.1f} max {max(values)}")

    # Routed wires per edge over the whole die
    for layer in HORIZONTAL:
        histogram = collections.Counter(v for (name, _, _), v in counts.items() if name == layer)
        top = sorted(histogram)[-6:]
        print(f"edges_{layer}              " + " ".join(f"{v}:{histogram[v]}" for v in top))


if __name__ == "__main__":
    main()
