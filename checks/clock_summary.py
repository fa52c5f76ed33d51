#!/usr/bin/env python3
"""Insertion delay and skew of each level and across the hierarchy, from the clock arrival figures."""

import argparse
import statistics
import sys


def read_figures(path):
    figures = {"sinks": {}, "macros": {}, "blocks": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "corner":
                figures["corner"] = words[1]
            elif words[0] == "clocks":
                figures["clocks"] = words[1]
            elif words[0] == "register":
                figures["sinks"].setdefault(words[1], []).append(float(words[3]))
            elif words[0] == "macro":
                figures["macros"].setdefault(words[1], []).append(float(words[3]))
            elif words[0] == "block":
                figures["blocks"].setdefault(words[1], {})[words[2]] = (words[3], float(words[4]))
    return figures


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FIGURES"),
                        help="figures of one level in one corner; give each corner once")
    parser.add_argument("--clock", default="core_clk", help="the clock that is judged")
    parser.add_argument("--skew_ps", type=float, required=True)
    args = parser.parse_args()

    runs = {}
    for name, path in args.level:
        figures = read_figures(path)
        runs.setdefault(figures["corner"], {})[name] = figures

    failures = []
    ideal = False
    for corner, levels in runs.items():
        print(f"Corner {corner}, late arrival at rising clock pins of registers (ps)")
        print(f"  {'level':<10} {'clock':<9} {'sinks':>6} {'insertion min':>14} {'mean':>9} {'max':>9} {'skew':>8}")
        for name, figures in levels.items():
            if figures["clocks"] == "ideal":
                ideal = True
                for clock, arrivals in figures["sinks"].items():
                    print(f"  {name:<10} {clock:<9} {len(arrivals):>6}   ideal clocks: the database has no clock tree")
                continue
            for clock, arrivals in figures["sinks"].items():
                low, mean, high = spread(arrivals)
                print(f"  {name:<10} {clock:<9} {len(arrivals):>6} {low:>14.1f} {mean:>9.1f} {high:>9.1f} {high - low:>8.1f}")
                if clock == args.clock and high - low > args.skew_ps:
                    failures.append(f"{name} {clock} skew {high - low:.1f} ps at {corner}")
                macros = figures["macros"].get(clock)
                if macros:
                    print(f"  {'':<10} {'SRAMs':<9} {len(macros):>6} {min(macros):>14.1f} "
                          f"{statistics.fmean(macros):>9.1f} {max(macros):>9.1f}")

        # A block's registers are seen from the parent through the arrival at the block's clock pin.
        for parent, figures in levels.items():
            if figures["clocks"] == "ideal" or not figures["blocks"]:
                continue
            for clock, instances in figures["blocks"].items():
                own = figures["sinks"].get(clock, [])
                seen = []
                print(f"  {parent} with its blocks, {clock}:")
                for instance, (master, pin) in sorted(instances.items()):
                    inside = levels.get(master)
                    if inside is None or inside["clocks"] == "ideal":
                        failures.append(f"no clock figures of {master} at {corner} for {instance}")
                        continue
                    arrivals = [pin + value for value in inside["sinks"].get(clock, [])]
                    seen.extend(arrivals)
                    low, mean, high = spread(arrivals)
                    print(f"    {instance:<10} pin {pin:8.1f}  registers {low:8.1f} {mean:8.1f} {high:8.1f}")
                if not own or not seen:
                    continue
                everything = own + seen
                skew = max(everything) - min(everything)
                balance = statistics.fmean(seen) - statistics.fmean(own)
                print(f"    across the hierarchy: skew {skew:.1f}, block registers' mean "
                      f"{balance:+.1f} from the parent's")
                if clock == args.clock and skew > args.skew_ps:
                    failures.append(f"{parent} {clock} skew across the hierarchy {skew:.1f} ps at {corner}")
        print()

    if failures:
        for failure in failures:
            print(f"FAIL: {failure} (at most {args.skew_ps:g} ps)")
        print("clock-report: FAIL")
        sys.exit(1)
    if ideal:
        print("clock-report: ideal clocks, nothing to judge until the clock tree is built")
    else:
        print(f"clock-report: pass, {args.clock} skew at most {args.skew_ps:g} ps at every level and across the hierarchy")


if __name__ == "__main__":
    main()
