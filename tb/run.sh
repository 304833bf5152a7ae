#!/usr/bin/env bash
# Build the testbench and run tests
#
# tb/run.sh TEST [PLUSARGS...]   build if needed, then run one test
# tb/run.sh all                  run every test and print a summary
# tb/run.sh ctrl_regs            run the register file testbench of the lock interrupt
# tb/run.sh build                build only
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
cells_lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_lib="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
tests="workload lock_20 lock_45 reset_core reset_fwd reset_apb reset_min pairing code_load abort apb_errors backpressure lock_irq
  reset_wait arm_race txid_stop level_step reset_answer"
mkdir -p "$build/models"

# Take the RTL from design.json, or the stub while it is incomplete
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
missing=0
for file in "${rtl[@]}"; do
  [ -f "$file" ] || missing=1
done
if [ "$missing" = 1 ]; then
  echo "run.sh: RTL incomplete, building against $build/stub/spinette_mer.sv"
  rtl=("$build/stub/spinette_mer.sv")
fi

# Quiet copies of the SRAM models: the kit's print every access
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_lib/$macro.v" > "$build/models/$macro.v"
done

# Build when a source is newer than the binary
binary="$build/obj/Vspinette_mer_tb"
sources=(tb/*.sv "${rtl[@]}")
rebuild=0
[ -x "$binary" ] || rebuild=1
for file in "${sources[@]}"; do
  [ "$file" -nt "$binary" ] && rebuild=1
done
if [ "$rebuild" = 1 ]; then
  echo "run.sh: building $binary"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module spinette_mer_tb -Mdir "$build/obj" \
    "${rtl[@]}" \
    "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    -v "$cells_lib/primitives.v" -v "$cells_lib/sky130_fd_sc_hd.v" \
    tb/apb_master.sv tb/cell_driver.sv tb/ref_driver.sv tb/result_monitor.sv tb/spinette_mer_tb.sv \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
fi

run_one() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start end
  start=$(date +%s.%N)
  "$binary" +test="$name" "$@" +period_ns=12.056 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  printf "%-13s %-11s %6.1f s\n" "$name" "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -c1-10)" "$(echo "$end - $start" | bc)"
}

# Register file testbench of the lock interrupt, on its own binary
module_bench=ctrl_regs_lock_irq_tb
module_binary="$build/$module_bench/V$module_bench"

build_module() {
  local file rebuild=0
  [ -x "$module_binary" ] || rebuild=1
  for file in "tb/$module_bench.sv" "${rtl[@]}"; do
    [ "$file" -nt "$module_binary" ] && rebuild=1
  done
  if [ "$rebuild" = 1 ]; then
    echo "run.sh: building $module_binary"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
      --top-module "$module_bench" -Mdir "$build/$module_bench" \
      "${rtl[@]}" \
      "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "$build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
      -v "$cells_lib/primitives.v" -v "$cells_lib/sky130_fd_sc_hd.v" \
      "tb/$module_bench.sv" \
      > "$build/$module_bench.build.log" 2>&1 || { tail -40 "$build/$module_bench.build.log"; return 1; }
  fi
}

run_module() {
  local log="$build/ctrl_regs.log"
  local start end

  # Report a failed build as a failed test, so that the summary counts it
  if ! build_module; then
    printf "%-13s %-11s %6.1f s\n" "ctrl_regs" "BUILD FAIL" 0
    return
  fi
  start=$(date +%s.%N)
  "$module_binary" +period_ns=12.056 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  printf "%-13s %-11s %6.1f s\n" "ctrl_regs" "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -c1-10)" "$(echo "$end - $start" | bc)"
}

case "${1:-workload}" in
  build)
    build_module || exit 1
    ;;
  all)
    for name in $tests; do
      run_one "$name"
    done
    run_module
    grep -h '^FIGURE' "$build"/*.log || true
    ;;
  ctrl_regs)
    build_module || exit 1
    "$module_binary" +period_ns=12.056 | tee "$build/ctrl_regs.log"
    ;;
  *)
    name=$1
    shift
    "$binary" +test="$name" "$@" +period_ns=12.056 | tee "$build/$name.log"
    ;;
esac
