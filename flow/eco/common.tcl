# ------------------------------------------------------------------------------
# common.tcl
# Procedures shared by the ECO steps
# ------------------------------------------------------------------------------

source flow/eco/settings.tcl

# The Makefile names the ECO's folder, which is apart from the frozen flow's.
if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
    error "ECO_DIR names no folder"
}
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Pins of a net as instance/pin and port names, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc write_start_state {block path} {
    set stream [open $path w]
    foreach inst [$block getInsts] {
        puts $stream [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]] \t]
    }
    close $stream
}


proc write_start_nets {block path} {
    set stream [open $path w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $stream [join [list [$net getName] {*}[net_pins $net]] \t]
        }
    }
    close $stream
}

# Nets that are new or whose pins differ from the start
proc changed_nets {block path} {
    set start [read_start_state $path]
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc read_start_state {path} {
    set state [dict create]
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            set fields [split $line \t]
            dict set state [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $stream
    return $state
}

# Every start cell is where it was, with its master, orientation and placement
# status, except those that the ECO removed. Stops the step otherwise.
proc check_start_cells {block path removed_path} {
    set removed [dict create]
    set stream [open $removed_path]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            dict set removed [lindex $line 0] 1
        }
    }
    close $stream
    set faults {}
    dict for {name state} [read_start_state $path] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![dict exists $removed $name]} {
                lappend faults "$name is gone"
            }
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        if {$now ne $state} {
            lappend faults "$name was $state, is $now"
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "[llength $faults] start cells moved, changed or vanished"
    }
    puts "start cells unchanged: [dict size [read_start_state $path]] checked, [dict size $removed] removed by the ECO"
}

# Start cells are held in place and out of repair while new logic is placed
# and repaired. Gives {cell status} pairs for unlock_start_cells.
proc lock_start_cells {block path} {
    set locked {}
    dict for {name state} [read_start_state $path] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock_start_cells {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# ------------------------------------------------------------------------------
# Placement procedures
# ------------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

# The net and every net that repeats it through buffers of the start
proc buffered_copies {net added} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $added [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                }
            }
        }
    }
    return $copies
}

# Each new cell moves half way to the mean of its neighbours on small signal
# nets, for some rounds. Start cells stay put and pull.
proc relax_new_cells {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                    || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    lassign [inst_center $neighbour] nx ny
                    incr x $nx
                    incr y $ny
                    incr count
                }
            }
            if {$count == 0} {
                continue
            }
            lassign [$inst getLocation] ox oy
            $inst setLocation [expr {($ox + $x / $count) / 2}] [expr {($oy + $y / $count) / 2}]
        }
    }
}
