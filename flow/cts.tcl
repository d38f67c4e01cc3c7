source [file dirname [info script]]/settings.tcl
if {[info exists ::env(RELEASE_ROUTE_SETTINGS)] && $::env(RELEASE_ROUTE_SETTINGS) ne ""} {
  source $::env(RELEASE_ROUTE_SETTINGS)
}
set_thread_count $thread_count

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

read_sdc $::env(SDC)
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells

# macro clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of their registers. Each macro clock pin is taken off its net for the build and then
# joined to the leaf net of the nearest register that shared that net.
proc is_register_clock {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "" && [get_property $pin is_register_clock]}]
}

# the 64x64 macro's write clock is no register clock in its Liberty, so a clock reaching it counts
proc is_clock_input {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "" && [$iterm isInputSignal] && [llength [get_property $pin clocks]] > 0}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_clock_input $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] || ![is_register_clock $other]} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    lappend macro_clocks [list $iterm $net $nearest]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -apply_ndr none \
  {*}$clock_tree_options

# root at the pin
# The tree builder puts the root buffer at the middle of the sinks, 84 um from the south
# clk pin, so the pin's modelled x4 driver took 44 ps on that wire and handed the root an
# input slew of 90 ps. Every buffer on a clock pin's own net is moved beside the pin.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        puts "cts: [$inst getName] moved beside pin [$bterm getName]"
      }
    }
  }
}

# leaf buffers at their registers
# Branch points of the tree can fall on an SRAM, and legalizing moved such leaf buffers
# to the macro's far edge, up to 80 um from their registers, and some clusters straddle
# a macro. Both gave 85 to 105 ps of clock slew at TT. The tree builder's dummy loads
# (clkload*) count as registers here. A leaf buffer whose registers
# spread over more than leaf_span_limit is split in two along the longer side, and every
# leaf buffer goes to the middle of its own registers before repair.
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($leaf_span_limit * $dbu)}]
set leaf_moves 0
set leaf_splits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
      set sinks {}
      break
    }
    lassign [$load getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [list $sinks]
  if {$width + $height > $span_limit && [llength $sinks] > 1} {
    set axis [expr {$width > $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    set groups [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
    set input_net [[$inst findITerm A] getNet]
    set name [$inst getName]_split
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block [$output getName]_split]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach sink [lindex $groups 1] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setPlacementStatus PLACED
    incr leaf_splits
  }
  foreach group $groups buffer [list $inst [expr {[llength $groups] > 1 ? $clone : ""}]] {
    if {$buffer eq ""} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    incr leaf_moves
  }
}
puts "cts: $leaf_splits leaf buffers split, $leaf_moves placed at their registers"

# Each macro clock pin gets a copy of the buffer one level above its register's leaf
# buffer, fed from the same net and placed at the pin. Hung on the leaf net itself, the
# macro and its wire slowed that leaf to about 80 ps of slew. The level above is used
# because the halos fill the channel beside each band's western SRAM, so its buffer lands
# past the eastern SRAM and the 24 um wire into the pin costs most of a stage. A clock
# gate is never skipped.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_count 0
foreach entry $macro_clocks {
  lassign $entry iterm net nearest
  if {$nearest eq ""} {
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    continue
  }
  set leaf_buffer [[[$nearest getNet] getFirstOutput] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set branch_driver [$branch getFirstOutput]
  if {$branch_driver ne "NULL" && [regexp {^BUF} [[[$branch_driver getInst] getMaster] getName]]} {
    set leaf_buffer [$branch_driver getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
  }
  set name clkbuf_macro_$macro_buffer_count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set leaf_net [odb::dbNet_create $block clknet_macro_$macro_buffer_count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set macro_box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_buffer_count
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name beside [$leaf_buffer getName]"
}
global_connect

# budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# chains in arrival order, before any hold repair
if {[info exists scan_restitch] && $scan_restitch} {
  source [file dirname [info script]]/scan_restitch.tcl
  estimate_parasitics -placement
}

# repair
# Case analysis on the test inputs would hide the scan paths from hold repair, so it
# is lifted here and the constraints are read again afterwards.
unset_case_analysis [get_ports $free_test_ports]
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rule
# Nets that feed only tree cells (buffers, inverters and gates) form the trunk. They take
# double width and spacing after repair, since repair_timing stops on rules set by the
# tree builder.
create_ndr -name clock_trunk -width [list $trunk_ndr_layers $trunk_ndr_scale] \
  -spacing [list $trunk_ndr_layers $trunk_ndr_scale]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set trunk_count 0
while {[llength $clock_nets] > 0} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  set tree_loads {}
  set sink_count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend tree_loads $inst
    } else {
      incr sink_count
    }
  }
  if {$sink_count == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_count
  }
  foreach inst $tree_loads {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [$iterm getNet]
      }
    }
  }
}
puts "cts: $trunk_count trunk nets on clock_trunk"

# insertion delay and skew
# A macro clock pin's arrival is taken from the hold checks at the macro's inputs, whose
# capture clock carries the late derate as report_clock_latency does.
set channel [open $report_dir/4_cts_clock.txt w]
foreach scene {ss ff} {
  sta::redirect_string_begin
  report_clock_latency -scenes $scene
  puts $channel "corner $scene"
  puts $channel [sta::redirect_string_end]
}
puts $channel "macro clock pins, latest arrival"
set macro_names {}
foreach entry $macro_clocks {
  set name [[[lindex $entry 0] getInst] getName]
  if {$name ni $macro_names} {
    lappend macro_names $name
  }
}
foreach scene {ss ff} {
  foreach name $macro_names {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set arrivals {}
    foreach path_end [find_timing_paths -to $inputs -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path_end endpoint_clock_pin]]
      set arrival [expr {1e12 * [$path_end target_clk_delay]}]
      if {![dict exists $arrivals $pin] || [dict get $arrivals $pin] < $arrival} {
        dict set arrivals $pin $arrival
      }
    }
    dict for {pin arrival} $arrivals {
      puts $channel [format "%s %s %.1f ps" $scene $pin $arrival]
    }
  }
}
close $channel

utl::teeFileBegin $report_dir/4_cts.rpt
report_design_area
foreach scene {ss ff} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd

write_db $::env(OUTPUT_DB)
