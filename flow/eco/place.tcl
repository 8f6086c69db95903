# ------------------------------------------------------------------------------
# place.tcl
# ECO step 3: repair and legalize the new logic
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/eco/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $eco_dir/2_stitch.odb
set ::clock_tree_built 1
read_mode_constraints
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start cells held
# ------------------------------------------------------------------------------

# Repair may size and buffer only new logic. Start cells are locked and
# untouchable, and so are the start nets whose pins the ECO left alone.
set locked [lock_start_cells $block $eco_dir/start_cells.tsv]
set locked_cells [lmap entry $locked {lindex $entry 0}]
set_dont_touch $locked_cells
set changed [changed_nets $block $eco_dir/start_nets.tsv]
set changed_names [dict create]
foreach net $changed {
    dict set changed_names [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed_names [$net getName]]} {
        lappend held_nets $net
    }
}
set_dont_touch $held_nets
puts "ECO place: [llength $locked_cells] start cells and [llength $held_nets] start nets held,\
    [llength $changed] nets new or changed"

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

estimate_parasitics -placement

proc report_new_paths {label} {
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {max min} {
            set paths [find_timing_paths -path_delay $corner -group_path_count 1 \
                -through [get_pins -of_objects [get_cells $::eco_new_cells]]]
            if {[llength $paths]} {
                puts [format "ECO %s: %s %s slack through new cells %.1f ps" $label $mode $corner \
                    [get_property [lindex $paths 0] slack]]
            }
        }
    }
    set_mode func
}

set eco_new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isPhysicalOnly]} {
        lappend eco_new_cells [$inst getName]
    }
}
report_new_paths before

with_test_controls_free {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_new_hold_margin -hold_missed_only

set eco_new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isPhysicalOnly]} {
        lappend eco_new_cells [$inst getName]
    }
}
report_new_paths repaired

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

detailed_placement

# Legalization takes the new cells to free sites, which in the loader's dense
# area can lie far from their seeds, so setup and hold are repaired again from
# the legal places, and the cells that this adds or sizes are legalized too.
estimate_parasitics -placement
report_new_paths legalized
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_new_hold_margin -hold_missed_only
detailed_placement
set eco_new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isPhysicalOnly]} {
        lappend eco_new_cells [$inst getName]
    }
}

optimize_mirroring
check_placement -verbose
global_connect

unset_dont_touch $locked_cells
unset_dont_touch $held_nets
unlock_start_cells $locked
check_start_cells $block $eco_dir/start_cells.tsv $eco_dir/removed.txt

estimate_parasitics -placement
report_new_paths placed
puts "ECO place: [llength $eco_new_cells] new cells"

write_db  $eco_dir/3_place.odb
write_def $eco_dir/3_place.def
