#!/usr/bin/env python3
"""Chain lengths and clocks of a level, from the chain listings of the scan stitch."""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("  "):
                chains[-1]["registers"] += 1
                continue
            words = line.split()
            if not words or words[0] != "chain":
                continue
            chain = {"index": int(words[1]), "clock": words[2], "stated": int(words[3]),
                     "registers": 0, "tiles": [], "tile_chain": None}
            if "tiles" in words:
                chain["tiles"] = words[words.index("tiles") + 1].split(",")
                chain["tile_chain"] = int(words[words.index("tile_chain") + 1])
            chains.append(chain)
    for chain in chains:
        if chain["registers"] != chain["stated"]:
            sys.exit(f"{path}: chain {chain['index']} lists {chain['registers']} registers, not {chain['stated']}")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="scan_chains.txt of the level")
    parser.add_argument("--block", help="scan_chains.txt of the hard block that the chains pass through")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    chains = read_chains(args.listing)
    block = read_chains(args.block) if args.block else []

    lengths = []
    for chain in chains:
        length = chain["registers"]
        if chain["tiles"]:
            if not block:
                sys.exit(f"chain {chain['index']} passes through {','.join(chain['tiles'])}: give --block")
            length += len(chain["tiles"]) * block[chain["tile_chain"]]["registers"]
        lengths.append(length)

    with open(args.output, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        rings = ", ".join("1'b1" if chain["clock"] == "ring_clk" else "1'b0" for chain in chains)
        include.write(f"localparam bit RING [CHAINS] = '{{{rings}}};\n")

    for chain, length in zip(chains, lengths):
        print(f"chain {chain['index']:2d} {chain['clock']:8s} {length:5d} registers")


if __name__ == "__main__":
    main()
