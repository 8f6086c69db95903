# ------------------------------------------------------------------------------
# tools.mk
# Command lines of the team's synthesis, layout and checkers
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Run as $(SYNTH) with the variables of the Makefile in the environment.
# The ECO's RTL is built with one more exception to the clock gates.
SYNTH              = gatesyn tools/synth.tcl
SYNTH_HOLD         = gatesyn tools/synth_hold.tcl

# RTL lint with the team's rules for hand-written SystemVerilog. Kit cells and
# macros come from trusted files that are not judged.
LINT               = gatesyn lint --rules chip --portable --no-latches --top $(DESIGN) --ours
LINT_VERSION       = gatesyn --version

# Word-level reference of the RTL for the equivalence check
REFERENCE          = gatesyn ref --top $(DESIGN)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Takes OpenROAD's command line and Tcl. Stage scripts are run as
# $(PNR) -log LOG SCRIPT.
PNR                = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION        = laypnr -version

# Stage hooks for commands that only this tool has; empty where a stage has none
PNR_HOOK_FLOORPLAN =
PNR_HOOK_PLACE     =
PNR_HOOK_REPORT    = tools/hooks/place_report.tcl
PNR_HOOK_CTS       =
PNR_HOOK_FINAL     = tools/hooks/final_wiring.tcl

# Timing of the grade's steps as the sign-off timer reads it, and the grade's
# clock tree hook, which builds the trees again under that timing
PNR_HOOK_TIMING    = tools/hooks/table_timing.tcl
PNR_HOOK_GRADE_CTS = tools/hooks/grade_cts.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

# Four-state simulator, on four threads so that runs side by side share the
# machine. A netlist runs from X with the kit's cell models and no
# timing, and the run exits 1 on $error: $(call SIM_GATES,TOP,FILE_LIST)
SIM_GATES          = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)
SIM_VERSION        = poppy --version
SIM_THREADS       ?= 4

# RTL run in four states, at the bench's time scale: $(call SIM_RTL,TOP,FILES)
SIM_RTL            = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
                     --top $(1) $(2)

# Equivalence checker, driven by a job file. Exit 0 is the only pass.
EQUIV              = eqcheck --config
EQUIV_VERSION      = eqcheck --version

export PNR_HOOK_FLOORPLAN PNR_HOOK_PLACE PNR_HOOK_REPORT PNR_HOOK_CTS PNR_HOOK_FINAL PNR_HOOK_TIMING PNR_HOOK_GRADE_CTS
