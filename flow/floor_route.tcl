source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/settings/floor.tcl
source [file dirname [info script]]/floor_room.tcl
source [file dirname [info script]]/floor_nets.tcl
set_thread_count $thread_count
set output [file rootname $::env(OUTPUT_DB)]

# The start database's connections are listed in a session of their own, so
# that every net whose pins the patch changed is known here.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

if {[info exists ::env(FLOOR_PINS_OUT)]} {
  read_db $::env(START_DB)
  set channel [open $::env(FLOOR_PINS_OUT) w]
  puts $channel [net_pins [ord::get_db_block]]
  close $channel
  exit
}

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

source $rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells

# touched nets
set start_pins_file ${output}_start_pins.txt
set ::env(FLOOR_PINS_OUT) $start_pins_file
exec openroad -exit -no_init -threads $thread_count [info script] >@ stdout 2>@ stderr
unset ::env(FLOOR_PINS_OUT)
set channel [open $start_pins_file]
set start_pins [read $channel]
close $channel

set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend touched $name
  }
}
puts "floor touched: [llength $touched] nets whose pins changed"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# slew, capacitance and fanout on the touched nets only
# Every other signal net is held, so that repair cannot reach the signed-off
# part of the database.
set touched_set {}
foreach name $touched {
  dict set touched_set $name 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_set [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "floor held: [llength $held] nets"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $floor_slew_margin -cap_margin $floor_cap_margin -verbose
foreach net $held {
  $net setDoNotTouch 0
}

set inserted {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend inserted $inst
    puts "floor added $name ([[$inst getMaster] getName]): repair of slew, capacitance or fanout"
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "floor resized $name to [[$inst getMaster] getName]: repair of slew, capacitance or fanout"
  }
}
puts "floor repair_design: [llength $inserted] cells inserted, [llength $resized] resized"

set moved [floor_clear_resized $block $resized $fill_cells]
if {[llength $inserted] + [llength $moved] > 0} {
  floor_make_room $block [concat $inserted $moved] $fill_cells "repair of touched nets"
}
foreach inst $moved {
  puts "floor moved [$inst getName]: resized over a neighbour"
}
global_connect

# nets whose pins changed, the repair's too, lose their wires
set stale {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend stale $name
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend stale [$net getName]
    }
  }
}
set stale [lsort -unique $stale]

if {[info exists ::env(FLOOR_GUARD)]} {
  floor_guard_trunks $block $::env(FLOOR_GUARD)
}

# Stale nets are made again once the incremental router has started, so that
# it routes them (flow/floor_nets.tcl).
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $stale {
  floor_remake_net $block [$block findNet $name]
}
puts "floor wires: removed from [llength $stale] nets, each made again for routing"
global_route -end_incremental -congestion_report_file $report_dir/[file tail $output]_congestion.rpt
floor_detailed_route $block $report_dir $output

write_db $::env(OUTPUT_DB)
