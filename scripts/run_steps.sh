#!/usr/bin/env bash
# ------------------------------------------------------------------------
# run_steps.sh  Run make targets in turn and count the results
# ------------------------------------------------------------------------

# Each argument is a make target. Every target runs, even after a failure,
# so that one landing shows every miss. Logs go to build/steps/.

set -u
log_dir=build/steps
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$target")
    fi
    elapsed=$(( $(date +%s) - start ))
    printf '%-28s %s  %5d s\n' "$target" "$result" "$elapsed"
    if [ "$result" = FAIL ]; then
        tail -n 40 "$log_dir/$target.log" | sed 's/^/    | /'
    fi
done

[ "$failed" -gt 0 ] && echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
