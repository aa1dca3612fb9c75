# proof that seed 2 mutants 2 and 24 change no output, run by sh tests/proofs/shadow_rows/run.sh (and with "bad",
# its checks on a wrong mutant and a wrong relation)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/proof_shadow_rows
mkdir -p "$work"
cd "$root"

# mutant 2: the demand term of the engine field stuck at 0, so a demand line keeps the queue head's engine
sed -e 's/^module shadow_row_update (/module shadow_row_update_mutant (/' \
    -e "s/engine & {2{!demand}}, 1'b0, !demand/engine, 1'b0, !demand/" \
    rtl/shadow_row_update.sv > "$work/shadow_row_update_mutant.sv"
grep -q "insert_rrpv, engine, 1'b0, !demand" "$work/shadow_row_update_mutant.sv"

# With "bad", the mutant 2 copy also clears the engine field of a prefetched line, and the mutant 24 relation
# also frees bit 22, part of the RRPV. Both must fail.
original=rtl/shadow_row_update.sv
spare_free="32'hff00_0000"
if [ "${1:-}" = bad ]; then
    sed -i "s/insert_rrpv, engine, 1'b0, !demand/insert_rrpv, 2'b00, 1'b0, !demand/" "$work/shadow_row_update_mutant.sv"
    grep -q "insert_rrpv, 2'b00, 1'b0, !demand" "$work/shadow_row_update_mutant.sv"
    spare_free="32'hff40_0000"
fi
sed "s/return 32'hff00_0000;/return $spare_free;/" "$here/rows.sv" > "$work/rows.sv"

for task in engine spare; do
    top=shadow_rows_check
    engine_free=0
    if [ $task = engine ]; then
        engine_free=1
    fi
    yosys -q -l "$work/$task.log" -p "read_slang $original $work/shadow_row_update_mutant.sv $work/rows.sv \
        --top $top -G ENGINE_FREE=$engine_free; hierarchy -top $top; proc; flatten; opt_clean;
        write_rtlil $work/$task.il"
done

# one process each
cd "$work"
for task in engine spare; do
    sby -f -d "$work/$task" "$here/shadow_rows.sby" $task > "$work/$task.out" 2>&1 &
    eval "job_$task=\$!"
done
status=0
for task in engine spare; do
    result=pass
    eval "wait \$job_$task" || result=fail
    grep "DONE" "$work/$task.out" | tail -1
    if [ "${1:-}" = bad ]; then
        # only a counterexample counts, an sby error or time-out must not pass
        if [ $result = pass ] || ! grep -q "DONE (FAIL" "$work/$task.out" ||
            ! grep -q "returned FAIL for basecase" "$work/$task.out"; then
            echo "FAIL no counterexample shows the wrong check of task $task"
            status=1
        fi
        grep "failed assertion" "$work/$task.out" | head -1
    elif [ $result = fail ] || ! grep -q "DONE (PASS" "$work/$task.out"; then
        status=1
    fi
done
exit $status
