# ------------------------------------------------------------------------------
# fill.tcl
# ECO step 5: fill and supply connections
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/common.tcl
set_thread_count $threads

foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $eco_dir/4_route.odb

set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_start_cells $block $eco_dir/start_cells.tsv $eco_dir/removed.txt

write_db $eco_dir/5_fill.odb
