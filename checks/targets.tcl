# ------------------------------------------------------------------------------
# targets.tcl
# Targets of a laid-out design that sign-off leaves open
# ------------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The SLVT share is the specification's limit. The 30 ps of skew allowed at
# port registers is held at every register of a clock, and insertion delay to
# half the period, because the 5% derates grow with it on paths that share no
# clock buffers.
set slvt_share_limit       32.0
set clock_skew_limit       30.0
set clock_insertion_share  0.5

set failures 0
proc figure {name value limit} {
    global failures report
    if {$value <= $limit} {
        set result pass
    } else {
        set result FAIL
        incr failures
    }
    set line [format "%-4s  %-24s %10.2f %10.2f" $result $name $value $limit]
    puts $line
    puts $report $line
}

proc unreadable {name reason} {
    global failures report
    set line [format "FAIL  %-24s %s" $name $reason]
    puts $line
    puts $report $line
    incr failures
}

set database $::env(CHECK_DATABASE)
set report_file $::env(CHECKS_DIR)/targets.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-4s  %-24s %10s %10s" "" figure value limit]

if {![file readable $database]} {
    unreadable database "cannot read $database"
    close $report
    exit 1
}

# ------------------------------------------------------------------------------
# Threshold voltage flavours
# ------------------------------------------------------------------------------

# Cells without signal pins (taps, fill, decaps) and macros are not counted.
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set counts [dict create L 0 SL 0 R 0 other 0]
set signal_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![dict exists $signal_masters $name]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        dict set signal_masters $name $signal
    }
    if {![dict get $signal_masters $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d, other %d" $cells \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts other]]
if {$cells == 0} {
    unreadable slvt_share_pct "no standard cells in $database"
} else {
    figure slvt_share_pct [expr {100.0 * [dict get $counts SL] / $cells}] $slvt_share_limit
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Latency at the register clock pins, at the slow corner in the functional
# mode. The derates are taken off, so the figures belong to the tree alone and
# timing analysis adds OCV on top.
if {$::env(CHECK_CLOCK_TREE)} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(RC_SCRIPT)
    set_wire_rc -clock -layer $clock_wire_layer

    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
        unreadable clocks "no clock in $::env(SDC_FUNC)"
    }
    if {$::env(CHECK_SPEF) eq ""} {
        puts "clock figures from parasitics estimated at placement"
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -placement
    } elseif {[file readable $::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
    } else {
        unreadable parasitics "cannot read $::env(CHECK_SPEF)"
        set clocks {}
    }
    unset_timing_derate

    # Register clock pins of standard cells only. The SRAM clock pins run early
    # on purpose, so they are left out of the spread.
    set register_pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set master [[odb::dbInst_getMaster [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]] getName]
        if {[string match fakeram* $master]} {
            continue
        }
        lappend register_pins $pin
    }

    foreach clock $clocks {
        set name   [get_name $clock]
        set period [get_property $clock period]
        set earliest -1.0
        set latest   -1.0
        foreach pin $register_pins {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            if {$earliest < 0 || $arrival < $earliest} {
                set earliest $arrival
            }
            set latest [expr {max($latest, $arrival)}]
        }
        if {$latest < 0} {
            unreadable ${name}_clock "no arrival at register clock pins"
            continue
        }
        figure ${name}_skew_ps      [expr {$latest - $earliest}] $clock_skew_limit
        figure ${name}_insertion_ps $latest [expr {$clock_insertion_share * $period}]
    }
} else {
    set line "skip  clock figures, the database is from before the clock tree"
    puts $line
    puts $report $line
}

close $report
if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all pass"
