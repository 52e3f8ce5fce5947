#!/usr/bin/env bash
# Register, crossing and through-bus tests

set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
bench_dir="$root/tests/unit/regs"
rtl="${RTL_DIR:-$root/rtl}"
simulator="${SIMULATOR:-icarus}"         # icarus or verilator
top_simulator="${TOP_SIMULATOR:-verilator}"
seeds="${SEEDS:-1 2 3 4 5}"
core_periods="${CORE_PERIODS:-890 4100 9000}"  # core_clk periods in ps
stubs="${STUBS:-}"                          # stand-in units for the top-level bench
build="${BUILD_DIR:-$root/build/regs/unit}"
mkdir -p "$build"

passed=0
failed=0

# Compile a bench into build/NAME
compile() {
  local name=$1
  local top=$2
  shift 2
  echo "[regs] compile $name ($simulator)"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.compile.log" 2>&1
  else
    iverilog -g2012 -s "$top" -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1
  fi
  local status=$?
  if [ $status -ne 0 ]; then
    tail -20 "$build/$name.compile.log"
    echo "[regs] $name: compile FAILED"
    failed=$((failed + 1))
  fi
  return $status
}

# Run a compiled bench with one seed and optional plusargs
simulate() {
  local name=$1
  local seed=$2
  local label=$3
  shift 3
  local log="$build/$name.$label.log"
  if [ "$simulator" = verilator ]; then
    "$build/$name/$name" "+seed=$seed" "$@" > "$log" 2>&1
  else
    vvp -n "$build/$name.vvp" "+seed=$seed" "$@" > "$log" 2>&1
  fi
  local status=$?
  if [ $status -eq 0 ] && grep -q " 0 failed" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "[regs] $name $label: PASS ($(grep -E '^[a-z_]+: [0-9]+ passed' "$log"))"
    grep -E 'cfg_clk cycles|commits cut' "$log" | sed 's/^/[regs]   /'
    passed=$((passed + 1))
  else
    grep -E "ERROR|FAIL" "$log" | head -20
    echo "[regs] $name $label: FAIL (log $log)"
    failed=$((failed + 1))
  fi
}

# Register block, crossing and counters
if compile regs_tb regs_tb \
    "$rtl/ds_fec_pkg.sv" "$rtl/ds_fec_sync.sv" "$rtl/ds_fec_reset_sync.sv" \
    "$rtl/ds_fec_regs.sv" "$rtl/ds_fec_cfg_bridge.sv" "$rtl/ds_fec_counters.sv" \
    "$bench_dir/regs_tb.sv"; then
  # Vary the clock ratio, since the handshake must not depend on it
  for period in $core_periods; do
    for seed in $seeds; do
      simulate regs_tb "$seed" "core${period}ps.seed$seed" "+core_period=$period"
    done
  done
fi

# Through bus alone
if compile thru_tb thru_tb "$rtl/ds_fec_thru.sv" "$bench_dir/thru_tb.sv"; then
  for seed in $seeds; do
    simulate thru_tb "$seed" "seed$seed"
  done
fi

# Top level: every RTL file, or with STUBS only the shared files, this
# block's own and the stand-ins
top_files=()
if [ -n "$stubs" ]; then
  for module in ds_fec_pkg ds_fec_sync ds_fec_reset_sync ds_fec_regs ds_fec_cfg_bridge \
                ds_fec_counters ds_fec_thru ds_fec; do
    top_files+=("$rtl/$module.sv")
  done
  for file in "$stubs"/*.sv; do
    top_files+=("$file")
  done
else
  for file in "$rtl"/*_pkg.sv; do
    top_files+=("$file")
  done
  for file in "$rtl"/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) top_files+=("$file") ;;
    esac
  done
fi
for file in "$root"/tb/models/*.v; do
  top_files+=("$file")
done
# Build the whole block with Verilator by default, which compiles every unit
unit_simulator=$simulator
simulator=$top_simulator
if compile top_tb top_tb "${top_files[@]}" "$bench_dir/top_tb.sv"; then
  simulate top_tb 1 seed1
fi
simulator=$unit_simulator

echo "regs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
