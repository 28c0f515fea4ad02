SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_BANKS ?= 4
ifeq ($(NUM_BANKS),4)
RUN ?= pce
else
RUN ?= pce_b$(NUM_BANKS)
endif

PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(abspath build/kit)
OUT_DIR := $(abspath build/$(RUN))
STAMPS := $(OUT_DIR)/stamps
LOGS := $(OUT_DIR)/logs
SDC_FILE := constraints/pce_func.sdc
RTL_FILES := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

export FLOW_HOME KIT_DIR OUT_DIR NUM_BANKS SDC_FILE RTL_FILES
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit

# A stage is redone when the content of its inputs changes: each stamp holds a hash of the inputs' contents, without
# their paths, and is rewritten only when that hash differs, so neither dates nor the checkout's folder trigger a rerun.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2) | cut -d ' ' -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

KIT_OUTPUTS := $(KIT_DIR)/asap7_tech_7m.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/asap7_7m.layermap $(KIT_DIR)/asap7_7m.lyt
KIT_SOURCES := flow/kit.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
	$(PLATFORM)/KLayout/asap7.lyt $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap

.PHONY: kit synth floorplan pdn place test bench mutants early model FORCE

SIGNOFF_OUT := $(abspath build/signoff)

# ci: bench and mutants on the rtl, the bench's added runs at the other bank counts, the flow through placement,
# the early sign-off and the floorplan check
test: bench bench-banks mutants place early check-floorplan

bench:
	signoff run signoff/pce.toml --only lock,design,bench,coverage -j 8 --out $(SIGNOFF_OUT)/bench

# the fault runs at NUM_BANKS 3 and 5, which the sign-off bench (at 4) cannot build
.PHONY: bench-banks
bench-banks:
	@$(call check_run,bench-banks,checks/bench_banks.sh)

mutants:
	signoff run signoff/pce.toml --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

early: $(OUT_DIR)/4_place.odb
	signoff run signoff/pce.toml --early $(OUT_DIR)/4_place.odb -j 8 --out $(SIGNOFF_OUT)/early

# protocol and pipeline models, outside ci
model:
	$(MAKE) -C formal check mutant BUILD=$(abspath build/formal) THREADS=4

# the ci flow ends here
place: $(OUT_DIR)/4_place.odb
pdn: $(OUT_DIR)/3_pdn.odb
floorplan: $(OUT_DIR)/2_floorplan.odb
synth: $(OUT_DIR)/1_synth.v
kit: $(KIT_OUTPUTS)

# seven-layer set-up
$(KIT_DIR)/stamp: FORCE
	$(call content_stamp,,$(KIT_SOURCES))

$(KIT_OUTPUTS) &: $(KIT_DIR)/stamp
	tclsh flow/kit.tcl $(KIT_DIR)

# synthesis
$(STAMPS)/synth: FORCE
	$(call content_stamp,NUM_BANKS=$(NUM_BANKS) RTL_FILES=$(RTL_FILES),flow/synth.tcl flow/settings.tcl $(RTL_FILES))

$(OUT_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# floorplan, macros, pins and taps
$(STAMPS)/floorplan: FORCE | $(OUT_DIR)/1_synth.v $(KIT_OUTPUTS)
	$(call content_stamp,,flow/floorplan.tcl flow/load.tcl flow/settings.tcl $(SDC_FILE) $(OUT_DIR)/1_synth.v $(KIT_OUTPUTS))

$(OUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# power grid
$(STAMPS)/pdn: FORCE | $(OUT_DIR)/2_floorplan.odb
	$(call content_stamp,,flow/pdn.tcl flow/load.tcl flow/settings.tcl scripts/track_usage.tcl $(SDC_FILE) $(OUT_DIR)/2_floorplan.odb)

$(OUT_DIR)/3_pdn.odb: $(STAMPS)/pdn
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(OPENROAD) scripts/track_usage.tcl 2>&1 | tee $(OUT_DIR)/reports/track_usage.txt

# placement, scan and repair
$(STAMPS)/place: FORCE | $(OUT_DIR)/3_pdn.odb
	$(call content_stamp,,flow/place.tcl flow/load.tcl flow/settings.tcl $(SDC_FILE) $(OUT_DIR)/3_pdn.odb)

$(OUT_DIR)/4_place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

FORCE:

-include flow/backend.mk
-include checks/checks.mk
