#!/bin/bash
# ----------------------------------------------------------------------------
# run_scan_shift.sh : scan shift simulation of one level's netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan/run_scan_shift.sh [--placed] [--case SCRIPT] LEVEL BUILD_DIR
#   LEVEL         xbar_quad, xbar_hub or xbar_top (with the partitions' netlists)
#   --placed      netlists written from 6_placed.odb instead of 6_final.v
#   --case SCRIPT Tcl edit of the level's own netlist copy
#                 (tclsh SCRIPT NETLIST_IN NETLIST_OUT SCAN_CHAINS)
set -u

placed=0
case_script=""
while [ $# -gt 2 ]; do
  case $1 in
    --placed) placed=1; shift ;;
    --case)   case_script=$2; shift 2 ;;
    *)        echo "run_scan_shift: FAIL: unknown option $1"; exit 1 ;;
  esac
done
level=${1:?usage: run_scan_shift.sh [--placed] [--case SCRIPT] LEVEL BUILD_DIR}
build=${2:?usage: run_scan_shift.sh [--placed] [--case SCRIPT] LEVEL BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
fail() { echo "run_scan_shift: $level: FAIL: $*"; exit 1; }

# Chain ports of each level (see the scan chain table of the interface)
case $level in
  xbar_quad) chains=2;  levels="xbar_quad" ;;
  xbar_hub)  chains=6;  levels="xbar_hub" ;;
  xbar_top)  chains=16; levels="xbar_top xbar_hub xbar_quad" ;;
  *)         fail "unknown level" ;;
esac

# ----------------------------------------------------------------------------
# Netlists and chain lists
# ----------------------------------------------------------------------------

netlists=""
for part in $levels; do
  chain_file=build/$part/scan_chains.txt
  [ -f "$chain_file" ] || fail "$chain_file is missing"
  netlist=$build/$part.v
  if [ "$placed" -eq 1 ]; then
    [ -f "build/$part/6_placed.odb" ] || fail "build/$part/6_placed.odb is missing"
    STAGE_IN=build/$part/6_placed.odb STAGE_OUT=$netlist \
      openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
      > "$build/$part.write.log" 2>&1 || fail "no netlist from build/$part/6_placed.odb"
    echo "run_scan_shift: $level: $part netlist from build/$part/6_placed.odb"
  else
    [ -f "build/$part/6_final.v" ] || fail "build/$part/6_final.v is missing"
    cp "build/$part/6_final.v" "$netlist"
    echo "run_scan_shift: $level: $part netlist build/$part/6_final.v"
  fi

  # Every scan flop of the netlist must be listed on a chain
  in_netlist=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist")
  in_chains=$(grep -cvE '^ *(#|$)' "$chain_file")
  [ "$in_netlist" -eq "$in_chains" ] \
    || fail "$part has $in_netlist scan flops in its netlist and $in_chains in $chain_file"
  [ "$in_netlist" -gt 0 ] || fail "$part has no scan flops"
  netlists="$netlists $netlist"
done

if [ -n "$case_script" ]; then
  [ -f "$case_script" ] || fail "case $case_script is missing"
  tclsh "$case_script" "$build/$level.v" "$build/$level.case.v" "build/$level/scan_chains.txt" \
    || fail "case $case_script could not be applied"
  mv "$build/$level.case.v" "$build/$level.v"
  echo "run_scan_shift: $level: netlist edited by $case_script"
fi

# Flops per chain of a level's own list
flops() {
  awk -v chain="$2" '!/^ *#/ && NF >= 3 && $1 == chain {count++} END {print count + 0}' \
    "build/$1/scan_chains.txt"
}

# The top's chains 0 to 13 run through the partitions
: > "$build/lengths.hex"
for ((chain = 0; chain < chains; chain++)); do
  length=$(flops "$level" $chain)
  if [ "$level" = xbar_top ] && [ $chain -lt 8 ]; then
    length=$((length + $(flops xbar_quad $((chain % 2)))))
  elif [ "$level" = xbar_top ] && [ $chain -lt 14 ]; then
    length=$((length + $(flops xbar_hub $((chain - 8)))))
  fi
  [ "$length" -gt 0 ] || fail "chain $chain has no flops in the chain lists"
  printf '%x\n' "$length" >> "$build/lengths.hex"
done

# ----------------------------------------------------------------------------
# Cell models, build and run
# ----------------------------------------------------------------------------

vars=""
for part in $levels; do
  vars="$vars build/$part/vars.tcl"
done
# shellcheck disable=SC2086
bash tests/scan/cell_models.sh "$build/cells.v" $vars || fail "no cell models"

defines="-DSCAN_LEVEL=$level -DSCAN_CHAINS=$chains -DSCAN_LENGTHS=\"$build/lengths.hex\""
[ "$level" = xbar_top ] && defines="$defines -DSCAN_TOP"

# The C++ is compiled without optimization. The shift itself takes seconds,
# while an optimized build of the hub or top takes several minutes.
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $defines \
  --top-module scan_shift_tb -Mdir "$build/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tests/scan/scan_shift_tb.v $netlists "$build/cells.v" sim/macros/*.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "harness build, see $build/build.log"; }

timeout 1800 "$build/obj/Vscan_shift_tb" > "$build/sim.log" 2>&1
status=$?
grep -E '^scan_shift: chain [0-9]+: shift' "$build/sim.log" | head -20
grep -E '^scan_shift: chain [0-9]+: [0-9]+ flops|^SCAN-SHIFT' "$build/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $build/sim.log"
if grep -q '^SCAN-SHIFT FAIL' "$build/sim.log"; then
  fail "$(grep -m1 '^SCAN-SHIFT FAIL' "$build/sim.log" | sed 's/^SCAN-SHIFT FAIL: //')"
fi
grep -q '^SCAN-SHIFT PASS' "$build/sim.log" || fail "no verdict in $build/sim.log"
echo "run_scan_shift: $level: PASS"
