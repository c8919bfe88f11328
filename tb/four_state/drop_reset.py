#!/usr/bin/env python3
"""Copies the RTL with the reset of one register removed."""
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--file", default="roslyn_tap_rx.sv")
    parser.add_argument("--register", default="tap_ready")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.rtl):
        if name.endswith(".sv"):
            shutil.copyfile(os.path.join(args.rtl, name), os.path.join(args.out, name))

    with open(os.path.join(args.rtl, args.file)) as source:
        lines = source.readlines()

    # only assignments between "if (!rst_n) begin" and the "end else" of the same block
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*[^;]+;\s*$")
    matches = []
    in_reset = False
    for index, line in enumerate(lines):
        if re.match(r"^\s*if \(!rst_n\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end else", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            matches.append(index)
    if len(matches) != 1:
        sys.exit(f"drop_reset: {len(matches)} reset assignments of {args.register} in {args.file}, expected 1")

    removed = lines.pop(matches[0]).strip()
    with open(os.path.join(args.out, args.file), "w") as copy:
        copy.writelines(lines)
    print(f"drop_reset: removed '{removed}' from line {matches[0] + 1} of {args.file}")


if __name__ == "__main__":
    main()
