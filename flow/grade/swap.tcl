# ------------------------------------------------------------------------------
# swap.tcl
# Grade step 1: LVT to SLVT swaps on failing paths
# ------------------------------------------------------------------------------

source flow/grade/common.tcl
set_thread_count $threads

load_timed_design $grade_start_odb $grade_start_spef

set block  [ord::get_db_block]
set report [open $grade_dir/reports/1_swap.rpt w]
set start_counts [flavour_counts $block]
slack_table $report "Start (ps)"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

swap_batches $report
swap_capture_registers $report

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# Swapped cells whose paths all keep the recovery slack go back to LVT, most
# slack first. A cell whose paths then miss the setup margin is swapped again.
set recovered 0
set kept_after_trial 0
set trials {}
# The slack through a cell is the worst at its data pins, so that a capture
# register counts its setup too.
proc cell_slack {name} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {![get_property $pin is_register_clock]} {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    return $slack
}

dict for {name master} $swapped {
    set slack [cell_slack $name]
    if {$slack - $recover_slack >= $swap_setup_margin} {
        lappend trials [list $name $slack]
    }
}
foreach trial [lsort -real -decreasing -index 1 $trials] {
    set name [lindex $trial 0]
    swap_back $name
    if {[cell_slack $name] < $swap_setup_margin} {
        swap_to_slvt $name
        incr kept_after_trial
    } else {
        incr recovered
    }
}
puts $report ""
puts $report "Recovery: [llength $trials] cells tried back at LVT, $recovered stay LVT, $kept_after_trial swapped again"

# A recovery that left a path failing is mended by one more round of swaps.
set ends [failing_setup_ends]
if {[llength $ends]} {
    set scores [score_cells $ends]
    foreach {name score} [lsort -real -decreasing -stride 2 -index 1 $scores] {
        swap_to_slvt $name
    }
    set reverted [hold_repair]
    puts $report "After recovery: [llength $ends] endpoints failed, [dict size $scores] cells swapped, $reverted refused for hold"
}
puts $report ""

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill and decap cells that abut a swapped cell in its row take its flavour,
# so that the SLVT implant runs on across the gap.
set fill_at [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $fill_masters [$master getName]]} {
        lassign [$inst getLocation] x y
        dict set fill_at "$x $y" $inst
        dict set fill_at "[expr {$x + [$master getWidth]}] $y end" $inst
    }
}
set fill_swapped [dict create]
dict for {name master} $swapped {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    foreach key [list "$x $y end" "$right $y"] {
        if {![dict exists $fill_at $key]} {
            continue
        }
        set fill [dict get $fill_at $key]
        set fill_master [[$fill getMaster] getName]
        if {[string match *$swap_from_suffix $fill_master]} {
            set other [string range $fill_master 0 end-[string length $swap_from_suffix]]$swap_to_suffix
            $fill swapMaster [db_master $other]
            dict set fill_swapped [$fill getName] $fill_master
        }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

slack_table $report "After the swaps (ps)"

set counts [flavour_counts $block]
set share  [slvt_share $counts]
puts $report [format "Standard cells: %d LVT, %d SLVT (%d at the start), %d other; SLVT share %.2f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] [dict get $start_counts SL] \
    [expr {[dict get $counts R] + [dict get $counts other]}] $share $slvt_share_limit]
puts $report "Swapped to SLVT: [dict size $swapped] logic cells and [dict size $fill_swapped] fill cells;\
    [dict size $refused] cells refused for hold"

set by_scene [dict create]
dict for {name scene} $refused {
    dict incr by_scene $scene
}
puts $report "Refused for hold by scene: [expr {[dict size $by_scene] ? $by_scene : "none"}]"
close $report

set stream [open $grade_dir/swapped.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $stream "$name\t[dict get $swapped $name]\t[[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $fill_swapped]] {
    puts $stream "$name\t[dict get $fill_swapped $name]\t[[[$block findInst $name] getMaster] getName]"
}
close $stream

set stream [open $grade_dir/refused.txt w]
foreach name [lsort [dict keys $refused]] {
    puts $stream "$name\t[dict get $refused $name]"
}
close $stream

puts [read [open $grade_dir/reports/1_swap.rpt]]

if {$share > $slvt_share_limit} {
    error [format "SLVT share %.2f%% is over the limit of %.0f%%" $share $slvt_share_limit]
}

write_db $grade_dir/1_swap.odb
