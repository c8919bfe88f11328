#!/usr/bin/env python3
"""Reads the chain list of the stitched netlist and writes the chain lengths for the bench."""
import argparse
import collections
import sys

CHAINS = 16
CLOCK_ROOTS = {chain: "core_clk" for chain in range(15)} | {15: "ant_clk"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list written by the stitch stage")
    parser.add_argument("lengths", help="lengths in hex, one line per chain, for $readmemh")
    args = parser.parse_args()

    positions = collections.defaultdict(list)
    flops = set()
    with open(args.chains) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"chain_lengths: {args.chains}:{number}: cannot read '{line.strip()}'")
            chain, position, flop, root = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain not in CLOCK_ROOTS:
                sys.exit(f"chain_lengths: {args.chains}:{number}: no chain {chain}")
            if root != CLOCK_ROOTS[chain]:
                sys.exit(f"chain_lengths: {args.chains}:{number}: chain {chain} on {root}, expected {CLOCK_ROOTS[chain]}")
            if flop in flops:
                sys.exit(f"chain_lengths: {args.chains}:{number}: {flop} is listed twice")
            flops.add(flop)
            positions[chain].append(position)

    lengths = []
    for chain in range(CHAINS):
        if sorted(positions[chain]) != list(range(len(positions[chain]))) or not positions[chain]:
            sys.exit(f"chain_lengths: chain {chain} has no positions 0 to N-1 without gaps")
        lengths.append(len(positions[chain]))

    with open(args.lengths, "w") as out:
        out.writelines(f"{length:x}\n" for length in lengths)
    print(f"chain_lengths: {len(flops)} flops, lengths " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
