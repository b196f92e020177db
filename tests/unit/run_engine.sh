#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/engine}
TESTS=${TESTS:-"burst gaps late errors coef reset stress"}

mkdir -p "$BUILD"

SOURCES="$ROOT/rtl/cde_pkg.sv
  $ROOT/rtl/cde_saturate.sv
  $ROOT/rtl/cde_cmul3.sv
  $ROOT/rtl/cde_twiddle_table.sv
  $ROOT/rtl/cde_twiddle_rom.sv
  $ROOT/rtl/cde_radix2_sdf.sv
  $ROOT/rtl/cde_radix5_sdf.sv
  $ROOT/rtl/cde_fft320.sv
  $ROOT/rtl/cde_ifft256.sv
  $ROOT/rtl/cde_clock_gate.sv
  $ROOT/rtl/cde_sram_rf32x46.sv
  $ROOT/rtl/cde_sram_rf64x64.sv
  $ROOT/rtl/cde_sram_rf128x64.sv
  $ROOT/rtl/cde_sram_sp256x32.sv
  $ROOT/rtl/cde_sram_sp256x64.sv
  $ROOT/rtl/cde_input.sv
  $ROOT/rtl/cde_block_control.sv
  $ROOT/rtl/cde_input_buffer.sv
  $ROOT/rtl/cde_coef_multiply.sv
  $ROOT/rtl/cde_reorder.sv
  $ROOT/rtl/cde_output_fifo.sv
  $ROOT/rtl/cde_engine.sv
  $ROOT/tb/models/fakeregfile_32x46.v
  $ROOT/tb/models/fakeregfile_64x64.v
  $ROOT/tb/models/fakeregfile_128x64.v
  $ROOT/tb/models/fakeram_256x64.v
  $ROOT/tb/models/fakeram7_256x32.v
  $ROOT/tests/unit/sram_clock_gate_cell.v
  $ROOT/tests/unit/engine_tb.sv"

passed=0
failed=0

# run ENGINES TESTS: builds the bench for that many engines and runs each test
run() {
  engines=$1
  shift
  name=engine$engines
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb \
      -GNUM_ENGINES="$engines" --Mdir "$BUILD/$name" -o engine_tb $SOURCES > "$BUILD/$name.build.log" 2>&1; then
    echo "$name: build failed, see $BUILD/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  for test in "$@"; do
    "$BUILD/$name/engine_tb" +test="$test" +cases="$ROOT/tests/cases" > "$BUILD/$name.$test.log" 2>&1 || true
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$name.$test.log" | tail -n 1)
    if [ -n "$result" ]; then
      echo "$name $test: $result"
      passed=$((passed + $(echo "$result" | cut -d ' ' -f 1)))
      failed=$((failed + $(echo "$result" | cut -d ' ' -f 3)))
    else
      echo "$name $test: no result, see $BUILD/$name.$test.log"
      failed=$((failed + 1))
    fi
  done
}

run 3 $TESTS
run 2 burst late

echo "$passed passed, $failed failed"
test "$failed" -eq 0
