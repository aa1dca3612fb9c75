# proof that seed 4 mutant 2 changes no output of the issue throttle, run by sh tests/proofs/contention/run.sh
# (and with "bad", its check on a wrong mutant)
set -e
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../common/proof.sh"
start proof_contention

# mutant 2: bit 0 of the occupancy level stuck at 0 in the compare with the backpressure
sed -e 's/^module issue_throttle (/module issue_throttle_mutant (/' \
    -e "s/else if (backpressure > occupancy_level) begin/else if (backpressure > {occupancy_level[1], 1'b0}) begin/" \
    rtl/issue_throttle.sv > "$work/issue_throttle_mutant.sv"
grep -q "^module issue_throttle_mutant (" "$work/issue_throttle_mutant.sv"
grep -q "(backpressure > {occupancy_level\[1\], 1'b0})" "$work/issue_throttle_mutant.sv"

# With "bad", the bit is stuck at 1 instead, so a backpressure one above an even occupancy level loses the compare
# and the lower level is loaded. It must fail.
if [ "${1:-}" = bad ]; then
    sed -i "s/{occupancy_level\[1\], 1'b0}/{occupancy_level[1], 1'b1}/" "$work/issue_throttle_mutant.sv"
    grep -q "(backpressure > {occupancy_level\[1\], 1'b1})" "$work/issue_throttle_mutant.sv"
fi

yosys -q -l "$work/miter.log" -p "read_slang rtl/issue_throttle.sv $work/issue_throttle_mutant.sv $here/miter.sv \
    --top contention_miter; hierarchy -top contention_miter; proc; flatten; opt_clean;
    write_rtlil $work/miter.il"

run_tasks "$here/contention.sby" miter
check_tasks "${1:-}" miter
