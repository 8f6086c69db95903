# ------------------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.1 on the release 1.0 layout
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk and flow/base.mk. Each step reads
# the database of the one before and writes its own under build/flow/eco.

ECO_DIR         := $(FLOW_DIR)/eco
ECO_REGISTERS   := flow/eco/registers.txt
ECO_CONES       := $(ECO_DIR)/cones.txt
ECO_INSERT_ODB  := $(ECO_DIR)/1_insert.odb
ECO_STITCH_ODB  := $(ECO_DIR)/2_stitch.odb
ECO_PLACE_ODB   := $(ECO_DIR)/3_place.odb
ECO_PLACE_DEF   := $(ECO_DIR)/3_place.def
ECO_ROUTE_ODB   := $(ECO_DIR)/4_route.odb
ECO_FILL_ODB    := $(ECO_DIR)/5_fill.odb
ECO_SCRIPTS     := flow/eco/common.tcl $(FLOW_SETTINGS)

# Reset synchronizers keep their borders, so a cone ends at their outputs.
ECO_STOPS       := u_core_reset.* u_ring_reset.*

export ECO_DIR

# The constraint and floorplan checks before routing read the ECO's placed
# design.
PLACED_DEF      := $(ECO_PLACE_DEF)

.PHONY: eco-cones eco-insert eco-stitch eco-place eco-route eco-fill

eco-cones:  $(ECO_CONES)
eco-insert: $(ECO_INSERT_ODB)
eco-stitch: $(ECO_STITCH_ODB)
eco-place:  $(ECO_PLACE_ODB)
eco-route:  $(ECO_ROUTE_ODB)
eco-fill:   $(ECO_FILL_ODB)

$(ECO_CONES): flow/eco/cones.py $(ECO_REGISTERS) $(NETLIST)
	@mkdir -p $(@D)
	python3 flow/eco/cones.py $(NETLIST) $(ECO_REGISTERS) $@ $(addprefix --stop ,$(ECO_STOPS))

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
# Frozen table
# ------------------------------------------------------------------------------

# Sign-off compares the final layout with the start, except for the cells
# that the ECO removed. The committed table is a copy of the last build, so
# that sign-off can compare it with a rebuild.
ECO_FROZEN      := $(ECO_DIR)/dse_frozen.toml
ECO_FROZEN_KEPT := signoff/dse_frozen.toml

.PHONY: frozen frozen-update

frozen: $(ECO_FROZEN)

$(ECO_FROZEN): flow/eco/frozen.py $(ECO_FILL_ODB)
	python3 flow/eco/frozen.py $(ECO_DIR)/removed.txt $(BASE_DEF) $@

frozen-update: $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(ECO_FROZEN_KEPT)
