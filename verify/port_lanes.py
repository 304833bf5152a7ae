#!/usr/bin/env python3
"""Cell port lanes"""

import argparse
import csv
import os
import sys

from sessions import finish, read_setup, run_corners

NAME = "port_lanes"
LANES = [f"cell_data[{index}]" for index in range(8)] + ["cell_frame"]
EDGES = ("rise", "fall")

parser = argparse.ArgumentParser(description="Per-lane timing of the cell port capture flops at ss and ff.")
parser.add_argument("database", help="routed or clock-tree database (.odb)")
parser.add_argument("output", help="folder for the tables, logs and paths")
parser.add_argument("--spread-limit", type=float, default=0.4, help="data-minus-clock spread over the lanes, ns")
parser.add_argument("--insertion-limit", type=float, default=3.0, help="fwd_clk insertion at the capture flops, ns")
parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[], help="read this SPEF instead of extracting")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

failures = []

# Time the lanes, one session per corner
print(f"{NAME}: {args.database}, corners {' '.join(args.corners)}", flush=True)
status = run_corners(NAME, "port_lanes.tcl", args.database, args.output, args.corners, args.threads, spef=dict(args.spef))

# Read the rows of each corner
rows = []
setups = {}
for corner in args.corners:
    if status[corner] != 0:
        failures.append(f"{corner} session ended with {status[corner]}")
    setups[corner] = read_setup(NAME, args.output, corner)
    if setups[corner].get("clocks") != "propagated":
        failures.append(f"{corner} clocks are not propagated, so the database has no tree to measure")
    path = os.path.join(args.output, f"{NAME}.{corner}.csv")
    if not os.path.isfile(path):
        failures.append(f"{corner} wrote no {path}")
        continue
    found = set()
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["edge"] not in EDGES or not row["setup_slack_ns"]:
                failures.append(f"{corner} {row['lane']}: capture flop or path not found")
                continue
            for key in row:
                if key.endswith("_ns"):
                    row[key] = float(row[key])
            row["dmc_setup_ns"] = row["data_late_ns"] - row["clock_early_ns"]
            row["dmc_hold_ns"] = row["data_early_ns"] - row["clock_late_ns"]
            rows.append(row)
            found.add((row["lane"], row["edge"]))
    missing = [f"{lane} {edge}" for lane in LANES for edge in EDGES if (lane, edge) not in found]
    if missing:
        failures.append(f"{corner} has no timing for {', '.join(missing)}")

rows.sort(key=lambda row: (args.corners.index(row["corner"]), LANES.index(row["lane"]), EDGES.index(row["edge"])))

# Check each lane's window
for row in rows:
    for check in ("setup", "hold"):
        if row[f"{check}_slack_ns"] < 0:
            failures.append(f"{row['corner']} {row['lane']} {row['edge']}: {check} slack {row[f'{check}_slack_ns']:.3f} ns")

# Spread over the lanes and the capture clocks
summary = []
for corner in args.corners:
    for edge in EDGES:
        group = [row for row in rows if row["corner"] == corner and row["edge"] == edge]
        if not group:
            continue
        spread = max(
            max(row[key] for row in group) - min(row[key] for row in group) for key in ("dmc_setup_ns", "dmc_hold_ns")
        )
        summary.append((corner, f"data-minus-clock spread, {edge} edge", spread, args.spread_limit))
        if spread > args.spread_limit:
            failures.append(f"{corner} {edge}-edge spread {spread:.3f} ns over {args.spread_limit} ns")
    captures = [row for row in rows if row["corner"] == corner]
    if captures:
        insertion = max(row["clock_late_ns"] for row in captures)
        clock_spread = insertion - min(row["clock_late_ns"] for row in captures)
        summary.append((corner, "fwd_clk insertion at the capture flops", insertion, args.insertion_limit))
        summary.append((corner, "capture clock spread", clock_spread, None))
        if insertion > args.insertion_limit:
            failures.append(f"{corner} fwd_clk insertion {insertion:.3f} ns over {args.insertion_limit} ns")

# Write the table
columns = [
    "corner", "lane", "edge", "data_late_ns", "data_early_ns", "clock_early_ns", "clock_late_ns",
    "dmc_setup_ns", "dmc_hold_ns", "setup_slack_ns", "hold_slack_ns", "flop",
]
with open(os.path.join(args.output, f"{NAME}.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(columns)
    for row in rows:
        writer.writerow([f"{row[key]:.3f}" if isinstance(row[key], float) else row[key] for key in columns])

lines = [
    f"Cell port lanes of {args.database}",
    "Times in ns. Data is the delay from the pin to D, clock the fwd_clk arrival at the flop's clock pin",
    "after its edge at the port. The setup window uses late data and early clock, the hold window early",
    "data and late clock.",
    "",
] + [f"{corner}: clocks {setups[corner].get('clocks')}, parasitics {setups[corner].get('parasitics')}" for corner in args.corners] + [
    "",
    f"{'corner':6} {'lane':13} {'edge':4} {'data':>6} {'data':>6} {'clock':>6} {'clock':>6} {'d-c':>7} {'d-c':>7} {'setup':>7} {'hold':>7}",
    f"{'':6} {'':13} {'':4} {'late':>6} {'early':>6} {'early':>6} {'late':>6} {'setup':>7} {'hold':>7} {'slack':>7} {'slack':>7}",
]
for row in rows:
    lines.append(
        f"{row['corner']:6} {row['lane']:13} {row['edge']:4} {row['data_late_ns']:6.3f} {row['data_early_ns']:6.3f} "
        f"{row['clock_early_ns']:6.3f} {row['clock_late_ns']:6.3f} {row['dmc_setup_ns']:7.3f} {row['dmc_hold_ns']:7.3f} "
        f"{row['setup_slack_ns']:7.3f} {row['hold_slack_ns']:7.3f}"
    )
lines.append("")
for corner, label, value, limit in summary:
    lines.append(f"{corner:6} {label:42} {value:6.3f} ns" + (f"  (limit {limit})" if limit is not None else ""))
with open(os.path.join(args.output, f"{NAME}.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
print(f"{NAME}: wrote {os.path.join(args.output, NAME + '.txt')} and {NAME}.csv", flush=True)

finish(NAME, failures)
