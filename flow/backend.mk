BACKEND_INPUTS := flow/lib/corners.tcl flow/lib/reports.tcl $(KIT_DIR)/setRC.tcl $(SDC_FILE)
FINISH_OUTPUTS := $(addprefix $(OUT_DIR)/6_final.,odb def v spef sdc lef gds) $(OUT_DIR)/6_final_SS.lib $(OUT_DIR)/6_final_FF.lib

.PHONY: cts groute droute eco finish feed_points signoff

cts: $(OUT_DIR)/5_cts.odb
groute: $(OUT_DIR)/6_grt.odb
droute: $(OUT_DIR)/7_route.odb
eco: $(OUT_DIR)/8_eco.odb
finish: $(FINISH_OUTPUTS)
feed_points: signoff/pce.sources.toml

# clock tree
$(STAMPS)/cts: FORCE | $(OUT_DIR)/4_place.odb
	$(call content_stamp,,flow/cts.tcl $(BACKEND_INPUTS) $(OUT_DIR)/4_place.odb)

$(OUT_DIR)/5_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# global route
$(STAMPS)/groute: FORCE | $(OUT_DIR)/5_cts.odb
	$(call content_stamp,,flow/groute.tcl $(BACKEND_INPUTS) $(OUT_DIR)/5_cts.odb)

$(OUT_DIR)/6_grt.odb: $(STAMPS)/groute
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/6_grt.log

# detailed route
$(STAMPS)/droute: FORCE | $(OUT_DIR)/6_grt.odb
	$(call content_stamp,,flow/droute.tcl $(OUT_DIR)/6_grt.odb)

$(OUT_DIR)/7_route.odb: $(STAMPS)/droute
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/7_route.log

# eco on the routed block
$(STAMPS)/eco: FORCE | $(OUT_DIR)/7_route.odb
	$(call content_stamp,,flow/eco.tcl $(BACKEND_INPUTS) $(PLATFORM)/rcx_patterns.rules $(OUT_DIR)/7_route.odb)

$(OUT_DIR)/8_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log

# gds, abstract, liberty, netlist, spef and sdc
$(STAMPS)/finish: FORCE | $(OUT_DIR)/8_eco.odb
	$(call content_stamp,,flow/finish.tcl $(BACKEND_INPUTS) $(PLATFORM)/rcx_patterns.rules checks/gds_layers.py \
		$(KIT_OUTPUTS) $(OUT_DIR)/8_eco.odb)

$(FINISH_OUTPUTS) &: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# bump feed points for the drop analysis
$(STAMPS)/feed_points: FORCE | $(OUT_DIR)/3_pdn.odb
	$(call content_stamp,,scripts/feed_points.tcl $(OUT_DIR)/3_pdn.odb)

signoff/pce.sources.toml: $(STAMPS)/feed_points
	$(OPENROAD) scripts/feed_points.tcl

# sign-off
# the own checks write their misses into signoff/pending before the command reads it
signoff: $(FINISH_OUTPUTS) signoff/pce.sources.toml
	-$(MAKE) checks
	signoff run signoff/pce.toml -j 8 --record --out $(SIGNOFF_OUT)/full
