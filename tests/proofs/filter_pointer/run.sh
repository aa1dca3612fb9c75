# proof that seed 5 mutant 15 changes no output of the issued filter, run by sh tests/proofs/filter_pointer/run.sh
# (and with "bad", its check on a wrong mutant)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/proof_filter_pointer
mkdir -p "$work"
cd "$root"

# mutant 15: bit 2 of the write pointer's reset value inverted
sed -e 's/^module issued_filter #(/module issued_filter_mutant #(/' \
    -e "/if (reset) begin/,/end/s/write_pointer <= '0;/write_pointer <= POINTER_BITS'(4);/" \
    rtl/issued_filter.sv > "$work/issued_filter_mutant.sv"
grep -q "^module issued_filter_mutant #(" "$work/issued_filter_mutant.sv"
grep -q "write_pointer <= POINTER_BITS'(4);" "$work/issued_filter_mutant.sv"

# With "bad", the mutant also leaves entry 4 valid after reset, so the line it last held there hits. It must fail.
if [ "${1:-}" = bad ]; then
    sed -i "/if (reset) begin/,/end/s/entry_valid <= '0;/entry_valid <= DEPTH'(16);/" "$work/issued_filter_mutant.sv"
    grep -q "entry_valid <= DEPTH'(16);" "$work/issued_filter_mutant.sv"
fi

yosys -q -l "$work/miter.log" -p "read_slang rtl/clock_gate.sv rtl/issued_filter.sv $work/issued_filter_mutant.sv \
    tests/proofs/common/cells.sv $here/miter.sv --top filter_pointer_miter; hierarchy -top filter_pointer_miter; proc; flatten; opt_clean;
    write_rtlil $work/miter.flat.il"
python3 tests/proofs/common/ungate.py "$work/miter.flat.il" "$work/miter.il"

cd "$work"
status=0
sby -f -d "$work/miter" "$here/filter_pointer.sby" > "$work/miter.out" 2>&1 || status=$?
grep "DONE" "$work/miter.out" | tail -1
if [ "${1:-}" = bad ]; then
    # only a trace from the start state counts, an sby error or time-out must not pass
    grep "failed assertion" "$work/miter.out" | head -1
    if [ $status = 0 ] || ! grep -q "DONE (FAIL" "$work/miter.out" ||
        ! grep -q "returned FAIL for basecase" "$work/miter.out"; then
        echo "FAIL no trace from the start state shows the wrong mutant"
        exit 1
    fi
    exit 0
fi
if [ $status != 0 ] || ! grep -q "DONE (PASS" "$work/miter.out"; then
    exit 1
fi
