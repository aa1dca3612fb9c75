BUILD ?= build/flow
NETLIST ?= $(BUILD)/final.v
CHECKS := $(BUILD)/checks
SCAN_SHIFT_JOBS ?= 3

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --out $(CHECKS)/scan_shift --jobs $(SCAN_SHIFT_JOBS)

# The check must reject a core chain cut in its middle, and name the chain.
scan-shift-bad:
	python3 tests/cases/cut_scan_chain.py $(NETLIST) $(CHECKS)/cut_scan_chain.v
	! python3 scripts/scan_shift.py --netlist $(CHECKS)/cut_scan_chain.v --out $(CHECKS)/cut_scan_chain \
	    --jobs $(SCAN_SHIFT_JOBS) > $(CHECKS)/cut_scan_chain.log 2>&1
	grep "^FAIL chain 5: SI of .* is open" $(CHECKS)/cut_scan_chain.log

four-state:
	python3 scripts/four_state.py --netlist $(NETLIST) --out $(CHECKS)/four_state

# The check must reject a netlist whose pf_valid flop no longer resets.
four-state-bad:
	python3 tests/cases/unreset_pf_valid.py $(NETLIST) $(CHECKS)/unreset_pf_valid.v
	! python3 scripts/four_state.py --netlist $(CHECKS)/unreset_pf_valid.v --out $(CHECKS)/unreset_pf_valid \
	    > $(CHECKS)/unreset_pf_valid.log 2>&1
	grep "^FAIL control pf_valid: " $(CHECKS)/unreset_pf_valid.log
