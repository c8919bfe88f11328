import argparse
import csv
import math

import odb

DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.slacks, newline="") as file:
        rows = [row for row in csv.DictReader(file) if row["cts_ns"] and row["routed_ns"] and row["endpoint"].endswith("/D")]
    chosen = [row for row in rows if float(row["cts_ns"]) >= args.margin + 0.1 and float(row["routed_ns"]) >= 0]
    chosen = sorted(chosen, key=lambda row: float(row["routed_ns"]))[:args.count]
    if not chosen:
        raise SystemExit("slow_endpoints: no endpoint fits")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    master = db.findMaster(DELAY_CELL)
    for number, row in enumerate(chosen):
        name, pin = row["endpoint"].rsplit("/", 1)
        inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        iterm.disconnect()
        x, y = inst.getLocation()
        # A delay cell takes about 1 ns at the slow corner, of which 0.8 ns is counted.
        stages = max(2, math.ceil((float(row["routed_ns"]) + 0.5) / 0.8))
        for stage in range(stages):
            delay = odb.dbInst_create(block, master, f"slow_endpoint_{number}_{stage}")
            delay.setLocation(x, y)
            delay.setPlacementStatus("PLACED")
            delay.findITerm("A").connect(net)
            net = odb.dbNet_create(block, f"slow_endpoint_net_{number}_{stage}")
            delay.findITerm("X").connect(net)
        iterm.connect(net)
        print(f"slow_endpoints: {stages} delay cells ahead of {row['endpoint']} (tree {row['cts_ns']} ns, routed {row['routed_ns']} ns)")
    odb.write_db(db, args.output)


main()
