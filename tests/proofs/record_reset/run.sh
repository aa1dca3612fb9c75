# proof that seed 3 mutant 14 changes no output, run by sh tests/proofs/record_reset/run.sh (and with "bad", its
# checks on wrong mutants)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_record_reset

# mutant 14: bit 3 of record_addr's reset value inverted
sed -e 's/^module access_input (/module access_input_mutant (/' \
    -e "s/record_addr <= '0;/record_addr <= 34'h8;/" \
    rtl/access_input.sv > "$work/access_input_mutant.sv"
grep -q "^module access_input_mutant (" "$work/access_input_mutant.sv"
grep -q "record_addr <= 34'h8;" "$work/access_input_mutant.sv"

# With "bad", bit 3 of record_addr is inverted in every cycle, in the mutant and in the model of it, and the
# arbiter drops a duplicate behind an invalid slot. Every task must fail.
cp "$here/engines.sv" "$here/usefulness.sv" "$work/"
arbiter=rtl/candidate_arbiter.sv
if [ "${1:-}" = bad ]; then
    sed -i "s/record_addr <= acc_addr;/record_addr <= acc_addr ^ 34'h8;/" "$work/access_input_mutant.sv"
    grep -q "record_addr <= acc_addr ^ 34'h8;" "$work/access_input_mutant.sv"
    sed -i "s/record_addr ^ {30'd0, after_reset, 3'd0};/record_addr ^ 34'd8;/" "$work/engines.sv" "$work/usefulness.sv"
    grep -q "record_addr ^ 34'd8;" "$work/engines.sv"
    grep -q "record_addr ^ 34'd8;" "$work/usefulness.sv"
    arbiter=$work/candidate_arbiter.sv
    wrong_arbiter "$arbiter"
fi

engines="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_128x64.sv rtl/sram_256x64.sv rtl/sram_256x32.sv
         rtl/sram_2048x39.sv rtl/history_ring.sv rtl/stride_engine.sv rtl/stream_engine.sv rtl/spatial_engine.sv
         rtl/temporal_engine.sv tests/proofs/common/cells.sv $work/engines.sv"
usefulness="rtl/clock_gate.sv rtl/table_controller.sv rtl/sram_64x256.sv rtl/shadow_row_update.sv
            rtl/usefulness_tracker.sv tests/proofs/common/cells.sv $work/usefulness.sv"
# The arbiter's other inputs come from the usefulness tracker, proved equal in its own task, and from the throttle
# and the configuration, which read neither record_addr nor the candidates. The tracker and the arbiter drive each
# other from registers only, so every slot's address and confidence is free while the slot is invalid.
arbiter="rtl/clock_gate.sv rtl/issued_filter.sv $arbiter tests/proofs/common/cells.sv tests/proofs/common/arbiter.sv"
access="rtl/access_input.sv $work/access_input_mutant.sv $here/access.sv"
tasks="access stride stream spatial temporal usefulness arbiter"
engine=0
for task in $tasks; do
    case $task in
        usefulness) sources=$usefulness top=record_reset_usefulness parameters= ;;
        arbiter) sources=$arbiter top=arbiter_product parameters= ;;
        access) sources=$access top=record_reset_access parameters= ;;
        *) sources=$engines top=record_reset_engine parameters="-G ENGINE=$engine"; engine=$((engine + 1)) ;;
    esac
    yosys -q -l "$work/$task.log" -p "read_slang $(echo $sources) --top $top $parameters; hierarchy -top $top;
        proc; memory; flatten; opt_clean; write_rtlil $work/$task.flat.il"
    python3 tests/proofs/common/ungate.py "$work/$task.flat.il" "$work/$task.il" > /dev/null
done

# four processes at most
run_tasks "$here/record_reset.sby" stride spatial temporal access
run_tasks "$here/record_reset.sby" stream usefulness arbiter
check_tasks "${1:-}" $tasks
