# ------------------------------------------------------------------------------
# insert.tcl
# ECO step 1: copy the changed cones into the release 1.0 layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/common.tcl
set_thread_count $threads

foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(BASE_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Fill goes first, so that the new cells find free sites. Every other cell of
# the start is recorded with its master and place, and every net with its pins.
remove_fillers
write_start_state $block $eco_dir/start_cells.tsv
write_start_nets $block $eco_dir/start_nets.tsv

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

set boundary  [dict create]
set cells     {}
set registers {}
set gate_enables [dict create]
set stream [open $eco_dir/cones.txt]
foreach line [split [read $stream] \n] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        boundary {
            dict set boundary [lindex $fields 1] [lrange $fields 2 end]
        }
        cell {
            lappend cells [lrange $fields 1 end]
        }
        register {
            lappend registers [lrange $fields 1 end]
        }
        gate {
            dict set gate_enables [lindex $fields 1] [lindex $fields 2]
        }
    }
}
close $stream

proc pin_map {fields} {
    set pins [dict create]
    foreach field $fields {
        set split [string first = $field]
        dict set pins [string range $field 0 [expr {$split - 1}]] [string range $field [expr {$split + 1}] end]
    }
    return $pins
}

# Each register that exists in the start keeps its place and clock. A new one
# is placed and clocked beside an anchor register of the start.
proc anchor_of {name} {
    global eco_anchors
    if {[dict exists $eco_anchors $name]} {
        return [dict get $eco_anchors $name]
    }
    return $name
}

proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the start database"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Boundary nets
# ------------------------------------------------------------------------------

# A cone input comes from a register, a macro, a reset synchronizer or a port
# of the start. Where buffers repeat that net, each new load later takes the
# nearest copy. A new register drives its cone inputs once it is added below,
# and any other source that the start lacks would leave a net undriven.
set register_names [lmap register $registers {lindex $register 0}]
set start_nets [dict create]
dict for {net source} $boundary {
    lassign $source kind where
    if {$kind eq "port"} {
        set bterm [$block findBTerm $where]
        if {$bterm eq "NULL"} {
            error "no port $where"
        }
        dict set start_nets $net [$bterm getNet]
        continue
    }
    lassign [split $where /] name pin
    if {[$block findInst $name] eq "NULL"} {
        if {[lsearch -exact $register_names $name] < 0} {
            error "cone input $where is neither in the start database nor a new register"
        }
        continue
    }
    set start_net [[[start_inst $name] findITerm $pin] getNet]
    if {$start_net eq "NULL"} {
        error "$where drives no net in the start database"
    }
    dict set start_nets $net $start_net
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

set added {}
set new_nets [dict create]

# Brackets inside a flat name are escaped in the database, as the netlist
# reader stores them. Unescaped, they read as bus bits in the netlist and the
# parasitics that the layout writes, and the names no longer match.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block [db_name "eco_$name"]]
        if {$net eq "NULL"} {
            error "net eco_$name exists already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

# The clock gate in front of a start register, or NULL
proc clock_gate_of {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set rewired {}
set scan_enable [$block findNet $scan_enable_port]
foreach register $registers {
    lassign $register name master
    set pins [pin_map [lrange $register 2 end]]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set data [$inst findITerm D]
        lappend rewired [list $name [$data getNet]]
        $data disconnect
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> cell suffix]
        || ![dict exists $scan_flop_map $cell]} {
        error "register $name is a $master, which has no scan twin"
    }
    set anchor [start_inst [anchor_of $name]]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $cell]_$suffix] [db_name $name]]
    [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
    set output [new_net [dict get $pins QN]]
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $output
    dict set start_nets [dict get $pins QN] $output
    lappend added $inst
}

# ------------------------------------------------------------------------------
# Cone cells
# ------------------------------------------------------------------------------

proc cone_net {name} {
    global start_nets
    if {[dict exists $start_nets $name]} {
        return [dict get $start_nets $name]
    }
    return [new_net $name]
}

foreach cell $cells {
    lassign $cell name master
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master [db_name "eco_$name"]]
    if {$inst eq "NULL"} {
        error "cell eco_$name exists already"
    }
    dict for {pin net} [pin_map [lrange $cell 2 end]] {
        [$inst findITerm $pin] connect [cone_net $net]
    }
    lappend added $inst
}

foreach register $registers {
    lassign $register name
    set data [dict get [pin_map [lrange $register 2 end]] D]
    [[$block findInst $name] findITerm D] connect [cone_net $data]
}

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------

# A marked register keeps its start gate, which takes the enable of the new
# netlist's gate. Every register behind that start gate must be marked and
# share the new enable, or the other registers would change too.
set new_gate_enables [dict create]
dict for {name enable} $gate_enables {
    set gate [clock_gate_of [[start_inst $name] findITerm CLK]]
    if {$gate eq "NULL"} {
        error "$name is marked gate but has no clock gate in the start database"
    }
    dict set new_gate_enables [$gate getName] $enable
}
set enable_nets {}
dict for {gate_name enable} $new_gate_enables {
    set gate [$block findInst $gate_name]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set load [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![dict exists $gate_enables $load] || [dict get $gate_enables $load] ne $enable} {
            error "$load behind $gate_name does not share the gate's new enable"
        }
    }
    set enable_pin [$gate findITerm ENA]
    lappend enable_nets [[$enable_pin getNet] getName]
    $enable_pin disconnect
    $enable_pin connect [cone_net $enable]
}
puts "ECO gates: [dict size $new_gate_enables] start gates take new enables"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# The old data cones of the rewired registers are swept back from their nets
# while a driver has no load left.
set removed {}
set sweep {}
foreach entry $rewired {
    lappend sweep [[lindex $entry 1] getName]
}
lappend sweep {*}$enable_nets
while {[llength $sweep]} {
    set net [$block findNet [lindex $sweep end]]
    set sweep [lrange $sweep 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp $eco_kept_masters $master]} {
        continue
    }
    set outputs_used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set outputs_used 1
        }
    }
    if {$outputs_used} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend sweep {*}$inputs
}

# ------------------------------------------------------------------------------
# Nearest copies of buffered inputs
# ------------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seeds: each new cell starts at the mean place of the start registers that
# its cone serves, and the loop below pulls it towards its neighbours.
set served [dict create]
foreach register $registers {
    lassign $register name
    set anchor [center [start_inst [anchor_of $name]]]
    set stack [list [[[$block findInst $name] findITerm D] getNet]]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [lsearch -exact $added $inst] < 0
                || [string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            dict lappend served [$inst getName] $anchor
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
}

foreach inst $added {
    set name [$inst getName]
    if {[dict exists $served $name]} {
        set points [dict get $served $name]
    } else {
        set points [list [center [start_inst [anchor_of $name]]]]
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
}

relax_new_cells $added 30

# A cone input that the start repeats through buffers is taken from the copy
# whose driver lies nearest to the mean of its new loads.
set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set moved_loads 0
dict for {name net} $start_nets {
    set copies [buffered_copies $net $added_names]
    if {[llength $copies] < 2} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $added $inst] < 0 || [$iterm isOutputSignal]} {
            continue
        }
        lassign [center $inst] x y
        set best $net
        set best_distance -1
        foreach copy $copies {
            lassign [net_driver_center $copy] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_loads
        }
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set stream [open $eco_dir/added.txt w]
foreach inst $added {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set stream [open $eco_dir/removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $stream [join $entry " "]
}
close $stream

puts [format "ECO cones: %d registers, %d cells added, %d removed, %d loads moved to buffered copies" \
    [llength $registers] [llength $added] [llength $removed] $moved_loads]

write_db $eco_dir/1_insert.odb
