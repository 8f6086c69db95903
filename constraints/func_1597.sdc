# ------------------------------------------------------------------------------
# func_1597.sdc
# Functional mode constraints of the 1597.44 MHz grade
# ------------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 52 times the 30.72 MHz sample rate (626.0016 ps), rounded down as in the limits
set core_period 626.001

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode and scan shift are off in functional operation. This keeps the reset
# synchronizers in the path, the SRAM enables free and every clock gate on its
# functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Pilot stream
set pilot_inputs [get_ports {pilot_valid pilot_first pilot_data[*]}]
set_input_delay  {*}$core_edge -max 300 $pilot_inputs
set_input_delay  {*}$core_edge -min 0   $pilot_inputs
set_output_delay {*}$core_edge -max 300 [get_ports pilot_ready]
set_output_delay {*}$core_edge -min 0   [get_ports pilot_ready]

# Estimate
set estimate_outputs [get_ports {est_valid est_data[*]}]
set_output_delay {*}$core_edge -max 270 $estimate_outputs
set_output_delay {*}$core_edge -min 0   $estimate_outputs

# Kernel bus
set kernel_outputs [get_ports {kern_valid kern_first kern_last kern_data[*]}]
set_output_delay {*}$core_edge -max 340 $kernel_outputs
set_output_delay {*}$core_edge -min 0   $kernel_outputs
set_input_delay  {*}$core_edge -max 340 [get_ports kern_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports kern_ready]

# Scan ports
set_input_delay  {*}$core_edge -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each raw reset reaches only the asynchronous pins of its two-flop reset
# synchronizer, which releases the logic on its own clock. The wire is bounded
# to one core period and removal is left to the synchronizer.

# Core reset pin to u_core_reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No removal check on the raw core reset
set_false_path -hold -from [get_ports rst_n]

# rst_n also gates pilot_ready, so that no beat is accepted from the reset's
# assertion on. The gate is bounded to one core period less the output budget
# of pilot_ready, so the neighbor sees the port low at every clk edge from one
# period after rst_n falls.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports pilot_ready]

# Ring reset pin to u_ring_reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No removal check on the raw ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The two clocks are asynchronous. The ring request, the core acknowledge and the
# core reset status pass two-flop synchronizers, and the held address and data
# are stable for at least two core cycles before the core captures them. Every
# functional crossing is bounded to one core period, so that each synchronizer
# and the held words see settled data, and hold is not checked between the two
# clocks.

# Ring request and held words into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from the asynchronous ring clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core acknowledge and reset status into the ring node
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from the asynchronous core clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The scan chain from scan_in into the first ring flop is selected only while
# scan_en is high, which this mode holds low, and shift mode times it in full.
# A loose bound keeps the crossing bounded and leaves hold repair for shift free
# to delay the path.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
