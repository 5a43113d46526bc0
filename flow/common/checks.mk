# four-state and scan shift simulations
# SIM_WORK keeps the runs in a folder of its own, otherwise they use temporary ones.
SIM_WORK ?=

# the routed netlists where they exist, the synthesized ones otherwise
FOUR_STATE_TOP ?= $(or $(wildcard build/oqs/6_final.v),build/oqs/1_2_yosys.v)
FOUR_STATE_EGQ ?= $(or $(wildcard build/egq/6_final.v),build/egq/1_2_yosys.v)

# the furthest netlist or database with scan chains
SCAN_EGQ ?= $(or $(firstword $(wildcard build/egq/6_final.v build/egq/3_place.odb)),build/egq/6_final.v)
SCAN_OQS ?= $(or $(firstword $(wildcard build/oqs/6_final.v build/oqs/3_2_place.odb build/oqs/3_1_global_place.odb)),build/oqs/6_final.v)

.PHONY: check-four-state check-scan-shift-egq check-scan-shift-oqs check-selftest-sims
check-four-state:
	SIM_WORK=$(SIM_WORK) scripts/four_state.sh $(FOUR_STATE_TOP) $(FOUR_STATE_EGQ)

check-scan-shift-egq:
	python3 scripts/scan_shift.py $(SCAN_EGQ) $(if $(SIM_WORK),--work $(SIM_WORK)/scan_shift_egq)

check-scan-shift-oqs:
	python3 scripts/scan_shift.py $(SCAN_OQS) --partition $(SCAN_EGQ) $(if $(SIM_WORK),--work $(SIM_WORK)/scan_shift_oqs)

check-selftest-sims:
	bash tests/cases/four_state_selftest.sh
	bash tests/cases/scan_shift_selftest.sh $(SCAN_EGQ)
