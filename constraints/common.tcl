# drivers and loads
# every input, the clocks too, is driven by an x4 kit buffer, and every output
# sees one such buffer's input and about 20 um of wire
if {![info exists ::timing_model]} {
  # the timing views go without drivers, which write_timing_model would count into every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have typical views only, so they get twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl

# clk: map streams
set clk_outside [at_mean_arrival clk]
set map_inputs [get_ports -filter "direction == input" map_*]
set map_outputs [get_ports -filter "direction == output" map_*]
set_input_delay {*}$clk_outside -max 450 $map_inputs
set_input_delay {*}$clk_outside -min 0 $map_inputs
set_output_delay {*}$clk_outside -max 450 $map_outputs
set_output_delay {*}$clk_outside -min 0 $map_outputs

# clk: detection stream
set det_inputs [get_ports -filter "direction == input" det_*]
set det_outputs [get_ports -filter "direction == output" det_*]
set_input_delay {*}$clk_outside -max 400 $det_inputs
set_input_delay {*}$clk_outside -min 0 $det_inputs
set_output_delay {*}$clk_outside -max 400 $det_outputs
set_output_delay {*}$clk_outside -min 0 $det_outputs

# pclk: register bus
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan chains 0 to 6 on clk, chain 7 on pclk, each way 40% of the period
set clk_scan [expr {0.4 * [get_property [get_clocks clk] period]}]
set clk_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max $clk_scan $clk_scan_ports
set_input_delay {*}$clk_outside -min 0 $clk_scan_ports
set clk_scan_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max $clk_scan $clk_scan_ports
set_output_delay {*}$clk_outside -min 0 $clk_scan_ports

set pclk_scan [expr {0.4 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# clock crossings
# Bound every clk-pclk crossing to one clk period instead of timing it as a
# synchronous path. Each word that crosses is held from before its request
# rises until the acknowledge returns, and the request takes at least two clk
# edges through its two-flop synchronizer, so a word that arrives within one
# clk period has settled before it is sampled. Hold is not checked across the
# crossing.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
