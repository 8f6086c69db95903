# ------------------------------------------------------------------------------
# lp.mk
# SRAM clock gating ECO on the delivered layout
# ------------------------------------------------------------------------------
# Included by the Makefile after eco/lp.mk and flow/eco.mk. The gates are
# placed on the delivered design's routed database, and the routing, fill,
# final and view steps of the selection-hold ECO then run in the gated
# design's folder.

LP_DIR            := $(LP_BUILD)/flow
LP_GATES          := $(LP_DIR)/gates.txt
LP_START_ODB      := $(ECO_FINAL_ODB)
LP_START_DEF      := $(ECO_FINAL_DEF)
LP_PLACE_ODB      := $(LP_DIR)/3_place.odb
LP_PLACE_DEF      := $(LP_DIR)/3_place.def
LP_ROUTE_ODB      := $(LP_DIR)/4_route.odb
LP_FILL_ODB       := $(LP_DIR)/5_fill.odb
LP_SCRIPTS        := flow/lp/settings.tcl flow/eco/common.tcl flow/eco/settings.tcl $(FLOW_SETTINGS)
LP_IN_FOLDER      := ECO_DIR=$(LP_DIR) FLOW_DIR=$(LP_DIR)

.PHONY: lp-cones lp-place lp-route lp-fill

lp-cones: $(LP_GATES)
lp-place: $(LP_PLACE_ODB)
lp-route: $(LP_ROUTE_ODB)
lp-fill:  $(LP_FILL_ODB)

# The gates that the gated netlist adds beside the delivered one
$(LP_GATES): flow/lp/cones.py $(LP_NETLIST) $(ECO_NETLIST)
	@mkdir -p $(@D)
	python3 flow/lp/cones.py $(LP_NETLIST) $(ECO_NETLIST) $@

$(LP_PLACE_ODB) $(LP_PLACE_DEF) &: flow/lp/gate.tcl $(LP_SCRIPTS) $(CORNER_SCRIPTS) $(LP_GATES) $(LP_START_ODB)
	$(LP_IN_FOLDER) LP_START_ODB=$(LP_START_ODB) $(PNR) -log $(LP_DIR)/3_place.log flow/lp/gate.tcl

$(LP_ROUTE_ODB): flow/eco/route.tcl $(LP_SCRIPTS) $(CORNER_SCRIPTS) $(LP_PLACE_ODB)
	$(LP_IN_FOLDER) $(PNR) -log $(LP_DIR)/4_route.log flow/eco/route.tcl

$(LP_FILL_ODB): flow/eco/fill.tcl $(LP_SCRIPTS) $(LP_ROUTE_ODB)
	$(LP_IN_FOLDER) $(PNR) -log $(LP_DIR)/5_fill.log flow/eco/fill.tcl

# ------------------------------------------------------------------------------
# Final files, GDS and views
# ------------------------------------------------------------------------------

LP_FINAL_SOURCE   := $(LP_DIR)/6_1_eco.odb
LP_FINAL_ODB      := $(LP_DIR)/6_final.odb
LP_FINAL_DEF      := $(LP_DIR)/6_final.def
LP_FINAL_NETLIST  := $(LP_DIR)/6_final.v
LP_FINAL_SPEF     := $(LP_DIR)/6_final.spef
LP_FINAL_GDS      := $(LP_DIR)/6_final.gds
LP_FINAL_FILES    := $(LP_FINAL_ODB) $(LP_FINAL_DEF) $(LP_FINAL_NETLIST) $(LP_FINAL_SPEF)
LP_VIEWS_DIR      := $(LP_DIR)/views
LP_VIEW_FILES     := $(patsubst $(VIEWS_DIR)/%,$(LP_VIEWS_DIR)/%,$(VIEW_FILES))

# The gated design's own views: those that differ from the delivered design's
LP_VIEWS_KEPT     := $(VIEWS_KEPT)/lp
LP_VIEWS_OWN      := $(addprefix $(LP_VIEWS_DIR)/,$(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_func.sdc \
                       $(DESIGN)_shift.sdc)

.PHONY: lp-final lp-gds lp-views lp-views-update

lp-final: $(LP_FINAL_FILES)
lp-gds:   $(LP_FINAL_GDS)
lp-views: $(LP_VIEW_FILES)

$(LP_FINAL_SOURCE): $(LP_FILL_ODB)
	ln -sfn $(notdir $<) $@

$(LP_FINAL_FILES) &: flow/final.tcl $(FLOW_SETTINGS) $(LP_FINAL_SOURCE)
	@mkdir -p $(LP_DIR)/logs
	$(LP_IN_FOLDER) $(PNR) -log $(LP_DIR)/logs/6_final.log flow/final.tcl

$(LP_FINAL_GDS): flow/gds.py $(LP_FINAL_DEF)
	GDS_DEF=$(LP_FINAL_DEF) GDS_OUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(LP_DIR)/logs/6_final_gds.log; exit 1; }

$(LP_VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SCRIPTS) $(LP_FINAL_FILES)
	$(LP_IN_FOLDER) VIEW=abstract $(PNR) -log $(LP_DIR)/logs/views_abstract.log flow/views.tcl

$(LP_VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_SCRIPTS) $(VIEW_SDC) $(LP_FINAL_FILES)
	$(LP_IN_FOLDER) VIEW=$* $(PNR) -log $(LP_DIR)/logs/views_$*.log flow/views.tcl

$(LP_VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(LP_FINAL_FILES)
	$(LP_IN_FOLDER) VIEW=$* $(PNR) -log $(LP_DIR)/logs/views_$*.log flow/views.tcl
	$(LP_IN_FOLDER) VIEW=$* VIEW_READ_BACK=1 $(PNR) -log $(LP_DIR)/logs/views_$*_read_back.log flow/views.tcl

lp-views-update: $(LP_VIEWS_OWN)
	@mkdir -p $(LP_VIEWS_KEPT)
	cp $(LP_VIEWS_OWN) $(LP_VIEWS_KEPT)/

# ------------------------------------------------------------------------------
# Frozen table
# ------------------------------------------------------------------------------

# The gated layout against the delivered one, except for the replaced buffers
LP_FROZEN         := $(LP_DIR)/$(DESIGN)_lp_frozen.toml
LP_FROZEN_KEPT    := signoff/$(DESIGN)_lp_frozen.toml

.PHONY: lp-frozen lp-frozen-update

lp-frozen: $(LP_FROZEN)

$(LP_FROZEN): flow/eco/frozen.py $(LP_FILL_ODB)
	python3 flow/eco/frozen.py --eco lp $(LP_DIR)/removed.txt $(LP_START_DEF) $@

lp-frozen-update: $(LP_FROZEN)
	cp $(LP_FROZEN) $(LP_FROZEN_KEPT)

# ------------------------------------------------------------------------------
# Checks of the gated layout
# ------------------------------------------------------------------------------

.PHONY: lp-early lp-check-floorplan lp-routed lp-equiv lp-check-scan lp-check-targets

lp-early: $(LP_PLACE_DEF) $(LP_DESCRIPTION)
	signoff run $(LP_CONFIG) --early $(LP_PLACE_DEF) -j $(CHECK_JOBS) --out $(BUILD)/signoff/lp_early
	signoff run $(LP_CONFIG) --only macros,grid -j $(CHECK_JOBS) -D layout=$(LP_PLACE_DEF) --out $(BUILD)/signoff/lp_placed

lp-check-floorplan: $(LP_PLACE_DEF) $(LP_NETLIST)
	$(LP_MAKE) -o $(LP_PLACE_DEF) check-floorplan PLACED_DEF=$(LP_PLACE_DEF)

lp-routed: $(LP_FINAL_DEF) $(LP_VIEW_FILES) $(LP_FROZEN) $(LP_DESCRIPTION)
	signoff run $(LP_CONFIG) --only routing,slack,rebuilt,frozen -j $(CHECK_JOBS) -D layout=$(LP_FINAL_DEF) \
	    --out $(BUILD)/signoff/lp_routed

lp-equiv: $(LP_NETLIST) $(LP_FINAL_NETLIST)
	$(LP_MAKE) -o $(LP_FINAL_NETLIST) equiv FLOW_NETLIST=$(LP_FINAL_NETLIST) EQUIV_DIR=$(LP_BUILD)/equiv

lp-check-scan: $(LP_FINAL_ODB)
	$(LP_MAKE) -o $(LP_FINAL_ODB) check-scan CHECK_DATABASE=$(LP_FINAL_ODB) CHECK_SPEF=$(LP_FINAL_SPEF)

lp-check-targets: $(LP_FINAL_ODB)
	$(LP_MAKE) -o $(LP_FINAL_ODB) check-targets CHECK_DATABASE=$(LP_FINAL_ODB) CHECK_SPEF=$(LP_FINAL_SPEF)

# ------------------------------------------------------------------------------
# Power over the traffic window
# ------------------------------------------------------------------------------

# Both designs from the CONTROL write that enables the block to the end of the
# workload run, for the record beside the goal, which is judged over the
# whole run.
.PHONY: lp-window-power

lp-window-power: $(ECO_FINAL_DEF) $(LP_FINAL_DEF) $(ECO_DESCRIPTION) $(LP_DESCRIPTION)
	signoff run signoff/$(DESIGN)_hold_window.toml --only power -j $(CHECK_JOBS) --out $(BUILD)/signoff/hold_window
	signoff run signoff/$(DESIGN)_lp_window.toml --only power -j $(CHECK_JOBS) --out $(BUILD)/signoff/lp_window
