# ------------------------------------------------------------------------------
# base.mk
# Release 1.0 layout rebuilt from the repository's history
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The functional ECO of release
# 1.1 starts from this layout.

BASE_COMMIT   := 172a4397a14daf5c86c32daf36d8bcf43b1c057e
BASE_DIR      := $(BUILD)/base
BASE_SOURCE   := $(BASE_DIR)/source
BASE_STAMP    := $(BASE_DIR)/source.commit
BASE_FLOW_DIR := $(BASE_SOURCE)/build/flow
BASE_ODB      := $(BASE_FLOW_DIR)/6_final.odb
BASE_DEF      := $(BASE_FLOW_DIR)/6_final.def
BASE_NETLIST  := $(BASE_FLOW_DIR)/6_final.v
BASE_GDS      := $(BASE_FLOW_DIR)/6_final.gds

# Checksum of the routed DEF of the release 1.0 release run
BASE_DEF_SUM  := flow/base_def.sha256
BASE_CHECKED  := $(BASE_DIR)/layout.checked

export BASE_ODB BASE_DEF BASE_NETLIST

.PHONY: base

base: $(BASE_CHECKED) $(BASE_GDS)

# The sources are taken out of the history by content, so a stamp from
# another commit or an interrupted extraction starts the copy again. A
# shallow clone fetches the one commit from its origin.
$(BASE_STAMP):
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 \
	    || { echo "release 1.0 needs the repository's history: this folder is not a git checkout"; exit 1; }
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null \
	    || { test "$$(git rev-parse --is-shallow-repository)" = true \
	         && echo "shallow clone: fetching release 1.0 ($(BASE_COMMIT)) from origin" \
	         && git fetch --quiet --depth=1 origin $(BASE_COMMIT) \
	         && git cat-file -e $(BASE_COMMIT)^{commit}; } \
	    || { echo "release 1.0 needs the repository's history: commit $(BASE_COMMIT) is missing"; exit 1; }
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	echo $(BASE_COMMIT) > $@

ifneq ($(wildcard $(BASE_STAMP)),)
ifneq ($(shell cat $(BASE_STAMP)),$(BASE_COMMIT))
.PHONY: $(BASE_STAMP)
endif
endif

# Release 1.0 is built by its own Makefile and scripts, with none of this
# build's settings passed down.
BASE_MAKE = cd $(BASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
            $(MAKE) --no-print-directory THREADS=$(THREADS)

$(BASE_ODB) $(BASE_DEF) $(BASE_NETLIST) &: $(BASE_STAMP)
	$(BASE_MAKE) final

# The rebuild must give the released layout, or the ECO would start from
# another one.
$(BASE_CHECKED): $(BASE_DEF) $(BASE_DEF_SUM)
	cd $(BASE_FLOW_DIR) && sha256sum --quiet -c $(CURDIR)/$(BASE_DEF_SUM) \
	    || { echo "the rebuilt release 1.0 layout differs from the released one ($(BASE_DEF_SUM))"; exit 1; }
	touch $@

$(BASE_GDS): $(BASE_DEF)
	$(BASE_MAKE) gds
