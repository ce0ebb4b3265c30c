#!/bin/bash
# ----------------------------------------------------------------------------
# run_trace_b1.sh : grant traces of a source copy against the B1 model
# ----------------------------------------------------------------------------
# Usage: eco/b1/run_trace_b1.sh [--quad] TREE BUILD_DIR
#   TREE    copy of rtl, sim, tb, model and tests/trace, as eco/eco.mk makes it
#   --quad  quad bench runs only
set -u

quad_only=0
if [ "${1:-}" = --quad ]; then
  quad_only=1
  shift
fi
tree=${1:?usage: run_trace_b1.sh [--quad] TREE BUILD_DIR}
build=${2:?usage: run_trace_b1.sh [--quad] TREE BUILD_DIR}

fail() {
  echo "run_trace_b1: FAIL: $*"
  exit 1
}

[ -f "$tree/tests/trace/run_trace.sh" ] || fail "$tree holds no grant-trace harness"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# The copy's own harness keeps the list of runs. A second copy of it
# compares with the B1 model, and for a short run leaves the top bench out.
harness=$tree/tests/trace/run_trace_b1.sh
sed -e 's|compare_grants.py <|compare_grants.py --revision B1 <|' "$tree/tests/trace/run_trace.sh" > "$harness"
[ "$(grep -c -- '--revision B1' "$harness")" -eq 1 ] || fail "B1 comparison not set in $harness"

if [ "$quad_only" -eq 1 ]; then
  sed -i -e '/^verilator .*\\$/{N;/xbar_tb\.sv/{N;N;d}}' -e 's/^top_runs=(/top_runs=(); top_runs_left_out=(/' "$harness"
  grep -q 'xbar_tb\.sv' "$harness" && fail "top bench still built in $harness"
  grep -q '^top_runs=(); ' "$harness" || fail "top runs still listed in $harness"
  echo "run_trace_b1: quad bench runs only"
fi

bash "$harness" "$build"
