# ------------------------------------------------------------------------------
# lockstep.mk
# Frozen and patched RTL simulated side by side
# ------------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and eco/eco.mk. The frozen RTL
# is the checkout's with the loader mend applied, the patched RTL and the
# bench are the patched copy's.

LOCKSTEP_DIR           ?= $(ECO_BUILD)/lockstep

# The loader mend changes the ports with hold clear as well, so the frozen
# side carries it too, and the run compares the selection hold alone.
LOCKSTEP_MENDS         := eco/6_loader.patch
LOCKSTEP_MENDED        := $(ECO_BUILD)/lockstep_mended
LOCKSTEP_MENDED_KEY    := $(LOCKSTEP_MENDED).key
LOCKSTEP_FROZEN_FILES  ?= $(addprefix $(LOCKSTEP_MENDED)/,$(RTL_FILES))
LOCKSTEP_PATCHED_FILES ?= $(ECO_RTL_FILES)

# LOCKSTEP_ARGS=+hold=1 sets CONTROL bit 1 in every CONTROL write, and the
# run must then fail.
LOCKSTEP_ARGS          ?=

LOCKSTEP_LOG           := $(LOCKSTEP_DIR)/lockstep.log
LOCKSTEP_RENAMED       := $(LOCKSTEP_DIR)/frozen
LOCKSTEP_MODELS        := $(LOCKSTEP_DIR)/models
LOCKSTEP_BENCH         ?= $(ECO_SOURCE)/tests/lockstep/dse_lockstep_tb.sv

# The bench instantiates frozen_dse.
LOCKSTEP_PREFIX        := frozen_

# Names of the modules, interfaces and packages that files declare
lockstep_units = sed -nE 's/^\s*(module|interface|package|program)\s+(automatic\s+|static\s+)?(\w+).*/\3/p' $(1) | sort -u

.PHONY: lockstep lockstep-rename lockstep-models $(LOCKSTEP_MENDED_KEY)

# ------------------------------------------------------------------------------
# Frozen RTL with the loader mend
# ------------------------------------------------------------------------------

$(LOCKSTEP_MENDED_KEY):
	$(call patched_copy,$(LOCKSTEP_MENDED),$(LOCKSTEP_MENDS),mended)

# ------------------------------------------------------------------------------
# Renamed copy of the frozen RTL
# ------------------------------------------------------------------------------

# Both copies declare dse, dse_pkg and the rest. A simulator that keeps one
# definition of a duplicate would compare a design with itself, so every
# unit of the frozen copy is renamed, and the run stops if a name of the
# renamed copy is still declared by the patched one, or if the renamed copy
# still refers to a patched unit. It also stops when the two copies are the
# same files, as an unpatched copy would be.
lockstep-rename: $(ECO_KEY) $(LOCKSTEP_MENDED_KEY)
	@for file in $(LOCKSTEP_FROZEN_FILES) $(LOCKSTEP_PATCHED_FILES); do \
	    test -f $$file || { echo "lockstep: $$file is missing"; exit 1; }; \
	done
	@changed=0; \
	for file in $(LOCKSTEP_FROZEN_FILES); do \
	    patched=$$(printf '%s\n' $(LOCKSTEP_PATCHED_FILES) | grep -m 1 "/$$(basename $$file)$$" || true); \
	    [ -n "$$patched" ] && cmp -s $$file $$patched || changed=$$((changed + 1)); \
	done; \
	if [ $$changed -eq 0 ]; then \
	    echo "lockstep: the frozen and patched RTL are the same files"; exit 1; \
	fi; \
	echo "lockstep: $$changed of $(words $(LOCKSTEP_FROZEN_FILES)) frozen files differ from the patched copy"
	rm -rf $(LOCKSTEP_RENAMED)
	mkdir -p $(LOCKSTEP_RENAMED)
	units=$$($(call lockstep_units,$(LOCKSTEP_FROZEN_FILES)) | paste -sd '|'); \
	test -n "$$units"; \
	for file in $(LOCKSTEP_FROZEN_FILES); do \
	    sed -E "s/\b($$units)\b/$(LOCKSTEP_PREFIX)\1/g" $$file > $(LOCKSTEP_RENAMED)/$(LOCKSTEP_PREFIX)$$(basename $$file); \
	done
	$(call lockstep_units,$(LOCKSTEP_RENAMED)/*.sv) > $(LOCKSTEP_DIR)/frozen_units.txt
	$(call lockstep_units,$(LOCKSTEP_PATCHED_FILES)) > $(LOCKSTEP_DIR)/patched_units.txt
	@common=$$(comm -12 $(LOCKSTEP_DIR)/frozen_units.txt $(LOCKSTEP_DIR)/patched_units.txt); \
	if [ -n "$$common" ]; then \
	    echo "lockstep: both copies declare" $$common; exit 1; \
	fi
	@if grep -nwE "$$(paste -sd '|' $(LOCKSTEP_DIR)/patched_units.txt)" $(LOCKSTEP_RENAMED)/*.sv; then \
	    echo "lockstep: the renamed copy refers to the patched units above"; exit 1; \
	fi
	@echo "lockstep: $$(wc -l < $(LOCKSTEP_DIR)/frozen_units.txt) frozen units renamed with prefix $(LOCKSTEP_PREFIX)"

# ------------------------------------------------------------------------------
# Shared models
# ------------------------------------------------------------------------------

# Kit cells and SRAM models are defined once and serve both designs. As in the
# four-state run, the SRAM copies write each word as given, and the cell
# models are renamed from RVT to the LVT names of the RTL. The kernel SRAMs
# start from a pattern of their row, so that every kernel beat carries known
# data in both designs instead of X on both sides.
lockstep-models:
	@mkdir -p $(LOCKSTEP_MODELS)
	for ram in fakeram_256x64 fakeram_256x128; do \
	    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(PLATFORM_DIR)/verilog/$$ram.v > $(LOCKSTEP_MODELS)/$$ram.v; \
	done
	sed -i -E 's/^(\s*)integer j;/&\n\1initial\n\1   for (j = 0; j < WORD_DEPTH; j = j + 1)\n\1      mem[j] = {8{j[7:0] ^ 8'"'"'h5a, j[7:0]}};/' \
	    $(LOCKSTEP_MODELS)/fakeram_256x128.v
	grep -q 'mem\[j\] = {8{' $(LOCKSTEP_MODELS)/fakeram_256x128.v
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(LOCKSTEP_MODELS)/cells_L.v

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

lockstep: lockstep-rename lockstep-models
	rm -f $(LOCKSTEP_LOG)
	timeout 600 $(call SIM_RTL,dse_lockstep_tb,$(LOCKSTEP_PATCHED_FILES) \
	    $(addprefix $(LOCKSTEP_RENAMED)/$(LOCKSTEP_PREFIX),$(notdir $(LOCKSTEP_FROZEN_FILES))) \
	    $(LOCKSTEP_MODELS)/fakeram_256x64.v $(LOCKSTEP_MODELS)/fakeram_256x128.v $(LOCKSTEP_MODELS)/cells_L.v \
	    $(LOCKSTEP_BENCH) $(LOCKSTEP_ARGS)) 2>&1 | tee $(LOCKSTEP_LOG)
	test "$$(tail -n 1 $(LOCKSTEP_LOG))" = "LOCKSTEP PASS"
