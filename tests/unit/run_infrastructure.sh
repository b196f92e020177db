#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/infrastructure}
UNIT=$ROOT/tests/unit
RTL=$ROOT/rtl
MODELS=$ROOT/tb/models

mkdir -p "$BUILD"

passed=0
failed=0

# run NAME TOP OPTIONS FILES: builds one bench and counts its PASS and FAIL lines
run() {
  name=$1
  top=$2
  options=$3
  shift 3
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" $options \
      --Mdir "$BUILD/$name" -o "$name" "$@" > "$BUILD/$name.build.log" 2>&1; then
    "$BUILD/$name/$name" > "$BUILD/$name.log" 2>&1 || true
  fi
  bench_passed=$(grep -c '^PASS ' "$BUILD/$name.log" 2>/dev/null || true)
  bench_failed=$(grep -c '^FAIL ' "$BUILD/$name.log" 2>/dev/null || true)
  if [ "${bench_passed:-0}" -eq 0 ] && [ "${bench_failed:-0}" -eq 0 ]; then
    echo "$name: no result, see $BUILD/$name.build.log and $BUILD/$name.log"
    bench_failed=1
  else
    grep -E '^(PASS|FAIL) ' "$BUILD/$name.log" | sed "s/^/$name: /"
  fi
  passed=$((passed + ${bench_passed:-0}))
  failed=$((failed + ${bench_failed:-0}))
}

run sram sram_tb "" \
  "$UNIT/sram_tb.sv" "$UNIT/sram_two_port_check.sv" "$UNIT/sram_single_port_check.sv" \
  "$UNIT/sram_clock_gate_cell.v" "$RTL/cde_clock_gate.sv" \
  "$RTL/cde_sram_rf128x64.sv" "$RTL/cde_sram_rf64x64.sv" "$RTL/cde_sram_rf32x46.sv" \
  "$RTL/cde_sram_sp256x64.sv" "$RTL/cde_sram_sp256x32.sv" \
  "$MODELS/fakeregfile_128x64.v" "$MODELS/fakeregfile_64x64.v" "$MODELS/fakeregfile_32x46.v" \
  "$MODELS/fakeram_256x64.v" "$MODELS/fakeram7_256x32.v"

run reset_sync regport_reset_sync_tb "" \
  "$UNIT/regport_reset_sync_tb.sv" "$RTL/cde_reset_sync.sv" "$RTL/cde_sync.sv"

run regport regport_tb "" \
  "$UNIT/regport_tb.sv" "$RTL/cde_regport.sv" "$RTL/cde_regport_host.sv" "$RTL/cde_regport_core.sv" \
  "$RTL/cde_sync.sv" "$RTL/cde_reset_sync.sv"

for setting in "2 3" "2 1" "2 2" "2 5" "3 3"; do
  set -- $setting
  run "output_${1}_$2" output_tb "-GNUM_ENGINES=$1 -GREAD_LATENCY=$2" \
    "$UNIT/output_tb.sv" "$RTL/cde_output.sv"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
