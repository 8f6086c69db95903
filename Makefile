# ------------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the estimator
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN         := dse
THREADS        ?= 8
# Cores of each partial sign-off run (--only, --early). Left open, a run takes
# every core, and two routed checks side by side then ran out of memory.
CHECK_JOBS     ?= 4
BUILD          := build
SYNTH_DIR      := $(BUILD)/synth
FLOW_DIR       := $(BUILD)/flow
NETLIST        := $(SYNTH_DIR)/$(DESIGN).v

# The frozen design's netlist, which no sub-make for the ECO's checks remakes
FROZEN_NETLIST := $(BUILD)/synth/$(DESIGN).v
SDC_FUNC       := constraints/func.sdc
SDC_SHIFT      := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# RTL files in dependency order, as the design description lists them
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x64.lef \
                $(LEF_DIR)/fakeram_256x128.lef
RC_SCRIPT    := $(PLATFORM_DIR)/setRC.tcl
SRAM_MODELS  := $(PLATFORM_DIR)/verilog/fakeram_256x64.v \
                $(PLATFORM_DIR)/verilog/fakeram_256x128.v

# Cell libraries of one flavour and corner: $(call cell_libs,LVT,SS)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# The SRAMs have one typical view, which serves every corner. It comes last
# because the first library sets the units.
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib \
                $(LIB_DIR)/fakeram_256x128.lib

# LVT is the default flavour and SLVT serves timing repair only.
LIBS_SLOW    := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)
LIBS_FAST    := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)
LIBS_TYPICAL := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)

DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# ------------------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------------------

SYNTH_LIBS      := $(call cell_libs,LVT,SS) $(MACRO_LIBS)
SYNTH_CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin. Scan flops are swapped in after the floorplan, and
# ICGx1 is the only clock gate that synthesis may infer.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* \
                   ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

export DESIGN THREADS BUILD SYNTH_DIR FLOW_DIR NETLIST SDC_FUNC SDC_SHIFT
export RTL_FILES FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RC_SCRIPT SRAM_MODELS
export LIBS_SLOW LIBS_FAST LIBS_TYPICAL DONT_USE
export SYNTH_LIBS SYNTH_CELL_LEFS SYNTH_DONT_USE

include tools/tools.mk
include flow/flow.mk
include flow/base.mk
include eco/eco.mk
include eco/lockstep.mk
include eco/lp.mk
include flow/eco.mk
include flow/lp.mk
include flow/lp/report.mk
include flow/grade.mk
include checks/gds.mk
include checks/checks.mk
include tests/ring_pair/ring_pair.mk
include tests/gating/gating.mk

# ------------------------------------------------------------------------------
# Figures of the timing models
# ------------------------------------------------------------------------------

# The port, clock tree and period figures that the Integration Notes quote, read
# from the committed timing models of each layout at ideal transitions and 4 fF,
# with the mean register arrivals of the sessions that wrote them.
.PHONY: view-figures

view-figures: $(ECO_VIEW_FILES) $(GRADE_VIEW_FILES) $(LP_VIEW_FILES)
	python3 flow/view_figures.py $(VIEWS_KEPT) $(ECO_DIR)/logs
	python3 flow/view_figures.py $(GRADE_VIEWS_KEPT) $(GRADE_LAYOUT_DIR)/logs
	python3 flow/view_figures.py $(LP_VIEWS_KEPT) $(LP_DIR)/logs

.PHONY: ci signoff release rtl-check model cases bench four-state synth equiv check-floorplan versions clean

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

# Two designs, a speed grade and the gated design are built and judged. The
# frozen design (release 1.0) is built from the checkout and must give the
# released layout. The delivered design is the ECO of the selection hold and
# the loader mend on that layout, made from the patched copy of the frozen
# sources (eco/). The
# 1597.44 MHz grade is a new layout of the delivered design's netlist at the
# grade's constraints. The gated design is the SRAM clock gating ECO on the
# delivered layout, made from a copy with one more patch (eco/lp/). After the
# copies are made, the checks of the sources run beside the builds, the
# delivered and grade results are compared with the signed-off ones, and then
# the checks of the layouts and the equivalence proofs run side by side. Each
# group runs in order, leaves its logs under build/ and stops the run on a
# failure.
CI_SOURCES      := bench hold-rtl-check hold-model hold-cases hold-bench hold-four-state hold-ring-pair lockstep \
                   lp-lockstep lp-gating lp-gating-open
CI_BUILD        := base eco-final eco-views frozen lp-final lp-views lp-frozen
CI_GRADE_BUILD  := grade-layout grade-views grade-source
CI_PLACED       := hold-early hold-check-floorplan hold-check-scan hold-check-targets
CI_GRADE_PLACED := grade-early grade-check-floorplan grade-check-scan grade-check-targets
CI_ROUTED       := hold-routed
CI_GRADE_ROUTED := grade-routed
CI_LP           := lp-routed lp-gating-netlist
CI_PROOFS       := equiv hold-equiv grade-equiv lp-equiv

CI_GROUPS       := ci-sources ci-build ci-grade-build ci-placed ci-grade-placed ci-routed ci-grade-routed ci-lp ci-proofs

.PHONY: $(CI_GROUPS)

# The netlists are made first, so that the layouts of the ECOs and of the
# grade, which share the delivered netlist, can then run side by side.
ci: versions eco-source lp-source
	$(MAKE) --no-print-directory -j 1 synth eco-synth lp-synth
	$(MAKE) --no-print-directory -j 3 ci-sources ci-build ci-grade-build
	$(MAKE) --no-print-directory -j 1 layouts-check
	$(MAKE) --no-print-directory -j 6 ci-placed ci-grade-placed ci-routed ci-grade-routed ci-lp ci-proofs

ci-sources:
	$(MAKE) --no-print-directory -j 1 $(CI_SOURCES)

ci-build:
	$(MAKE) --no-print-directory -j 1 $(CI_BUILD)

ci-grade-build:
	$(MAKE) --no-print-directory -j 1 $(CI_GRADE_BUILD)

ci-placed:
	$(MAKE) --no-print-directory -j 1 $(CI_PLACED)

ci-grade-placed:
	$(MAKE) --no-print-directory -j 1 $(CI_GRADE_PLACED)

# The delivered and grade layouts equal byte for byte those whose whole
# sign-off runs passed their routing and slack (layouts-check), so CI runs
# only their rebuilt and frozen checks. Three routed checks side by side ran
# out of memory.
ci-routed:
	$(MAKE) --no-print-directory -j 1 $(CI_ROUTED) ROUTED_CHECKS=rebuilt,frozen

ci-grade-routed:
	$(MAKE) --no-print-directory -j 1 $(CI_GRADE_ROUTED) ROUTED_CHECKS=rebuilt,frozen

ci-lp:
	$(MAKE) --no-print-directory -j 1 $(CI_LP)

ci-proofs:
	$(MAKE) --no-print-directory -j 1 $(CI_PROOFS)

# The whole sign-off runs of both designs, the speed grade and the gated
# design, then the scan and target checks on the four layouts. They take
# about three hours and most of the machine's memory, so they stay out of CI.
# SIGNOFF_FLAGS=--record renews the run record. Every step runs, and the
# target fails at the end if any of them failed. SIGNOFF_JOBS=8 suits a
# machine with nothing else running; a whole run took up to 17 GB with 4.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

# While a row of the grade or of the gated design stands in a pending list,
# the release bars would fail it on that row alone. It then runs without them,
# may end SIGNOFF OPEN, and is reported as not signed off.
GRADE_NAME    := $(DESIGN)_1597
LP_NAME       := $(DESIGN)_lp
pending_rows   = $(shell cat signoff/pending tb/pending 2> /dev/null | grep -c '^$(1):')

# $(call whole_run,CONFIG,NAME) in a recipe that keeps the status
whole_run = if [ "$(call pending_rows,$(2))" -gt 0 ]; then \
                signoff run $(1) -j $(SIGNOFF_JOBS) $(filter-out --release,$(SIGNOFF_FLAGS)) || status=1; \
                echo "$(2) is not signed off: $(call pending_rows,$(2)) of its rows stand in the pending lists"; \
            else \
                signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
            fi

signoff: base eco-gds eco-views frozen eco-source grade-gds grade-views grade-source lp-gds lp-views lp-frozen lp-source
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(HOLD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(call whole_run,$(GRADE_CONFIG),$(GRADE_NAME)); \
	$(call whole_run,$(LP_CONFIG),$(LP_NAME)); \
	$(MAKE) --no-print-directory check-scan check-targets || status=1; \
	$(MAKE) --no-print-directory hold-check-scan hold-check-targets || status=1; \
	$(MAKE) --no-print-directory grade-check-scan grade-check-targets || status=1; \
	$(MAKE) --no-print-directory lp-check-scan lp-check-targets || status=1; \
	exit $$status

# The release run: the whole runs with the release bars, on a clean checkout,
# so that the committed views are compared with fresh ones.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

versions:
	@$(LINT_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)
	@verilator --version
	@signoff --version

# ------------------------------------------------------------------------------
# RTL and model
# ------------------------------------------------------------------------------

RTL_CHECK_DIR := $(BUILD)/rtl-check

# Ports of the kit cells that the RTL instantiates, so that the linters read
# the RTL alone, and a waiver for these declarations and the platform's SRAM
# models, which are not the project's code.
$(RTL_CHECK_DIR)/kit_cells.v:
	@mkdir -p $(@D)
	printf '%s\n' \
	    'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' 'endmodule' \
	    'module AO22x1_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);' 'endmodule' > $@

$(RTL_CHECK_DIR)/kit_cells.vlt:
	@mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/kit_cells.v"' \
	    'lint_off -file "$(PLATFORM_DIR)/verilog/*"' > $@

rtl-check: $(RTL_CHECK_DIR)/kit_cells.v $(RTL_CHECK_DIR)/kit_cells.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module $(DESIGN) $(RTL_CHECK_DIR)/kit_cells.vlt \
	    $(RTL_CHECK_DIR)/kit_cells.v $(SRAM_MODELS) $(RTL_FILES) 2>&1 | tee $(RTL_CHECK_DIR)/verilator.log
	$(LINT) $(RTL_CHECK_DIR)/kit_cells.v $(addprefix --ours ,$(SRAM_MODELS)) --empty-blackboxes \
	    $(RTL_FILES) 2>&1 | tee $(RTL_CHECK_DIR)/lint.log

model:
	python3 model/test_model.py

# The committed cases must equal what the model writes for the RTL's lane count.
cases:
	python3 model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Four-state run: no control output unknown after reset
# ------------------------------------------------------------------------------

FOUR_STATE_DIR := $(BUILD)/four_state

# The kit's SRAM model ORs each write into the old word, which is unknown at
# power-up, so the run takes a copy that writes the word as given. The cell
# models carry RVT names only and are renamed for the LVT cells of the RTL.
four-state: $(RTL_FILES) tests/four_state/dse_four_state.sv
	@mkdir -p $(FOUR_STATE_DIR)
	for ram in fakeram_256x64 fakeram_256x128; do \
	    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(PLATFORM_DIR)/verilog/$$ram.v > $(FOUR_STATE_DIR)/$$ram.v; \
	done
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(FOUR_STATE_DIR)/cells_L.v
	$(call SIM_RTL,dse_four_state,$(RTL_FILES) $(FOUR_STATE_DIR)/fakeram_256x64.v \
	    $(FOUR_STATE_DIR)/fakeram_256x128.v $(FOUR_STATE_DIR)/cells_L.v \
	    tests/four_state/dse_four_state.sv) 2>&1 | tee $(FOUR_STATE_DIR)/four_state.log
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log

# The frozen design's bench. Mutants and coverage are judged on the ECO's
# bench (hold-bench), which contains it.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CHECK_JOBS) --out $(BUILD)/signoff/bench

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FROZEN_NETLIST)

$(FROZEN_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -n 4 $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Two proofs: the synthesized netlist against the RTL, then the last netlist of
# the flow against the synthesized one. Ports that the flow adds (scan outputs)
# are taken off copies of both netlists, and the inputs that enable them are
# held. The checker refuses paths through a link, so each job runs in the real
# folder with its inputs one level down.
EQUIV_DIR := $(BUILD)/equiv

comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
equiv_job   = sed -e "s|@LIBS@|$(call quoted_list,$(LIBS_SLOW))|" -e "s|@THREADS@|$(THREADS)|" \
                  -e "s|@CONSTANTS@|$(FLOW_NETLIST_HOLD)|" $(1) > $(2)
equiv_run   = cd $$(realpath $(1)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }; \
              tail -n 1 run.log
strip_ports = for port in $(FLOW_NETLIST_ADDED); do \
                  perl -0pi -e "s/,\s*\b$$port\b(?=\s*[,)])//; s/^\s*output\b(.*\b$$port;)/ wire\$$1/m" $(1); \
              done

equiv: $(NETLIST) $(FLOW_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(REFERENCE) $(addprefix --lib ,$(LIBS_SLOW)) --findings $(EQUIV_DIR)/rtl/in/findings.txt \
	    -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/rtl/reference.log 2>&1
	cp $(NETLIST) $(EQUIV_DIR)/rtl/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/rtl/in/hints
	@$(call equiv_job,tools/equiv_rtl.yaml,$(EQUIV_DIR)/rtl/job.yaml)
	$(call equiv_run,$(EQUIV_DIR)/rtl)
ifneq ($(FLOW_NETLIST),)
	mkdir -p $(EQUIV_DIR)/flow/in
	cp $(NETLIST) $(EQUIV_DIR)/flow/in/synth.v
	cp $(FLOW_NETLIST) $(EQUIV_DIR)/flow/in/net.v
	$(call strip_ports,$(EQUIV_DIR)/flow/in/synth.v $(EQUIV_DIR)/flow/in/net.v)
	@$(call equiv_job,tools/equiv_flow.yaml,$(EQUIV_DIR)/flow/job.yaml)
	$(call equiv_run,$(EQUIV_DIR)/flow)
endif

# ------------------------------------------------------------------------------
# Checks on the layout
# ------------------------------------------------------------------------------

# Utilization, keep-outs, pin sides, macro orientation, chains and routing
# layers of the placed design against the floorplan
check-floorplan: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(PNR) -log $(CHECKS_DIR)/check_floorplan.log checks/floorplan.tcl

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(RTL_CHECK_DIR) $(EQUIV_DIR) $(CHECKS_DIR) $(ECO_BUILD) $(GRADE_BUILD) $(LP_BUILD) \
	    $(BUILD)/signoff
