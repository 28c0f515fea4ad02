SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CHECKS_MK := $(lastword $(MAKEFILE_LIST))

CHECK_WORK ?= build/checks
CHECK_TIMEOUT ?= 3600
CHECK_NAME ?= pce
export CHECK_WORK CHECK_NAME

CHECKS_DB_DIR ?= $(or $(OUT_DIR),build/pce)
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_DB_DIR)/2_floorplan.odb
CHECKS_PLACE_ODB ?= $(CHECKS_DB_DIR)/4_place.odb
CHECKS_FINAL_ODB ?= $(CHECKS_DB_DIR)/6_final.odb
CHECKS_FINAL_GDS ?= $(CHECKS_DB_DIR)/6_final.gds

.PHONY: check-floorplan check-four-state check-latency check-spill-rate check-scan-shift check-targets
.PHONY: checks-rtl checks-layout checks check-selftest

# one check under a time limit
# a check that dies or times out prints no row of its own, so one is written for it here
check_run = mkdir -p $(CHECK_WORK) && { timeout $(CHECK_TIMEOUT) $(2) $(PENDING) 2>&1 | tee $(CHECK_WORK)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status != 0 ] && ! grep -q "^$(CHECK_NAME)-own-$(1) " $(CHECK_WORK)/$(1).log; then \
	  echo "$(1): FAIL, stopped without a verdict (exit $$status)"; \
	  if [ -n "$(PENDING)" ]; then . checks/common.sh; pending_row $(CHECK_NAME)-own-$(1) "stopped without a verdict (exit $$status)"; fi; \
	fi; \
	[ $$status = 0 ]; }

# within the top makefile the placed database is built first
check-floorplan: $(if $(OUT_DIR),$(CHECKS_PLACE_ODB))
	@$(call check_run,floorplan,checks/floorplan.tcl $(CHECKS_PLACE_ODB) $(CHECKS_FLOORPLAN_ODB))

check-four-state:
	@$(call check_run,four-state,checks/four_state.sh)

check-latency:
	@$(call check_run,latency,checks/latency.sh)

check-spill-rate:
	@$(call check_run,spill-rate,checks/spill_rate.sh)

check-scan-shift:
	@$(call check_run,scan-shift,checks/scan_shift.sh $(CHECKS_FINAL_ODB))

check-targets:
	@$(call check_run,targets,checks/targets.tcl $(CHECKS_FINAL_ODB) $(CHECKS_FINAL_GDS) $(CHECKS_FLOORPLAN_ODB))

checks-rtl: check-four-state check-latency check-spill-rate

checks-layout: check-scan-shift check-targets

# every check runs, and each miss stands in signoff/pending
# OUT_DIR is cleared so that the floorplan check takes the placed database as it is and never starts the flow
checks:
	$(MAKE) -k -f $(CHECKS_MK) OUT_DIR= PENDING=--pending CHECKS_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) \
	  CHECKS_PLACE_ODB=$(CHECKS_PLACE_ODB) CHECKS_FINAL_ODB=$(CHECKS_FINAL_ODB) CHECKS_FINAL_GDS=$(CHECKS_FINAL_GDS) \
	  check-four-state check-latency check-spill-rate check-floorplan check-scan-shift check-targets

# bad inputs
# each check must fail on its case and name the fault that the case holds
SELFTEST := $(CHECK_WORK)/selftest
CASES := tests/cases

SELFTESTS := floorplan floorplan-missing targets targets-missing four-state four-state-missing four-state-no-simulator
SELFTESTS += latency spill-rate spill-rate-no-simulator scan-shift scan-shift-missing scan-shift-unmodeled
SELFTESTS += bench-banks bench-banks-no-simulator

floorplan_run := checks/floorplan.tcl $(CASES)/floorplan_bad.def $(CASES)/floorplan_bad.def
floorplan_fault := ^pce-own-floorplan .*utilization.*cells inside macro halos.*pins on the wrong side.*macro placement errors.*scan chain errors
floorplan-missing_run := checks/floorplan.tcl $(CASES)/missing.odb
floorplan-missing_fault := ^pce-own-floorplan  cannot run

targets_run := checks/targets.tcl --sdc=$(CASES)/targets_bad.sdc $(CASES)/targets_bad.def $(CASES)/gds_above_m7.txt $(CASES)/targets_bad.def
targets_fault := ^pce-own-targets .*utilization.*outline ratio.*SLVT.*grid straps take.*shapes above M7.*insertion delay.*skew
targets-missing_run := checks/targets.tcl $(CASES)/missing.odb
targets-missing_fault := ^pce-own-targets  cannot run

four-state_run := checks/four_state.sh $(CASES)/four_state_unreset_pce.v
four-state_fault := ^pce-own-four-state .*unknown control-output samples \(drn_valid\).*RESET VALUE ft_out_data
four-state-missing_run := checks/four_state.sh $(CASES)/missing.v
four-state-missing_fault := ^pce-own-four-state  cannot run
four-state-no-simulator_run := env PATH=$(SELFTEST)/bin checks/four_state.sh
four-state-no-simulator_fault := ^pce-own-four-state  cannot run. iverilog not found

latency_run := checks/latency.sh $(CASES)/latency_slow_pce.v
latency_fault := ^pce-own-latency  ingress register to parity write 10 cycles against 8

spill-rate_run := checks/spill_rate.sh $(CASES)/spill_rate_slow_pce.v
spill-rate_fault := ^pce-own-spill-rate  66[0-9] beats per kcycle against 700
spill-rate-no-simulator_run := env PATH=$(SELFTEST)/bin checks/spill_rate.sh
spill-rate-no-simulator_fault := ^pce-own-spill-rate  cannot run. verilator not found

scan-shift_run := checks/scan_shift.sh $(CASES)/scan_blocked_clock.v
scan-shift_fault := ^pce-own-scan-shift  1 of 2 chains fail to shift
scan-shift-missing_run := checks/scan_shift.sh $(CASES)/missing.odb
scan-shift-missing_fault := ^pce-own-scan-shift  cannot run
scan-shift-unmodeled_run := checks/scan_shift.sh $(CASES)/scan_unmodeled_cell.v
scan-shift-unmodeled_fault := ^pce-own-scan-shift  no model for cell ICGx9_ASAP7_75t_SL$$

bench-banks_run := checks/bench_banks.sh $(CASES)/hazard_merge_space_pce_hazard.sv
bench-banks_fault := ^pce-own-bench-banks  1 of 14 runs fail, run read_error_slots at NUM_BANKS 5: .*drn_err
bench-banks-no-simulator_run := env PATH=$(SELFTEST)/bin checks/bench_banks.sh
bench-banks-no-simulator_fault := ^pce-own-bench-banks  cannot run. verilator not found

expect_failure = { CHECK_WORK=$(SELFTEST)/$(1) timeout $(CHECK_TIMEOUT) $(2) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -m1 -E '$(3)' $(SELFTEST)/$(1).log); \
	if [ $$status = 0 ]; then \
	  echo "selftest $(1): FAIL, the check passed its bad input"; false; \
	elif [ -z "$$line" ]; then \
	  echo "selftest $(1): FAIL, exit $$status without a line matching '$(3)'"; tail -n 5 $(SELFTEST)/$(1).log; false; \
	else \
	  echo "selftest $(1): PASS, exit $$status, $$line"; \
	fi; }

# a path with the shell tools and without Icarus
SHELL_TOOLS := bash env sh realpath dirname mkdir rm mv cat grep awk sed cut paste head tail sort touch timeout python3

check-selftest:
	@mkdir -p $(SELFTEST)/bin; failed=0; \
	for tool in $(SHELL_TOOLS); do ln -sf $$(command -v $$tool) $(SELFTEST)/bin/$$tool; done; \
	$(foreach case,$(SELFTESTS),$(call expect_failure,$(case),$($(case)_run),$($(case)_fault)) || failed=1;) \
	exit $$failed
