#!/usr/bin/env python3
"""Power at the workload by kind of cell, from sign-off's per-instance table.

The memories' internal power is the energy that their Liberty books on the
clock pins. Each memory also carries the fixed figure that the configuration
adds for IR (power.macro_mw), which sign-off counts into power_mw.
"""
import argparse
import csv
import re
import sys
import tomllib

MEMORY = re.compile(r"^(fakeram|fakeregfile)_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clkinv_)")
PASSIVE = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def breakdown(table, macro_mw, partitions):
    totals = {kind: 0.0 for kind in
              ("memory clock pins", "memory leakage", "memory IR figure", "clock", "sequential", "combinational",
               "partitions")}
    counts = {}
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"error: {table} has no per-instance power")
    for row in rows:
        cell = row["cell"]
        if PASSIVE.match(cell):
            continue
        internal, switching, leakage, total = (float(row[key]) * 1e3 for key in
                                               ("internal_w", "switching_w", "leakage_w", "total_w"))
        if cell in partitions:
            totals["partitions"] += partitions[cell]
            counts[cell] = counts.get(cell, 0) + 1
        elif MEMORY.match(cell):
            if cell not in macro_mw:
                sys.exit(f"error: no power.macro_mw for {cell}")
            totals["memory clock pins"] += internal + switching
            totals["memory leakage"] += leakage
            totals["memory IR figure"] += macro_mw[cell]
            counts[cell] = counts.get(cell, 0) + 1
        elif CLOCK_CELL.match(cell) or CLOCK_NAME.match(row["instance"]):
            totals["clock"] += total
        elif SEQUENTIAL.match(cell):
            totals["sequential"] += total
        else:
            totals["combinational"] += total
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's power/instances.tsv")
    parser.add_argument("config", help="the sign-off configuration with power.macro_mw")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=MW",
                        help="a hardened block and the power of its own run, which the table books as 0")
    args = parser.parse_args()
    partitions = {}
    for entry in args.partition:
        cell, _, value = entry.partition("=")
        partitions[cell] = float(value)

    with open(args.config, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    totals, counts = breakdown(args.table, macro_mw, partitions)
    total = sum(totals.values())
    for kind, value in totals.items():
        print(f"{kind:20s} {value:8.3f} mW")
    print(f"{'total':20s} {total:8.3f} mW")
    print("macros: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
