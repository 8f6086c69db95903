# ------------------------------------------------------------------------------
# grade.mk
# The 1597.44 MHz grade of the delivered design
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/eco.mk. Everything is written under
# build/grade. The grade's layout is a new layout of the delivered design's
# netlist at the grade's constraints, made by the frozen flow in a folder of
# its own. The two ECO attempts on the delivered layout that came before it
# stay buildable, for their record.

GRADE_BUILD        := $(BUILD)/grade
GRADE_SDC          := constraints/func_1597.sdc
GRADE_LIMITS       := signoff/$(DESIGN)_1597.limits.toml
GRADE_CONFIG       := signoff/$(DESIGN)_1597.toml
GRADE_DESCRIPTION  := $(GRADE_BUILD)/design.json

.PHONY: grade-source

grade-source: $(GRADE_DESCRIPTION)

# The delivered design's description with clk at the grade's period, so that
# the bench, the netlist runs and the power workload run at that clock
$(GRADE_DESCRIPTION): flow/grade/description.py $(ECO_DESCRIPTION) $(GRADE_LIMITS) $(GRADE_SDC)
	@mkdir -p $(@D)
	python3 flow/grade/description.py $(ECO_DESCRIPTION) $(GRADE_LIMITS) $(GRADE_SDC) $@

# ------------------------------------------------------------------------------
# Layout of the grade
# ------------------------------------------------------------------------------

# The frozen stage scripts run unchanged on the delivered design's netlist,
# with the grade's functional constraints. Their placement and detailed
# routing hooks time gate inputs as sign-off does. The clock tree hook does so
# too, and builds the trees again under that timing, which keeps the grade's
# clock insertion delay within half the period.
GRADE_LAYOUT_DIR   := $(GRADE_BUILD)/layout
GRADE_LAYOUT_MAKE   = $(MAKE) --no-print-directory -o $(ECO_NETLIST) FLOW_DIR=$(GRADE_LAYOUT_DIR) \
                      NETLIST=$(ECO_NETLIST) SDC_FUNC=$(GRADE_SDC) PNR_HOOK_PLACE=$(PNR_HOOK_TIMING) \
                      PNR_HOOK_CTS=$(PNR_HOOK_GRADE_CTS) PNR_HOOK_ROUTE=$(PNR_HOOK_TIMING)
GRADE_LAYOUT_INPUTS = $(ECO_NETLIST) $(GRADE_SDC) $(SDC_SHIFT) $(FLOW_SETTINGS) $(wildcard flow/*.tcl) \
                      flow/pin_order.txt $(PNR_HOOK_TIMING) $(PNR_HOOK_GRADE_CTS)

GRADE_PLACED_DEF    := $(GRADE_LAYOUT_DIR)/3_place.def
GRADE_FINAL_ODB     := $(GRADE_LAYOUT_DIR)/6_final.odb
GRADE_FINAL_DEF     := $(GRADE_LAYOUT_DIR)/6_final.def
GRADE_FINAL_NETLIST := $(GRADE_LAYOUT_DIR)/6_final.v
GRADE_FINAL_SPEF    := $(GRADE_LAYOUT_DIR)/6_final.spef
GRADE_FINAL_GDS     := $(GRADE_LAYOUT_DIR)/6_final.gds
GRADE_FINAL_FILES   := $(GRADE_FINAL_ODB) $(GRADE_FINAL_DEF) $(GRADE_FINAL_NETLIST) $(GRADE_FINAL_SPEF)

GRADE_VIEWS_DIR     := $(GRADE_LAYOUT_DIR)/views
GRADE_VIEW_LIBS     := $(GRADE_VIEWS_DIR)/$(DESIGN)_slow.lib $(GRADE_VIEWS_DIR)/$(DESIGN)_fast.lib
GRADE_VIEW_MODES    := $(GRADE_VIEWS_DIR)/$(DESIGN)_func.sdc $(GRADE_VIEWS_DIR)/$(DESIGN)_shift.sdc
GRADE_VIEW_ABSTRACT := $(GRADE_VIEWS_DIR)/$(DESIGN).lef
GRADE_VIEW_FILES    := $(GRADE_VIEW_LIBS) $(GRADE_VIEW_MODES) $(GRADE_VIEW_ABSTRACT)
GRADE_VIEWS_KEPT    := views/1597

.PHONY: grade-place grade-layout grade-gds grade-views grade-views-update

grade-place:  $(GRADE_PLACED_DEF)
grade-layout: $(GRADE_FINAL_FILES)
grade-gds:    $(GRADE_FINAL_GDS)
grade-views:  $(GRADE_VIEW_FILES)

# Inside the sub-make these files are the frozen flow's own targets.
ifneq ($(FLOW_DIR),$(GRADE_LAYOUT_DIR))

$(GRADE_PLACED_DEF): $(GRADE_LAYOUT_INPUTS)
	$(GRADE_LAYOUT_MAKE) place

$(GRADE_FINAL_FILES) &: $(GRADE_LAYOUT_INPUTS)
	$(GRADE_LAYOUT_MAKE) final

$(GRADE_FINAL_GDS): flow/gds.py $(GRADE_FINAL_DEF)
	$(GRADE_LAYOUT_MAKE) gds

$(GRADE_VIEW_FILES) &: $(VIEW_SCRIPTS) $(GRADE_SDC) $(SDC_SHIFT) $(GRADE_FINAL_FILES)
	$(GRADE_LAYOUT_MAKE) views

endif

# The grade's timing models and constraints are kept apart from the standard
# grade's. Its abstract equals views/dse.lef and is not kept twice.
grade-views-update: $(GRADE_VIEW_FILES)
	@mkdir -p $(GRADE_VIEWS_KEPT)
	cp $(GRADE_VIEW_LIBS) $(GRADE_VIEW_MODES) $(GRADE_VIEWS_KEPT)/

# ------------------------------------------------------------------------------
# Checks of the grade's layout
# ------------------------------------------------------------------------------

GRADE_MAKE = $(MAKE) --no-print-directory -o $(ECO_NETLIST) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
             RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(ECO_NETLIST) \
             SDC_FUNC=$(GRADE_SDC) CHECKS_DIR=$(GRADE_BUILD)/checks

.PHONY: grade-early grade-check-floorplan grade-routed grade-equiv grade-check-scan grade-check-targets

grade-early: $(GRADE_PLACED_DEF) $(GRADE_DESCRIPTION)
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED_DEF) -j $(CHECK_JOBS) --out $(BUILD)/signoff/grade_early
	signoff run $(GRADE_CONFIG) --only macros,grid -j $(CHECK_JOBS) -D layout=$(GRADE_PLACED_DEF) --out $(BUILD)/signoff/grade_placed

grade-check-floorplan: $(GRADE_PLACED_DEF) $(ECO_NETLIST)
	$(GRADE_MAKE) -o $(GRADE_PLACED_DEF) check-floorplan PLACED_DEF=$(GRADE_PLACED_DEF)

# Wiring and slack of the grade's layout with freshly extracted parasitics,
# the committed views against those just built, and the layout against the
# delivered one
grade-routed: $(GRADE_FINAL_DEF) $(GRADE_VIEW_FILES) $(GRADE_DESCRIPTION)
	signoff run $(GRADE_CONFIG) --only $(ROUTED_CHECKS) -j $(CHECK_JOBS) -D layout=$(GRADE_FINAL_DEF) \
	    --out $(BUILD)/signoff/grade_routed

grade-equiv: $(ECO_NETLIST) $(GRADE_FINAL_NETLIST)
	$(GRADE_MAKE) -o $(GRADE_FINAL_NETLIST) equiv FLOW_NETLIST=$(GRADE_FINAL_NETLIST) EQUIV_DIR=$(GRADE_BUILD)/equiv

grade-check-scan: $(GRADE_FINAL_ODB)
	$(GRADE_MAKE) -o $(GRADE_FINAL_ODB) check-scan CHECK_DATABASE=$(GRADE_FINAL_ODB) CHECK_SPEF=$(GRADE_FINAL_SPEF)

grade-check-targets: $(GRADE_FINAL_ODB)
	$(GRADE_MAKE) -o $(GRADE_FINAL_ODB) check-targets CHECK_DATABASE=$(GRADE_FINAL_ODB) CHECK_SPEF=$(GRADE_FINAL_SPEF)

# ------------------------------------------------------------------------------
# Attempts on the delivered layout
# ------------------------------------------------------------------------------

# The first attempt swaps LVT cells of failing paths to SLVT on the delivered
# design's routed database, the second sizes the cells of the paths that still
# fail. Each ends in final files of its own folder, made by the frozen final
# script, and is timed by sign-off with make grade-attempts.
GRADE_DIR          := $(GRADE_BUILD)/flow
GRADE_SCRIPTS      := flow/grade/common.tcl flow/grade/settings.tcl $(FLOW_SETTINGS) flow/corners.tcl \
                      $(GRADE_SDC) $(SDC_SHIFT) $(PNR_HOOK_TIMING)
GRADE_ENV          := GRADE_DIR=$(GRADE_DIR) SDC_FUNC=$(GRADE_SDC)

GRADE_START        := $(GRADE_DIR)/reports/0_start.rpt
GRADE_SWAP_ODB     := $(GRADE_DIR)/1_swap.odb
GRADE_SIZE_ODB     := $(GRADE_DIR)/2_size.odb
GRADE_SWAP_DIR     := $(GRADE_BUILD)/swap
GRADE_SIZE_DIR     := $(GRADE_BUILD)/size
GRADE_SWAP_DEF     := $(GRADE_SWAP_DIR)/6_final.def
GRADE_SIZE_DEF     := $(GRADE_SIZE_DIR)/6_final.def
GRADE_SWAP_GDS     := $(GRADE_SWAP_DIR)/6_final.gds

.PHONY: grade-start grade-swap grade-size grade-attempts grade-gds-layers grade-gds-layers-fault

grade-start: $(GRADE_START)
grade-swap:  $(GRADE_SWAP_DEF)
grade-size:  $(GRADE_SIZE_DEF)

$(GRADE_START): flow/grade/start.tcl $(GRADE_SCRIPTS) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF)
	@mkdir -p $(GRADE_DIR)
	$(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/0_start.log flow/grade/start.tcl > /dev/null
	@sed -n '1,/^$$/p' $@

$(GRADE_SWAP_ODB): flow/grade/swap.tcl $(GRADE_SCRIPTS) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF)
	@mkdir -p $(GRADE_DIR)
	$(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/1_swap.log flow/grade/swap.tcl > /dev/null
	@sed -n '/^After the swaps/,$$p' $(GRADE_DIR)/reports/1_swap.rpt

$(GRADE_SIZE_ODB): flow/grade/size.tcl $(GRADE_SCRIPTS) $(GRADE_SWAP_ODB)
	$(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/2_size.log flow/grade/size.tcl > /dev/null
	@tail -n 4 $(GRADE_DIR)/reports/2_size.rpt

# The frozen final script reads 6_1_eco.odb in the folder that it is given.
$(GRADE_SWAP_DIR)/6_1_eco.odb: $(GRADE_SWAP_ODB)
	@mkdir -p $(@D)/logs
	ln -sfn $(abspath $<) $@

$(GRADE_SIZE_DIR)/6_1_eco.odb: $(GRADE_SIZE_ODB)
	@mkdir -p $(@D)/logs
	ln -sfn $(abspath $<) $@

$(GRADE_BUILD)/%/6_final.def: flow/final.tcl $(FLOW_SETTINGS) $(GRADE_BUILD)/%/6_1_eco.odb
	FLOW_DIR=$(GRADE_BUILD)/$* $(PNR) -log $(GRADE_BUILD)/$*/logs/6_final.log flow/final.tcl

$(GRADE_SWAP_GDS): flow/gds.py $(GRADE_SWAP_DEF)
	GDS_DEF=$(GRADE_SWAP_DEF) GDS_OUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(GRADE_SWAP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(GRADE_SWAP_DIR)/logs/6_final_gds.log; exit 1; }

# The first attempt's GDS may differ from the delivered one in the threshold
# voltage implants alone. The comparison must also catch one moved shape.
GRADE_GDS_LAYERS = GDS_LAYERS_START=$(ECO_FINAL_GDS) GDS_LAYERS_GRADE=$(GRADE_SWAP_GDS) \
                   GDS_LAYERS_DIR=$(GRADE_SWAP_DIR)/gds_layers

grade-gds-layers: $(ECO_FINAL_GDS) $(GRADE_SWAP_GDS)
	$(MAKE) --no-print-directory $(GRADE_GDS_LAYERS) gds-layers

grade-gds-layers-fault: $(ECO_FINAL_GDS) $(GRADE_SWAP_GDS)
	$(MAKE) --no-print-directory $(GRADE_GDS_LAYERS) gds-layers-fault

# Sign-off's slack of both attempts, each in a folder of its own
grade-attempts: $(GRADE_SWAP_DEF) $(GRADE_SIZE_DEF) $(GRADE_DESCRIPTION)
	status=0; \
	signoff run $(GRADE_CONFIG) --only slack -D layout=$(GRADE_SWAP_DEF) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/grade_swap || status=1; \
	signoff run $(GRADE_CONFIG) --only slack -D layout=$(GRADE_SIZE_DEF) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/grade_size || status=1; \
	exit $$status
