#!/usr/bin/env bash
# Four-state simulation after reset
#
# verify/four_state.sh [--out DIR] [--bench FILE] [--root DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
root=
bench=tb/four_state_tb.sv
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --root) root=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    *) echo "four_state: FAIL unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# Take the design description, RTL and bench from another tree, such as a patched copy
if [ -n "$root" ]; then
  cd "$root" || fail "cannot enter $root"
  echo "four_state: design tree $(pwd)"
fi

# Check the tools and the kit's cell models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
[ -f "$bench" ] || fail "bench $bench not found"
mkdir -p "$out" || fail "cannot create $out"

# Build: RTL from design.json, behavioural SRAM models, the clock gate cell from the kit
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
echo "four_state: building $out/sim from ${#rtl[@]} RTL files and $bench"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s four_state_tb -o "$out/sim" \
  "${rtl[@]}" tb/models/sram_model.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$bench" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/build.log" | tail -20; fail "build failed, see $out/build.log"; }

# Run, printing the bench's progress
echo "four_state: running"
timeout 1800 vvp -n "$out/sim" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ "$status" = 124 ] && fail "simulation timed out after 1800 s"
[ "$status" = 0 ] || fail "simulation exited with status $status"

# Judge from the bench's own verdict
verdict=$(grep "^FOUR_STATE " "$out/run.log" | tail -1)
errors=$(grep -c "^four_state: FAIL" "$out/run.log")
case "$verdict" in
  "FOUR_STATE PASS") [ "$errors" = 0 ] || fail "$errors failures printed, see $out/run.log" ;;
  "FOUR_STATE FAIL "*) fail "${verdict#FOUR_STATE FAIL } unknown or wrong outputs, see $out/run.log" ;;
  *) fail "no verdict from the bench, see $out/run.log" ;;
esac
echo "four_state: PASS"
