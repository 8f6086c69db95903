# ------------------------------------------------------------------------------
# synth_hold.tcl
# Synthesis of the selection-hold ECO's RTL
# ------------------------------------------------------------------------------

# The ECO's netlist is built by the frozen script with one more exception to
# the inferred clock gates. The selected pair sits behind its own gate, and its
# hold decision stays a multiplexer, which would otherwise become a late enable
# of a second gate.
rename set_clock_gating frozen_set_clock_gating

proc set_clock_gating {args} {
    set index [lsearch -exact $args -except]
    if {$index < 0} {
        error "the frozen script's clock gating has no -except list"
    }
    lset args [expr {$index + 1}] [concat [lindex $args [expr {$index + 1}]] \
        {*u_selector/pair_time* *u_selector/pair_freq*}]
    frozen_set_clock_gating {*}$args
}

source tools/synth.tcl
