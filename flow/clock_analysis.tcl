source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set report $::env(REPORT)

source $platform_dir/liberty_suppressions.tcl
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  # clock nets are estimated on the tree's own layer, as the tree step does
  source $rc_tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock nets on $clock_wire_layer"
}

set channel [open $report w]
puts $channel "database $::env(INPUT_DB)"
puts $channel "corner $corner, constraints $sdc, parasitics $parasitics"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# masters
# kind is buffer, inverter, gate (an ICG) or empty; clock_pins lists the register clock pins
set kinds {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set kind ""
  set pins {}
  if {$lib_cell ne ""} {
    if {[string match ICG* $name]} {
      set kind gate
    } elseif {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
      if {[get_property $lib_pin is_register_clock]} {
        lappend pins [get_name $lib_pin]
      }
    }
  }
  dict set kinds $name $kind
  dict set clock_pins $name $pins
}

# tree walk
# Each net is walked from its clock port, carrying the nearest clock gate above it.
# Every macro input that a clock reaches is a sink, since the 64x64 macro's write
# clock is no register clock in its Liberty. Ungated sinks of one clock form one group.
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set clock_name [get_name $clock]
    lappend queue [list [$bterm getNet] $clock_name 0 "$clock_name ungated" "port [$bterm getName]"]
  }
}
set visited {}
set tree_cells {}
set sinks {}
set register_sink {}
set leaf_sinks {}
set dummy_loads {}
set other_loads {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net clock_name level gate driver
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind [dict get $kinds [$master getName]]
    set pin [[$iterm getMTerm] getName]
    if {$kind ne "" && ($kind ne "gate" || $pin eq "CLK")} {
      set cell_level [expr {$level + 1}]
      dict set tree_cells [$inst getName] [list $clock_name $cell_level $kind [$master getName]]
      set next [output_net $inst]
      if {$next eq "NULL" || [llength [$next getITerms]] < 2} {
        dict set dummy_loads [$inst getName] 1
        continue
      }
      set next_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
      lappend queue [list $next $clock_name $cell_level $next_gate [$inst getName]]
    } elseif {[$master isBlock] || $pin in [dict get $clock_pins [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      dict set sinks [pin_name $iterm] [list $clock_name $gate [$net getName] $driver $level $x $y [$master isBlock]]
      if {![$master isBlock]} {
        dict set register_sink [$inst getName] [pin_name $iterm]
      }
      dict lappend leaf_sinks $driver [pin_name $iterm]
    } else {
      dict set other_loads [pin_name $iterm] [$net getName]
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "clock_analysis: no clock sinks found"
  exit 1
}

# arrivals of the rising edge at every sink
set sta_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sta_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
set arrivals {}
set early_arrivals {}
set missing {}
set sink_pins {}
foreach pin $sta_pins {
  set name [pin_name [sta::sta_to_db_pin $pin]]
  if {![dict exists $sinks $name]} {
    continue
  }
  dict set sink_pins $name $pin
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    lappend missing $name
    continue
  }
  set clock [get_clocks [lindex [dict get $sinks $name] 0]]
  set edge [lindex [$clock waveform] 0]
  dict set arrivals $name [expr {$arrival - $edge}]
  dict set early_arrivals $name [expr {[get_property $pin arrival_min_rise] - $edge}]
}
dict for {name info} $sinks {
  if {![dict exists $arrivals $name] && $name ni $missing} {
    lappend missing $name
  }
}

# hold cells
# Hold repair names its buffers holdN and the delay passes of the release 1.1 ECO
# name theirs floor_hold_delay_N, as flow/hold_cells.tcl counts them.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold[0-9]+|floor_hold_delay_[0-9]+)$} [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}

proc load_class {iterm} {
  global clock_pins
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[llength [dict get $clock_pins [$master getName]]] > 0} {
    switch [[$iterm getMTerm] getName] {
      SI {return scan}
      D {return data}
    }
  }
  return logic
}

proc end_loads {inst} {
  global hold_cells end_load_memo
  set name [$inst getName]
  if {[info exists end_load_memo($name)]} {
    return $end_load_memo($name)
  }
  set loads {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold_cells [$load getName]]} {
        lappend loads {*}[end_loads $load]
      } else {
        lappend loads [list [pin_name $iterm] [load_class $iterm] [$load getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [$bterm getName] port ""]
    }
  }
  set end_load_memo($name) $loads
  return $loads
}

# the cell that starts a chain, through hold cells backwards
proc chain_start {inst} {
  global hold_cells
  for {set step 0} {$step < 64} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![dict exists $hold_cells [$inst getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

# relation of the launch and capture clocks of one chain end
proc clock_relation {launch capture} {
  global register_sink sinks
  if {![dict exists $register_sink $launch]} {
    return "start not a flop"
  }
  if {![dict exists $register_sink $capture]} {
    return "capture clock not traced"
  }
  lassign [dict get $sinks [dict get $register_sink $launch]] launch_clock launch_gate launch_net
  lassign [dict get $sinks [dict get $register_sink $capture]] capture_clock capture_gate capture_net
  if {$launch_clock ne $capture_clock} {
    return "other clock"
  }
  if {$launch_net eq $capture_net} {
    return "same leaf net"
  }
  if {$launch_gate eq $capture_gate} {
    return "same gate, other leaf"
  }
  return "other gate"
}

# 1. hold cells by end load and clock relation
# chain_ends holds, for each load after a chain, its class, capture cell, chain
# start and the number of hold cells before it.
set chain_ends {}
dict for {name inst} $hold_cells {
  set start [chain_start $inst]
  foreach load [end_loads $inst] {
    lassign $load pin class capture
    if {[dict exists $chain_ends $pin]} {
      dict set chain_ends $pin [lreplace [dict get $chain_ends $pin] 3 3 [expr {[lindex [dict get $chain_ends $pin] 3] + 1}]]
    } else {
      dict set chain_ends $pin [list $class $capture $start 1]
    }
  }
}

# A flop pin whose chain starts in logic takes its launch flop from its worst hold path.
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [pin_name [sta::sta_to_db_pin $pin]] $pin
}
set logic_ends {}
dict for {pin end} $chain_ends {
  lassign $end class capture start
  if {$class in {scan data} && ![dict exists $register_sink $start] && [dict exists $data_pins $pin]} {
    lappend logic_ends [dict get $data_pins $pin]
  }
}
set logic_starts {}
if {[llength $logic_ends] > 0} {
  set path_ends [find_timing_paths -path_delay min -to $logic_ends -group_path_count [llength $logic_ends] -endpoint_path_count 1]
  set found {}
  foreach path_end $path_ends {
    lappend found [get_property $path_end endpoint] [get_property $path_end startpoint]
  }
  foreach {endpoint startpoint} $found {
    set start_iterm [sta::sta_to_db_pin $startpoint]
    if {$start_iterm ne "NULL"} {
      dict set logic_starts [pin_name [sta::sta_to_db_pin $endpoint]] [[$start_iterm getInst] getName]
    }
  }
}

set relations {
  "other clock" "other gate" "same gate, other leaf" "same leaf net"
  "other gate, through logic" "same gate, other leaf, through logic" "same leaf net, through logic"
  "start not a flop" "capture clock not traced" "-"
}
set end_relation {}
set load_counts {}
set skews {}
set hold_skews {}
set examples {}
dict for {pin end} $chain_ends {
  lassign $end class capture start
  set launch $start
  set relation "-"
  if {$class in {scan data}} {
    set relation [clock_relation $start $capture]
    if {$relation eq "start not a flop" && [dict exists $logic_starts $pin]} {
      set launch [dict get $logic_starts $pin]
      set relation [clock_relation $launch $capture]
      if {$relation ni {"start not a flop" "capture clock not traced" "other clock"}} {
        append relation ", through logic"
      }
    }
  }
  dict set end_relation $pin $relation
  set key "$class/$relation"
  dict incr load_counts $key
  if {![dict exists $examples $key]} {
    dict set examples $key $pin
  }
  set launch_pin [expr {[dict exists $register_sink $launch] ? [dict get $register_sink $launch] : ""}]
  set capture_pin [expr {[dict exists $register_sink $capture] ? [dict get $register_sink $capture] : ""}]
  if {[dict exists $arrivals $launch_pin] && [dict exists $arrivals $capture_pin]} {
    dict lappend skews $key [expr {[dict get $arrivals $capture_pin] - [dict get $arrivals $launch_pin]}]
    dict lappend hold_skews $key [expr {[dict get $arrivals $capture_pin] - [dict get $early_arrivals $launch_pin]}]
  }
}

# A cell is counted once, under the first class and then the first relation of these
# orders among the loads after it; every end load is counted under its own.
set classes {scan data macro logic port}
set cell_counts {}
dict for {name inst} $hold_cells {
  set ends {}
  foreach load [end_loads $inst] {
    set pin [lindex $load 0]
    lappend ends "[lindex $load 1]/[dict get $end_relation $pin]"
  }
  set chosen "none/-"
  foreach class $classes {
    foreach relation $relations {
      if {"$class/$relation" in $ends} {
        set chosen "$class/$relation"
        break
      }
    }
    if {$chosen ne "none/-"} {
      break
    }
  }
  dict incr cell_counts $chosen
}

set class_names {scan "scan input" data "D pin" macro "macro input" logic "other logic" port "output port" none "no load"}
puts $channel ""
puts $channel "1. hold cells ([dict size $hold_cells]) by end load and clock relation of launch and capture flop"
puts $channel "   skew: median over the endpoints of capture minus launch clock arrival, both late (nominal)"
puts $channel "   and capture late minus launch early (as the hold check sees it before pessimism removal), ps"
puts $channel [format "   %-12s %-37s %6s %9s %8s %8s  %s" "end load" "relation" cells endpoints nominal "hold" example]
foreach class [concat $classes none] {
  foreach relation $relations {
    set key "$class/$relation"
    if {![dict exists $cell_counts $key] && ![dict exists $load_counts $key]} {
      continue
    }
    set cells [expr {[dict exists $cell_counts $key] ? [dict get $cell_counts $key] : 0}]
    set loads [expr {[dict exists $load_counts $key] ? [dict get $load_counts $key] : 0}]
    set skew [expr {[dict exists $skews $key] ? [format %.1f [median [dict get $skews $key]]] : "-"}]
    set hold_skew [expr {[dict exists $hold_skews $key] ? [format %.1f [median [dict get $hold_skews $key]]] : "-"}]
    set example [expr {[dict exists $examples $key] ? [dict get $examples $key] : ""}]
    puts $channel [format "   %-12s %-37s %6d %9d %8s %8s  %s" [dict get $class_names $class] $relation \
      $cells $loads $skew $hold_skew $example]
  }
}
set total_loads [dict size $chain_ends]
puts $channel [format "   %-50s %6d %9d" total [dict size $hold_cells] $total_loads]
set hold_summary "clock_analysis: [dict size $hold_cells] hold cells, $total_loads end loads"

# 2. arrivals by clock gate
set groups {}
dict for {name arrival} $arrivals {
  lassign [dict get $sinks $name] clock_name gate
  dict lappend groups $gate $arrival
}
puts $channel ""
puts $channel "2. late clock arrival by clock gate at $corner, ps, latest group first (macro clock pins included)"
puts $channel [format "   %-56s %6s %8s %8s %8s" "gate" sinks min max spread]
set rows {}
dict for {gate values} $groups {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend rows [list $gate [llength $values] $low $high [expr {$high - $low}]]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $channel [format "   %-56s %6d %8.1f %8.1f %8.1f" {*}$row]
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set values {}
  set macro_values {}
  dict for {name arrival} $arrivals {
    lassign [dict get $sinks $name] sink_clock gate net driver level x y is_macro
    if {$sink_clock eq $clock_name} {
      lappend values $arrival
      if {$is_macro} {
        lappend macro_values $arrival
      }
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  set line [format "   %s: %d sinks, late arrival %.1f to %.1f ps, spread %.1f ps" $clock_name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  if {[llength $macro_values] > 0} {
    append line [format ", %d macro pins %.1f to %.1f ps" [llength $macro_values] \
      [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  }
  puts $channel $line
  puts "clock_analysis:$line"
}
foreach name $missing {
  puts $channel "   no arrival at $name"
}

# 3. tree structure
puts $channel ""
puts $channel "3. tree structure"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sink_levels {}
  dict for {name info} $sinks {
    if {[lindex $info 0] eq $clock_name} {
      lappend sink_levels [lindex $info 4]
    }
  }
  if {[llength $sink_levels] == 0} {
    continue
  }
  puts $channel [format "   %s: %d sinks, %d to %d cells from the port" $clock_name [llength $sink_levels] \
    [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels]]
  set per_level {}
  dict for {name info} $tree_cells {
    lassign $info cell_clock level kind master
    if {$cell_clock ne $clock_name} {
      continue
    }
    if {[dict exists $dummy_loads $name]} {
      set kind dummy
    } elseif {[regexp {^HB} $master] || [regexp {^delaybuf} $name]} {
      set kind delay
    }
    dict set per_level $level $kind [expr {[dict exists $per_level $level $kind] ? [dict get $per_level $level $kind] + 1 : 1}]
  }
  puts $channel [format "     %5s %8s %9s %6s %6s %6s %6s" level buffers inverters gates delay dummy sinks]
  foreach level [lsort -integer -unique [concat [dict keys $per_level] $sink_levels]] {
    set row {}
    foreach kind {buffer inverter gate delay dummy} {
      lappend row [expr {[dict exists $per_level $level $kind] ? [dict get $per_level $level $kind] : 0}]
    }
    set at_level [llength [lsearch -all -exact $sink_levels $level]]
    puts $channel [format "     %5d %8d %9d %6d %6d %6d %6d" $level {*}$row $at_level]
  }
}

# leaves
# A leaf is a tree cell or port that drives sinks, and its diameter is the half
# perimeter of the box around its sink pins.
set diameters {}
set sink_counts {}
set leaf_rows {}
set leaf_kinds {}
dict for {driver names} $leaf_sinks {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [dict get $sinks $name] clock_name gate net leaf level x y
    lappend xs $x
    lappend ys $y
  }
  set diameter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set kind [expr {[dict exists $tree_cells $driver] ? [lindex [dict get $tree_cells $driver] 2] : "port"}]
  dict incr leaf_kinds $kind
  lappend diameters $diameter
  lappend sink_counts [llength $names]
  lappend leaf_rows [list $driver $kind [llength $names] $diameter]
}
set over_30 [llength [lmap value $diameters {expr {$value > 30 ? 1 : [continue]}}]]
set over_45 [llength [lmap value $diameters {expr {$value > 45 ? 1 : [continue]}}]]
puts $channel [format "   leaves: %d (%s)" [llength $diameters] \
  [join [lmap {kind count} $leaf_kinds {format "%d %s" $count $kind}] ", "]]
puts $channel [format "   sinks per leaf: median %d, max %d" [median $sink_counts] [tcl::mathfunc::max {*}$sink_counts]]
puts $channel [format "   leaf diameter: median %.1f um, max %.1f um, %d above 30 um, %d above 45 um" \
  [median $diameters] [tcl::mathfunc::max {*}$diameters] $over_30 $over_45]
puts $channel "   every leaf is listed at the end of this report"
puts $channel "   other loads on clock nets: [dict size $other_loads]"
dict for {pin net} $other_loads {
  puts $channel "     $pin on $net"
}
puts [format "clock_analysis: %d leaves, diameter median %.1f um, max %.1f um, %d above 30 um, %d above 45 um" \
  [llength $diameters] [median $diameters] [tcl::mathfunc::max {*}$diameters] $over_30 $over_45]

# 4. worst hold endpoints
# func.sdc holds scan_en and test_mode at 0, as sign-off times the functional mode.
puts $channel ""
puts $channel "4. worst 20 hold endpoints at $corner"
puts $channel [format "   %8s %8s %8s %5s  %-50s %s" slack launch capture cells endpoint startpoint]
set path_ends [lrange [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
if {[llength $path_ends] == 0} {
  puts "clock_analysis: no hold paths"
  exit 1
}
# take everything from the path ends first, since the next query frees them
set rows {}
foreach path_end $path_ends {
  lappend rows [list [get_property $path_end slack] [expr {1e12 * [$path_end target_clk_delay]}] \
    [get_property $path_end endpoint] [get_property $path_end startpoint]]
}
foreach row $rows {
  lassign $row slack capture endpoint startpoint
  set endpoint_iterm [sta::sta_to_db_pin $endpoint]
  set endpoint_name [expr {$endpoint_iterm eq "NULL" ? [get_full_name $endpoint] : [pin_name $endpoint_iterm]}]
  set cells [expr {[dict exists $chain_ends $endpoint_name] ? [lindex [dict get $chain_ends $endpoint_name] 3] : 0}]
  # the launch flop's early arrival, which the hold check uses
  set launch "-"
  set start_iterm [sta::sta_to_db_pin $startpoint]
  if {$start_iterm ne "NULL" && [dict exists $register_sink [[$start_iterm getInst] getName]]} {
    set launch_pin [dict get $sink_pins [dict get $register_sink [[$start_iterm getInst] getName]]]
    set launch [format %.1f [get_property $launch_pin arrival_min_rise]]
  }
  puts $channel [format "   %8.1f %8s %8.1f %5d  %-50s %s" $slack $launch $capture $cells \
    [get_full_name $endpoint] [get_full_name $startpoint]]
}
puts $channel "   launch and capture are the clock arrivals at the two flops; cells are the hold cells before the endpoint"

puts $channel ""
puts $channel "leaves, widest first"
puts $channel [format "   %-56s %-8s %6s %13s" driver kind sinks "diameter um"]
foreach row [lsort -real -decreasing -index 3 $leaf_rows] {
  puts $channel [format "   %-56s %-8s %6d %13.1f" {*}$row]
}
close $channel

puts $hold_summary
puts [format "clock_analysis: worst hold at %s %.1f ps" $corner [lindex $rows 0 0]]
if {[llength $missing] > 0} {
  puts "clock_analysis: [llength $missing] sinks without an arrival"
  exit 1
}
