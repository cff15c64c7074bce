#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : landing checks, run side by side
# ============================================================================
# Each step runs in its own log under build/ci/. The last line is the count of
# passed and failed steps, and the exit code is non-zero when any step fails.

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"

# Steps: name and command
names=()
commands=()
add() { names+=("$1"); commands+=("$2"); }

add row_function  "signoff run signoff/xbar_row.toml --only lock,design,bench,mutants,coverage --out $build/ci/signoff_row_function -j 8"
add tile_function "signoff run signoff/xbar_tile.toml --only lock,design,bench,mutants,coverage --out $build/ci/signoff_tile_function -j 4"
add flow          "make --no-print-directory BUILD=$build ci-flow"
add collisions    "make --no-print-directory BUILD=$build collisions-ci"

# Function checks and the flow side by side
declare -A pids
start=$(date +%s)
for index in "${!names[@]}"; do
    name=${names[$index]}
    ( bash -c "${commands[$index]}" > "$logs/$name.log" 2>&1 ) &
    pids[$name]=$!
done

passed=0
failed=0
for index in "${!names[@]}"; do
    name=${names[$index]}
    if wait "${pids[$name]}"; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
    fi
    echo "$status  $name  ($(( $(date +%s) - start )) s)  $logs/$name.log"
    if [ "$status" = FAIL ]; then
        tail -25 "$logs/$name.log" | sed 's/^/    /'
    else
        grep -E '^(SIGNOFF|PASS|FAIL)' "$logs/$name.log" | tail -12 | sed 's/^/    /'
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
