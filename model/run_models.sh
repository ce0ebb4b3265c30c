#!/bin/sh
# ----------------------------------------------------------------------------
# run_models.sh : Murphi models and the crossbar rate run
# ----------------------------------------------------------------------------

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$model_dir/../build/models}
mkdir -p "$build_dir"
failed=0

# Murphi models, each held to five minutes
for name in credit_link quad_pipe; do
    log=$build_dir/$name.log
    if ! command -v rumur >/dev/null 2>&1; then
        echo "FAIL $name: rumur is not installed (apt package rumur)"
        failed=1
        continue
    fi
    rumur --quiet --threads 4 --deadlock-detection stuck --set-capacity 2000000000 \
        --output "$build_dir/$name.c" "$model_dir/murphi/$name.m" &&
    cc -std=gnu11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread &&
    timeout 300 "$build_dir/$name" > "$log" 2>&1
    status=$?
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | sed 's/^[[:space:]]*//')
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "PASS $name: $summary"
    else
        echo "FAIL $name: exit $status, see $log"
        failed=1
    fi
done

# rate run
if python3 "$model_dir/xbar_model.py" --jobs 4 > "$build_dir/rate_run.log" 2>&1; then
    echo "PASS rate run: $(grep FIGURE "$build_dir/rate_run.log")"
else
    echo "FAIL rate run: see $build_dir/rate_run.log"
    failed=1
fi

exit $failed
