# ------------------------------------------------------------------------------
# scan_chains.tcl
# Chain lengths and inversions traced in the netlist
# ------------------------------------------------------------------------------
# Usage: tclsh checks/scan_chains.tcl NETLIST DATABASE_CHAINS PACKAGE

lassign $argv netlist_file database_file package_file

source flow/settings.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Only the cells that a chain or the scan enable may pass are kept: loads by
# net, the output net of each such cell, the driver of each buffered net, and
# the test enable and output of each clock gate, with the SRAM clock nets and
# the tie-low nets. An assign joins two nets like a buffer.
set loads        [dict create]
set outputs      [dict create]
set drivers      [dict create]
set test_pins    [dict create]
set gate_outputs [dict create]
set macro_clocks [dict create]
set tied_low     [dict create]

set file [open $netlist_file r]
set statement ""
while {[gets $file line] >= 0} {
    append statement " " $line
    if {[string index [string trimright $line] end] ne ";"} {
        continue
    }
    set text      [string trim $statement]
    set statement ""

    if {[regexp {^assign\s+(\S+)\s*=\s*(.+?)\s*;$} $text -> target source]} {
        dict lappend loads $source [list assign $target A]
        dict set outputs $target Y $target
        dict set drivers $target [list $source 0]
        continue
    }
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$} $text -> cell inst body]} {
        continue
    }
    if {![regexp {^(SDFH|DLL|BUF|INV|HB|ICG|TIELO|fakeram)} $cell]} {
        continue
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(((?:\\\S+\s)|[^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    if {[string match fakeram* $cell] && [dict exists $pins clk]} {
        dict set macro_clocks [dict get $pins clk] $inst
        continue
    }
    if {[string match TIELO* $cell] && [dict exists $pins L]} {
        dict set tied_low [dict get $pins L] $inst
        continue
    }
    foreach pin {SI D A} {
        if {[dict exists $pins $pin]} {
            dict lappend loads [dict get $pins $pin] [list $cell $inst $pin]
        }
    }
    foreach pin {QN Q Y} {
        if {[dict exists $pins $pin]} {
            dict set outputs $inst $pin [dict get $pins $pin]
        }
    }
    if {[dict exists $pins A] && [dict exists $pins Y]} {
        dict set drivers [dict get $pins Y] [list [dict get $pins A] [string match INV* $cell]]
    }
    if {[string match ICG* $cell] && [dict exists $pins SE]} {
        dict set test_pins $inst [dict get $pins SE]
        dict set gate_outputs $inst [dict get $pins GCLK]
    }
}
close $file

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# In shift, scan_en must hold every clock gate open. A gate whose test enable
# is tied off clocks its registers only when their functional enable is high,
# so they drop out of the chain. A gate that clocks an SRAM keeps its test
# enable tied low instead, so that the macro stays stopped in shift, where its
# chip enable is low.
set held_open  0
set closed     {}
set sram_gates 0
set sram_open  {}
dict for {gate net} $test_pins {
    if {[dict exists $macro_clocks [dict get $gate_outputs $gate]]} {
        incr sram_gates
        if {![dict exists $tied_low $net]} {
            lappend sram_open "$gate ($net)"
        }
        continue
    }
    set inversions 0
    for {set depth 0} {$depth < 64 && [dict exists $drivers $net]} {incr depth} {
        lassign [dict get $drivers $net] net inverting
        incr inversions $inverting
    }
    if {$net eq $scan_enable_port && $inversions % 2 == 0} {
        incr held_open
    } else {
        lappend closed "$gate ($net)"
    }
}
puts "clock gates: [dict size $test_pins], $held_open held open by $scan_enable_port,\
    [expr {$sram_gates - [llength $sram_open]}] of $sram_gates SRAM gates tied low"
if {[llength $sram_open]} {
    puts "FAIL  [llength $sram_open] SRAM clock gates have a test enable that is not tied low:\
        [join [lrange $sram_open 0 2] {, }]"
}
if {[llength $closed]} {
    puts "FAIL  [llength $closed] clock gates have no test enable from $scan_enable_port: [join [lrange $closed 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

# Next chain element seen from a net, with the inverters passed on the way.
proc chain_step {net port} {
    global loads outputs scan_lockup_master
    set found {}
    set queue [list [list $net 0]]
    set seen  {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {$net eq $port} {
            lappend found [list end {} $inversions]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load cell inst pin
            if {$pin eq "SI" && [string match SDFH* $cell]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && [string match DLL* $cell]} {
                lappend found [list latch $inst $inversions]
            } elseif {$pin eq "A" && [dict exists $outputs $inst Y]} {
                set passed [expr {[string match INV* $cell] ? 1 : 0}]
                lappend queue [list [dict get $outputs $inst Y] [expr {$inversions + $passed}]]
            }
        }
    }
    return $found
}

set failures 0
set traced   {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net        "$scan_in_port\[$chain\]"
    set port       "$scan_out_port\[$chain\]"
    set flops      0
    set latches    0
    set inverters  0
    set status     ""
    while {$status eq ""} {
        set found [chain_step $net $port]
        if {[llength $found] != 1} {
            set status [expr {[llength $found] ? "forks" : "breaks"}]
            break
        }
        lassign [lindex $found 0] kind inst passed
        incr inverters $passed
        switch $kind {
            end {
                set status ok
            }
            flop {
                incr flops
                set net [dict get $outputs $inst QN]
            }
            latch {
                incr latches
                set net [dict get $outputs $inst Q]
            }
        }
    }
    if {$status ne "ok"} {
        puts "FAIL  chain $chain $status in the netlist after $flops flops"
        incr failures
    }
    # Every scan flop inverts, since SDFH has only QN.
    dict set traced $chain [list $flops $latches $inverters [expr {($flops + $inverters) % 2}]]
}

# ------------------------------------------------------------------------------
# Against the database
# ------------------------------------------------------------------------------

set lengths [dict create]
set file [open $database_file r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> chain flops latches]} {
        dict set lengths $chain [list $flops $latches]
    }
}
close $file

set length_list {}
set invert_list {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts "FAIL  chain $chain has no length from the database"
        incr failures
        continue
    }
    lassign [dict get $lengths $chain] flops latches
    lassign [dict get $traced $chain] netlist_flops netlist_latches inverters inverts
    if {$flops != $netlist_flops || $latches != $netlist_latches} {
        puts "FAIL  chain $chain has $flops flops and $latches latches in the database, $netlist_flops and $netlist_latches in the netlist"
        incr failures
    }
    puts [format "chain %2d  %5d flops  %d latches  %d inverters  %s" $chain $flops $latches $inverters \
        [expr {$inverts ? "inverts" : "keeps polarity"}]]
    lappend length_list $flops
    lappend invert_list $inverts
}

# Without a traced chain there is nothing to simulate. A clock gate fault
# still lets the simulation show what it costs, and fails the check after it.
if {$failures} {
    puts "scan chains: $failures faults"
    exit 1
}

set file [open $package_file w]
puts $file "package scan_chains_pkg;"
puts $file "  localparam int CHAINS = $scan_chains;"
puts $file "  localparam int LENGTH \[CHAINS\] = '{[join $length_list {, }]};"
puts $file "  localparam bit INVERTS \[CHAINS\] = '{[join $invert_list {, }]};"
puts $file "endpackage"
close $file
