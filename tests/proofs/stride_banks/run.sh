# proof that seed 2 mutants 20 and 105 change no candidate of the stride engine, run by
# sh tests/proofs/stride_banks/run.sh (and with "bad", its checks on wrong mutants)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_stride_banks

# With "bad", mutant 20's bank also writes while idle, and mutant 105's bank reads with a write enable, so
# each changes a row that no access owns. Both must fail.
cp "$here/miter.sv" "$work/miter.sv"
if [ "${1:-}" = bad ]; then
    sed -i -e "s/assign access_mutant\[b\] = open_mutant & chip_enable_mutant;/assign access_mutant[b] = open_mutant \& (chip_enable_mutant | (MUTANT == 20 \&\& b == 0));/" \
        -e "s/? 1'b1 : mutant.bank\[b\].sram_write_enable;/? 1'b1 : (MUTANT == 105 \&\& b == 3) | mutant.bank[b].sram_write_enable;/" \
        "$work/miter.sv"
    grep -q "(chip_enable_mutant | (MUTANT == 20 && b == 0))" "$work/miter.sv"
    grep -q "(MUTANT == 105 && b == 3) | mutant.bank" "$work/miter.sv"
fi

sources="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_128x64.sv rtl/stride_engine.sv tests/proofs/common/cells.sv
         tests/proofs/common/banks.sv
         $work/miter.sv"
top=stride_banks_miter
for mutant in 20 105; do
    yosys -q -l "$work/mutant$mutant.log" -p "read_slang -I tests/proofs/common $(echo $sources) --top $top -G MUTANT=$mutant;
        hierarchy -top $top; proc; flatten; opt_clean; write_rtlil $work/mutant$mutant.flat.il"
    python3 tests/proofs/common/ungate.py "$work/mutant$mutant.flat.il" "$work/mutant$mutant.il"
done

run_tasks "$here/stride_banks.sby" mutant20 mutant105
check_tasks "${1:-}" mutant20 mutant105
