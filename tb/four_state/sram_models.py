#!/usr/bin/env python3
"""Writes run-time copies of the kit's SRAM models that Icarus Verilog accepts.

The kit models use the array `mem` in $display calls above its declaration, which Icarus
rejects. The copy moves the declaration above the first always block and changes nothing
else.
"""
import argparse
import os
import re
import sys

MODELS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the copies")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/verilog")
    os.makedirs(args.out, exist_ok=True)
    for name in MODELS:
        with open(os.path.join(kit, name + ".v")) as source:
            text = source.read()

        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        first_always = re.search(r"^\s*always\b", text, re.M)
        if declaration is None or first_always is None:
            sys.exit(f"sram_models: {name}.v no longer has the expected layout")
        if declaration.start() < first_always.start():
            sys.exit(f"sram_models: {name}.v already declares mem before use")

        text = text[:declaration.start()] + text[declaration.end():]
        text = text[:first_always.start()] + declaration.group(0) + "\n" + text[first_always.start():]
        with open(os.path.join(args.out, name + ".v"), "w") as copy:
            copy.write(text)
        print(f"sram_models: {name}.v written with mem declared before use")


if __name__ == "__main__":
    main()
