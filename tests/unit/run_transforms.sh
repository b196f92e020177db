#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/transforms}
FRAMES=${FRAMES:-16}
SEED=${SEED:-2}

mkdir -p "$BUILD"
python3 "$ROOT/tests/unit/transform_vectors.py" "$BUILD" "$FRAMES" "$SEED"

ARITHMETIC="$ROOT/rtl/cde_pkg.sv $ROOT/rtl/cde_saturate.sv $ROOT/rtl/cde_cmul3.sv"
TRANSFORMS="$ARITHMETIC
  $ROOT/rtl/cde_twiddle_table.sv
  $ROOT/rtl/cde_twiddle_rom.sv
  $ROOT/rtl/cde_constant_twiddle.sv
  $ROOT/rtl/cde_radix2_sdf.sv
  $ROOT/rtl/cde_radix5_sdf.sv
  $ROOT/rtl/cde_fft320.sv
  $ROOT/rtl/cde_ifft256.sv
  $ROOT/rtl/cde_clock_gate.sv
  $ROOT/rtl/cde_sram_rf32x46.sv
  $ROOT/rtl/cde_sram_rf64x64.sv
  $ROOT/rtl/cde_sram_rf128x64.sv
  $ROOT/tb/models/fakeregfile_32x46.v
  $ROOT/tb/models/fakeregfile_64x64.v
  $ROOT/tb/models/fakeregfile_128x64.v
  $ROOT/tests/unit/sram_clock_gate_cell.v"

passed=0
failed=0

# run NAME TOP OPTIONS FILES: builds one bench, runs it and adds up its closing line
run() {
  name=$1
  top=$2
  options=$3
  shift 3
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" $options \
      --Mdir "$BUILD/$name" -o "$name" "$@" > "$BUILD/$name.build.log" 2>&1; then
    "$BUILD/$name/$name" +vectors="$BUILD" +frames="$FRAMES" > "$BUILD/$name.log" 2>&1 || true
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$name.log" 2>/dev/null | tail -n 1)
  if [ -n "$result" ]; then
    echo "$name: $result"
    passed=$((passed + $(echo "$result" | cut -d ' ' -f 1)))
    failed=$((failed + $(echo "$result" | cut -d ' ' -f 3)))
  else
    echo "$name: no result, see $BUILD/$name.build.log and $BUILD/$name.log"
    failed=$((failed + 1))
  fi
}

run cmul3_12 cmul3_tb "-GTERM_WIDTH=12 -GSHIFT=10" $ARITHMETIC "$ROOT/tests/unit/cmul3_tb.sv"
run cmul3_21 cmul3_tb "-GTERM_WIDTH=21 -GSHIFT=16" $ARITHMETIC "$ROOT/tests/unit/cmul3_tb.sv"
for points in 8 16; do
  run "twiddle${points}_forward" constant_twiddle_tb "-GPOINTS=$points -GINVERSE=0" $ARITHMETIC \
    "$ROOT/rtl/cde_constant_twiddle.sv" "$ROOT/tests/unit/constant_twiddle_tb.sv"
  run "twiddle${points}_inverse" constant_twiddle_tb "-GPOINTS=$points -GINVERSE=1" $ARITHMETIC \
    "$ROOT/rtl/cde_constant_twiddle.sv" "$ROOT/tests/unit/constant_twiddle_tb.sv"
done
run fft320 fft320_tb "" $TRANSFORMS "$ROOT/tests/unit/fft320_tb.sv"
run ifft256 ifft256_tb "" $TRANSFORMS "$ROOT/tests/unit/ifft256_tb.sv"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
