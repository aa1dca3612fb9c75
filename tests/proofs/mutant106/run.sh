# proof of mutant 106's equivalence, run by sh tests/proofs/mutant106/run.sh (and with "bad", its checks on wrong designs)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof106

# mutant copies
sed -e 's/^module history_ring (/module history_ring_mutant (/' \
    -e "s/assign busy = |slot_valid;/assign busy = 1'b0;/" \
    rtl/history_ring.sv > "$work/history_ring_mutant.sv"
sed -e 's/^module temporal_engine (/module temporal_engine_mutant (/' \
    -e 's/history_ring history (/history_ring_mutant history (/' \
    rtl/temporal_engine.sv > "$work/temporal_engine_mutant.sv"
grep -q "assign busy = 1'b0;" "$work/history_ring_mutant.sv"
grep -q "history_ring_mutant history (" "$work/temporal_engine_mutant.sv"

# With "bad", the mutant also stores a waiting line with bit 0 flipped, which the miter must reject, and the
# arbiter drops a duplicate behind an invalid slot, which the arbiter product must reject.
arbiter=rtl/candidate_arbiter.sv
if [ "${1:-}" = bad ]; then
    sed -i "s/slot_line\[i\] <= append_line;/slot_line[i] <= append_line ^ 34'd1;/" "$work/history_ring_mutant.sv"
    grep -q "append_line ^ 34'd1;" "$work/history_ring_mutant.sv"
    arbiter=$work/candidate_arbiter.sv
    wrong_arbiter "$arbiter"
fi

# tops, flattened, gates turned into enables
sources="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_256x32.sv rtl/sram_2048x39.sv rtl/history_ring.sv
         rtl/temporal_engine.sv $work/history_ring_mutant.sv $work/temporal_engine_mutant.sv rtl/issued_filter.sv
         $arbiter tests/proofs/common/cells.sv $here/miter.sv tests/proofs/common/arbiter.sv"
for top in miter lemma gap arbiter; do
    module=mutant106_$top
    parameters=
    if [ $top = gap ]; then
        module=mutant106_lemma
        parameters="-G GAP=1"
    fi

    # The arbiter is the only reader of slot_addr in prefetch_coordinator, so two arbiters stand for the original
    # and the mutant block. The miter gives equal temporal valid, conflict and sweep_done, and an equal temporal
    # address while valid. The temporal confidence is a constant, and every other input comes from blocks the
    # mutation does not reach or, through the usefulness tracker and the throttle, from the arbiter's registered
    # outputs. Only the address of a temporal slot (6 and 7) is therefore free, and only while the slot is invalid.
    if [ $top = arbiter ]; then
        module=arbiter_product
        parameters="-G FIRST_FREE=6 -G FREE_CONFIDENCE=0"
    fi
    yosys -q -l "$work/$top.log" -p "read_slang -I tests/proofs/common $(echo $sources) --top $module $parameters;
        hierarchy -top $module; proc; flatten; opt_clean; write_rtlil $work/$top.flat.il"
    python3 tests/proofs/common/ungate.py "$work/$top.flat.il" "$work/$top.il"
done

cd "$here"
if [ "${1:-}" = bad ]; then
    # The miter's induction step fails on the wrong mutant, and a bounded run from the start state finds
    # the trace, since an induction failure alone could come from an unreachable state.
    if sby -f -d "$work/miter" "$here/mutant106.sby" miter > "$work/miter_bad.log" 2>&1; then
        echo "FAIL the miter passed a mutant that stores a wrong line"
        exit 1
    fi
    sby -f -d "$work/trace" "$here/mutant106.sby" trace > "$work/trace_bad.log" 2>&1 || true
    if ! traced "$work/trace_bad.log"; then
        echo "FAIL no trace from the start state shows the wrong mutant"
        exit 1
    fi
    grep "failed assertion" "$work/trace_bad.log"

    sby -f -d "$work/arbiter" "$here/mutant106.sby" arbiter > "$work/arbiter_bad.log" 2>&1 || true
    if ! failed_from_start "$work/arbiter_bad.log"; then
        echo "FAIL the arbiter product found no trace of the leaking arbiter"
        exit 1
    fi
    grep "failed assertion" "$work/arbiter_bad.log"
    exit 0
fi
sby -f -d "$work/lemma" "$here/mutant106.sby" lemma
sby -f -d "$work/miter" "$here/mutant106.sby" miter

# arbiter product beside gap, one process each
sby -j 1 -f -d "$work/arbiter" "$here/mutant106.sby" arbiter > "$work/arbiter.out" 2>&1 &
arbiter_job=$!
trap 'kill $arbiter_job 2>/dev/null' EXIT
sby -f -d "$work/gap" "$here/mutant106.sby" gap
arbiter_status=0
wait $arbiter_job || arbiter_status=$?
trap - EXIT
cat "$work/arbiter.out"
exit $arbiter_status
