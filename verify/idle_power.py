#!/usr/bin/env python3
"""Idle power against full load"""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time

from sessions import PROJECT_ROOT, VERIFY_DIR, finish, read_setup, run_sessions

NAME = "idle_power"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog")
SRAM_MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
BENCH_FILES = ["tb/apb_master.sv", "tb/cell_driver.sv", "tb/ref_driver.sv", "tb/result_monitor.sv", "tb/spinette_mer_tb.sv"]
WINDOWS = ("full", "idle")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
SAIF_NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) (\(TZ \d+\) \(TX \d+\) \(TB \d+\)) \(TC (\d+)\)\)$")

parser = argparse.ArgumentParser(description="Standard-cell power of the idle window against the full-load window of the workload.")
parser.add_argument("database", help="clock-tree or routed database (.odb)")
parser.add_argument("output", help="folder for the netlist, the simulations, the activity and the reports")
parser.add_argument("--limit", type=float, default=15.0, help="idle power as a percentage of full load")
parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins annotated from the simulation, percent")
parser.add_argument("--spef", help="typical-corner SPEF to read instead of extracting")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--root", default=PROJECT_ROOT, help="tree whose design.json, RTL, bench and test cases are simulated, such as a patched copy")
parser.add_argument("--timeout", type=int, default=3600, help="limit for each build, simulation and power session, s")
args = parser.parse_args()

output = os.path.abspath(args.output)
root = os.path.abspath(args.root)
os.makedirs(output, exist_ok=True)
failures = []
started = time.time()
steps = []


def give_up(message):
    print(f"{NAME}: MISS {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def run(label, command, log_name, env=None):
    """Run one step with its log in the output folder; give up when it fails."""
    print(f"{NAME}: {label}", flush=True)
    begin = time.time()
    log_path = os.path.join(output, log_name)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root,
                                    env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - begin
    steps.append((label, seconds))
    print(f"{NAME}: {label}: done in {seconds:.0f} s, status {status}", flush=True)
    return status, log_path


def tail(path, count=15):
    with open(path) as handle:
        return "".join(handle.readlines()[-count:])


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


# Check the design tree
if not os.path.isfile(os.path.join(root, "design.json")):
    give_up(f"no design.json in {root}")

# Write the netlist with plain instance names
netlist = os.path.join(output, "netlist.v")
env = dict(os.environ, VERIFY_STEP="netlist", VERIFY_DB=os.path.abspath(args.database), VERIFY_NETLIST=netlist)
status, log_path = run(f"writing the netlist of {args.database}", ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1",
                       os.path.join(VERIFY_DIR, "idle_power.tcl")], "netlist.log", env)
if status != 0 or not os.path.isfile(netlist):
    print(tail(log_path))
    give_up("the netlist was not written")

# Quiet copies of the SRAM models, which print every access
models = os.path.join(output, "models")
os.makedirs(models, exist_ok=True)
for macro in SRAM_MACROS:
    with open(os.path.join(SRAM_MODELS, f"{macro}.v")) as source, open(os.path.join(models, f"{macro}.v"), "w") as copy:
        copy.write(source.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
sram_models = [os.path.join(models, f"{macro}.v") for macro in SRAM_MACROS]
cell_models = ["-v", os.path.join(CELL_MODELS, "primitives.v"), "-v", os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
with open(os.path.join(root, "design.json")) as handle:
    rtl = json.load(handle)["files"]
if root != PROJECT_ROOT:
    print(f"{NAME}: RTL, bench and test cases from {root}", flush=True)

# Trace the nets of the netlist, not the cells' insides. The bench stays traced because
# turning its file off also drops every scope below the instance that it declares.
control = os.path.join(output, "trace.vlt")
settings = "`verilator_config\n" + "".join(f'tracing_off -file "{pattern}"\n' for pattern in ("*primitives.v", "*sky130_fd_sc_hd.v", "*models/*.v"))
if not os.path.isfile(control) or open(control).read() != settings:
    with open(control, "w") as handle:
        handle.write(settings)

# Build the RTL bench, then the gate-level one, which is rebuilt only for a changed netlist
common = ["verilator", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
          "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "spinette_mer_tb", "-j", str(args.threads)]
rtl_build = common + ["--binary", "-Mdir", os.path.join(output, "rtl")] + rtl + sram_models + cell_models + BENCH_FILES
status, log_path = run("building the RTL bench", rtl_build, "rtl_build.log")
if status != 0:
    print(tail(log_path))
    give_up("the RTL bench did not build")

# The trace code of some 60,000 nets dominates the build, so the slow-path files are not optimized.
gate_dir = os.path.join(output, "gate")
built_netlist = os.path.join(gate_dir, "netlist.built.v")
gate_binary = os.path.join(gate_dir, "Vspinette_mer_tb")
gate_build = common + ["--cc", "--exe", "--build", "--trace-saif", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                       "-Mdir", gate_dir, control, netlist] + sram_models + cell_models + BENCH_FILES + [os.path.join(VERIFY_DIR, "power_trace.cpp")]
sources = [control, os.path.join(VERIFY_DIR, "power_trace.cpp")] + [os.path.join(root, name) for name in BENCH_FILES]
current = (os.path.isfile(gate_binary) and os.path.isfile(built_netlist) and filecmp.cmp(netlist, built_netlist, shallow=False)
           and all(os.path.getmtime(source) < os.path.getmtime(gate_binary) for source in sources))
if current:
    print(f"{NAME}: the gate-level bench is up to date with this netlist", flush=True)
else:
    status, log_path = run("building the gate-level bench", gate_build, "gate_build.log")
    if status != 0:
        print(tail(log_path))
        give_up("the gate-level bench did not build")
    shutil.copyfile(netlist, built_netlist)

# Find the windows in the RTL workload
bench_args = ["+test=workload", "+period_ns=12.056"]
status, rtl_log = run("running the workload on the RTL", [os.path.join(output, "rtl", "Vspinette_mer_tb")] + bench_args, "rtl_workload.log")
reference = figures(rtl_log)
keys = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
if status != 0 or "BENCH PASS" not in open(rtl_log).read() or not all(key in reference for key in keys):
    print(tail(rtl_log))
    give_up("the RTL workload did not pass or gave no windows")
windows = {window: (int(reference[f"{window}_start_ns"]), int(reference[f"{window}_end_ns"])) for window in WINDOWS}
print(f"{NAME}: windows " + ", ".join(f"{window} {start} to {end} ns" for window, (start, end) in windows.items()), flush=True)

# Trace both windows in the gate-level workload
saif_dir = os.path.join(output, "saif")
os.makedirs(saif_dir, exist_ok=True)
window_args = [f"+window={window}:{start}:{end}" for window, (start, end) in windows.items()]
status, gate_log = run("running the workload on the netlist", [os.path.join(output, "gate", "Vspinette_mer_tb")] + bench_args + window_args,
                       "gate_workload.log", dict(os.environ, POWER_TRACE_DIR=saif_dir))
gate_text = open(gate_log).read()
if status != 0 or "BENCH PASS" not in gate_text:
    print(tail(gate_log))
    give_up(f"the gate-level workload ended with {status} or did not pass")
gate = figures(gate_log)
for key in keys:
    if gate.get(key) != reference[key]:
        give_up(f"gate-level {key} {gate.get(key)} differs from the RTL's {reference[key]}, so the windows do not line up")


# Read which cell pins each net reaches
def net_key(name):
    name = name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\s+\[", "[", name).strip()


with open(netlist) as handle:
    text = handle.read()
pins_of = {}
instances = 0
for match in re.finditer(r"^\s*(sky130_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
    instances += 1
    for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)", match.group(3)):
        # A concatenation lists a bus pin's nets from its top bit down
        if value.startswith("{"):
            items = [item.strip() for item in value.strip("{}").split(",")]
            bits = [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]
        else:
            bits = [(pin, value)]
        for bit, net in bits:
            if net and not re.match(r"^\d+'[bh]", net):
                pins_of.setdefault(net_key(net), []).append((match.group(2), bit))
ports = []
for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
    if match.group(1) is None:
        ports.append(match.group(3))
    else:
        low, high = sorted((int(match.group(1)), int(match.group(2))))
        ports.extend(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
if re.search(r"^\s*assign\b", text, re.M):
    give_up("the netlist has assign statements, which the pin map does not follow")
print(f"{NAME}: {instances} instances, {len(pins_of)} nets and {len(ports)} port bits in the netlist", flush=True)


# Count each window from its own start and hand the activity of every net to the pins on it
def window_saif(window, start, end):
    duration = (end - start) * 1000
    scope = []
    nets = {}
    with open(os.path.join(saif_dir, f"{window}.saif")) as trace, open(os.path.join(saif_dir, f"{window}.probe.saif")) as opening:
        opening_nets = (SAIF_NET.match(line) for line in opening if SAIF_NET.match(line))
        for line in trace:
            match = SAIF_NET.match(line)
            if match:
                first = next(opening_nets)
                if first.group(2) != match.group(2):
                    give_up(f"{window}: the probe and the trace list different nets ({first.group(2)}, {match.group(2)})")
                if scope == ["spinette_mer_tb", "dut", "NET"]:
                    high = int(match.group(4))
                    nets[net_key(match.group(2))] = (high, int(match.group(6)) - int(first.group(6)))
            elif line.strip().startswith("(INSTANCE"):
                scope.append(line.split()[1])
            elif line.strip() == "(NET":
                scope.append("NET")
            elif line.strip() == ")" and scope:
                scope.pop()

    if not nets:
        give_up(f"{window}: the trace holds no nets of the netlist")

    # Write the pins of each instance under its own scope, as the reader looks them up
    by_instance = {}
    missing = [net for net in list(pins_of) + ports if net not in nets]
    for net, pins in pins_of.items():
        if net in nets:
            for instance, pin in pins:
                by_instance.setdefault(instance, []).append((pin, nets[net]))
    fixed = os.path.join(saif_dir, f"{window}.pins.saif")
    with open(fixed, "w") as result:
        result.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n')
        result.write(" (INSTANCE spinette_mer_tb\n  (INSTANCE dut\n   (NET\n")
        for port in ports:
            if port in nets:
                high, toggles = nets[port]
                name = port.replace("[", "\\[").replace("]", "\\]")
                result.write(f"    ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
        result.write("   )\n")
        for instance, pins in sorted(by_instance.items()):
            result.write(f"   (INSTANCE {instance}\n    (NET\n")
            for pin, (high, toggles) in pins:
                pin = pin.replace("[", "\\[").replace("]", "\\]")
                result.write(f"     ({pin} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            result.write("    )\n   )\n")
        result.write("  )\n )\n)\n")
    print(f"{NAME}: {window} window: {len(nets)} nets traced over {duration / 1e6:.3f} us, "
          f"{sum(len(pins) for pins in by_instance.values())} pins written, {len(missing)} netlist nets without a trace", flush=True)
    if missing:
        print(f"{NAME}: {window} window: untraced nets include {', '.join(missing[:5])}", flush=True)
    return fixed


saif = {window: window_saif(window, *windows[window]) for window in WINDOWS}

# Report power at the typical corner, one session per window
sessions = [
    dict(label=window, corner="tt", output=os.path.join(output, window), spef=args.spef,
         env=dict(VERIFY_STEP="power", VERIFY_WINDOW=window, VERIFY_SAIF=saif[window]))
    for window in WINDOWS
]
begin = time.time()
status = run_sessions(NAME, "idle_power.tcl", args.database, sessions, args.threads, args.timeout)
steps.append(("reporting power at tt_025C_1v80", time.time() - begin))

# Read each window's power and annotation
results = {}
for window in WINDOWS:
    folder = os.path.join(output, window)
    if status[window] != 0:
        failures.append(f"{window} power session ended with {status[window]}")
        continue
    try:
        with open(os.path.join(folder, f"{NAME}.{window}.json")) as handle:
            groups = json.load(handle)
        with open(os.path.join(folder, f"{NAME}.{window}.annotation.txt")) as handle:
            counts = {match.group(1): int(match.group(2)) for match in re.finditer(r"^\s*(\S+)\s+(\d+)\s*$", handle.read(), re.M)}
        with open(os.path.join(folder, f"{NAME}.{window}.macros")) as handle:
            macros = int(handle.read())
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"{window} power report unreadable: {error}")
        continue
    annotated = counts.get("saif", 0)
    floating = counts.pop("floating", 0)
    total = sum(counts.values()) - floating
    result = {
        "standard": {kind: sum(groups[group][kind] for group in STANDARD_GROUPS) for kind in ("internal", "switching", "leakage", "total")},
        "macro": groups["Macro"]["total"],
        "coverage": 100.0 * annotated / total if total else 0.0,
        "annotated": annotated,
        "pins": total,
        "floating": floating,
        "setup": read_setup(NAME, folder, "tt"),
    }
    results[window] = result
    if macros != 10:
        failures.append(f"{window}: {macros} SRAM instances in the Macro group, expected 10")
    if result["coverage"] < args.coverage:
        failures.append(f"{window}: {annotated} of {total} pins annotated ({result['coverage']:.1f}%), below {args.coverage}%")

# Print the report
lines = [f"Idle power of {args.database}", ""]
if root != PROJECT_ROOT:
    lines.insert(1, f"RTL, bench and test cases from {root}")
lines.append(f"Workload windows from the RTL run, matched by the netlist run: " +
             ", ".join(f"{window} {start} to {end} ns" for window, (start, end) in windows.items()))
for window, result in results.items():
    lines.append(f"{window}: clocks {result['setup'].get('clocks')}, parasitics {result['setup'].get('parasitics')}")
lines.append("")
lines.append(f"{'window':8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'macros':>10} {'annotated pins':>22}")
for window, result in results.items():
    standard = result["standard"]
    lines.append(
        f"{window:8} {standard['internal'] * 1e3:10.4f} {standard['switching'] * 1e3:10.4f} {standard['leakage'] * 1e3:10.6f} "
        f"{standard['total'] * 1e3:10.4f} {result['macro'] * 1e3:10.4f} {result['annotated']:>9} of {result['pins']:<6} {result['coverage']:5.1f}%"
    )
lines.append("Power in mW at tt_025C_1v80. Standard cells only, the ten SRAMs are listed apart and left out of the ratio.")
for window, result in results.items():
    lines.append(f"{window}: {result['floating']} further pins sit on no net (tie and clock-load cells) and are not counted.")
if len(results) == len(WINDOWS) and results["full"]["standard"]["total"] > 0:
    ratio = 100.0 * results["idle"]["standard"]["total"] / results["full"]["standard"]["total"]
    lines.append(f"idle against full load: {ratio:.2f}% (limit {args.limit}%)")
    if ratio > args.limit:
        failures.append(f"idle power {ratio:.2f}% of full load, over {args.limit}%")
elif not failures:
    failures.append("no full-load power to compare against")
lines.append("")
for label, seconds in steps:
    lines.append(f"{label:45} {seconds:7.0f} s")
lines.append(f"{'whole run':45} {time.time() - started:7.0f} s")
report = os.path.join(output, f"{NAME}.txt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
print(f"{NAME}: wrote {report}", flush=True)

finish(NAME, failures)
