#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints one count line at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

while read -r name command; do
    [ -z "$name" ] && continue
    case $name in \#*) continue ;; esac
    step "$name" bash -c "$command"
done < scripts/ci_steps.txt

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
