# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# functional operation holds both low, which closes the scan muxes and the reset bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] common.tcl]

# asynchronous resets
# Each reset pin is bounded to one period of its own clock at its
# synchronizers, whose flops are the only ones with an asynchronous clear or
# preset.
# Removal is not checked because the synchronizer releases its domain on its
# own clock.
foreach {port clock} {rst_n clk presetn pclk} {
  set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports $port] -to [get_pins {*/RESETN */SETN}]
  set_false_path -hold -from [get_ports $port]
}
