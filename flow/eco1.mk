# ECO 1: the DRAIN_COUNT register, made on release 1.2's routed block
# the patches in eco/ apply to a copy of rtl/, tb/ and design.json under build/pce_eco1/src; rtl/ and tb/ stay as
# they are, and release 1.2 is built first from them
ECO1_DIR := $(abspath build/pce_eco1)
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BASE := $(RTL_FILES) $(shell find tb -type f | sort) design.json
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_DIR)/1_synth.v

# the patched copy
$(ECO1_STAMPS)/src: FORCE
	$(call content_stamp,,scripts/eco_src.sh $(ECO1_PATCHES) $(ECO1_BASE))

$(ECO1_DIR)/design.json: $(ECO1_STAMPS)/src
	scripts/eco_src.sh build/pce_eco1 $(ECO1_PATCHES)

# the patched netlist, from the release's synthesis script
$(ECO1_STAMPS)/synth: FORCE | $(ECO1_DIR)/design.json
	$(call content_stamp,NUM_BANKS=$(NUM_BANKS),flow/synth.tcl flow/settings.tcl $(ECO1_STAMPS)/src)

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_LOGS)
	OUT_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" yosys -q -l $(ECO1_LOGS)/1_synth.log -c flow/synth.tcl

# generic netlists, before technology mapping, which show the registers whose logic the patch changes
$(ECO1_STAMPS)/generic: FORCE | $(ECO1_DIR)/design.json
	$(call content_stamp,NUM_BANKS=$(NUM_BANKS),flow/eco1_generic.tcl $(ECO1_STAMPS)/src)

$(ECO1_DIR)/eco1_generic_frozen.v $(ECO1_DIR)/eco1_generic_patched.v &: $(ECO1_STAMPS)/generic
	@mkdir -p $(ECO1_LOGS)
	GENERIC_NETLIST=$(ECO1_DIR)/eco1_generic_frozen.v yosys -q -l $(ECO1_LOGS)/eco1_generic_frozen.log -c flow/eco1_generic.tcl
	GENERIC_NETLIST=$(ECO1_DIR)/eco1_generic_patched.v RTL_FILES="$(ECO1_RTL)" \
		yosys -q -l $(ECO1_LOGS)/eco1_generic_patched.log -c flow/eco1_generic.tcl

# the change on release 1.2's routed block: cones, placement, repair and an incremental route
ECO1_ENV := OUT_DIR=$(ECO1_DIR) ECO_START_DIR=$(OUT_DIR) PYTHON=$(PYTHON)
ECO1_INPUTS := flow/eco1.tcl scripts/eco_cones.py flow/lib/eco.tcl $(BACKEND_INPUTS) $(OUT_DIR)/6_final.odb \
	$(OUT_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/eco1_generic_frozen.v $(ECO1_DIR)/eco1_generic_patched.v

$(ECO1_STAMPS)/eco1: FORCE | $(OUT_DIR)/6_final.odb $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/eco1_generic_patched.v
	$(call content_stamp,,$(ECO1_INPUTS))

$(ECO1_DIR)/8_eco_routed.odb: $(ECO1_STAMPS)/eco1
	@mkdir -p $(ECO1_LOGS) $(ECO1_DIR)/reports
	$(ECO1_ENV) $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/eco1.log

# the release's own closing rounds, swaps in place, then fill, gds and the hand-off views of the ECO block
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
$(ECO1_STAMPS)/eco_timing: FORCE | $(ECO1_DIR)/8_eco_routed.odb
	$(call content_stamp,,flow/eco_timing.tcl flow/lib/eco.tcl $(BACKEND_INPUTS) $(RCX_RULES) $(ECO1_DIR)/8_eco_routed.odb)

$(ECO1_DIR)/8_eco.odb: $(ECO1_STAMPS)/eco_timing
	$(ECO1_ENV) $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(ECO1_LOGS)/8_eco_timing.log

$(ECO1_STAMPS)/hold: FORCE | $(ECO1_DIR)/8_eco.odb
	$(call content_stamp,,flow/eco_hold.tcl flow/eco_hold_timing.tcl flow/lib/eco.tcl $(BACKEND_INPUTS) $(RCX_RULES) \
		$(ECO1_DIR)/8_eco.odb)

$(ECO1_DIR)/8_hold.odb: $(ECO1_STAMPS)/hold
	$(ECO1_ENV) $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(ECO1_LOGS)/8_hold.log
	$(ECO1_ENV) $(OPENROAD) flow/eco_hold_timing.tcl 2>&1 | tee $(ECO1_LOGS)/8_hold_timing.log

$(ECO1_STAMPS)/finish: FORCE | $(ECO1_DIR)/8_hold.odb
	$(call content_stamp,,flow/finish.tcl $(BACKEND_INPUTS) $(RCX_RULES) checks/gds_layers.py $(KIT_OUTPUTS) \
		$(ECO1_DIR)/8_hold.odb)

ECO1_FINISH := $(addprefix $(ECO1_DIR)/6_final.,odb def spef gds)
$(ECO1_FINISH) &: $(ECO1_STAMPS)/finish
	$(ECO1_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO1_LOGS)/6_final.log

ECO1_VIEWS := $(ECO1_DIR)/views
$(ECO1_STAMPS)/views: FORCE | $(ECO1_FINISH) signoff/pce.sources.toml
	$(call content_stamp,,flow/views.tcl flow/abstract.tcl $(BACKEND_INPUTS) constraints/pce_shift.sdc \
		signoff/pce.sources.toml $(addprefix $(ECO1_DIR)/6_final.,odb spef gds))

$(ECO1_VIEWS)/pce_model.sdc: $(ECO1_STAMPS)/views
	@mkdir -p $(ECO1_VIEWS)
	grep -v '^\s*set_driving_cell' $(SDC_FILE) > $@

$(ECO1_VIEWS)/pce_%.lib $(ECO1_VIEWS)/pce_%.spef: $(ECO1_VIEWS)/pce_model.sdc
	CORNER=$* $(ECO1_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO1_LOGS)/views_$*.log

ECO1_VIEW_LAYOUT := $(addprefix $(ECO1_VIEWS)/pce.,gds lef v) $(ECO1_VIEWS)/pce_func.sdc $(ECO1_VIEWS)/pce_shift.sdc
ECO1_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/pce_$(corner).lib $(ECO1_VIEWS)/pce_$(corner).spef) \
	$(ECO1_VIEW_LAYOUT)
$(ECO1_VIEW_LAYOUT) &: $(ECO1_STAMPS)/views
	$(ECO1_ENV) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(ECO1_LOGS)/views_layout.log

.PHONY: eco1 eco1-route eco1-views eco1-all checks-eco1
eco1-route: $(ECO1_DIR)/8_eco_routed.odb
eco1: $(ECO1_FINISH)
eco1-views: $(ECO1_VIEW_FILES)
eco1-all: $(ECO1_FINISH) $(ECO1_VIEW_FILES)

# the own checks on the ECO block and its patched RTL, with rows of their own in signoff/pending
checks-eco1: $(ECO1_DIR)/design.json
	$(MAKE) -k -f $(CHECKS_MK) OUT_DIR= PENDING=--pending CHECK_NAME=pce_eco1 CHECK_DESIGN=build/pce_eco1/design.json \
	  CHECK_WORK=build/checks_eco1 CHECKS_FLOORPLAN_ODB=$(OUT_DIR)/2_floorplan.odb CHECKS_PLACE_ODB=$(ECO1_DIR)/6_final.odb \
	  CHECKS_FINAL_ODB=$(ECO1_DIR)/6_final.odb CHECKS_FINAL_GDS=$(ECO1_DIR)/6_final.gds \
	  check-four-state check-latency check-spill-rate check-floorplan check-scan-shift check-targets check-drain-saturation
