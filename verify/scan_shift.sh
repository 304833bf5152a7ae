#!/bin/bash
# Scan shift simulation

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
ORDER=0
if [ "${1:-}" = "--order" ]; then
  ORDER=1
  shift
fi
VARIANT=${FLOW_VARIANT:-base}
RESULTS=$ROOT/build/flow/results/sky130hd/spinette_mer/$VARIANT
if [ -z "${1:-}" ] && [ -f "$RESULTS/6_final.odb" ]; then
  DATABASE=$RESULTS/6_final.odb
else
  DATABASE=${1:-$RESULTS/3_place.odb}
fi
CHAINS=${2:-$RESULTS/scan_chains.txt}
WORK=${3:-$ROOT/build/scan/shift}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the inputs
for file in "$DATABASE" "$CHAINS" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad > /dev/null || fail "openroad not found"
command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p "$WORK" || fail "cannot create $WORK"
echo "scan_shift: database $DATABASE"
echo "scan_shift: chains $CHAINS"

# Read the length of each chain
LENGTHS=()
for chain in 0 1 2 3 4 5; do
  count=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain' "$CHAINS" | wc -l)
  [ "$count" -eq 1 ] || fail "chain $chain is listed $count times in $CHAINS"
  length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $4}' "$CHAINS")
  flops=$(awk -v chain="$chain" '$1 == chain && $3 == "flop"' "$CHAINS" | wc -l)
  [[ "$length" =~ ^[0-9]+$ ]] || fail "chain $chain has no length in $CHAINS"
  [ "$flops" -eq "$length" ] || fail "chain $chain lists $flops flops against a length of $length"
  echo "scan_shift: chain $chain $(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $3}' "$CHAINS"), $length flops"
  LENGTHS+=("+length$chain=$length")
done

# Write the netlist
echo "scan_shift: writing the netlist"
cat > "$WORK/write_netlist.tcl" <<EOF
read_db $DATABASE
write_verilog $WORK/netlist.v
EOF
openroad -exit -no_splash -threads 1 "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 \
  || fail "write_verilog failed, see $WORK/write_netlist.log"
[ -s "$WORK/netlist.v" ] || fail "no netlist written"

# Probe every listed flop, numbering the stages without the lockup latches
ORDER_FLAGS=()
if [ "$ORDER" = 1 ]; then
  echo "scan_shift: probing every flop of the scan order"
  awk '
    $1 == "chain" || /^#/ { next }
    $3 == "lockup" { lockups[$1]++; next }
    $3 == "flop" {
      name = $4
      gsub(/\\/, "", name)
      list = list sprintf("    order_chain[%d] = %d;\n    order_stage[%d] = %d;\n    order_name[%d] = \"%s\";\n", flops, $1, flops, $2 - lockups[$1], flops, name)
      probe = probe sprintf("    if (order_time[%d] < 0 && dut.\\%s .Q === 1\x27b1) order_time[%d] = cycle;\n", flops, name, flops)
      flops++
    }
    END {
      printf "localparam int ORDER_FLOPS = %d;\n", flops
      printf "integer order_chain [ORDER_FLOPS];\ninteger order_stage [ORDER_FLOPS];\ninteger order_time [ORDER_FLOPS];\nstring order_name [ORDER_FLOPS];\n\n"
      printf "task automatic order_list;\n%sendtask\n\n", list
      printf "task automatic order_sample(input integer cycle);\n%sendtask\n", probe
    }
  ' "$CHAINS" > "$WORK/scan_order.svh" || fail "cannot write $WORK/scan_order.svh"
  ORDER_FLAGS=(-DSCAN_ORDER "-I$WORK")
fi

# Build with the kit's functional models, one unit of delay in each register
echo "scan_shift: compiling"
iverilog -g2012 -o "$WORK/scan_shift.vvp" -s scan_shift_tb -DFUNCTIONAL -DUNIT_DELAY=#1 "${ORDER_FLAGS[@]}" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$ROOT/verify/scan_sram_stubs.v" \
  "$WORK/netlist.v" "$ROOT/verify/scan_shift_tb.sv" > "$WORK/compile.log" 2>&1 \
  || { tail -20 "$WORK/compile.log"; fail "compilation failed, see $WORK/compile.log"; }

# Shift all six chains at once
echo "scan_shift: simulating"
vvp -n "$WORK/scan_shift.vvp" "${LENGTHS[@]}" > "$WORK/simulation.log" 2>&1
grep -v 'finish called' "$WORK/simulation.log"
[ "$(grep '^scan_shift:' "$WORK/simulation.log" | tail -1)" = "scan_shift: PASS" ] || fail "the simulation did not pass"
