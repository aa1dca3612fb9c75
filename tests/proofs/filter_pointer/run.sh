# proof that seed 5 mutant 15 changes no output of the issued filter, run by sh tests/proofs/filter_pointer/run.sh
# (and with "bad", its check on a wrong mutant)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_filter_pointer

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
    tests/proofs/common/cells.sv $here/miter.sv --top filter_pointer_miter; hierarchy -top filter_pointer_miter;
    proc; flatten; opt_clean; write_rtlil $work/miter.flat.il"
python3 tests/proofs/common/ungate.py "$work/miter.flat.il" "$work/miter.il"

run_tasks "$here/filter_pointer.sby" miter
check_tasks "${1:-}" miter
