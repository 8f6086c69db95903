# ------------------------------------------------------------------------------
# size.tcl
# Grade step 2: sizing on the paths that still fail
# ------------------------------------------------------------------------------

source flow/grade/common.tcl
set_thread_count $threads

load_timed_design $grade_dir/1_swap.odb $grade_start_spef
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set block  [ord::get_db_block]
set report [open $grade_dir/reports/2_size.rpt w]
slack_table $report "After the swaps (ps)"

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Fill goes first, so that larger cells find free sites.
global_route -start_incremental
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# Only cells on the worst paths of failing endpoints may change. Clock gates
# and the clock tree stay as they are.
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count $size_paths -slack_max $size_setup_margin]
set open_cells [dict create]
foreach end $ends {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        set master [get_property [get_cells $name] ref_name]
        if {![regexp $swap_kept_masters $master] && ![regexp $swap_kept_cells $name]} {
            dict set open_cells $name 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $open_cells [$inst getName]] && ![$inst isPhysicalOnly]} {
        lappend held $inst
    }
}
set_dont_touch $held
puts $report "[llength $ends] failing paths, [dict size $open_cells] cells open to sizing"

repair_timing -setup -sequence size -setup_margin $size_setup_margin -skip_last_gasp
unset_dont_touch $held

# Sizing loads some inputs more, and paths that passed before may now fail.
# LVT cells and capture registers on every path still short go to SLVT, by
# the first attempt's rules.
set swap_setup_margin $size_setup_margin
swap_batches $report
swap_capture_registers $report

set resized [dict create]
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $start 0]} {
        dict set resized $name [lindex $start 0]
    }
}

# A resized cell on a path below the hold margin in any scene takes its
# start master back.
set reverted 0
foreach scene {slow fast shift_slow shift_fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                     -endpoint_path_count $swap_hold_paths -slack_max $swap_hold_margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name [get_property $pin instance]]
            if {[dict exists $resized $name]} {
                replace_cell [get_cells $name] [dict get $resized $name]
                dict unset resized $name
                incr reverted
            }
        }
    }
}
puts $report "[dict size $resized] cells resized, $reverted taken back for hold"

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Only resized cells may move here, and no further than the bound.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $size_max_move
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Sizing may also shift a neighbour to make room, so every cell that left its
# start place is listed.
set moves [open $grade_dir/moved.txt w]
set moved_cells [dict create]
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $start master start_x start_y
    if {$x != $start_x || $y != $start_y} {
        set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
        puts $moves [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
            [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
        dict set moved_cells $name 1
    }
}
close $moves
puts $report [format "%d cells moved, the farthest %.2f um (bound %.1f um)" [dict size $moved_cells] $farthest \
    $size_max_move]
if {$farthest > $size_max_move} {
    error [format "a cell moved %.2f um, over the bound of %.1f um" $farthest $size_max_move]
}

# ------------------------------------------------------------------------------
# Routes of changed nets
# ------------------------------------------------------------------------------

set touched [dict create]
foreach name [lsort -unique [concat [dict keys $resized] [dict keys $moved_cells]]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts $report "[dict size $touched] nets routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $grade_dir/reports/2_size.drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

set stream [open $grade_dir/resized.txt w]
dict for {name master} $resized {
    puts $stream "$name\t$master\t[[[$block findInst $name] getMaster] getName]"
}
close $stream
close $report
puts [read [open $grade_dir/reports/2_size.rpt]]

write_db $grade_dir/2_size.odb
