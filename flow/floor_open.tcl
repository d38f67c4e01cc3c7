source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/floor_nets.tcl
set_thread_count $thread_count

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set output [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Every step before routes the nets that it changes, so this step normally
# finds none. Any net left without a wire is made again and routed here, and
# the step fails if one is still open (flow/floor_nets.tcl).
set open [floor_open_nets $block]
puts "floor open before: [llength $open] nets without a wire"
set guarded [floor_guard_count $block]
if {[llength $open] == 0 && $guarded == 0} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  puts "floor open pass: every net has a wire, input written unchanged"
  exit
}

if {[llength $open] > 0} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net $open {
    set name [$net getName]
    set net [floor_remake_net $block $net]
    puts "floor open $name ([$net getSigType]): made again for routing"
  }
  global_route -end_incremental -congestion_report_file $report_dir/[file tail $output]_congestion.rpt
  floor_detailed_route $block $report_dir $output
}
if {$guarded > 0} {
  floor_guard_release $block
}

write_db $::env(OUTPUT_DB)
