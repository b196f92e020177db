#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/engine}
TESTS=${TESTS:-"burst gaps late errors coef reset stress"}

mkdir -p "$BUILD"

# The bench and the package are named; every other module is found by name
# in rtl/ and in the macro models.
SOURCES="$ROOT/rtl/cde_pkg.sv
  $ROOT/tests/unit/sram_clock_gate_cell.v
  $ROOT/tests/unit/engine_tb.sv
  -y $ROOT/rtl
  -y $ROOT/tb/models
  +libext+.sv+.v"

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

run 2 $TESTS
run 3 burst late

echo "$passed passed, $failed failed"
test "$failed" -eq 0
