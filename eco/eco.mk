# ------------------------------------------------------------------------------
# eco.mk
# Patched copy of the frozen sources and its checks
# ------------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and flow/flow.mk. The layout
# steps of the ECO are in flow/eco.mk.

ECO_BUILD        := $(BUILD)/eco
ECO_SOURCE       := $(ECO_BUILD)/source
ECO_KEY          := $(ECO_BUILD)/source.key
ECO_PATCHES      := $(sort $(wildcard eco/*.patch))

# Frozen sources that the patches may change. The gating run of the gated
# design (tests/gating) is no frozen source and stays out of the copies.
ECO_FROZEN_PARTS := rtl tb model design.json $(filter-out tests/gating,$(wildcard tests/*))

# The copy is keyed on the content of the patches and of the frozen sources,
# never on their dates, so that an edited patch is never applied to a copy
# that is already patched.
ECO_KEY_NOW      := $(shell find $(ECO_PATCHES) $(ECO_FROZEN_PARTS) -type f | LC_ALL=C sort \
                      | xargs sha256sum | sha256sum | cut -c 1-64)

ifneq ($(shell cat $(ECO_KEY) 2> /dev/null),$(ECO_KEY_NOW))
.PHONY: $(ECO_KEY)
endif

# The copy's RTL in the order of its own design description
ECO_RTL_FILES     = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c \
                      'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ECO_SOURCE)/design.json))

ECO_DESCRIPTION  := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR    := $(ECO_BUILD)/synth
ECO_NETLIST      := $(ECO_SYNTH_DIR)/$(DESIGN).v
HOLD_CONFIG      := signoff/$(DESIGN)_hold.toml

.PHONY: eco-source eco-synth hold-model hold-cases hold-rtl-check hold-four-state hold-ring-pair hold-bench

eco-source: $(ECO_KEY) $(ECO_DESCRIPTION)
eco-synth:  $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# One recipe makes the whole copy, and the key is written last, so that a
# failed or interrupted patch leaves no copy that counts as made. The gated
# copy (eco/lp.mk) is made by the same recipe:
# $(call patched_copy,FOLDER,PATCHES,KEY_NOW) in the rule of the key.
define patched_copy
	rm -rf $(1) $@
	mkdir -p $(1)
	cp -r --parents $(ECO_FROZEN_PARTS) $(1)/
	for patch in $(2); do \
	    patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	        -d $(1) -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	echo $(3) > $@
endef

$(ECO_KEY):
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES),$(ECO_KEY_NOW))

# Sign-off reads files from the project's root, so the ECO's description
# names the copy's files by their paths from there.
$(ECO_DESCRIPTION): flow/eco/description.py $(ECO_KEY)
	python3 flow/eco/description.py $(ECO_SOURCE) $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The key of the copy's RTL is rewritten only when the RTL changes, so that a
# change to the bench alone does not rebuild the ECO.
ECO_RTL_KEY      := $(ECO_BUILD)/rtl.key

$(ECO_RTL_KEY): $(ECO_KEY)
	cd $(ECO_SOURCE) && sha256sum $(patsubst $(ECO_SOURCE)/%,%,$(ECO_RTL_FILES)) > $(CURDIR)/$@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_NETLIST): $(ECO_RTL_KEY) $(SDC_FUNC) tools/synth.tcl tools/synth_hold.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_HOLD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -n 4 $(ECO_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Checks of the patched copy
# ------------------------------------------------------------------------------

# The checks of the Makefile run on the copy's files and write apart from the
# frozen design's. The copy's netlist is never remade by a sub-make, whose
# synthesis rule is the frozen design's.
HOLD_MAKE = $(MAKE) --no-print-directory -o $(ECO_NETLIST) SIGNOFF_CONFIG=$(HOLD_CONFIG) \
            RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(ECO_NETLIST) \
            CHECKS_DIR=$(ECO_BUILD)/checks

hold-model: $(ECO_KEY)
	cd $(ECO_SOURCE) && python3 model/test_model.py

hold-cases: $(ECO_KEY)
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --check

hold-rtl-check: $(ECO_KEY)
	$(HOLD_MAKE) rtl-check RTL_CHECK_DIR=$(ECO_BUILD)/rtl-check

hold-four-state: $(ECO_KEY)
	$(HOLD_MAKE) four-state FOUR_STATE_DIR=$(ECO_BUILD)/four_state

hold-ring-pair: $(ECO_KEY)
	$(HOLD_MAKE) ring-pair RING_PAIR_RTL=$(ECO_SOURCE)/rtl RING_PAIR_DIR=$(ECO_BUILD)/ring_pair

hold-bench: $(ECO_DESCRIPTION)
	signoff run $(HOLD_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/hold_bench
