BACKEND_INPUTS := flow/lib/corners.tcl flow/lib/reports.tcl $(KIT_DIR)/setRC.tcl $(SDC_FILE)
FINISH_OUTPUTS := $(addprefix $(OUT_DIR)/6_final.,odb def spef gds)
VIEW_DIR := $(OUT_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pce_$(corner).lib $(VIEW_DIR)/pce_$(corner).spef)
VIEW_LAYOUT := $(addprefix $(VIEW_DIR)/pce.,gds lef v) $(VIEW_DIR)/pce_func.sdc $(VIEW_DIR)/pce_shift.sdc

.PHONY: cts groute droute eco hold finish views tracks feed_points signoff ir-report

cts: $(OUT_DIR)/5_cts.odb
groute: $(OUT_DIR)/6_grt.odb
droute: $(OUT_DIR)/7_route.odb
eco: $(OUT_DIR)/8_eco.odb
hold: $(OUT_DIR)/8_hold.odb
finish: $(FINISH_OUTPUTS)
views: $(VIEW_TIMING) $(VIEW_LAYOUT)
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
	$(call content_stamp,,flow/eco.tcl flow/eco_timing.tcl flow/lib/eco.tcl $(BACKEND_INPUTS) $(PLATFORM)/rcx_patterns.rules $(OUT_DIR)/7_route.odb)

$(OUT_DIR)/8_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log
	$(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOGS)/8_eco_timing.log

# hold round on the rerouted block: delay cells and a route of the touched nets only
$(STAMPS)/hold: FORCE | $(OUT_DIR)/8_eco.odb
	$(call content_stamp,,flow/eco_hold.tcl flow/eco_hold_timing.tcl flow/lib/eco.tcl $(BACKEND_INPUTS) \
		$(PLATFORM)/rcx_patterns.rules $(OUT_DIR)/8_eco.odb)

$(OUT_DIR)/8_hold.odb: $(STAMPS)/hold
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/8_hold.log
	$(OPENROAD) flow/eco_hold_timing.tcl 2>&1 | tee $(LOGS)/8_hold_timing.log

# fill, parasitics and gds
$(STAMPS)/finish: FORCE | $(OUT_DIR)/8_hold.odb
	$(call content_stamp,,flow/finish.tcl $(BACKEND_INPUTS) $(PLATFORM)/rcx_patterns.rules checks/gds_layers.py \
		$(KIT_OUTPUTS) $(OUT_DIR)/8_hold.odb)

$(FINISH_OUTPUTS) &: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# hand-off views
$(STAMPS)/views: FORCE | $(FINISH_OUTPUTS) signoff/pce.sources.toml
	$(call content_stamp,,flow/views.tcl flow/abstract.tcl $(BACKEND_INPUTS) constraints/pce_shift.sdc \
		signoff/pce.sources.toml $(addprefix $(OUT_DIR)/6_final.,odb spef gds))

# the timing model's sdc leaves out the port drivers
$(VIEW_DIR)/pce_model.sdc: $(STAMPS)/views
	@mkdir -p $(VIEW_DIR)
	grep -v '^\s*set_driving_cell' $(SDC_FILE) > $@

# one session a corner
$(VIEW_DIR)/pce_%.lib $(VIEW_DIR)/pce_%.spef: $(VIEW_DIR)/pce_model.sdc
	@mkdir -p $(LOGS)
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEW_LAYOUT) &: $(STAMPS)/views
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/views_layout.log

# track use of the routed block by layer and region
tracks: $(FINISH_OUTPUTS)
	@mkdir -p $(OUT_DIR)/reports
	$(OPENROAD) scripts/route_tracks.tcl 2>&1 | tee $(OUT_DIR)/reports/route_tracks.txt

# bump feed points for the drop analysis
$(STAMPS)/feed_points: FORCE | $(OUT_DIR)/3_pdn.odb
	$(call content_stamp,,scripts/feed_points.tcl $(OUT_DIR)/3_pdn.odb)

signoff/pce.sources.toml: $(STAMPS)/feed_points
	$(OPENROAD) scripts/feed_points.tcl

# sign-off
# the own checks write their misses into signoff/pending before the command reads it
signoff: $(FINISH_OUTPUTS) $(VIEW_TIMING) $(VIEW_LAYOUT) signoff/pce.sources.toml
	-$(MAKE) checks
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/pce.toml -j 8 --record --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.status
	$(MAKE) ir-report
	@exit $$(cat $(SIGNOFF_OUT)/full.status)

# drop per rail and its map, from the sign-off run's drop analysis
ir-report:
	$(PYTHON) scripts/ir_report.py $(SIGNOFF_OUT)/full signoff/pce.sources.toml signoff/pce.limits.toml \
		$(SIGNOFF_OUT)/full/ir_map.png | tee $(SIGNOFF_OUT)/full/ir_report.txt
