# proofs that an engine's clock gate held open changes no output (seed 2 mutant 12, seed 3 mutant 21, seed 4
# mutant 14, seed 5 mutant 21), run by sh tests/proofs/clock_gates/run.sh (and with "bad", the same checks on
# wrong designs, which must fail); further arguments pick tasks
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_clock_gates

bad=0
if [ "${1:-}" = bad ]; then
    bad=1
    shift
fi
tasks=${*:-stride stream spatial usefulness arbiter}

# gate copies
sed -e 's/^module clock_gate (/module clock_gate_test_inverted (/' -e 's/\.SE  (scan_en),/.SE  (~scan_en),/' \
    rtl/clock_gate.sv > "$work/clock_gate_test_inverted.sv"
grep -q "SE  (~scan_en)," "$work/clock_gate_test_inverted.sv"
sed -e 's/^module clock_gate (/module clock_gate_enable_stuck (/' -e "s/\.ENA (enable),/.ENA (1'b1),/" \
    rtl/clock_gate.sv > "$work/clock_gate_enable_stuck.sv"
grep -q "ENA (1'b1)," "$work/clock_gate_enable_stuck.sv"

# With "bad", both copies of an engine lose one term of the gate enable, the last candidate stage's valid or, in
# the usefulness tracker, a waiting queue entry, so the closed gate holds a register that should change. The
# arbiter's duplicate compare takes a lower slot's engine enable in place of its valid.
wrong() {
    case $1 in
        stride_engine) sed '/| (|candidate_stage\[2\]\.valid)$/d' ;;
        stream_engine) sed "s/gate_enable || candidate_stage\[i\]\.valid != 2'b00;/gate_enable || (i < STAGES - 1 \&\& candidate_stage[i].valid != 2'b00);/" ;;
        spatial_engine) sed '/| (|transport\[1\]\.lines\.valid)$/d' ;;
        usefulness_tracker) sed "s/issue_sample || queue_count != 3'd0 || /issue_sample || /" ;;
        candidate_arbiter) sed "$wrong_duplicate" ;;
    esac
}

copy() {
    if [ $bad = 1 ]; then
        wrong $1 < "rtl/$1.sv" > "$work/$1.sv"
        if cmp -s "rtl/$1.sv" "$work/$1.sv"; then
            echo "FAIL $1 was not changed"
            exit 1
        fi
    else
        cp "rtl/$1.sv" "$work/$1.sv"
    fi
}

# one task's proof, or with "bad" its bounded run from the start state, so that the failure is reachable
check() {
    if [ $bad = 1 ]; then
        run_tasks "$here/clock_gates.sby" ${1}_trace
        if traced "$work/${1}_trace.out"; then
            grep "summary: *failed assertion" "$work/${1}_trace.out" | head -2
        else
            echo "FAIL no trace from the start state shows the wrong $1 design"
            return 1
        fi
    else
        run_tasks "$here/clock_gates.sby" $1
        check_tasks good $1
    fi
}

status=0
for task in $tasks; do
    # registers that may differ between the copies, where a list is given every other pair is merged
    kept=
    miter=$here/$task.sv
    top=${task}_gate_miter
    case $task in
        stride) engine=stride_engine gate=clock_gate_test_inverted parts="rtl/table_controller.sv rtl/sram_128x64.sv" ;;
        stream) engine=stream_engine gate=clock_gate_test_inverted parts= ;;
        spatial) engine=spatial_engine gate=clock_gate_enable_stuck
            parts="rtl/table_controller.sv rtl/sram_256x64.sv" ;;
        usefulness) engine=usefulness_tracker gate=clock_gate_test_inverted
            parts="rtl/table_controller.sv rtl/sram_64x256.sv"
            kept="stage_demand stage_tag stage_engine ahead_row pending_row pending_data parked_row parked_data
                  forward_ahead_q forward_held_q forward_data_q rd_out" ;;
        # That the arbiter is the only reader of the slots, and that its other inputs are equal in both blocks,
        # is read from the RTL and not proved.
        arbiter) engine= parts="rtl/issued_filter.sv" miter=tests/proofs/common/arbiter.sv top=arbiter_product
            kept="candidate_addr candidate_confidence" ;;
        *) echo "FAIL unknown task $task"; exit 1 ;;
    esac

    # engine copies, the mutant's gate held open
    if [ -n "$engine" ]; then
        copy $engine
        sed -e "s/^module $engine (/module ${engine}_mutant (/" -e "s/^    clock_gate gate (/    $gate gate (/" \
            "$work/$engine.sv" > "$work/${engine}_mutant.sv"
        grep -q "^module ${engine}_mutant (" "$work/${engine}_mutant.sv"
        grep -q "^    $gate gate (" "$work/${engine}_mutant.sv"
        sources="$work/$gate.sv $parts $work/$engine.sv $work/${engine}_mutant.sv"
    else
        copy candidate_arbiter
        sources="$parts $work/candidate_arbiter.sv"
    fi

    # miter, flattened, gates turned into enables
    sources="rtl/clock_gate.sv $sources tests/proofs/common/cells.sv $miter"
    yosys -q -l "$work/$task.log" -p "read_slang -I tests/proofs/common $sources --top $top; hierarchy -top $top;
        proc; flatten; memory; opt_clean; write_rtlil $work/$task.flat.il"
    python3 tests/proofs/common/ungate.py "$work/$task.flat.il" "$work/$task.il"
    if [ -n "$kept" ]; then
        yosys -q -p "read_rtlil $work/$task.il; dffunmap; write_rtlil $work/$task.unmapped.il"
        python3 tests/proofs/common/share.py "$work/$task.unmapped.il" "$work/$task.il" $kept
    fi

    check $task || status=1
done
if [ $status = 0 ] && [ $bad = 1 ]; then
    echo "PASS every wrong design failed from the start state: $tasks"
elif [ $status = 0 ]; then
    echo "PASS proved: $tasks"
fi
exit $status
