#!/usr/bin/env bash
# Decoder core unit tests
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/core/unit}
JOBS=${JOBS:-4}
mkdir -p "$BUILD"
cd "$ROOT"

failures=0

# Check that the committed schedule package is what the generator writes
echo "== schedule package"
python3 tools/make_schedule.py --output "$BUILD/ds_fec_schedule_pkg.sv" > "$BUILD/schedule.log"
grep "lanes:" "$BUILD/schedule.log" | grep -v searching
if ! diff -q "$BUILD/ds_fec_schedule_pkg.sv" rtl/ds_fec_schedule_pkg.sv > /dev/null; then
  echo "FAIL: rtl/ds_fec_schedule_pkg.sv differs from the generator's output"
  failures=$((failures + 1))
fi

# Write the test schedules that move reads into the stall window
python3 tools/make_schedule.py --distance 34 --output "$BUILD/schedule_inside.sv" > "$BUILD/schedule_inside.log"
python3 tools/make_schedule.py --odd-gaps --distance 35 --output "$BUILD/schedule_edge.sv" > "$BUILD/schedule_edge.log"
python3 tools/make_schedule.py --odd-gaps --output "$BUILD/schedule_outside.sv" > "$BUILD/schedule_outside.log"
python3 tools/make_schedule.py --odd-gaps --distance 33 --output "$BUILD/schedule_freeze.sv" > "$BUILD/schedule_freeze.log"

# Write the vectors from the model
echo "== vectors"
for name in decoder multi pairs shortened; do
  python3 tests/unit/make_core_vectors.py "$BUILD/cases/$name" --case "$name"
done

RTL="PACKAGE SCHEDULE rtl/ds_fec_sram_256x256.sv rtl/ds_fec_sram_256x128.sv
     rtl/ds_fec_ldpc_app_bank.sv rtl/ds_fec_ldpc_sign_memory.sv
     rtl/ds_fec_ldpc_magnitude_memory.sv rtl/ds_fec_ldpc_parity_load.sv rtl/ds_fec_rotator.sv rtl/ds_fec_lane.sv
     rtl/ds_fec_output_pass.sv rtl/ds_fec_ldpc_core.sv"

build() {
  local name=$1 schedule=$2 package=rtl/ds_fec_pkg.sv
  local files=${RTL/SCHEDULE/$schedule}
  echo "== build $name"
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module ldpc_core_tb -Mdir "$BUILD/$name" -o ldpc_core_tb \
    tb/models/*.v ${files/PACKAGE/$package} tests/unit/ldpc_core_tb.sv > "$BUILD/$name.build.log" 2>&1 \
    || { echo "FAIL: build $name, see $BUILD/$name.build.log"; exit 1; }
}

# Run one case; expect is pass or fail, stalls is any, none or some
run() {
  local name=$1 expect=$2 stalls=$3 label=$4
  shift 4
  local log="$BUILD/$name.$label.log"
  echo "== run $name $label"
  local status=0
  "$BUILD/$name/ldpc_core_tb" "$@" > "$log" 2>&1 || status=$?
  grep -E "done in|FIGURE|PASS|FAIL|Error" "$log" | head -20 || true
  local stall_cycles
  stall_cycles=$(awk '/FIGURE stall_cycles/ {print $3}' "$log")
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
      echo "FAIL: $name $label"
      failures=$((failures + 1))
    elif [ "$stalls" = some ] && [ "${stall_cycles:-0}" -eq 0 ]; then
      echo "FAIL: $name $label ran without a stall"
      failures=$((failures + 1))
    elif [ "$stalls" = none ] && [ "${stall_cycles:-0}" -ne 0 ]; then
      echo "FAIL: $name $label stalled"
      failures=$((failures + 1))
    elif ! grep -q "FIGURE longest_stall [02]$" "$log"; then
      echo "FAIL: $name $label has a stall longer than two cycles"
      failures=$((failures + 1))
    fi
  else
    if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
      echo "FAIL: $name $label passed, but its reads fall inside the freeze part"
      failures=$((failures + 1))
    else
      echo "expected failure seen"
    fi
  fi
}

build normal rtl/ds_fec_schedule_pkg.sv
run normal pass none decoder +case="$BUILD/cases/decoder" +codewords=1
run normal pass none pairs +case="$BUILD/cases/pairs" +codewords=1
run normal pass none shortened +case="$BUILD/cases/shortened" +codewords=1
run normal pass none back_to_back +case="$BUILD/cases/multi" +codewords=3 +busy=200
run normal pass none busy +case="$BUILD/cases/multi" +codewords=3 +busy=16000
run normal pass none lone +case="$BUILD/cases/multi" +codewords=2 +gap=9000 +busy=200

build inside "$BUILD/schedule_inside.sv"
run inside pass some distance_34 +case="$BUILD/cases/multi" +codewords=2 +busy=200

build edge "$BUILD/schedule_edge.sv"
run edge pass some distance_35 +case="$BUILD/cases/multi" +codewords=2 +busy=200

build outside "$BUILD/schedule_outside.sv"
run outside pass some distance_36 +case="$BUILD/cases/decoder" +codewords=1

build freeze "$BUILD/schedule_freeze.sv"
run freeze fail any distance_33 +case="$BUILD/cases/decoder" +codewords=1

# Stop elaboration on a schedule of another lane count, and on a lane count whose words overflow
# the memories (45 lanes with a 45-lane schedule)
expect_stop() {
  local name=$1 lanes=$2 schedule=$3 message=$4
  mkdir -p "$BUILD/$name"
  sed "s/localparam int LANES *= 36;/localparam int LANES         = $lanes;/" rtl/ds_fec_pkg.sv > "$BUILD/$name/ds_fec_pkg.sv"
  echo "== elaborate $name"
  if verilator --lint-only -j 1 -Wno-lint -Wno-style --top-module ds_fec_ldpc_core tb/models/*.v \
      $(echo "${RTL/SCHEDULE/$schedule}" | sed "s|PACKAGE|$BUILD/$name/ds_fec_pkg.sv|") > "$BUILD/$name.log" 2>&1; then
    echo "FAIL: $name elaborated"
    failures=$((failures + 1))
  elif grep -q "$message" "$BUILD/$name.log"; then
    echo "expected elaboration stop seen"
  else
    echo "FAIL: $name stopped without the expected message, see $BUILD/$name.log"
    failures=$((failures + 1))
  fi
}
python3 tools/make_schedule.py --lanes 45 --output "$BUILD/schedule_45.sv" > "$BUILD/schedule_45.log"
expect_stop lanes_40_schedule_36 40 rtl/ds_fec_schedule_pkg.sv "written for another lane count"
expect_stop lanes_45 45 "$BUILD/schedule_45.sv" "does not fit the lane groups or the memory words"

if [ $failures -ne 0 ]; then
  echo "FAILED: $failures checks"
  exit 1
fi
echo "ALL PASSED"
