#!/bin/bash
# ----------------------------------------------------------------------------
# run_four_state.sh : four-state reset simulation of the top
# ----------------------------------------------------------------------------
# Usage: tests/four_state/run_four_state.sh [--netlist | --placed] [--case PATCH] BUILD_DIR
#   --netlist    final netlists of top, hub and quad instead of the RTL
#   --placed     netlists written from the placed databases instead of the RTL
#   --case PATCH RTL with PATCH applied to a copy of rtl/
set -u

source=rtl
case_patch=""
while [ $# -gt 1 ]; do
  case $1 in
    --netlist) source=final; shift ;;
    --placed)  source=placed; shift ;;
    --case)    case_patch=$2; shift 2 ;;
    *)         echo "run_four_state: FAIL: unknown option $1"; exit 1 ;;
  esac
done
build=${1:?usage: run_four_state.sh [--netlist | --placed] [--case PATCH] BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
fail() { echo "run_four_state: FAIL: $*"; exit 1; }

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

if [ "$source" != rtl ]; then
  netlists=""
  for level in xbar_top xbar_hub xbar_quad; do
    if [ "$source" = placed ]; then
      [ -f "build/$level/6_placed.odb" ] || fail "build/$level/6_placed.odb is missing"
      STAGE_IN=build/$level/6_placed.odb STAGE_OUT=$build/$level.v \
        openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
        > "$build/$level.write.log" 2>&1 || fail "no netlist from build/$level/6_placed.odb"
      netlists="$netlists $build/$level.v"
      echo "run_four_state: $level netlist from build/$level/6_placed.odb"
    else
      [ -f "build/$level/6_final.v" ] || fail "build/$level/6_final.v is missing"
      netlists="$netlists build/$level/6_final.v"
      echo "run_four_state: $level netlist build/$level/6_final.v"
    fi
  done
  bash tests/scan/cell_models.sh "$build/cells.v" \
    build/xbar_top/vars.tcl build/xbar_hub/vars.tcl build/xbar_quad/vars.tcl || fail "no cell models"
  sources="$netlists $build/cells.v sim/macros/*.v"
  includes=""
else
  rtl=rtl
  if [ -n "$case_patch" ]; then
    [ -f "$case_patch" ] || fail "case $case_patch is missing"
    cp -r rtl "$build/rtl"
    patch -s -p1 -d "$build" < "$case_patch" || fail "case $case_patch does not apply"
    rtl=$build/rtl
    echo "run_four_state: RTL with $case_patch"
  else
    echo "run_four_state: RTL"
  fi
  sed 's/\bICG_MODEL\b/ICGx1_ASAP7_75t_R/' tests/scan/icg_model.v > "$build/icg_cell.v"
  sources="$rtl/*.v $rtl/lib/*.v sim/macros/*.v $build/icg_cell.v"
  includes="-I $rtl"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The testbench goes first, so that its timescale covers the cell models
# shellcheck disable=SC2086
iverilog -g2012 -o "$build/four_state.vvp" $includes -s four_state_tb \
  tests/four_state/four_state_tb.v $sources > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "compile, see $build/compile.log"; }

timeout 1800 vvp -n "$build/four_state.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^four_state:' "$build/sim.log" | grep -vE '^four_state: [0-9]+ clk_core' | head -30
grep -E '^four_state: [0-9]+ clk_core|^FOUR-STATE' "$build/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $build/sim.log"
if grep -q '^FOUR-STATE FAIL' "$build/sim.log"; then
  fail "$(grep -m1 '^FOUR-STATE FAIL' "$build/sim.log" | sed 's/^FOUR-STATE FAIL: //')"
fi
grep -q '^FOUR-STATE PASS' "$build/sim.log" || fail "no verdict in $build/sim.log"
echo "run_four_state: PASS"
