# ------------------------------------------------------------------------------
# gds.mk
# Layer comparison of the speed grades' GDS
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/eco.mk.

PYTHON_EXE         ?= python3

# The grade's GDS comes from the threshold-voltage swap, which changes the
# SLVT (97/0) and LVT (98/0) implants and nothing else. Every LVT cell's
# implant covers exactly what its SLVT twin's does, so the two merged
# together must still match.
GDS_LAYERS_START   ?= $(ECO_FINAL_GDS)
GDS_LAYERS_GRADE   ?=
GDS_LAYERS_DIR     ?= $(BUILD)/gds_layers
GDS_LAYERS_TOP     ?= $(DESIGN)
GDS_LAYERS_IGNORE  ?= 97/0 98/0
GDS_LAYERS_UNION   ?= 97/0+98/0
GDS_LAYERS_THREADS ?= 4

GDS_LAYERS_FLAGS    = --top $(GDS_LAYERS_TOP) $(addprefix --ignore ,$(GDS_LAYERS_IGNORE)) \
                      $(addprefix --union ,$(GDS_LAYERS_UNION)) --threads $(GDS_LAYERS_THREADS)

.PHONY: gds-layers gds-layers-fault

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

gds-layers: checks/gds_layers.py $(GDS_LAYERS_START) $(GDS_LAYERS_GRADE)
	$(if $(GDS_LAYERS_GRADE),,$(error GDS_LAYERS_GRADE, the speed grade's GDS, is not set))
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON_EXE) checks/gds_layers.py $(GDS_LAYERS_FLAGS) --report $(GDS_LAYERS_DIR)/gds_layers.rpt \
	    $(GDS_LAYERS_START) $(GDS_LAYERS_GRADE) 2>&1 | tee $(GDS_LAYERS_DIR)/gds_layers.log

# ------------------------------------------------------------------------------
# Moved shape
# ------------------------------------------------------------------------------

# M2 drawing, moved across its horizontal tracks by one pitch
GDS_FAULT_LAYER    ?= 20/0
GDS_FAULT_STEP     ?= 0.036
GDS_FAULT_COPY     := $(GDS_LAYERS_DIR)/moved_shape.gds
GDS_FAULT_REPORT   := $(GDS_LAYERS_DIR)/gds_layers_fault.rpt
GDS_FAULT_LOG      := $(GDS_LAYERS_DIR)/gds_layers_fault.log

# The comparison must end in a difference (exit 1) and name the moved layer.
# An error exits 2, so a crash is never taken for a caught fault.
gds-layers-fault: checks/gds_layers.py checks/gds_move_shape.py $(GDS_LAYERS_START) $(GDS_LAYERS_GRADE)
	$(if $(GDS_LAYERS_GRADE),,$(error GDS_LAYERS_GRADE, the speed grade's GDS, is not set))
	@mkdir -p $(GDS_LAYERS_DIR)
	rm -f $(GDS_FAULT_COPY) $(GDS_FAULT_REPORT)
	$(PYTHON_EXE) checks/gds_move_shape.py --top $(GDS_LAYERS_TOP) --layer $(GDS_FAULT_LAYER) \
	    --dy $(GDS_FAULT_STEP) $(GDS_LAYERS_GRADE) $(GDS_FAULT_COPY) 2>&1 | tee $(GDS_FAULT_LOG)
	status=0; \
	$(PYTHON_EXE) checks/gds_layers.py $(GDS_LAYERS_FLAGS) --report $(GDS_FAULT_REPORT) \
	    $(GDS_LAYERS_START) $(GDS_FAULT_COPY) >> $(GDS_FAULT_LOG) 2>&1 || status=$$?; \
	tail -n 3 $(GDS_FAULT_LOG); \
	if [ $$status -ne 1 ]; then echo "GDS FAULT MISSED: comparison exit $$status, not 1"; exit 1; fi; \
	if ! awk -v layer=$(GDS_FAULT_LAYER) '$$1 == "differs" && $$2 == layer { found = 1 } END { exit !found }' \
	    $(GDS_FAULT_REPORT); then echo "GDS FAULT MISSED: $(GDS_FAULT_LAYER) not named"; exit 1; fi
	@echo "GDS FAULT CAUGHT: $(GDS_FAULT_LAYER) named as differing"
	rm -f $(GDS_FAULT_COPY)
