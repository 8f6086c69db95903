# ------------------------------------------------------------------------------
# gate.tcl
# SRAM clock gates placed on the delivered layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/eco/common.tcl
source flow/lp/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db $::env(LP_START_ODB)
set ::clock_tree_built 1
read_mode_constraints
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

remove_fillers
write_start_state $block $eco_dir/start_cells.tsv
write_start_nets $block $eco_dir/start_nets.tsv

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_start_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the start database"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Gates in place of the pin-side buffers
# ------------------------------------------------------------------------------

# Each gate takes the clock branch at the input of the buffer that drives the
# macro's clock pin, its enable from the net on the macro's chip enable, and a
# tie cell of its own on its test enable.
set gate_master [$db findMaster $lp_gate_master]
set tie_master  [$db findMaster $lp_tie_master]
set removed [open $eco_dir/removed.txt w]
set gates {}
set stream [open $eco_dir/gates.txt]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] ne "gate"} {
        continue
    }
    lassign $line - gate_name macro_name
    set macro    [find_start_inst $macro_name]
    set pin_net  [[$macro findITerm $sram_clock_pin] getNet]
    set enable   [[$macro findITerm ce_in] getNet]

    set buffer ""
    foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $lp_replaced_master} {
        error "$macro_name: its clock pin is not driven by a $lp_replaced_master"
    }
    if {[llength [$pin_net getITerms]] != 2} {
        error "$macro_name: the pin-side buffer [$buffer getName] drives more than the clock pin"
    }
    set branch [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] x y
    set orient [$buffer getOrient]
    puts $removed "[$buffer getName] [[$buffer getMaster] getName] $x $y"
    odb::dbInst_destroy $buffer

    set gate [odb::dbInst_create $block $gate_master [db_name $gate_name]]
    if {$gate eq "NULL"} {
        error "cell $gate_name exists already"
    }
    [$gate findITerm CLK]  connect $branch
    [$gate findITerm ENA]  connect $enable
    [$gate findITerm GCLK] connect $pin_net
    $gate setLocation $x $y
    $gate setOrient $orient
    $gate setPlacementStatus PLACED

    set tie_name  [string map {.u_cell .u_tie} $gate_name]
    set tie       [odb::dbInst_create $block $tie_master [db_name $tie_name]]
    set test_net  [odb::dbNet_create $block [db_name [string map {.u_cell .test_enable} $gate_name]]]
    [$tie findITerm L]   connect $test_net
    [$gate findITerm SE] connect $test_net
    $tie setLocation [expr {$x + round([[$gate getMaster] getWidth])}] $y
    $tie setOrient $orient
    $tie setPlacementStatus PLACED

    lappend gates [list $gate $tie $macro]
}
close $stream
close $removed
if {[llength $gates] == 0} {
    error "no gate in $eco_dir/gates.txt"
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Only the gates and tie cells move, into free sites at the old buffers.
set locked [lock_start_cells $block $eco_dir/start_cells.tsv]
detailed_placement
check_placement -verbose
global_connect
unlock_start_cells $locked
check_start_cells $block $eco_dir/start_cells.tsv $eco_dir/removed.txt

# ------------------------------------------------------------------------------
# Gate report
# ------------------------------------------------------------------------------

set report [open $eco_dir/gates.tsv w]
puts $report [join {gate cell x_um y_um pin_distance_um tie tie_distance_um} \t]
foreach entry $gates {
    lassign $entry gate tie macro
    lassign [[$gate findITerm GCLK] getAvgXY] - gate_x gate_y
    lassign [[$macro findITerm $sram_clock_pin] getAvgXY] - pin_x pin_y
    lassign [[$tie findITerm L] getAvgXY] - tie_x tie_y
    lassign [[$gate findITerm SE] getAvgXY] - se_x se_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
    set tie_distance [expr {(abs($tie_x - $se_x) + abs($tie_y - $se_y)) / double($dbu)}]
    lassign [$gate getLocation] x y
    puts $report [join [list [string map {\\ {}} [$gate getName]] [[$gate getMaster] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
        [format %.2f $distance] [string map {\\ {}} [$tie getName]] [format %.2f $tie_distance]] \t]
    if {$distance > $lp_gate_reach} {
        error "[$gate getName] lies $distance um from its macro's clock pin"
    }
}
close $report
puts [exec cat $eco_dir/gates.tsv]

# ------------------------------------------------------------------------------
# Timing on placement parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {max min} {
    report_checks -path_delay $corner -to [get_pins -hierarchical *u_clock_gate.u_cell/ENA] \
        -format full_clock_expanded -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

write_db  $eco_dir/3_place.odb
write_def $eco_dir/3_place.def
