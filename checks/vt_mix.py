#!/usr/bin/env python3
"""Vt-mix report of every level and of the whole hierarchy; fails on any SLVT instance."""

import argparse
import sys

CELL_CLASSES = ("RVT", "LVT", "SLVT")


def read_table(path):
    counts = {}
    notes = []
    footprints = {}
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("# other: "):
                master, figures = line[len("# other: "):].split(", ")
                footprints[master] = float(figures.split(" of ")[1].split()[0])
            if line.startswith("#"):
                notes.append(line[2:])
            elif line and not line.startswith("class"):
                name, instances, area, physical, physical_area = line.split("\t")
                counts[name] = [int(instances), float(area), int(physical), float(physical_area)]
    return counts, notes, footprints


def print_table(title, counts):
    cells = sum(counts[name][0] for name in CELL_CLASSES)
    cell_area = sum(counts[name][1] for name in CELL_CLASSES)
    print(title)
    print(f"  {'class':<6} {'instances':>10} {'share':>7} {'area um2':>12} {'share':>7} {'fill, taps':>11}")
    for name, (number, area, physical, physical_area) in counts.items():
        share = f"{100 * number / cells:6.1f}%" if name in CELL_CLASSES and cells else ""
        area_share = f"{100 * area / cell_area:6.1f}%" if name in CELL_CLASSES and cell_area else ""
        print(f"  {name:<6} {number:>10,} {share:>7} {area:>12,.1f} {area_share:>7} {physical:>11,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("PARENT", "NAME", "COPIES"),
                        help="a hard block placed COPIES times in PARENT, for the hierarchy's total")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=DATABASE")
    args = parser.parse_args()

    sources = dict(item.split("=", 1) for item in args.source)
    levels = {}
    footprints = {}
    failed = False
    for name, path in args.level:
        counts, notes, footprints[name] = read_table(path)
        levels[name] = counts
        print_table(f"{name} ({sources.get(name, path)}), fill, decap and taps apart", counts)
        for note in notes:
            print(f"  {note}")
        slvt = counts["SLVT"][0] + counts["SLVT"][2]
        if slvt:
            print(f"FAIL: {name} holds {slvt} SLVT instances")
            failed = True
        print()

    # Each copy of a hard block adds its own instances, and its instance at the parent
    # leaves the parent's other class.
    for parent, block, copies in args.block:
        total = {name: list(value) for name, value in levels[parent].items()}
        for name, value in levels[block].items():
            total[name] = [mine + int(copies) * theirs for mine, theirs in zip(total[name], value)]
        total["other"][0] -= int(copies)
        total["other"][1] = max(0.0, total["other"][1] - int(copies) * footprints[parent][block])
        print_table(f"{parent} with {copies} x {block}", total)
        print()

    print("vt-mix: " + ("FAIL" if failed else "pass, no SLVT instance at any level"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
