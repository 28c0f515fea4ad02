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
