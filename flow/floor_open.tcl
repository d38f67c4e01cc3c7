source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
set_thread_count $thread_count

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set output [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# signal and clock nets with two or more pins and no wire
proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

set open [open_nets $block]
puts "floor open before: [llength $open] nets without a wire"
if {[llength $open] == 0} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  puts "floor open pass: every net has a wire, input written unchanged"
  exit
}

# The incremental router follows only nets that are made after it starts.
# Nets that an earlier session made are therefore made again here, with the
# same name, type and pins, so that the router takes them.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $open {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  puts "floor open $name ($type): made again for routing"
}
global_route -end_incremental -congestion_report_file $report_dir/[file tail $output]_congestion.rpt

set_thread_count $route_thread_count
detailed_route \
  -output_drc $report_dir/[file tail $output]_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 \
  -verbose 1
set_thread_count $thread_count

set route_violations 0
set channel [open $report_dir/[file tail $output]_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr route_violations
  }
}
close $channel
set antenna_nets [check_antennas -report_file $report_dir/[file tail $output]_antennas.rpt]
set still_open [open_nets $block]
puts "floor route: $route_violations violations, $antenna_nets antenna nets, [llength $still_open] nets without a wire"
if {[llength $still_open] > 0} {
  foreach net [lrange $still_open 0 19] {
    puts "floor still open [$net getName]"
  }
  error "floor: [llength $still_open] nets are left without a wire"
}

write_db $::env(OUTPUT_DB)
