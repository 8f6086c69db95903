# ------------------------------------------------------------------------------
# start.tcl
# Grade step 0: the delivered layout at the grade's clock
# ------------------------------------------------------------------------------

source flow/grade/common.tcl
set_thread_count $threads

load_timed_design $grade_start_odb $grade_start_spef

set report [open $grade_dir/reports/0_start.rpt w]
slack_table $report "Slack by scene (ps)"

# ------------------------------------------------------------------------------
# Kernel bus outputs
# ------------------------------------------------------------------------------

# Only their port buffers could change, so they are measured first.
puts $report "Kernel bus outputs, worst setup slack (ps)"
foreach scene {slow fast} {
    set ends [find_timing_paths -path_delay max -scenes $scene -to [get_ports kern_*] \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set end [lindex $ends 0]
    puts $report [format "  %-6s %8.2f  %s" $scene [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Failing endpoints by class
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set classes [dict create]
foreach {class title} $endpoint_classes {
    dict set classes $class [list 0 0.0 ""]
}
set listing [open $grade_dir/reports/0_start_failing.txt w]
foreach end $ends {
    set class [path_class $end]
    set slack [get_property $end slack]
    lassign [dict get $classes $class] count total worst
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    dict set classes $class [list [incr count] [expr {$total + $slack}] $worst]
    puts $listing [format "%8.2f  %-16s %s <- %s" $slack $class \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
close $listing

puts $report "Failing setup endpoints at the slow corner by class"
puts $report [format "  %-30s %6s %10s %9s" class ends tns worst]
foreach {class title} $endpoint_classes {
    lassign [dict get $classes $class] count total worst
    puts $report [format "  %-30s %6d %10.1f %9s" $title $count $total \
        [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Slack histogram
# ------------------------------------------------------------------------------

set all_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1]
set bins [lrepeat [expr {$histogram_bins + 2}] 0]
foreach end $all_ends {
    set slack [get_property $end slack]
    set index [expr {int(floor(($slack - $histogram_low) / double($histogram_width))) + 1}]
    set index [expr {max(0, min($index, $histogram_bins + 1))}]
    lset bins $index [expr {[lindex $bins $index] + 1}]
}
puts $report "Setup slack of every endpoint at the slow corner in the functional mode"
set high [expr {$histogram_low + $histogram_bins * $histogram_width}]
puts $report [format "  %-18s %7d" "below $histogram_low" [lindex $bins 0]]
for {set bin 0} {$bin < $histogram_bins} {incr bin} {
    set low [expr {$histogram_low + $bin * $histogram_width}]
    set count [lindex $bins [expr {$bin + 1}]]
    puts $report [format "  %-18s %7d  %s" "$low to [expr {$low + $histogram_width}]" $count \
        [string repeat # [expr {min(60, ($count + 49) / 50)}]]]
}
puts $report [format "  %-18s %7d" "$high and over" [lindex $bins end]]
close $report

puts [read [open $grade_dir/reports/0_start.rpt]]
