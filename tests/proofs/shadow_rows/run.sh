# proof that seed 2 mutants 2 and 24 and seed 5 mutant 5 change no output, run by sh tests/proofs/shadow_rows/run.sh
# (and with "bad", its checks on wrong mutants and a wrong relation)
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

# seed 5 mutant 5: bit 26 of a row set when bank 1 parks a write, in a copy of the usefulness tracker
# With "bad", bit 22 is set in its place, which is part of the RRPV of way 0.
bit=26
if [ "${1:-}" = bad ]; then
    bit=22
fi
sed -e "s/^module table_controller #(/module table_controller_mutant #(\n    parameter  bit MUTATED = 1'b0,/" \
    -e "0,/parked_data <= pending_data;/s//parked_data <= pending_data | (WIDTH'(MUTATED) << $bit);/" \
    rtl/table_controller.sv > "$work/table_controller_mutant.sv"
grep -q "parked_data <= pending_data | (WIDTH'(MUTATED) << $bit);" "$work/table_controller_mutant.sv"
sed -e 's/^module usefulness_tracker (/module usefulness_tracker_mutant (/' \
    -e 's/^        table_controller #(/        table_controller_mutant #(\n            .MUTATED(b == 1),/' \
    rtl/usefulness_tracker.sv > "$work/usefulness_tracker_mutant.sv"
grep -q "MUTATED(b == 1)," "$work/usefulness_tracker_mutant.sv"

yosys -q -l "$work/parked.log" -p "read_slang rtl/clock_gate.sv tests/proofs/common/cells.sv rtl/table_controller.sv \
    $work/table_controller_mutant.sv rtl/sram_64x256.sv rtl/usefulness_tracker.sv \
    $work/usefulness_tracker_mutant.sv $here/parked.sv --top parked_check; hierarchy -top parked_check;
    proc; flatten; memory; opt_clean; write_rtlil $work/parked.flat.il"
python3 tests/proofs/common/ungate.py "$work/parked.flat.il" "$work/parked.gated.il"
yosys -q -p "read_rtlil $work/parked.gated.il; dffunmap; write_rtlil $work/parked.unmapped.il"
python3 tests/proofs/common/share.py "$work/parked.unmapped.il" "$work/parked.il" pending_data parked_data \
    forward_data_q rd_out

# the wrong mutant is run from the start state, since its parked write is four edges in
if [ "${1:-}" = bad ]; then
    run_tasks "$here/shadow_rows.sby" engine spare parked_trace
    status=0
    check_tasks bad engine spare || status=1
    if traced "$work/parked_trace.out"; then
        grep "summary: *failed assertion" "$work/parked_trace.out" | head -2
    else
        echo "FAIL no trace from the start state shows the wrong mutant in task parked"
        status=1
    fi
    exit $status
fi
run_tasks "$here/shadow_rows.sby" engine spare parked
check_tasks good engine spare parked
