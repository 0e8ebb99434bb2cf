#!/usr/bin/env bash
# ------------------------------------------------------------------------
# signoff_steps.sh  Sign-off steps in turn, with their summary
# ------------------------------------------------------------------------

# Usage: signoff_steps.sh RUN_FOLDER STEP...
# A step is a make target, or several joined by '+', which run side by
# side. Every step runs whatever the earlier ones gave. A target named
# signoff-* passes only on the verdict SIGNOFF PASS in its log.

set -u
run_dir=$1
shift
summary=$run_dir/summary.txt
mkdir -p "$run_dir"

run_target() {
    local target=$1
    local log=$run_dir/$target.log
    local start result note status
    start=$(date +%s)
    make --no-print-directory "$target" >"$log" 2>&1
    status=$?
    case $target in
        signoff-*)
            note=$(grep -E '^SIGNOFF ' "$log" | tail -1)
            case "$note" in "SIGNOFF PASS"*) result=PASS ;; *) result=FAIL ;; esac
            note=${note:-exit $status, no verdict} ;;
        *)
            if [ $status -eq 0 ]; then
                result=PASS
                note=""
            else
                result=FAIL
                note=$(grep -E '^FAIL|\*\*\*|Error' "$log" | head -1)
            fi ;;
    esac
    printf '%-24s %-6s %7s  %s\n' "$target" "$result" "$(( $(date +%s) - start ))s" "$note" \
        >"$run_dir/$target.result"
}

for step in "$@"; do
    echo "signoff: $step"
    IFS=+ read -r -a targets <<<"$step"
    for target in "${targets[@]}"; do
        run_target "$target" &
    done
    wait
    for target in "${targets[@]}"; do
        cat "$run_dir/$target.result" >>"$summary"
    done
done

echo
printf '%-24s %-6s %7s  %s\n' Step Result Time Note
cat "$summary"
if grep -q '^[^ ]* *FAIL' "$summary"; then
    echo "signoff: not signed off, see $run_dir"
    exit 1
fi
echo "signoff: every level passed the sign-off command and the project's checks"
