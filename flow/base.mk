# ------------------------------------------------------------------------------
# base.mk
# Frozen release 1.0 layout and its checksum
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The frozen design's sources and
# flow in the checkout build release 1.0, and the selection-hold ECO starts
# from its routed database.

BASE_ODB      := $(FINAL_ODB)
BASE_DEF      := $(FINAL_DEF)
BASE_NETLIST  := $(FINAL_NETLIST)
BASE_GDS      := $(FINAL_GDS)

# Checksum of the routed DEF of the release 1.0 release run
BASE_DEF_SUM  := flow/base_def.sha256
BASE_CHECKED  := $(FLOW_DIR)/6_final.checked

export BASE_ODB BASE_DEF BASE_NETLIST

.PHONY: base

base: $(BASE_CHECKED) $(BASE_GDS)

# The build must give the released layout, or the ECO would start from another
# one. A tool update that moves the layout stops here.
$(BASE_CHECKED): $(BASE_DEF) $(BASE_DEF_SUM)
	cd $(FLOW_DIR) && sha256sum --quiet -c $(CURDIR)/$(BASE_DEF_SUM) \
	    || { echo "the frozen layout differs from the release 1.0 layout ($(BASE_DEF_SUM))"; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
# Signed-off layouts
# ------------------------------------------------------------------------------

# The delivered design's netlist and routed DEF and the grade's routed DEF,
# as built for the whole sign-off runs of runs/signoff.csv. A patch that
# reaches the delivered copy, or a tool update, stops here.
LAYOUT_SUMS := flow/layouts.sha256

.PHONY: layouts-check

layouts-check: $(LAYOUT_SUMS)
	cd $(BUILD) && sha256sum -c $(abspath $(LAYOUT_SUMS)) \
	    || { echo "a signed-off result differs from $(LAYOUT_SUMS)"; exit 1; }
