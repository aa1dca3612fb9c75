# proof that seed 2 mutants 2 and 24 change no output, run by sh tests/proofs/shadow_rows/run.sh (and with "bad",
# its checks on a wrong mutant and a wrong relation)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_shadow_rows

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

run_tasks "$here/shadow_rows.sby" engine spare
check_tasks "${1:-}" engine spare
