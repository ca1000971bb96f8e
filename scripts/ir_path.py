#!/usr/bin/env python3
"""Where a supply net's static drop arises: from a load's node back to a feed point along the edges that carry the
most current, with each edge's drop (current times resistance) summed by layer and via level."""
import argparse
import csv
import re
import sys
from collections import defaultdict

NODE = re.compile(r"(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def node_key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def parse_node(name):
    match = NODE.match(name)
    if not match:
        return None
    layer, x, y = match.groups()
    return (layer, int(x), int(y))


def read_resistors(path):
    resistance = {}
    complete = False
    with open(path) as file:
        for line in file:
            if line.startswith("* Sinks"):
                complete = True
                break
            if line.startswith("R"):
                _, a, b, value = line.split()
                a, b = parse_node(a), parse_node(b)
                if a is None or b is None:
                    sys.exit(f"ir_path: unparsed resistor line in {path}: {line.strip()}")
                resistance[frozenset((a, b))] = float(value.split("=")[1])
    if not resistance or not complete:
        sys.exit(f"ir_path: the resistor section of {path} is empty or cut short")
    return resistance


def read_feeds(path, size=1.0):
    boxes = []
    with open(path) as file:
        for line in file:
            if line.strip():
                x, y = (round(float(value) * 1000) for value in line.split())
                boxes.append((x - size * 1000, y - size * 1000, x + size * 1000, y + size * 1000))
    if not boxes:
        sys.exit(f"ir_path: no feed points in {path}")
    return boxes


def is_feed(node, boxes, layer):
    return node[0] == layer and any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for x0, y0, x1, y1 in boxes)


def read_currents(path):
    edges = defaultdict(list)
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows)
        if len(header) != 7:
            sys.exit(f"ir_path: unexpected header in {path}: {header}")
        for row in rows:
            a = node_key(row[0], row[1], row[2])
            b = node_key(row[3], row[4], row[5])
            current = float(row[6])
            edges[a].append((b, current))
            edges[b].append((a, current))
    return edges


def category(a, b):
    if a[0] == b[0]:
        return a[0]
    low, high = sorted((a[0], b[0]), key=lambda name: int(name[1:]))
    return f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_csv")
    parser.add_argument("spice")
    parser.add_argument("feeds", help="feed points, x and y in um on each line, 2 um square on the top layer")
    parser.add_argument("--feed-layer", default="M9")
    parser.add_argument("--start", nargs=3, metavar=("LAYER", "X", "Y"), required=True,
                        help="load node in um, such as a partition's injection point")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    resistance = read_resistors(args.spice)
    feeds = read_feeds(args.feeds)
    edges = read_currents(args.current_csv)
    node = node_key(*args.start)
    if node not in edges:
        sys.exit(f"ir_path: no current edge at {args.start}")

    visited = {node}
    shares = defaultdict(float)
    steps = []
    while not is_feed(node, feeds, args.feed_layer):
        choices = [(current, other) for other, current in edges[node] if other not in visited]
        if not choices:
            sys.exit(f"ir_path: the path ends at {node} before a feed point")
        current, other = max(choices)
        key = frozenset((node, other))
        if key not in resistance:
            sys.exit(f"ir_path: no resistance for {node} to {other}")
        drop = current * resistance[key]
        shares[category(node, other)] += drop
        steps.append((node, other, current, resistance[key], drop))
        visited.add(other)
        node = other

    total = sum(shares.values())
    print(f"path of {len(steps)} edges from {args.start[0]} ({args.start[1]}, {args.start[2]}) to the feed point at "
          f"{node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}): {total * 1000:.2f} mV")
    print(f"{'part':>8} {'mV':>8} {'share':>7}")
    for name in sorted(shares, key=lambda name: -shares[name]):
        print(f"{name:>8} {shares[name] * 1000:8.2f} {shares[name] / total:7.1%}")
    print(f"{'total':>8} {total * 1000:8.2f} {total / args.supply:7.2%} of the supply")
    print("largest steps:")
    for a, b, current, ohms, drop in sorted(steps, key=lambda step: -step[4])[:12]:
        print(f"  {a[0]} ({a[1] / 1000:.3f}, {a[2] / 1000:.3f}) to {b[0]} ({b[1] / 1000:.3f}, {b[2] / 1000:.3f}): "
              f"{current * 1000:.3f} mA x {ohms:.4f} ohm = {drop * 1000:.2f} mV")


if __name__ == "__main__":
    main()
