# ------------------------------------------------------------------------------
# lp.mk
# Gated copy of the delivered sources: SRAM clocks gated by chip enable
# ------------------------------------------------------------------------------
# Included by the Makefile after eco/eco.mk and eco/lockstep.mk. The gated copy
# applies the delivered design's patches (eco/*.patch) and then eco/lp/*.patch
# to a copy of the frozen sources of its own, with a list and key of its own.
# eco/lp/ lies outside the delivered design's glob, so neither the delivered
# design nor the speed grade picks its patch up. The layout steps of the gated
# design are in flow/lp.mk.

LP_BUILD         := $(BUILD)/lp
LP_SOURCE        := $(LP_BUILD)/source
LP_KEY           := $(LP_BUILD)/source.key
LP_PATCHES       := $(ECO_PATCHES) $(sort $(wildcard eco/lp/*.patch))

# Keyed on the content of every patch and of the frozen sources, as the
# delivered copy is.
LP_KEY_NOW       := $(shell find $(LP_PATCHES) $(ECO_FROZEN_PARTS) -type f | LC_ALL=C sort \
                      | xargs sha256sum | sha256sum | cut -c 1-64)

ifneq ($(shell cat $(LP_KEY) 2> /dev/null),$(LP_KEY_NOW))
.PHONY: $(LP_KEY)
endif

LP_RTL_FILES      = $(addprefix $(LP_SOURCE)/,$(shell python3 -c \
                      'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(LP_SOURCE)/design.json))

LP_DESCRIPTION   := $(LP_BUILD)/design.json
LP_SYNTH_DIR     := $(LP_BUILD)/synth
LP_NETLIST       := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_RTL_KEY       := $(LP_BUILD)/rtl.key
LP_CONFIG        := signoff/$(DESIGN)_lp.toml

.PHONY: lp-source lp-synth lp-model lp-cases lp-rtl-check lp-four-state lp-bench lp-lockstep

lp-source: $(LP_KEY) $(LP_DESCRIPTION)
lp-synth:  $(LP_NETLIST)

$(LP_KEY):
	$(call patched_copy,$(LP_SOURCE),$(LP_PATCHES),$(LP_KEY_NOW))

$(LP_DESCRIPTION): flow/eco/description.py $(LP_KEY)
	python3 flow/eco/description.py $(LP_SOURCE) $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The ECO's own synthesis script, on the gated RTL. Its key changes only with
# the RTL.
$(LP_RTL_KEY): $(LP_KEY)
	cd $(LP_SOURCE) && sha256sum $(patsubst $(LP_SOURCE)/%,%,$(LP_RTL_FILES)) > $(CURDIR)/$@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LP_NETLIST): $(LP_RTL_KEY) $(SDC_FUNC) tools/synth.tcl tools/synth_hold.tcl
	@mkdir -p $(LP_SYNTH_DIR)
	SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" $(SYNTH_HOLD) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@tail -n 4 $(LP_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Checks of the gated copy
# ------------------------------------------------------------------------------

# The Makefile's checks on the gated copy's files, written apart from the
# other designs'. No sub-make remakes the gated netlist.
LP_MAKE = $(MAKE) --no-print-directory -o $(LP_NETLIST) SIGNOFF_CONFIG=$(LP_CONFIG) \
          RTL_FILES="$(LP_RTL_FILES)" SYNTH_DIR=$(LP_SYNTH_DIR) NETLIST=$(LP_NETLIST) \
          CHECKS_DIR=$(LP_BUILD)/checks

lp-model: $(LP_KEY)
	cd $(LP_SOURCE) && python3 model/test_model.py

lp-cases: $(LP_KEY)
	cd $(LP_SOURCE) && python3 model/gen_cases.py --check

lp-rtl-check: $(LP_KEY)
	$(LP_MAKE) rtl-check RTL_CHECK_DIR=$(LP_BUILD)/rtl-check

lp-four-state: $(LP_KEY)
	$(LP_MAKE) four-state FOUR_STATE_DIR=$(LP_BUILD)/four_state

lp-bench: $(LP_DESCRIPTION)
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(CHECK_JOBS) --out $(BUILD)/signoff/lp_bench

# The delivered RTL against the gated RTL, every output in every cycle, with
# the selection hold clear and then set in every CONTROL write. Both runs
# must pass: the gating changes no port.
lp-lockstep: $(LP_KEY) $(ECO_KEY)
	$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LP_BUILD)/lockstep/hold_clear \
	    LOCKSTEP_FROZEN_FILES="$(ECO_RTL_FILES)" LOCKSTEP_PATCHED_FILES="$(LP_RTL_FILES)" \
	    LOCKSTEP_BENCH=$(LP_SOURCE)/tests/lockstep/dse_lockstep_tb.sv
	$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LP_BUILD)/lockstep/hold_set LOCKSTEP_ARGS=+hold=1 \
	    LOCKSTEP_FROZEN_FILES="$(ECO_RTL_FILES)" LOCKSTEP_PATCHED_FILES="$(LP_RTL_FILES)" \
	    LOCKSTEP_BENCH=$(LP_SOURCE)/tests/lockstep/dse_lockstep_tb.sv
