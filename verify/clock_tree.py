#!/usr/bin/env python3
"""Clock tree skew and insertion"""

import argparse
import csv
import os
import re

from sessions import finish, read_setup, run_corners

NAME = "clock_tree"
CAPTURE_FLOP = re.compile(r"^u_cell_port/(rise|fall)_capture\[\d\]")

parser = argparse.ArgumentParser(description="core_clk skew and insertion, fwd_clk insertion at the capture flops, at ss and ff.")
parser.add_argument("database", help="clock-tree or routed database (.odb)")
parser.add_argument("output", help="folder for the tables and logs")
parser.add_argument("--skew-limit", type=float, default=0.6, help="core_clk skew, ns")
parser.add_argument("--insertion-limit", type=float, default=3.5, help="core_clk insertion, ns")
parser.add_argument("--capture-limit", type=float, default=3.0, help="fwd_clk insertion at the capture flops, ns")
parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[], help="read this SPEF instead of extracting")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

failures = []

# Time every sink, one session per corner
print(f"{NAME}: {args.database}, corners {' '.join(args.corners)}", flush=True)
status = run_corners(NAME, "clock_tree.tcl", args.database, args.output, args.corners, args.threads, spef=dict(args.spef))

lines = [f"Clock trees of {args.database}", ""]
lines.append("Latency is the late arrival of each sink's active edge after the clock edge at the port, in ns.")
lines.append("Skew is the largest minus the smallest latency over the sinks of the clock.")
summary = []
for corner in args.corners:
    if status[corner] != 0:
        failures.append(f"{corner} session ended with {status[corner]}")
    setup = read_setup(NAME, args.output, corner)
    lines.append(f"{corner}: clocks {setup.get('clocks')}, parasitics {setup.get('parasitics')}")
    if setup.get("clocks") != "propagated":
        failures.append(f"{corner} clocks are not propagated, so the database has no tree to measure")

    # Read the sinks
    path = os.path.join(args.output, f"{NAME}.{corner}.csv")
    if not os.path.isfile(path):
        failures.append(f"{corner} wrote no {path}")
        continue
    sinks = {"core_clk": [], "fwd_clk": []}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if not row["late_ns"]:
                failures.append(f"{corner} {row['pin']} has no {row['clock']} arrival")
                continue
            row["early_ns"] = float(row["early_ns"])
            row["late_ns"] = float(row["late_ns"])
            sinks[row["clock"]].append(row)

    # Judge core_clk
    core = sorted(sinks["core_clk"], key=lambda row: row["late_ns"])
    macros = [row for row in core if row["cell"].startswith("sky130_sram")]
    if not core or not macros:
        failures.append(f"{corner} core_clk has {len(core)} sinks, {len(macros)} of them macro clock pins")
        continue
    insertion = core[-1]["late_ns"]
    skew = insertion - core[0]["late_ns"]
    summary.append((corner, f"core_clk skew over {len(core)} sinks ({len(macros)} macro pins)", skew, args.skew_limit))
    summary.append((corner, "core_clk insertion", insertion, args.insertion_limit))
    summary.append((corner, "core_clk macro clock pins, latest", macros[-1]["late_ns"], None))
    if skew > args.skew_limit:
        failures.append(f"{corner} core_clk skew {skew:.3f} ns over {args.skew_limit} ns")
    if insertion > args.insertion_limit:
        failures.append(f"{corner} core_clk insertion {insertion:.3f} ns over {args.insertion_limit} ns")

    # Judge fwd_clk at the capture flops
    forwarded = sorted(sinks["fwd_clk"], key=lambda row: row["late_ns"])
    captures = [row for row in forwarded if CAPTURE_FLOP.match(row["pin"])]
    if len(captures) != 18:
        failures.append(f"{corner} found {len(captures)} fwd_clk capture flops, expected 18")
    if captures:
        capture_insertion = captures[-1]["late_ns"]
        summary.append((corner, "fwd_clk insertion at the capture flops", capture_insertion, args.capture_limit))
        summary.append((corner, "fwd_clk capture clock spread", capture_insertion - captures[0]["late_ns"], None))
        if capture_insertion > args.capture_limit:
            failures.append(f"{corner} fwd_clk insertion at the capture flops {capture_insertion:.3f} ns over {args.capture_limit} ns")
    if forwarded:
        summary.append((corner, f"fwd_clk domain spread over {len(forwarded)} sinks", forwarded[-1]["late_ns"] - forwarded[0]["late_ns"], None))

    # List the earliest and latest core_clk sinks
    extremes = [f"{corner} earliest core_clk sinks:"] + [f"  {row['late_ns']:6.3f}  {row['pin']} ({row['cell']})" for row in core[:5]]
    extremes += [f"{corner} latest core_clk sinks:"] + [f"  {row['late_ns']:6.3f}  {row['pin']} ({row['cell']})" for row in core[-5:]]
    summary.append((corner, extremes, None, None))

lines.append("")
for corner, label, value, limit in summary:
    if isinstance(label, list):
        lines.extend(label)
        continue
    lines.append(f"{corner:3} {label:50} {value:6.3f} ns" + (f"  (limit {limit})" if limit is not None else ""))
report = os.path.join(args.output, f"{NAME}.txt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
print(f"{NAME}: wrote {report}", flush=True)

finish(NAME, failures)
