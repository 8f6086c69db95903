# ------------------------------------------------------------------------------
# sram_timing.tcl
# Clock advance and slack at each SRAM, one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set corner   $::env(SRAM_TIMING_CORNER)
set database $::env(SRAM_TIMING_ODB)
set spef     $::env(SRAM_TIMING_SPEF)
set table    $::env(SRAM_TIMING_TABLE)

# SRAM and gate pins
set sram_count   11
set sram_inputs  {ce_in we_in addr_in wd_in}
set sram_outputs rd_out
set gate_enable  ENA
set gate_test    SE

foreach path [list $database $spef] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

# One corner a session: with both corners loaded, the fast scene took the slow
# delays.
foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $spef
if {[info exists ::env(PNR_HOOK_TIMING)] && $::env(PNR_HOOK_TIMING) ne ""} {
    source $::env(PNR_HOOK_TIMING)
}

# Every figure below is in ps, as the constraints are.
with_output_to_variable units {
    report_units
}
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "the time unit is not 1 ps: $units"
}

# Drivers left without parasitics are allowed only on nets without loads (the
# unused outputs of adders).
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics on [get_full_name $net], driven by $name"
        incr unannotated
    }
}
if {$unannotated} {
    error "$unannotated loaded nets have no parasitics in $spef"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Midway between the early and late arrival of the clock's rising edge, which
# must reach the pin upright
proc rise_arrival {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no upright $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The worst path of a search, which must be timed
proc worst_path {what args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no timed path $what"
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "slack '$slack' $what"
    }
    return $path
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock pin of a register master, or empty for combinational cells
set clock_terms [dict create]
proc clock_term {inst} {
    global clock_terms
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_terms $master]} {
        set term ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
                set term [[$iterm getMTerm] getName]
                break
            }
        }
        dict set clock_terms $master $term
    }
    return [dict get $clock_terms $master]
}

# Start points behind some pins, walked back through combinational cells:
# register clock pins, macros, input ports and constant cells
proc input_starts {iterms} {
    set registers {}
    set macros    {}
    set ports     {}
    set constants {}
    set visited   [dict create]
    set queue     $iterms
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
            continue
        }
        set term [clock_term $inst]
        if {$term ne ""} {
            lappend registers [sta_pin [$inst findITerm $term]]
            continue
        }
        set inputs [input_iterms $inst]
        if {![llength $inputs]} {
            lappend constants [$inst getName]
        }
        lappend queue {*}$inputs
    }
    return [list $registers [lsort -unique $macros] [lsort -unique $ports] $constants]
}

# Pins of one port or bus, which must exist
proc bus_iterms {inst name} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[regsub {\[.*} [[$iterm getMTerm] getName] {}] eq $name} {
            lappend iterms $iterm
        }
    }
    if {![llength $iterms]} {
        error "[$inst getName] has no $name pin"
    }
    return $iterms
}

proc buffer_cell {inst} {
    set cell [get_lib_cells -of_objects [sta::find_instance [$inst getName]]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Driver of the pin's net, then back through buffers and inverters to the
# first clock gate, if any
proc clock_source {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
        error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set gate    ""
    set buffers 0
    set stage   $driver
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [$stage getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $stage
            break
        }
        if {![buffer_cell $inst]} {
            break
        }
        incr buffers
        set net [[lindex [input_iterms $inst] 0] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set stage [net_driver $net]
        if {$stage eq ""} {
            break
        }
    }
    return [list $driver $gate $buffers]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc distance {from to} {
    global dbu
    lassign [pin_xy $from] x0 y0
    lassign [pin_xy $to]   x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

proc net_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return unconnected
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return undriven
    }
    return [[[$driver getInst] getMaster] getName]
}

proc ps {value} {
    return [format %.1f $value]
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != $sram_count} {
    error "found [llength $srams] SRAMs in $database, expected $sram_count"
}

set columns {
    corner macro master clock_arrival_ps input_registers register_arrival_ps advance_ps
    clock_mean_ps clock_advance_ps input_hold_ps input_hold_pin input_setup_ps input_setup_pin
    read_setup_ps clock_slew_ps clock_driver clock_driver_master clock_driver_distance_um
    gate gate_master gate_x_um gate_y_um gate_distance_um gate_buffers
    gate_enable_setup_ps gate_enable_hold_ps gate_test_enable
}
set rows [list [join $columns \t]]
set clock_means [dict create]

foreach inst $srams {
    set macro     [get_full_name [sta::find_instance [$inst getName]]]
    set master    [[$inst getMaster] getName]
    set clock_pin [$inst findITerm $sram_clock_pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "$macro has no connected $sram_clock_pin pin"
    }
    set clock_sta [sta_pin $clock_pin]
    set clocks    [get_property $clock_sta clocks]
    if {[llength $clocks] != 1} {
        error "$macro/$sram_clock_pin sees [llength $clocks] clocks"
    }
    set clock [get_name $clocks]
    puts ""
    puts "$macro ($master) at the $corner corner"

    # Clock pin
    set clock_arrival [rise_arrival $clock_sta $clock]
    set clock_slew    [get_property $clock_sta slew_max]
    if {![string is double -strict $clock_slew] || $clock_slew <= 0} {
        error "no slew at $macro/$sram_clock_pin"
    }

    # Input registers
    set input_pins {}
    set registers  {}
    set others     {}
    foreach name $sram_inputs {
        set iterms [bus_iterms $inst $name]
        lappend input_pins {*}[lmap iterm $iterms {sta_pin $iterm}]
        lassign [input_starts $iterms] found macros ports constants
        set on_clock 0
        foreach pin $found {
            if {$clock in [lmap found_clock [get_property $pin clocks] {get_name $found_clock}]} {
                lappend registers $pin
                incr on_clock
            } else {
                lappend others [get_full_name $pin]
            }
        }
        set line [format "  %-8s %4d pins %5d registers on %s" $name [llength $iterms] $on_clock $clock]
        if {[llength $found] > $on_clock} {
            append line ", [expr {[llength $found] - $on_clock}] on other clocks"
        }
        foreach {label names} [list macros $macros ports $ports constants $constants] {
            if {[llength $names]} {
                append line ", $label [join $names]"
            }
        }
        puts $line
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        error "no register on $clock reaches the inputs of $macro"
    }
    set others [lsort -unique $others]
    if {[llength $others]} {
        puts "  registers on other clocks, left out: [join $others]"
    }
    set arrivals [lmap pin $registers {rise_arrival $pin $clock}]
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set advance [expr {$register_arrival - $clock_arrival}]

    # The clock tree stage aimed at the mean over every register of the clock.
    if {![dict exists $clock_means $clock]} {
        dict set clock_means $clock [mean_clock_arrival $clock]
    }
    set clock_mean    [dict get $clock_means $clock]
    set clock_advance [expr {$clock_mean - $clock_arrival}]

    # Slack at the inputs and from the read data
    set hold  [worst_path "into the inputs of $macro" -path_delay min -to $input_pins]
    set setup [worst_path "into the inputs of $macro" -path_delay max -to $input_pins]
    set read_pins [lmap iterm [bus_iterms $inst $sram_outputs] {sta_pin $iterm}]
    set read  [worst_path "from the read data of $macro" -path_delay max -through $read_pins]

    # Clock driver and gate
    lassign [clock_source $clock_pin] driver gate buffers
    set driver_inst [$driver getInst]
    set row [list $corner $macro $master [ps $clock_arrival] [llength $registers] \
        [ps $register_arrival] [ps $advance] [ps $clock_mean] [ps $clock_advance] \
        [ps [get_property $hold slack]] [get_full_name [get_property $hold endpoint]] \
        [ps [get_property $setup slack]] [get_full_name [get_property $setup endpoint]] \
        [ps [get_property $read slack]] [ps $clock_slew] \
        [get_full_name [sta::find_instance [$driver_inst getName]]] [[$driver_inst getMaster] getName] \
        [format %.2f [distance $driver $clock_pin]]]

    puts [format "  %-28s %8.1f ps" "clock pin arrival" $clock_arrival]
    puts [format "  %-28s %8.1f ps over %d registers, %.1f to %.1f" "register arrival" \
        $register_arrival [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "  %-28s %8.1f ps" "advance" $advance]
    puts [format "  %-28s %8.1f ps (mean of every %s register %.1f ps)" "advance on the clock mean" \
        $clock_advance $clock $clock_mean]
    puts [format "  %-28s %8.1f ps at %s" "input hold slack" [get_property $hold slack] \
        [get_full_name [get_property $hold endpoint]]]
    puts [format "  %-28s %8.1f ps at %s" "input setup slack" [get_property $setup slack] \
        [get_full_name [get_property $setup endpoint]]]
    puts [format "  %-28s %8.1f ps at %s" "read setup slack" [get_property $read slack] \
        [get_full_name [get_property $read endpoint]]]
    puts [format "  %-28s %8.1f ps, driven by %s (%s), %.2f um away" "clock pin slew" $clock_slew \
        [lindex $row 15] [lindex $row 16] [lindex $row 17]]

    if {$gate eq ""} {
        puts "  clock gate                   none"
        lappend row - - - - - - - - -
    } else {
        set gate_inst [$gate getInst]
        set gate_name [get_full_name [sta::find_instance [$gate_inst getName]]]
        set enable    [$gate_inst findITerm $gate_enable]
        if {$enable eq "NULL"} {
            error "$gate_name has no $gate_enable pin"
        }
        set test_enable [$gate_inst findITerm $gate_test]
        if {$test_enable eq "NULL"} {
            error "$gate_name has no $gate_test pin"
        }
        set enable_sta   [sta_pin $enable]
        set enable_setup [worst_path "into $gate_name/$gate_enable" -path_delay max -to $enable_sta]
        set enable_hold  [worst_path "into $gate_name/$gate_enable" -path_delay min -to $enable_sta]
        lassign [$gate_inst getLocation] x y
        lappend row $gate_name [[$gate_inst getMaster] getName] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
            [format %.2f [distance $gate $clock_pin]] $buffers \
            [ps [get_property $enable_setup slack]] [ps [get_property $enable_hold slack]] \
            [net_source $test_enable]
        puts [format "  %-28s %s (%s) at %s %s um, %s um from the pin, %d buffers between" "clock gate" \
            {*}[lrange $row 18 23]]
        puts [format "  %-28s setup %s ps, hold %s ps, test enable from %s" "gate enable slack" \
            {*}[lrange $row 24 26]]
    }
    lappend rows [join $row \t]

    # Paths behind the figures
    report_checks -path_delay min -to $input_pins -format full_clock_expanded -digits 1
    report_checks -path_delay max -through $read_pins -digits 1
    if {$gate ne ""} {
        report_checks -path_delay max -to $enable_sta -format full_clock_expanded -digits 1
        report_checks -path_delay min -to $enable_sta -format full_clock_expanded -digits 1
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

file mkdir [file dirname $table]
set stream [open $table.new w]
puts $stream [join $rows \n]
close $stream
file rename -force $table.new $table

puts ""
puts "SRAM timing at the $corner corner, ps"
puts [format "%-38s %8s %5s %8s %8s %8s %8s %8s %8s %6s %s" macro clock regs reg_mean advance \
    hold setup read slew gate_um gate]
foreach line [lrange $rows 1 end] {
    set row [split $line \t]
    puts [format "%-38s %8s %5s %8s %8s %8s %8s %8s %8s %6s %s" [lindex $row 1] [lindex $row 3] \
        [lindex $row 4] [lindex $row 5] [lindex $row 6] [lindex $row 9] [lindex $row 11] \
        [lindex $row 13] [lindex $row 14] [lindex $row 22] [lindex $row 18]]
}
