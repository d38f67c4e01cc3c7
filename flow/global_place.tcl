source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# constraints must read without a single warning, so a name that matches nothing stops here
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_log]} {
  error "place: $::env(SDC) does not read cleanly"
}
source $rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# density target from the free rows, so cells spread over the whole core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "place: cells fill %.1f%% of the rows, target density %.3f" \
  [expr {100.0 * $cell_area / $row_area}] $density]

# the fill before placement goes into the placement report, which the next session writes
set file [open $report_dir/global_place.txt w]
puts $file "cell_area $cell_area row_area $row_area"
close $file

global_placement -timing_driven -routability_driven -density $density

source [file dirname [info script]]/scan_stitch.tcl

write_db $::env(OUTPUT_DB)
