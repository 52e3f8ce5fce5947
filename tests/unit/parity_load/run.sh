#!/usr/bin/env bash
# Parity load unit tests
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BENCH=$ROOT/tests/unit/parity_load
BUILD=${BUILD:-$ROOT/build/parity_load}
mkdir -p "$BUILD"
cd "$ROOT"
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

failures=0

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

# Write a package with another lane count
package() {
  local lanes=$1
  local file="$BUILD/pkg_$lanes/ds_fec_pkg.sv"
  mkdir -p "$BUILD/pkg_$lanes"
  sed "s/localparam int LANES *= 36;/localparam int LANES         = $lanes;/" rtl/ds_fec_pkg.sv > "$file"
  if ! grep -q "LANES *= $lanes;" "$file"; then
    echo "FAIL: could not set LANES = $lanes in the package" >&2
    exit 1
  fi
  echo "$file"
}

# Compile the bench and return the compiler's status
build() {
  local name=$1 package=$2 module=$3 vectors=$4
  iverilog -g2012 -DCASE="\"$vectors\"" -o "$BUILD/$name.vvp" "$package" "$module" \
    "$BENCH/parity_load_tb.sv" > "$BUILD/$name.build.log" 2>&1
}

# Run one bench, expecting pass or fail
run() {
  local name=$1 expect=$2 label=$3
  shift 3
  local log="$BUILD/$name.$label.log"
  local status=0
  echo "== run $name $label $*"
  vvp -n "$BUILD/$name.vvp" "$@" > "$log" 2>&1 || status=$?
  grep -E "^(parity_load_tb|FIGURE|PASS|FAIL|ERROR)" "$log" | head -6
  local passed=0
  if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -qE "^(ERROR|FAIL)" "$log"; then
    passed=1
  fi
  if [ "$expect" = pass ] && [ $passed -ne 1 ]; then
    fail "$name $label, see $log"
  elif [ "$expect" = fail ] && [ $passed -eq 1 ]; then
    fail "$name $label passed on a wrong mapping"
  elif [ "$expect" = fail ]; then
    echo "expected failure seen"
  fi
}

# Lint the module
echo "== lint"
if ! verilator --lint-only -j 1 -Wall -Wno-UNUSEDPARAM --top-module ds_fec_ldpc_parity_load \
    rtl/ds_fec_pkg.sv rtl/ds_fec_ldpc_parity_load.sv > "$BUILD/lint.log" 2>&1; then
  cat "$BUILD/lint.log"
  fail "lint"
fi

# Write vectors from the model
echo "== vectors"
for lanes in 36 45 40 30; do
  python3 "$BENCH/make_vectors.py" "$BUILD/cases/full_$lanes" --lanes $lanes --codewords 8 --seed 1 || fail "vectors full_$lanes"
  python3 "$BENCH/make_vectors.py" "$BUILD/cases/cut_$lanes" --lanes $lanes --codewords 16 --cut --seed 2 || fail "vectors cut_$lanes"
done

# Run every lane count from 30 to 45 that divides a block
for lanes in 36 45 40 30; do
  pkg=$(package $lanes)
  for vectors in full cut; do
    name=${vectors}_$lanes
    echo "== build $name"
    build "$name" "$pkg" rtl/ds_fec_ldpc_parity_load.sv "$BUILD/cases/$name" || { fail "build $name"; continue; }
    if [ $vectors = full ]; then
      run "$name" pass back_to_back +gaps=0 +start=1
      run "$name" pass continuous +gaps=0 +start=0
    else
      run "$name" pass gaps_0 +gaps=0 +seed=2
      run "$name" pass gaps_30 +gaps=30 +seed=3
      run "$name" pass gaps_70 +gaps=70 +seed=4
    fi
  done
done

# Stop elaboration on a lane count whose cells differ in size across the diagonal (18 lanes)
echo "== build lanes_18"
if build lanes_18 "$(package 18)" rtl/ds_fec_ldpc_parity_load.sv "$BUILD/cases/full_36"; then
  fail "18 lanes elaborated"
elif grep -q "LANES must split a block" "$BUILD/lanes_18.build.log"; then
  echo "expected elaboration error seen"
else
  cat "$BUILD/lanes_18.build.log"
  fail "18 lanes failed without the lane message"
fi

# Check that Verilator stops too. It reports the stop as a warning, which -Wno-fatal would let through.
if verilator --lint-only -j 1 -Wno-lint -Wno-style --top-module ds_fec_ldpc_parity_load "$BUILD/pkg_18/ds_fec_pkg.sv" \
    rtl/ds_fec_ldpc_parity_load.sv > "$BUILD/lanes_18.verilator.log" 2>&1; then
  fail "18 lanes elaborated in Verilator"
elif grep -q "LANES must split a block" "$BUILD/lanes_18.verilator.log"; then
  echo "expected Verilator stop seen"
else
  cat "$BUILD/lanes_18.verilator.log"
  fail "18 lanes failed in Verilator without the lane message"
fi

# Fail on wrong mappings: the input split in plain lane order, and row reads only
mutate() {
  local name=$1 pattern=$2
  local file="$BUILD/$name/ds_fec_ldpc_parity_load.sv"
  mkdir -p "$BUILD/$name"
  sed "$pattern" rtl/ds_fec_ldpc_parity_load.sv > "$file"
  if cmp -s "$file" rtl/ds_fec_ldpc_parity_load.sv; then
    fail "mutant $name did not change the module"
    return
  fi
  echo "== build $name"
  build "$name" rtl/ds_fec_pkg.sv "$file" "$BUILD/cases/full_36" || { fail "build $name"; return; }
  run "$name" fail back_to_back +gaps=0 +start=1
}
mutate lane_order 's/LANE = cell_first(chunk, index) + PARITY_BLOCKS \* slot;/LANE = CELL_LANES * cell_first(chunk, index) + slot;/'
mutate rows_only 's/& store\[index\]\[CHUNK\]/\& store[CHUNK][index]/'

if [ $failures -ne 0 ]; then
  echo "FAILED: $failures checks"
  exit 1
fi
echo "ALL PASSED"
