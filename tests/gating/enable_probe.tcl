# ==============================================================================
# enable_probe.tcl
# Block enable register of a netlist, for the gating run
# ==============================================================================

lassign $argv netlist output

set file [open $netlist]
set text [read $file]
close $file

# Register cells keep the RTL name with a suffix of their kind
# (u_config.cfg_enable$_DFFE_PP_), and hold Q, QN or both.
set pattern {\\(u_config\.cfg_enable\$\S*)\s*\(([^;]*)\);}
set found [regexp -all -inline -- $pattern $text]
if {[llength $found] != 3} {
    puts stderr "enable_probe: [expr {[llength $found] / 3}] cells named u_config.cfg_enable in $netlist, 1 due"
    exit 1
}
lassign $found -> name pins

if {[regexp {\.Q\(} $pins]} {
    set probe "dse_tb.dut.\\$name .Q"
} elseif {[regexp {\.QN\(} $pins]} {
    set probe "(!dse_tb.dut.\\$name .QN)"
} else {
    puts stderr "enable_probe: $name drives neither Q nor QN"
    exit 1
}

set file [open $output w]
puts $file "`define DSE_GATING_ENABLE $probe"
close $file
puts "enable_probe: $probe"
