# sourced by every run.sh under tests/proofs once here is set to the proof's folder
root=$(cd "$here/../../.." && pwd)

# start NAME: the work folder build/NAME, from the repository root
start() {
    work=$root/build/$1
    mkdir -p "$work"
    cd "$root"
}

# the wrong arbiter of the bad checks drops a duplicate behind an invalid slot
wrong_duplicate="s/duplicate\[high\] = duplicate\[high\] | candidate_live\[low\];/duplicate[high] = duplicate[high] | slot_enabled[low];/"

wrong_arbiter() {
    sed "$wrong_duplicate" rtl/candidate_arbiter.sv > "$1"
    grep -q "duplicate\[high\] | slot_enabled\[low\];" "$1"
}

# run_tasks SBY TASK...: the tasks side by side in the work folder, each logged to TASK.out there
run_tasks() {
    config=$1
    shift
    pids=
    for name; do
        (cd "$work" && sby -f -d "$work/$name" "$config" $name > "$work/$name.out" 2>&1) &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait $pid || true
    done
}

proved() {
    grep "DONE" "$1" | tail -1
    grep -q "DONE (PASS" "$1"
}

# Only a failed base case counts, since an induction step can fail from a state that is never reached, and an sby
# error or time-out must not pass.
failed_from_start() {
    grep "DONE" "$1" | tail -1
    grep -q "DONE (FAIL" "$1" && grep -q "returned FAIL for basecase" "$1"
}

# a bounded run from the start state that ends on a failed assertion
traced() {
    grep "DONE" "$1" | tail -1
    grep -q "DONE (FAIL" "$1" && grep -q "summary: *failed assertion" "$1"
}

# check_tasks MODE TASK...: every task proved, or with MODE bad every task failed from the start state
check_tasks() {
    mode=$1
    shift
    failed=0
    for name; do
        if [ "$mode" = bad ]; then
            if failed_from_start "$work/$name.out"; then
                grep "summary: *failed assertion" "$work/$name.out" | head -2
            else
                echo "FAIL no trace from the start state shows the wrong design in task $name"
                failed=1
            fi
        elif ! proved "$work/$name.out"; then
            echo "FAIL task $name is not proved"
            failed=1
        fi
    done
    return $failed
}
