# ------------------------------------------------------------------------------
# gating.mk
# Gating run of the SRAM clock gates
# ------------------------------------------------------------------------------
# Included by the Makefile after eco/eco.mk, eco/lp.mk and flow/lp.mk.

GATING_DIR        := $(LP_BUILD)/gating
LP_GATING_NETLIST ?= $(LP_FINAL_NETLIST)
GATING_TIMEOUT    := 300

# Eight history banks and three kernel SRAMs
GATING_MACROS     := 11

GATING_BENCH_FILES := tests/gating/dse_gating_pkg.sv tests/gating/dse_gating_counter.sv \
                      tests/gating/dse_gating_monitor.sv
GATING_OPEN_FILE   := tests/gating/dse_gating_open.sv
GATING_SOURCES     := $(GATING_BENCH_FILES) $(GATING_OPEN_FILE) tests/gating/enable_probe.tcl

GATING_CELL_DIR    := $(GATING_DIR)/cells
GATING_CELLS_L     := $(GATING_CELL_DIR)/cells_L.v
GATING_CELLS_SL    := $(GATING_CELL_DIR)/cells_SL.v
GATING_KIT_CELLS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                      $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: lp-gating lp-gating-netlist lp-gating-open lp-gating-delivered

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The kit's cell models carry RVT names only and are renamed for the LVT and
# SLVT cells of the RTL and the netlists.
$(GATING_CELL_DIR)/cells_%.v: $(GATING_KIT_CELLS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Copies of the kit's SRAM models for one run: $(call gating_models,DIR).
# Each write stores the word as given, as sign-off's correction of the kit
# model does, and each macro gets a counter of its pulses and accesses.
define gating_models
	for model in $(SRAM_MODELS); do \
	    sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
	        -e 's/^endmodule/   dse_gating_counter u_gating_counter (.clk (clk), .ce_in (ce_in), .we_in (we_in));\n\n&/' \
	        $$model > $(1)/$$(basename $$model); \
	    test $$(grep -c 'u_gating_counter' $(1)/$$(basename $$model)) -eq 1; \
	    ! grep -q '| *(\?mem\[addr_in\]' $(1)/$$(basename $$model); \
	done
endef

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Plusargs of the bench's workload run as sign-off gives them, the period of
# the first clock last: $(call gating_plusargs,DESCRIPTION)
gating_plusargs = python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); \
    runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]; \
    assert len(runs) == 1, "one workload run due, %d found" % len(runs); \
    print(runs[0], "+period_ns=%s" % design["clocks"][0]["period_ns"])' $(1)

# The workload run with counting models, its exit status left in DIR/status:
# $(call gating_run,DIR,gated|delivered,DESCRIPTION,rtl|netlist,EXTRA_FILES)
# with the design's files in DIR/design.f and the enable probe written first.
#
# The bench sets no time scale and takes the last one set before it. The
# kit's cell models set 1ns/10ps, which would round the 0.678168 ns period
# to 0.68 ns, so the gating files, which set 1ns/1ps, come right before it.
# The bench's headers are found beside it, so no include folder is given.
define gating_run
	$(call gating_models,$(1))
	plusargs="$$($(call gating_plusargs,$(3)))"; \
	bench=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(3)); \
	test -n "$$plusargs" -a -n "$$bench"; \
	printf '%s\n' $$(cat $(1)/design.f) $(addprefix $(1)/,$(notdir $(SRAM_MODELS))) \
	    $(if $(filter netlist,$(4)),$(GATING_CELLS_L) $(GATING_CELLS_SL),$(GATING_CELLS_L)) \
	    $(1)/enable_probe.svh $(GATING_BENCH_FILES) $(5) $$bench > $(1)/files.f; \
	echo "gating: $(2) design, $(4) run, plusargs $$plusargs"; \
	start=$$(date +%s); \
	status=0; \
	timeout $(GATING_TIMEOUT) \
	    $(if $(filter netlist,$(4)),$(call SIM_GATES,dse_tb,$(1)/files.f),$(call SIM_RTL,dse_tb,$$(cat $(1)/files.f))) \
	    $$plusargs +gating=$(2) +gating_macros=$(GATING_MACROS) \
	    +gating_counts=$(1)/counts.tsv +gating_window=$(1)/window.txt \
	    > $(1)/gating.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status; \
	awk '/design, counted from/ {exit} /gating: / && shown < 10 {print; shown++}' $(1)/gating.log; \
	grep -E '^BENCH (PASS|FAIL)' $(1)/gating.log || true; \
	sed -n '/^gating: .* design, counted from/,$$p' $(1)/gating.log | grep -E 'gating: |^GATING|^u_|^instance |^total ' || true; \
	echo "gating: the run took $$(( $$(date +%s) - start )) s and exited with $$status"
endef

# The simulator's exit, the bench's verdict and the last line of the run:
# $(call gating_verdict,DIR,LAST_LINE)
define gating_verdict
	test "$$(cat $(1)/status)" -eq 0 || { echo "gating: the simulator exited with $$(cat $(1)/status)"; exit 1; }
	grep -q '^BENCH PASS' $(1)/gating.log || { echo "gating: the bench did not pass"; exit 1; }
	test "$$(tail -n 1 $(1)/gating.log)" = "$(2)" || { echo "gating: the run did not end with $(2)"; exit 1; }
	test -s $(1)/counts.tsv -a -s $(1)/window.txt
endef

# The block's enable register by its RTL name: $(call gating_rtl_probe,DIR)
gating_rtl_probe = printf '`define DSE_GATING_ENABLE dse_tb.dut.u_config.cfg_enable\n' > $(1)/enable_probe.svh

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The gated RTL. Every pulse at a macro's clock pin must come with its chip
# enable, and every chip enable with one pulse.
lp-gating: $(LP_KEY) $(LP_DESCRIPTION) $(GATING_CELLS_L) $(GATING_SOURCES)
	rm -rf $(GATING_DIR)/rtl
	mkdir -p $(GATING_DIR)/rtl
	printf '%s\n' $(LP_RTL_FILES) > $(GATING_DIR)/rtl/design.f
	$(call gating_rtl_probe,$(GATING_DIR)/rtl)
	$(call gating_run,$(GATING_DIR)/rtl,gated,$(LP_DESCRIPTION),rtl)
	$(call gating_verdict,$(GATING_DIR)/rtl,GATING PASS)

# A netlist of the gated design, by default the final one. The bench's
# package is the only RTL that it needs.
lp-gating-netlist: $(LP_KEY) $(LP_DESCRIPTION) $(GATING_CELLS_L) $(GATING_CELLS_SL) $(GATING_SOURCES)
	test -f "$(LP_GATING_NETLIST)" || { echo "gating: no netlist '$(LP_GATING_NETLIST)'"; exit 1; }
	@echo "gating: netlist $(LP_GATING_NETLIST)"
	rm -rf $(GATING_DIR)/netlist
	mkdir -p $(GATING_DIR)/netlist
	printf '%s\n' $(LP_GATING_NETLIST) $(filter %/dse_pkg.sv,$(LP_RTL_FILES)) > $(GATING_DIR)/netlist/design.f
	tclsh tests/gating/enable_probe.tcl $(LP_GATING_NETLIST) $(GATING_DIR)/netlist/enable_probe.svh
	$(call gating_run,$(GATING_DIR)/netlist,gated,$(LP_DESCRIPTION),netlist)
	$(call gating_verdict,$(GATING_DIR)/netlist,GATING PASS)

# The gated RTL with the gate of history bank 0 held open. The target passes
# only when that run fails on the open gate's pulses, and on no other macro.
lp-gating-open: $(LP_KEY) $(LP_DESCRIPTION) $(GATING_CELLS_L) $(GATING_SOURCES)
	rm -rf $(GATING_DIR)/open
	mkdir -p $(GATING_DIR)/open
	printf '%s\n' $(LP_RTL_FILES) > $(GATING_DIR)/open/design.f
	$(call gating_rtl_probe,$(GATING_DIR)/open)
	$(call gating_run,$(GATING_DIR)/open,gated,$(LP_DESCRIPTION),rtl,$(GATING_OPEN_FILE))
	test "$$(cat $(GATING_DIR)/open/status)" -ne 0 || { echo "gating: the open gate was not seen"; exit 1; }
	test "$$(tail -n 1 $(GATING_DIR)/open/gating.log)" = "GATING FAIL"
	grep -m 1 'pulse without chip enable at u_history.g_bank\[0\].u_sram.u_macro ' $(GATING_DIR)/open/gating.log
	! grep 'pulse without chip enable at' $(GATING_DIR)/open/gating.log | grep -v 'g_bank\[0\]'
	@echo "gating: the run with the open gate failed as due"

# The delivered design clocks every macro in every cycle. Its pulses without
# chip enable are recorded and not judged, and its chip enables give each
# macro's accesses in the workload.
lp-gating-delivered: $(ECO_KEY) $(ECO_DESCRIPTION) $(GATING_CELLS_L) $(GATING_SOURCES)
	rm -rf $(GATING_DIR)/delivered
	mkdir -p $(GATING_DIR)/delivered
	printf '%s\n' $(ECO_RTL_FILES) > $(GATING_DIR)/delivered/design.f
	$(call gating_rtl_probe,$(GATING_DIR)/delivered)
	$(call gating_run,$(GATING_DIR)/delivered,delivered,$(ECO_DESCRIPTION),rtl)
	$(call gating_verdict,$(GATING_DIR)/delivered,GATING RECORDED)
