# ------------------------------------------------------------------------------
# common.tcl
# Procedures shared by the grade's steps
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/grade/settings.tcl

if {![info exists ::env(GRADE_DIR)] || $::env(GRADE_DIR) eq ""} {
    error "GRADE_DIR names no folder"
}
set grade_dir $::env(GRADE_DIR)
file mkdir $grade_dir/reports

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

# Both corners in both modes, on the given parasitics. The timing hook sets the
# delay calculation that sign-off uses, gate inputs switching one at a time.
proc load_timed_design {odb spef} {
    read_corner_libraries
    read_db $odb
    set ::clock_tree_built 1
    read_mode_constraints
    read_spef $spef
    if {[info exists ::env(PNR_HOOK_TIMING)] && $::env(PNR_HOOK_TIMING) ne ""} {
        source $::env(PNR_HOOK_TIMING)
    }
}

# Worst slack, total negative slack and failing endpoints of one scene and side
proc scene_slack {scene side {margin 0}} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e30]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < $margin} {
            set total [expr {$total + $slack - $margin}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc slack_table {stream title} {
    puts $stream $title
    puts $stream [format "  %-12s %9s %10s %7s %9s %10s %7s" scene setup tns ends hold tns ends]
    foreach scene {slow fast shift_slow shift_fast} {
        lassign [scene_slack $scene max] setup_worst setup_total setup_failing
        lassign [scene_slack $scene min] hold_worst hold_total hold_failing
        puts $stream [format "  %-12s %9.2f %10.1f %7d %9.2f %10.1f %7d" $scene \
            $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
    puts $stream ""
}

# ------------------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------------------

# Each failing path is classed by its ends, ports and SRAMs first, then by the
# unit that captures it.
set endpoint_classes {
    kern_outputs      "kern_* outputs"
    port_outputs      "other output ports"
    kern_ready        "kern_ready fan-out"
    port_inputs       "other input ports"
    sram_output       "SRAM output"
    window_read       "window read"
    lane_multiply     "lane multiply"
    lag_zero_square   "lag-zero square"
    accumulate        "accumulate"
    metric            "metric normalize and square"
    other             "other logic"
}

proc path_class {end} {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set start     [get_full_name $start_pin]
    set finish    [get_full_name $end_pin]
    if {[get_property $end_pin is_port]} {
        return [expr {[string match kern_* $finish] ? "kern_outputs" : "port_outputs"}]
    }
    if {[get_property $start_pin is_port]} {
        return [expr {$start eq "kern_ready" ? "kern_ready" : "port_inputs"}]
    }
    set start_inst [get_property $start_pin instance]
    if {[string match fakeram* [get_property $start_inst ref_name]]} {
        return sram_output
    }
    if {[string match u_window.* $start]} {
        return window_read
    }
    switch -glob -- $finish {
        g_lane*                       { return lane_multiply }
        u_accumulator.square*         { return lag_zero_square }
        u_accumulator.power*          { return lag_zero_square }
        u_accumulator.*               { return accumulate }
        u_metric.*                    { return metric }
    }
    return other
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc db_master {name} {
    return [[ord::get_db] findMaster $name]
}

# Standard cells with signal pins, by flavour, as the target check counts them
proc flavour_counts {block} {
    set counts [dict create L 0 SL 0 R 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp $::fill_masters [$master getName]]
            || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc slvt_share {counts} {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    return [expr {100.0 * [dict get $counts SL] / $cells}]
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# An LVT cell may be swapped if it has an SLVT twin, is no clock gate or clock
# tree cell and drives no clock pin.
set twin [dict create]
proc swappable {inst_name} {
    global twin swap_kept_masters swap_kept_cells swap_from_suffix swap_to_suffix
    if {[dict exists $twin $inst_name]} {
        return [expr {[dict get $twin $inst_name] ne ""}]
    }
    set result ""
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[string match *$swap_from_suffix $master] && ![regexp $swap_kept_masters $master]
        && ![regexp $swap_kept_cells $inst_name]} {
        set other [string range $master 0 end-[string length $swap_from_suffix]]$swap_to_suffix
        if {[db_master $other] ne "NULL" && [get_lib_cells -quiet */$other] ne ""} {
            set result $other
            foreach pin [get_pins -of_objects [get_cells $inst_name]] {
                if {[get_property $pin is_clock] && [get_property $pin direction] eq "output"} {
                    set result ""
                    break
                }
            }
        }
    }
    dict set twin $inst_name $result
    return [expr {$result ne ""}]
}

# Swapped cells and their start masters
set swapped [dict create]
# Cells that a hold check refused, with the scene
set refused [dict create]

proc swap_to_slvt {name} {
    global swapped twin
    set cell [get_cells $name]
    dict set swapped $name [get_property $cell ref_name]
    replace_cell $cell [dict get $twin $name]
}

proc swap_back {name} {
    global swapped
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
}

# ------------------------------------------------------------------------------
# Scores
# ------------------------------------------------------------------------------

# Each failing endpoint gives each candidate cell on its worst path the cell's
# delay there, weighted by the endpoint's shortfall. The swap takes about a
# fifth of an LVT cell's delay off, so long stages on many deep misses score
# highest.
proc failing_setup_ends {} {
    find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
        -endpoint_path_count $::swap_setup_paths -slack_max $::swap_setup_margin
}

proc score_cells {ends} {
    global swapped refused
    set scores [dict create]
    foreach end $ends {
        set shortfall [expr {$::swap_setup_margin - [get_property $end slack]}]
        set previous ""
        foreach point [get_property $end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![get_property $pin is_port]
                && [get_property $pin direction] eq "output"} {
                set name [get_full_name [get_property $pin instance]]
                if {![dict exists $swapped $name] && ![dict exists $refused $name] && [swappable $name]} {
                    set score [expr {($arrival - $previous) * $shortfall}]
                    if {[dict exists $scores $name]} {
                        set score [expr {$score + [dict get $scores $name]}]
                    }
                    dict set scores $name $score
                }
            }
            set previous $arrival
        }
    }
    return $scores
}

# ------------------------------------------------------------------------------
# Hold after each batch
# ------------------------------------------------------------------------------

# Every swapped cell on a path below the hold margin, in any scene, goes back
# to LVT and is never taken again. The check repeats until no such path
# remains.
proc hold_repair {} {
    global swapped refused
    set reverted 0
    while {1} {
        set found {}
        foreach scene {slow fast shift_slow shift_fast} {
            foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                             -endpoint_path_count $::swap_hold_paths -slack_max $::swap_hold_margin] {
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} {
                        continue
                    }
                    set name [get_full_name [get_property $pin instance]]
                    if {[dict exists $swapped $name] && $name ni $found} {
                        lappend found $name
                        dict set refused $name $scene
                    }
                }
            }
        }
        if {[llength $found] == 0} {
            return $reverted
        }
        foreach name $found {
            swap_back $name
        }
        incr reverted [llength $found]
    }
}

# ------------------------------------------------------------------------------
# Batches
# ------------------------------------------------------------------------------

proc worst_hold {} {
    set hold 1e30
    foreach scene {slow fast shift_slow shift_fast} {
        set hold [expr {min($hold, [lindex [scene_slack $scene min] 0])}]
    }
    return $hold
}

proc swap_batches {report} {
    global swapped swap_batch_limit swap_batch_cells swap_setup_margin
    puts $report "Batches (slow corner, functional mode; hold is the worst of the four scenes)"
    puts $report [format "  %5s %7s %8s %9s %10s %7s %9s %8s" batch taken refused setup tns ends hold swapped]
    for {set batch 1} {$batch <= $swap_batch_limit} {incr batch} {
        set ends [failing_setup_ends]
        if {[llength $ends] == 0} {
            break
        }
        set scores [score_cells $ends]
        if {[dict size $scores] == 0} {
            puts $report "  no candidate cell left on the [llength $ends] failing paths"
            break
        }
        set taken 0
        foreach {name score} [lsort -real -decreasing -stride 2 -index 1 $scores] {
            if {$taken >= $swap_batch_cells} {
                break
            }
            swap_to_slvt $name
            incr taken
        }
        set reverted [hold_repair]

        lassign [scene_slack slow max $swap_setup_margin] setup total failing
        set line [format "  %5d %7d %8d %9.2f %10.1f %7d %9.2f %8d" $batch $taken $reverted $setup $total \
            $failing [worst_hold] [dict size $swapped]]
        puts $report $line
        puts $line
        flush $report
    }
}

# Endpoints that still fail have no LVT cell left on their worst paths. Their
# capture registers go to SLVT, whose setup time is shorter, and stay so only
# where hold allows.
proc swap_capture_registers {report} {
    global swapped refused swap_setup_margin
    set captured 0
    foreach end [failing_setup_ends] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {![dict exists $swapped $name] && ![dict exists $refused $name] && [swappable $name]} {
            swap_to_slvt $name
            incr captured
        }
    }
    set reverted [hold_repair]
    lassign [scene_slack slow max $swap_setup_margin] setup total failing
    puts $report [format "  capture registers: %d taken, %d refused, setup %.2f, tns %.1f, %d ends" \
        $captured $reverted $setup $total $failing]
}
