# proof that seed 4 mutant 30 changes no candidate of the spatial engine, run by sh tests/proofs/spatial_banks/run.sh
# (and with "bad", its check on a wrong mutant)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_spatial_banks

# With "bad", bank 2 of the mutant writes whenever it reads, so an idle cycle overwrites a row that no access owns.
# It must fail.
cp "$here/miter.sv" "$work/miter.sv"
if [ "${1:-}" = bad ]; then
    sed -i "s/assign write_enable_mutant = mutant.bank\[b\].sram_write_enable;/assign write_enable_mutant = b == 2 || mutant.bank[b].sram_write_enable;/" \
        "$work/miter.sv"
    grep -q "assign write_enable_mutant = b == 2 || mutant.bank" "$work/miter.sv"
fi

sources="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_256x64.sv rtl/spatial_engine.sv tests/proofs/common/cells.sv
         tests/proofs/common/banks.sv $work/miter.sv"
top=spatial_banks_miter
yosys -q -l "$work/mutant30.log" -p "read_slang -I tests/proofs/common $(echo $sources) --top $top;
    hierarchy -top $top; proc; flatten; opt_clean; write_rtlil $work/mutant30.flat.il"
python3 tests/proofs/common/ungate.py "$work/mutant30.flat.il" "$work/mutant30.il"

run_tasks "$here/spatial_banks.sby" mutant30
check_tasks "${1:-}" mutant30
