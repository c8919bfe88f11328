#!/usr/bin/env python3
"""Writes a copy of the stitched netlist in which one flop is bypassed on its chain.

The scan input of the flop at the given position is moved to the net that feeds the scan
input of the flop before it, so the chain loses one stage while every cell stays connected.
"""
import argparse
import re
import sys


def netlist_name(listed):
    return listed.replace("\\[", "[").replace("\\]", "]")


def scan_input(text, instance):
    block = re.search(r"^ sky130_fd_sc_hd__sdf\w+ \\" + re.escape(instance) + r" +\(.*?\);", text, re.M | re.S)
    if block is None:
        sys.exit(f"move_scan_input: no scan flop {instance} in the netlist")
    pin = re.search(r"\.SCD\(([^()]*?)\s*\)", block.group(0))
    if pin is None:
        sys.exit(f"move_scan_input: {instance} has no scan input")
    return block, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=561)
    args = parser.parse_args()

    flops = {}
    with open(args.chains) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                flops[(int(fields[0]), int(fields[1]))] = netlist_name(fields[2])
    target = flops.get((args.chain, args.position))
    before = flops.get((args.chain, args.position - 1))
    if target is None or before is None:
        sys.exit(f"move_scan_input: chain {args.chain} has no positions {args.position - 1} and {args.position}")

    with open(args.netlist) as source:
        text = source.read()
    _, before_pin = scan_input(text, before)
    block, pin = scan_input(text, target)
    new_net = before_pin.group(1)
    start = block.start() + pin.start(1)
    end = block.start() + pin.end(1)
    text = text[:start] + new_net + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"move_scan_input: {target} (chain {args.chain} position {args.position}) scan input "
          f"moved from {pin.group(1)} to {new_net}")


if __name__ == "__main__":
    main()
