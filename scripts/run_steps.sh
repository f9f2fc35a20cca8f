#!/usr/bin/env bash
# ============================================================================
# run_steps.sh  Runs make targets in turn and counts the results
# ============================================================================
# Every step runs even after a failure, so one CI run shows every miss.
make_command=$1
shift
passed=0
failed=0
for step in "$@"; do
    echo "==== $step"
    start=$(date +%s)
    if $make_command --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "==== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "==== $step FAILED after $(( $(date +%s) - start )) s"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
