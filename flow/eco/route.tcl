# ------------------------------------------------------------------------------
# route.tcl
# ECO step 4: incremental global and detailed routes
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/eco/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $eco_dir/3_place.odb
set ::clock_tree_built 1
read_mode_constraints
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routes of changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins differ from the start. The wires of
# every other net stay as release 1.0 routed them.
global_route -start_incremental
set changed [changed_nets $block $eco_dir/start_nets.tsv]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "ECO route: [llength $changed] nets routed again"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/4_route.drc.rpt -verbose 1

check_start_cells $block $eco_dir/start_cells.tsv $eco_dir/removed.txt

write_db $eco_dir/4_route.odb
