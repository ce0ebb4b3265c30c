# ----------------------------------------------------------------------------
# sim.mk : four-state and scan shift simulations
# ----------------------------------------------------------------------------

SIM_CHECKS = build/sim_checks
LEVEL     ?= xbar_quad xbar_hub xbar_top

# Gate-level runs take the final netlists, or with NETLIST_SOURCE=placed
# netlists written from the placed databases
NETLIST_SOURCE  ?= final
SCAN_FLAGS       = $(if $(filter placed,$(NETLIST_SOURCE)),--placed)
FOUR_STATE_FLAGS = $(if $(filter placed,$(NETLIST_SOURCE)),--placed,--netlist)

.PHONY: four-state four-state-netlist four-state-case scan-shift scan-shift-case

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

four-state:
	bash tests/four_state/run_four_state.sh $(SIM_CHECKS)/four_state/rtl

four-state-netlist:
	bash tests/four_state/run_four_state.sh $(FOUR_STATE_FLAGS) $(SIM_CHECKS)/four_state/netlist

# The check must reject the bad case by its own verdict, not by an error
four-state-case:
	@mkdir -p $(SIM_CHECKS)
	@bash tests/four_state/run_four_state.sh --case tests/cases/four_state_bad.patch \
	    $(SIM_CHECKS)/four_state/case > $(SIM_CHECKS)/four_state_case.log 2>&1 || true
	@grep -E '^four_state: [0-9]+ clk_core|^FOUR-STATE' $(SIM_CHECKS)/four_state_case.log
	@grep -qE '^FOUR-STATE FAIL: [1-9][0-9]* unknown' $(SIM_CHECKS)/four_state_case.log || \
	    (echo "four-state: the check did not reject the bad case"; exit 1)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift:
	@status=0; \
	for level in $(LEVEL); do \
	    bash tests/scan/run_scan_shift.sh $(SCAN_FLAGS) $$level $(SIM_CHECKS)/scan/$$level || status=1; \
	done; \
	exit $$status

# The case breaks two chains of the level's own netlist, and exactly those
# two must fail
scan-shift-case:
	@mkdir -p $(SIM_CHECKS)
	@bash tests/scan/run_scan_shift.sh $(SCAN_FLAGS) --case tests/cases/scan_bad_link.tcl \
	    $(firstword $(LEVEL)) $(SIM_CHECKS)/scan/$(firstword $(LEVEL)).case \
	    > $(SIM_CHECKS)/scan_shift_case.log 2>&1 || true
	@grep -E '^scan_shift: chain [0-9]+: [0-9]+ flops|^SCAN-SHIFT' $(SIM_CHECKS)/scan_shift_case.log
	@grep -qE '^SCAN-SHIFT FAIL: 2 of' $(SIM_CHECKS)/scan_shift_case.log || \
	    (echo "scan-shift: the check did not reject the bad case"; exit 1)
