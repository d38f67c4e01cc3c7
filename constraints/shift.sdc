# clocks
# the tester shifts both domains at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# shift holds both high, which opens every clock gate and gives the reset pins direct control
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] common.tcl]

# resets
# the tester drives each reset pin on its own domain's clock, like a chain input
set_input_delay {*}$clk_outside -max $clk_scan [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside -max $pclk_scan [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]

# The synchronizers' release is not checked for removal, as in functional mode:
# a release that comes too close to the edge only delays the first stage, and
# the second resolves it. Their flops are on no chain and are bypassed in test mode.
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_pins {*/RESETN */SETN}]
