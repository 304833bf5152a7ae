#!/usr/bin/env bash
# FIFO-to-accumulator latency
#
# verify/latency.sh [--out DIR] [--root DIR] [LIMIT]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/latency
root=
limit=14
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --root) root=$2; shift 2 ;;
    [0-9]*) limit=$1; shift ;;
    *) echo "latency: FAIL unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "latency: FAIL $*"
  exit 1
}

# Take the design description, RTL and bench from another tree, such as a patched copy
if [ -n "$root" ]; then
  cd "$root" || fail "cannot enter $root"
  echo "latency: design tree $(pwd)"
fi

# Check the tools and the kit's cell models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
mkdir -p "$out" || fail "cannot create $out"

# Build with the behavioural SRAM models of the four-state bench
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
echo "latency: building $out/sim"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s latency_tb -o "$out/sim" \
  "${rtl[@]}" tb/models/sram_model.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/latency_tb.sv -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/build.log" | tail -20; fail "build failed, see $out/build.log"; }

# Follow one marked cell
echo "latency: running"
timeout 600 vvp -n "$out/sim" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ "$status" = 124 ] && fail "simulation timed out after 600 s"
[ "$status" = 0 ] || fail "simulation exited with status $status"
grep -q "^LATENCY FAIL" "$out/run.log" && fail "$(grep "^LATENCY FAIL" "$out/run.log" | head -1 | cut -c14-)"
cycles=$(sed -n 's/^latency_cycles \([0-9][0-9]*\)$/\1/p' "$out/run.log" | tail -1)
[ -n "$cycles" ] || fail "no latency_cycles line in $out/run.log"

# Compare with the limit
if [ "$cycles" -le "$limit" ]; then
  echo "latency: PASS, $cycles core_clk cycles against a limit of $limit"
else
  fail "$cycles core_clk cycles against a limit of $limit"
fi
