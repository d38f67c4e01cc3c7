source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

read_sdc $::env(SDC)
source $rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# fill of the rows before global placement, for the report
set file [open $report_dir/global_place.txt]
lassign [read $file] - cell_area - row_area
close $file

# case analysis on the test inputs hides the scan enable net from repair, so it is lifted
# for the repair and the constraints are read again afterwards
estimate_parasitics -placement
unset_case_analysis [get_ports $free_test_ports]
buffer_ports
repair_design
read_sdc $::env(SDC)
global_connect
detailed_placement
check_placement -verbose

# macros must stay fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every endpoint constrained, every register clocked; the reset pins carry only a
# bound, so missing input delays are left to the constraint checks of sign-off
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set file [open $report_dir/check_setup.txt w]
puts $file $setup_log
close $file
if {[string trim $setup_log] ne ""} {
  puts [join [lrange [split $setup_log \n] 0 20] \n]
  error "place: check_setup found problems, see $report_dir/check_setup.txt"
}

utl::teeFileBegin $report_dir/3_place.rpt
report_design_area
puts [format "macros %d, cells fill %.1f%% of the rows" [llength $macros] \
  [expr {100.0 * $cell_area / $row_area}]]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd

write_db $::env(OUTPUT_DB)

# static drop estimate at the slow corner, each macro counted at its fixed power
foreach {layer resistance} $top_strap_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
utl::teeFileBegin $report_dir/ir_drop.rpt
report_power
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -voltage_file $report_dir/ir_$net.csv
}
utl::teeFileEnd

# picture without the supply nets, which would hide the cells
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  "save_image -resolution 0.1 $report_dir/place.png"] "; "] false
