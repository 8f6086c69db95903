# ------------------------------------------------------------------------------
# checks.mk
# Scan shift and target checks of the laid-out design
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk and tools/tools.mk.

CHECKS_DIR       := $(BUILD)/checks

# The last database of the flow. Clock figures are judged once it is routed,
# with the flow's extracted parasitics where it writes them.
CHECK_DATABASE   ?= $(or $(FLOW_ODB),$(PLACE_ODB))
CHECK_CLOCK_TREE ?= $(if $(FLOW_ODB),1,0)
CHECK_SPEF       ?= $(FLOW_SPEF)

export CHECKS_DIR CHECK_DATABASE CHECK_CLOCK_TREE CHECK_SPEF

.PHONY: check-scan check-targets

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST := $(CHECKS_DIR)/dse_scan.v
SCAN_LENGTHS := $(CHECKS_DIR)/scan_chains.txt
SCAN_PACKAGE := $(CHECKS_DIR)/scan_chains_pkg.sv
SCAN_FILES   := $(CHECKS_DIR)/scan_shift.f
SCAN_LOG     := $(CHECKS_DIR)/scan_shift.log

# The kit's cell models carry RVT names only. The LVT and SLVT cells of the
# layout get renamed copies, made here at run time and never committed.
STDCELL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
STDCELL_MODELS := $(sort $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(STDCELL_DIR)/empty.v
CELL_DIR       := $(CHECKS_DIR)/cells
CELL_MODELS    := $(patsubst $(STDCELL_DIR)/%.v,$(CELL_DIR)/%_L.v,$(STDCELL_MODELS)) \
                  $(patsubst $(STDCELL_DIR)/%.v,$(CELL_DIR)/%_SL.v,$(STDCELL_MODELS))

$(CELL_DIR)/%_L.v: $(STDCELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_DIR)/%_SL.v: $(STDCELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Every run starts from the database: its netlist and chain lengths, then the
# inversions of each chain and the clock gates' test enables traced in that
# netlist, then the shift.
check-scan: $(CELL_MODELS) checks/scan_netlist.tcl checks/scan_chains.tcl checks/scan_shift_tb.sv \
            $(FLOW_SETTINGS) $(CHECK_DATABASE)
	$(if $(SIM_GATES),,$(error SIM_GATES, the netlist simulator's command line, is not set))
	@mkdir -p $(CHECKS_DIR)
	rm -f $(SCAN_NETLIST) $(SCAN_LENGTHS) $(SCAN_PACKAGE) $(SCAN_LOG)
	$(PNR) -log $(CHECKS_DIR)/scan_netlist.log checks/scan_netlist.tcl
	tclsh checks/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_LENGTHS) $(SCAN_PACKAGE) | tee $(CHECKS_DIR)/scan_chains.log
	printf '%s\n' $(CELL_MODELS) $(STDCELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_PACKAGE) \
	    checks/scan_shift_tb.sv > $(SCAN_FILES)
	$(call SIM_GATES,scan_shift_tb,$(SCAN_FILES)) 2>&1 | tee $(SCAN_LOG)
	grep -q '^SCAN PASS' $(SCAN_LOG)
	! grep '^FAIL' $(CHECKS_DIR)/scan_chains.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

check-targets: checks/targets.tcl $(FLOW_SETTINGS) $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	$(PNR) -log $(CHECKS_DIR)/targets.log checks/targets.tcl
