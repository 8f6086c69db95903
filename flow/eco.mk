# ------------------------------------------------------------------------------
# eco.mk
# Delivered design's ECO on the frozen release 1.0 layout
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk, flow/base.mk and eco/eco.mk.
# Each step reads the database of the one before and writes its own under
# build/eco/flow. The frozen flow's final and view scripts then run in that
# folder.

ECO_DIR         := $(ECO_BUILD)/flow
ECO_REGISTERS   := flow/eco/registers.txt
ECO_CONES       := $(ECO_DIR)/cones.txt
ECO_INSERT_ODB  := $(ECO_DIR)/1_insert.odb
ECO_STITCH_ODB  := $(ECO_DIR)/2_stitch.odb
ECO_PLACE_ODB   := $(ECO_DIR)/3_place.odb
ECO_PLACE_DEF   := $(ECO_DIR)/3_place.def
ECO_ROUTE_ODB   := $(ECO_DIR)/4_route.odb
ECO_FILL_ODB    := $(ECO_DIR)/5_fill.odb
ECO_SCRIPTS     := flow/eco/common.tcl flow/eco/settings.tcl $(FLOW_SETTINGS)

# A cone ends at the outputs of the reset synchronizers, their bypass
# multiplexers. Synthesis may buffer those outputs inside the synchronizer
# under names of its own run, so the buffers belong to the cone.
ECO_STOPS       := u_core_reset.u_bypass u_ring_reset.u_bypass

export ECO_DIR

.PHONY: eco-cones eco-insert eco-stitch eco-place eco-route eco-fill

eco-cones:  $(ECO_CONES)
eco-insert: $(ECO_INSERT_ODB)
eco-stitch: $(ECO_STITCH_ODB)
eco-place:  $(ECO_PLACE_ODB)
eco-route:  $(ECO_ROUTE_ODB)
eco-fill:   $(ECO_FILL_ODB)

$(ECO_CONES): flow/eco/cones.py $(ECO_REGISTERS) $(ECO_NETLIST) flow/eco.mk
	@mkdir -p $(@D)
	python3 flow/eco/cones.py $(ECO_NETLIST) $(ECO_REGISTERS) $@ $(addprefix --stop ,$(ECO_STOPS))

$(ECO_INSERT_ODB): flow/eco/insert.tcl $(ECO_SCRIPTS) $(ECO_CONES) $(BASE_ODB) $(BASE_CHECKED)
	$(PNR) -log $(ECO_DIR)/1_insert.log flow/eco/insert.tcl

$(ECO_STITCH_ODB): flow/eco/stitch.tcl $(ECO_SCRIPTS) $(ECO_INSERT_ODB)
	$(PNR) -log $(ECO_DIR)/2_stitch.log flow/eco/stitch.tcl

$(ECO_PLACE_ODB) $(ECO_PLACE_DEF) &: flow/eco/place.tcl $(ECO_SCRIPTS) $(CORNER_SCRIPTS) $(ECO_STITCH_ODB)
	$(PNR) -log $(ECO_DIR)/3_place.log flow/eco/place.tcl

$(ECO_ROUTE_ODB): flow/eco/route.tcl $(ECO_SCRIPTS) $(CORNER_SCRIPTS) $(ECO_PLACE_ODB)
	$(PNR) -log $(ECO_DIR)/4_route.log flow/eco/route.tcl

$(ECO_FILL_ODB): flow/eco/fill.tcl $(ECO_SCRIPTS) $(ECO_ROUTE_ODB)
	$(PNR) -log $(ECO_DIR)/5_fill.log flow/eco/fill.tcl

# ------------------------------------------------------------------------------
# Final files, GDS and views of the ECO
# ------------------------------------------------------------------------------

# The frozen final script reads the stage database 6_1_eco.odb of its folder,
# which in the ECO's folder is the filled ECO database.
ECO_FINAL_SOURCE  := $(ECO_DIR)/6_1_eco.odb
ECO_FINAL_ODB     := $(ECO_DIR)/6_final.odb
ECO_FINAL_DEF     := $(ECO_DIR)/6_final.def
ECO_FINAL_NETLIST := $(ECO_DIR)/6_final.v
ECO_FINAL_SPEF    := $(ECO_DIR)/6_final.spef
ECO_FINAL_GDS     := $(ECO_DIR)/6_final.gds
ECO_FINAL_FILES   := $(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF)
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_VIEW_FILES    := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(VIEW_FILES))
ECO_IN_FOLDER     := FLOW_DIR=$(ECO_DIR)

.PHONY: eco-final eco-gds eco-views eco-views-update eco-readme-picture

eco-final:          $(ECO_FINAL_FILES)
eco-gds:            $(ECO_FINAL_GDS)
eco-views:          $(ECO_VIEW_FILES)

$(ECO_FINAL_SOURCE): $(ECO_FILL_ODB)
	ln -sfn $(notdir $<) $@

$(ECO_FINAL_FILES) &: flow/final.tcl $(FLOW_SETTINGS) $(ECO_FINAL_SOURCE)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_IN_FOLDER) $(PNR) -log $(ECO_DIR)/logs/6_final.log flow/final.tcl

$(ECO_FINAL_GDS): flow/gds.py $(ECO_FINAL_DEF)
	GDS_DEF=$(ECO_FINAL_DEF) GDS_OUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

$(ECO_VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SCRIPTS) $(ECO_FINAL_FILES)
	$(ECO_IN_FOLDER) VIEW=abstract $(PNR) -log $(ECO_DIR)/logs/views_abstract.log flow/views.tcl

$(ECO_VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_SCRIPTS) $(VIEW_SDC) $(ECO_FINAL_FILES)
	$(ECO_IN_FOLDER) VIEW=$* $(PNR) -log $(ECO_DIR)/logs/views_$*.log flow/views.tcl

$(ECO_VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_FINAL_FILES)
	$(ECO_IN_FOLDER) VIEW=$* $(PNR) -log $(ECO_DIR)/logs/views_$*.log flow/views.tcl
	$(ECO_IN_FOLDER) VIEW=$* VIEW_READ_BACK=1 $(PNR) -log $(ECO_DIR)/logs/views_$*_read_back.log flow/views.tcl

# The committed hand-off views are the ECO's.
eco-views-update: $(ECO_VIEW_FILES)
	@mkdir -p $(VIEWS_KEPT)
	cp $(ECO_VIEW_FILES) $(VIEWS_KEPT)/

eco-readme-picture: flow/picture.tcl $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=doc/layout.png PICTURE_WIDTH=800 \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO_DIR)/logs/readme_picture.log

# ------------------------------------------------------------------------------
# Frozen table
# ------------------------------------------------------------------------------

# Sign-off compares the ECO's layout with the frozen one, except for the cells
# that the ECO removed. The committed table is a copy of the last build, so
# that sign-off can compare it with a rebuild.
ECO_FROZEN      := $(ECO_DIR)/$(DESIGN)_hold_frozen.toml
ECO_FROZEN_KEPT := signoff/$(DESIGN)_hold_frozen.toml

.PHONY: frozen frozen-update

frozen: $(ECO_FROZEN)

$(ECO_FROZEN): flow/eco/frozen.py $(ECO_FILL_ODB)
	python3 flow/eco/frozen.py $(ECO_DIR)/removed.txt $(BASE_DEF) $@

frozen-update: $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(ECO_FROZEN_KEPT)

# ------------------------------------------------------------------------------
# Checks of the ECO's layout
# ------------------------------------------------------------------------------

.PHONY: hold-early hold-check-floorplan hold-routed hold-equiv hold-check-scan hold-check-targets

hold-early: $(ECO_PLACE_DEF) $(ECO_DESCRIPTION)
	signoff run $(HOLD_CONFIG) --early $(ECO_PLACE_DEF) -j $(CHECK_JOBS) --out $(BUILD)/signoff/hold_early
	signoff run $(HOLD_CONFIG) --only macros,grid -j $(CHECK_JOBS) -D layout=$(ECO_PLACE_DEF) --out $(BUILD)/signoff/hold_placed

hold-check-floorplan: $(ECO_PLACE_DEF) $(ECO_NETLIST)
	$(HOLD_MAKE) -o $(ECO_PLACE_DEF) check-floorplan PLACED_DEF=$(ECO_PLACE_DEF)

# Wiring and slack of the ECO's layout with freshly extracted parasitics, the
# committed views and frozen table against those just built, and the layout
# against the frozen one. CI narrows the checks (ROUTED_CHECKS).
ROUTED_CHECKS ?= routing,slack,rebuilt,frozen

hold-routed: $(ECO_FINAL_DEF) $(ECO_VIEW_FILES) $(ECO_FROZEN) $(ECO_DESCRIPTION)
	signoff run $(HOLD_CONFIG) --only $(ROUTED_CHECKS) -j $(CHECK_JOBS) -D layout=$(ECO_FINAL_DEF) \
	    --out $(BUILD)/signoff/hold_routed

hold-equiv: $(ECO_NETLIST) $(ECO_FINAL_NETLIST)
	$(HOLD_MAKE) -o $(ECO_FINAL_NETLIST) equiv FLOW_NETLIST=$(ECO_FINAL_NETLIST) EQUIV_DIR=$(ECO_BUILD)/equiv

hold-check-scan: $(ECO_FINAL_ODB)
	$(HOLD_MAKE) -o $(ECO_FINAL_ODB) check-scan CHECK_DATABASE=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_FINAL_SPEF)

hold-check-targets: $(ECO_FINAL_ODB)
	$(HOLD_MAKE) -o $(ECO_FINAL_ODB) check-targets CHECK_DATABASE=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_FINAL_SPEF)
