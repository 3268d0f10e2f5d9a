#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints one count line at the end.
# A step whose name ends in '&' starts beside the next ones, and 'wait' collects every such step.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
steps=${CI_STEPS:-scripts/ci_steps.txt}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()
running=()

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=FAIL
    "$@" >"$log_dir/$name.log" 2>&1 && status=pass
    echo "$status $((SECONDS - start))" >"$log_dir/$name.status"
}

report() {
    local name=$1
    local status=FAIL seconds=0
    [ -f "$log_dir/$name.status" ] && read -r status seconds <"$log_dir/$name.status"
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
        echo "    $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    $name: FAIL ($seconds s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

collect() {
    [ ${#running[@]} -eq 0 ] && return
    wait
    for name in "${running[@]}"; do
        report "$name"
    done
    running=()
}

while read -r name command; do
    [ -z "$name" ] && continue
    case $name in \#*) continue ;; esac
    if [ "$name" = wait ]; then
        collect
        continue
    fi
    case $name in
        *\&)
            name=${name%&}
            rm -f "$log_dir/$name.status"
            echo "=== $name (beside the next steps): $command"
            run_step "$name" bash -c "$command" &
            running+=("$name")
            ;;
        *)
            rm -f "$log_dir/$name.status"
            echo "=== $name: $command"
            run_step "$name" bash -c "$command"
            report "$name"
            ;;
    esac
done <"$steps"
collect

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
