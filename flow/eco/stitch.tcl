# ------------------------------------------------------------------------------
# stitch.tcl
# ECO step 2: stitch the new scan flops into the chains
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/common.tcl
set_thread_count $threads

foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $eco_dir/1_insert.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chains as stitched in the start
# ------------------------------------------------------------------------------


# The scan load of a net: a flop's SI, a lockup latch, or a scan output, also
# behind the buffers and inverter pairs that repair put in. Gives
# {kind object feeding_net inversions}.
proc scan_load {net depth inversions} {
    global scan_out_port
    foreach bterm [$net getBTerms] {
        if {[string match "$scan_out_port*" [$bterm getName]]} {
            return [list port $bterm $net $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            return [list flop $inst $net $inversions]
        }
        if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            return [list lockup $inst $net $inversions]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
            continue
        }
        set inverting [string match INV* $master]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [scan_load [$output getNet] [expr {$depth + 1}] [expr {$inversions + $inverting}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc output_of {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no scan net"
}

# Each chain is a list of {kind object feeding_net}, from the first load of
# scan_in to scan_out.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set elements {}
    while 1 {
        set element [scan_load $net 0 0]
        if {![llength $element]} {
            error "chain $chain breaks after [llength $elements] elements at net [$net getName]"
        }
        lappend elements $element
        if {[lindex $element 0] eq "port"} {
            break
        }
        set net [output_of [lindex $element 1]]
    }
    if {[[lindex $elements end 1] getName] ne "$scan_out_port\[$chain\]"} {
        error "chain $chain ends at [[lindex $elements end 1] getName]"
    }
    lappend chains $elements
}

proc flop_count {elements} {
    set count 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Each new flop goes between the nearest pair of neighbouring core-clock flops,
# in a chain that keeps all chains within the balance. No flop goes to a
# chain's end, so that each scan output keeps its last flop.
set new_flops {}
set stream [open $eco_dir/added.txt]
foreach line [split [read $stream] \n] {
    lassign $line name master
    if {[string match SDF* $master]} {
        lappend new_flops [$block findInst $name]
    }
}
close $stream

set inserted {}
foreach flop $new_flops {
    if {[clock_port [$flop findITerm CLK]] ne $scan_core_clock} {
        error "new flop [$flop getName] is not on $scan_core_clock"
    }
    lassign [inst_center $flop] fx fy
    set lengths [lmap elements $chains {flop_count $elements}]
    set best {}
    set best_cost -1
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set grown [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
        set shortest [tcl::mathfunc::min {*}$grown]
        if {[tcl::mathfunc::max {*}$grown] > $shortest * (1.0 + $scan_balance)} {
            continue
        }
        set elements [lindex $chains $chain]
        for {set index 1} {$index < [llength $elements]} {incr index} {
            lassign [lindex $elements [expr {$index - 1}]] kind_before before
            lassign [lindex $elements $index] kind after
            if {$kind_before ne "flop" || $kind ne "flop"
                || [clock_port [$before findITerm CLK]] ne $scan_core_clock
                || [clock_port [$after findITerm CLK]] ne $scan_core_clock} {
                continue
            }
            lassign [inst_center $before] bx by
            lassign [inst_center $after] ax ay
            set cost [expr {abs($bx - $fx) + abs($by - $fy) + abs($ax - $fx) + abs($ay - $fy)}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    if {![llength $best]} {
        error "no place in the chains for [$flop getName]"
    }
    lassign $best chain index
    set elements [lindex $chains $chain]
    lassign [lindex $elements $index] kind after feed
    set output [output_of $flop]

    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $feed
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $output
    set elements [linsert $elements $index [list flop $flop $feed [lindex $elements $index 3]]]
    lset elements [expr {$index + 1}] 2 $output
    lset elements [expr {$index + 1}] 3 0
    lset chains $chain $elements
    lappend inserted [list $flop $chain [expr {double($best_cost) / [$block getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The kit's scan flop has an inverted output only, so a chain delivers its
# bits inverted when its flops and the inverters between them are odd.
set report [open $eco_dir/scan_chains.rpt w]
# Positions count the flops from the scan input, the first being 1. The path
# is the length of the two scan links through the new flop, from the places
# before legalization.
puts $report [format "%-6s %6s %4s %6s  %-14s" chain flops lock added output]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [lindex $chains $chain]
    set flops [flop_count $elements]
    lappend lengths $flops
    set lockups 0
    set inversions $flops
    foreach element $elements {
        if {[lindex $element 0] eq "lockup"} {
            incr lockups
        }
        incr inversions [lindex $element 3]
    }
    set added 0
    foreach entry $inserted {
        if {[lindex $entry 1] == $chain} {
            incr added
        }
    }
    puts $report [format "%-6d %6d %4d %6d  %-14s" $chain $flops $lockups $added \
        [expr {$inversions % 2 ? "inverted" : "as shifted in"}]]
}
puts $report ""
puts $report [format "%-44s %6s %9s %8s" flop chain position links_um]
foreach entry $inserted {
    lassign $entry flop chain path
    set position 0
    foreach element [lindex $chains $chain] {
        if {[lindex $element 0] eq "flop"} {
            incr position
        }
        if {[lindex $element 1] eq $flop} {
            break
        }
    }
    puts $report [format "%-44s %6d %9d %8.1f" [$flop getName] $chain $position $path]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "ECO scan stitch: %d flops inserted, chains of %d to %d flops (%.2f%%)" \
    [llength $inserted] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

write_db $eco_dir/2_stitch.odb
