#!/bin/bash
# ----------------------------------------------------------------------------
# run_trace.sh : grant traces of every testbench run against the model
# ----------------------------------------------------------------------------
# Usage: tests/trace/run_trace.sh BUILD_DIR
set -u

build=${1:?usage: run_trace.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$build/logs"
build=$(cd "$build" && pwd)

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="rtl/*.v rtl/lib/*.v sim/macros/*.v $cell_models"
period=1.176

# Runs, with the plusargs of the testbench runs
top_runs=("+test=workload" "+test=idle" "+test=wake" "+test=resets"
          "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11" "+test=regs" "+test=fence"
          "+test=orders" "+test=latency" "+test=landing_burst" "+test=schedule" "+test=rewrite")
quad_runs=("+test=latency" "+test=b2b" "+test=age" "+test=ties" "+test=random" "+test=saturate"
           "+test=rw" "+test=reset +verilator+rand+reset+2 +verilator+seed+5")

# Harness builds
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl $sources \
  tb/xbar_tb.sv tests/trace/grant_monitor.sv tests/trace/trace_top.sv \
  --top-module trace_top -Mdir "$build/top" > "$build/logs/build_top.log" 2>&1 \
  || { echo "run_trace: FAIL: harness build of xbar_tb, see $build/logs/build_top.log"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl -DTRACE_QUAD $sources \
  tb/quad_tb.sv tests/trace/grant_monitor.sv tests/trace/trace_top.sv \
  --top-module trace_top -Mdir "$build/quad" > "$build/logs/build_quad.log" 2>&1 \
  || { echo "run_trace: FAIL: harness build of quad_tb, see $build/logs/build_quad.log"; exit 1; }

# Runs and comparisons
failures=0
run_one() {
  local bench=$1 plusargs=$2
  local name
  name=$(echo "$plusargs" | sed 's/ .*//; s/+test=//')
  local log="$build/logs/${bench}_${name}.log"
  # plusargs split into words on purpose
  "$build/$bench/Vtrace_top" $plusargs "+period_ns=$period" > "$log" 2>&1
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "run_trace: FAIL: $bench $plusargs: $(grep -m1 'BENCH FAIL' "$log")"
    failures=$((failures + 1))
    return
  fi
  if ! python3 tests/trace/compare_grants.py < "$log" > "$log.compare" 2>&1; then
    echo "run_trace: FAIL: $bench $plusargs: $(tail -1 "$log.compare")"
    failures=$((failures + 1))
    return
  fi
  echo "run_trace: pass: $bench $plusargs: $(tail -1 "$log.compare")"
}

for plusargs in "${top_runs[@]}"; do
  run_one top "$plusargs"
done
for plusargs in "${quad_runs[@]}"; do
  run_one quad "$plusargs"
done

if [ "$failures" -ne 0 ]; then
  echo "run_trace: FAIL: $failures runs"
  exit 1
fi
echo "run_trace: PASS"
