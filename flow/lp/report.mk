# ------------------------------------------------------------------------------
# report.mk
# SRAM clock and slack report of a routed design
# ------------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and flow/flow.mk.

# ------------------------------------------------------------------------------
# SRAM timing
# ------------------------------------------------------------------------------

# The design's folder holds 6_final.odb and 6_final.spef, and the report goes
# to a folder named after the build that made them (eco, lp) unless named.
SRAM_TIMING_DIR     ?= $(BUILD)/eco/flow
SRAM_TIMING_NAME    ?= $(notdir $(patsubst %/flow,%,$(patsubst %/,%,$(SRAM_TIMING_DIR))))
SRAM_TIMING_OUT     := $(BUILD)/lp/sram_timing/$(SRAM_TIMING_NAME)
SRAM_TIMING_CORNERS := slow fast
SRAM_TIMING_RUNS    := $(addprefix lp-sram-timing-,$(SRAM_TIMING_CORNERS))

.PHONY: lp-sram-timing $(SRAM_TIMING_RUNS)

# The routed files are read as they stand and never remade from here, because
# their rules would rebuild a frozen layout from newer scripts.
$(SRAM_TIMING_RUNS): lp-sram-timing-%: flow/lp/sram_timing.tcl $(FLOW_SETTINGS) $(SDC_FUNC)
	@mkdir -p $(SRAM_TIMING_OUT)
	rm -f $(SRAM_TIMING_OUT)/sram_timing_$*.tsv
	SRAM_TIMING_CORNER=$* SRAM_TIMING_ODB=$(SRAM_TIMING_DIR)/6_final.odb \
	    SRAM_TIMING_SPEF=$(SRAM_TIMING_DIR)/6_final.spef SRAM_TIMING_TABLE=$(SRAM_TIMING_OUT)/sram_timing_$*.tsv \
	    $(PNR) -log $(SRAM_TIMING_OUT)/sram_timing_$*.log flow/lp/sram_timing.tcl > /dev/null \
	    || { tail -n 5 $(SRAM_TIMING_OUT)/sram_timing_$*.log; exit 1; }
	sed -n '/^SRAM timing at/,$$p' $(SRAM_TIMING_OUT)/sram_timing_$*.log

# One row per SRAM and corner, the slow rows first
lp-sram-timing: $(SRAM_TIMING_RUNS)
	{ cat $(SRAM_TIMING_OUT)/sram_timing_slow.tsv; tail -n +2 $(SRAM_TIMING_OUT)/sram_timing_fast.tsv; } \
	    > $(SRAM_TIMING_OUT)/sram_timing.tsv
	@echo "wrote $(SRAM_TIMING_OUT)/sram_timing.tsv"
