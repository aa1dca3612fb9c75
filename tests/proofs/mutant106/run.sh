# proof of mutant 106's equivalence, run by sh tests/proofs/mutant106/run.sh (and with "bad", its check on a wrong mutant)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/proof106
mkdir -p "$work"
cd "$root"

# mutant copies
sed -e 's/^module history_ring (/module history_ring_mutant (/' \
    -e "s/assign busy = |slot_valid;/assign busy = 1'b0;/" \
    rtl/history_ring.sv > "$work/history_ring_mutant.sv"
sed -e 's/^module temporal_engine (/module temporal_engine_mutant (/' \
    -e 's/history_ring history (/history_ring_mutant history (/' \
    rtl/temporal_engine.sv > "$work/temporal_engine_mutant.sv"
grep -q "assign busy = 1'b0;" "$work/history_ring_mutant.sv"
grep -q "history_ring_mutant history (" "$work/temporal_engine_mutant.sv"

# With "bad", the mutant also stores a waiting line with bit 0 flipped, which the miter must reject.
if [ "${1:-}" = bad ]; then
    sed -i "s/slot_line\[i\] <= append_line;/slot_line[i] <= append_line ^ 34'd1;/" "$work/history_ring_mutant.sv"
    grep -q "append_line ^ 34'd1;" "$work/history_ring_mutant.sv"
fi

# tops, flattened, gates turned into enables
sources="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_256x32.sv rtl/sram_2048x39.sv rtl/history_ring.sv
         rtl/temporal_engine.sv $work/history_ring_mutant.sv $work/temporal_engine_mutant.sv $here/miter.sv"
for top in miter lemma gap; do
    module=mutant106_$top
    parameters=
    if [ $top = gap ]; then
        module=mutant106_lemma
        parameters="-G GAP=1"
    fi
    yosys -q -l "$work/$top.log" -p "read_slang $(echo $sources) --top $module $parameters; hierarchy -top $module;
        proc; flatten; opt_clean; write_rtlil $work/$top.flat.il"
    python3 "$here/ungate.py" "$work/$top.flat.il" "$work/$top.il"
done

cd "$here"
if [ "${1:-}" = bad ]; then
    if sby -f -d "$work/miter" "$here/mutant106.sby" miter > "$work/miter_bad.log" 2>&1; then
        echo "FAIL the miter passed a mutant that stores a wrong line"
        exit 1
    fi
    grep "failed assertion" "$work/miter_bad.log"
    exit 0
fi
sby -f -d "$work/lemma" "$here/mutant106.sby" lemma
sby -f -d "$work/miter" "$here/mutant106.sby" miter
sby -f -d "$work/gap" "$here/mutant106.sby" gap
