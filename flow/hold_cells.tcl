source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report $::env(REPORT)
set dbu [$block getDbUnitsPerMicron]

# masters
# A master is a plain buffer when its Liberty cell is one and it has exactly one
# signal input and one output, and a register when one of its pins is a register clock.
set buffer_masters {}
set register_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $buffer_masters $name]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set is_buffer [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer] && $inputs == 1 && $outputs == 1}]
  set is_register 0
  if {$lib_cell ne ""} {
    foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
      if {[get_property $lib_pin is_register_clock]} {
        set is_register 1
      }
    }
  }
  dict set buffer_masters $name $is_buffer
  dict set register_masters $name $is_register
}

# hold cells by name
# Hold repair (repair_timing in flow/cts.tcl, flow/grt.tcl and flow/eco.tcl, and the
# hold rounds of flow/floor_hold.tcl) names its buffers holdN, and the delay passes of
# flow/floor_hold.tcl and flow/floor_delay.tcl call insert_buffer with
# floor_hold_delay_N, to which the tool appends a number. No other step uses either
# name, and a cell so named that is not a single-input buffer stops the count.
set repair_pattern {^hold[0-9]+$}
set delay_pattern {^floor_hold_delay_[0-9]+$}
set hold_cells {}
set misfits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $repair_pattern $name] && ![regexp $delay_pattern $name]} {
    continue
  }
  if {![dict get $buffer_masters [[$inst getMaster] getName]]} {
    lappend misfits "$name ([[$inst getMaster] getName])"
    continue
  }
  dict set hold_cells $name $inst
}
if {[llength $misfits] > 0} {
  foreach misfit $misfits {
    puts "hold_cells: $misfit is named as a hold cell but is not a single-input buffer"
  }
  puts "FAIL hold_cells: [llength $misfits] cells named as hold cells are not buffers"
  exit 1
}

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

proc load_class {iterm} {
  global register_masters
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[dict get $register_masters [$master getName]]} {
    switch [[$iterm getMTerm] getName] {
      SI {return scan}
      D {return data}
    }
  }
  return logic
}

# loads at the end of the hold cells after one cell, each as {pin class}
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
        lappend loads [list [$load getName]/[[$iterm getMTerm] getName] [load_class $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [$bterm getName] port]
    }
  }
  set end_load_memo($name) $loads
  return $loads
}

# series depth of hold cells from one cell to its farthest end load
proc chain_depth {inst} {
  global hold_cells depth_memo
  set name [$inst getName]
  if {[info exists depth_memo($name)]} {
    return $depth_memo($name)
  }
  set depth 1
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $hold_cells [$load getName]]} {
        set depth [expr {max($depth, 1 + [chain_depth $load])}]
      }
    }
  }
  set depth_memo($name) $depth
  return $depth
}

# classes
# A cell whose end loads fall in several classes is counted once, in the first of
# this order, so a cell counts as scan whenever any load after it is a scan input.
set classes {scan data macro logic port none}
set class_names {
  scan "scan inputs (SI)"
  data "D pins"
  macro "macro inputs"
  logic "other logic inputs"
  port "output ports"
  none "no load"
}
foreach class $classes {
  dict set cell_count $class 0
  dict set cell_area $class 0.0
  dict set load_count $class 0
  dict set mixed_count $class 0
  foreach kind {repair delay} {
    dict set kind_count $class $kind 0
  }
}
set examples {}
set masters {}
set chain_count 0
set longest 0
dict for {name inst} $hold_cells {
  set loads [end_loads $inst]
  set load_classes [lsort -unique [lmap load $loads {lindex $load 1}]]
  set class none
  foreach candidate $classes {
    if {$candidate in $load_classes} {
      set class $candidate
      break
    }
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind [expr {[regexp $repair_pattern $name] ? "repair" : "delay"}]
  dict incr cell_count $class
  if {[llength $load_classes] > 1} {
    dict incr mixed_count $class
  }
  dict set cell_area $class [expr {[dict get $cell_area $class] + $area}]
  dict set kind_count $class $kind [expr {[dict get $kind_count $class $kind] + 1}]
  dict incr masters [$master getName]

  # a chain starts at a hold cell that no other hold cell drives
  set net [input_net $inst]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [dict exists $hold_cells [[$driver getInst] getName]]} {
    continue
  }
  incr chain_count
  set longest [expr {max($longest, [chain_depth $inst])}]
  foreach load $loads {
    lassign $load pin load_class
    dict incr load_count $load_class
    if {![dict exists $examples $load_class]} {
      dict set examples $load_class $pin
    }
  }
}

# evidence of hold buffers under another name
# A buffer between two flops that lie within 20 um of each other on a scan link, or
# a kit delay cell (HB), is taken as a hold cell that the names above missed.
# Buffers that repair names for ports, long wires and placement are not.
set near_limit [expr {20 * $dbu}]
set unnamed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $hold_cells [$inst getName]] || ![dict get $buffer_masters $master_name]} {
    continue
  }
  if {[regexp {^(input|output|wire|place|split|rebuffer|max_length)[0-9]+$} [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  if {[string match HB* $master_name]} {
    lappend unnamed [$inst getName]
    continue
  }
  set capture ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [load_class $iterm] eq "scan"} {
      set capture [$iterm getInst]
    }
  }
  if {$capture eq ""} {
    continue
  }
  # back through buffers to the launching cell
  set launch $inst
  for {set step 0} {$step < 32} {incr step} {
    set in [input_net $launch]
    set driver [expr {$in eq "NULL" ? "NULL" : [$in getFirstOutput]}]
    if {$driver eq "NULL"} {
      set launch ""
      break
    }
    set launch [$driver getInst]
    if {![dict get $buffer_masters [[$launch getMaster] getName]]} {
      break
    }
  }
  if {$launch eq "" || ![dict get $register_masters [[$launch getMaster] getName]]} {
    continue
  }
  lassign [$launch getLocation] launch_x launch_y
  lassign [$capture getLocation] capture_x capture_y
  if {abs($launch_x - $capture_x) + abs($launch_y - $capture_y) <= $near_limit} {
    lappend unnamed [$inst getName]
  }
}

# report
set total [dict size $hold_cells]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $cell_area]]
set total_loads [tcl::mathop::+ 0 {*}[dict values $load_count]]
set summary [format "hold_cells: %d cells (%.1f um2) in %d chains, %d end on scan inputs, %d on D pins, %d on macro inputs, %d on other logic inputs, %d on output ports, %d without load; %d end loads (%d scan, %d D, %d macro, %d logic, %d port)" \
  $total $total_area $chain_count \
  [dict get $cell_count scan] [dict get $cell_count data] [dict get $cell_count macro] \
  [dict get $cell_count logic] [dict get $cell_count port] [dict get $cell_count none] \
  $total_loads [dict get $load_count scan] [dict get $load_count data] [dict get $load_count macro] \
  [dict get $load_count logic] [dict get $load_count port]]

set channel [open $report w]
puts $channel "database $::env(INPUT_DB)"
puts $channel "hold cells: names holdN (repair_timing) and floor_hold_delay_N (delay passes)"
puts $channel ""
puts $channel [format "%-22s %7s %7s %7s %7s %9s %9s  %s" "class of end load" cells repair delay mixed "area um2" "end loads" example]
foreach class $classes {
  puts $channel [format "%-22s %7d %7d %7d %7d %9.1f %9d  %s" [dict get $class_names $class] \
    [dict get $cell_count $class] [dict get $kind_count $class repair] [dict get $kind_count $class delay] \
    [dict get $mixed_count $class] [dict get $cell_area $class] [dict get $load_count $class] \
    [expr {[dict exists $examples $class] ? [dict get $examples $class] : ""}]]
}
puts $channel [format "%-22s %7d %7s %7s %7s %9.1f %9d" total $total "" "" "" $total_area $total_loads]
puts $channel ""
puts $channel "A cell whose end loads fall in several classes (mixed) is counted in the first row that applies."
puts $channel "chains $chain_count, longest [expr {$longest}] cells in series"
puts $channel ""
puts $channel "masters"
dict for {master count} $masters {
  puts $channel [format "  %-24s %6d" $master $count]
}
puts $channel ""
puts $channel "buffers outside the names that look like hold cells: [llength $unnamed]"
foreach name [lrange [lsort $unnamed] 0 19] {
  puts $channel "  $name"
}

# limits
set verdicts {}
if {$total == 0 && [llength $unnamed] > 0} {
  lappend verdicts "FAIL hold_cells: no cells named as hold cells, but [llength $unnamed] buffers look like hold cells"
}
if {$total > 0 && [llength $unnamed] > 0} {
  lappend verdicts "FAIL hold_cells: [llength $unnamed] buffers that look like hold cells have other names and are not counted"
}
if {[info exists ::env(HOLD_CELLS_MAX)] && $::env(HOLD_CELLS_MAX) ne ""} {
  set limit $::env(HOLD_CELLS_MAX)
  lappend verdicts [format "%s hold_cells: %d cells, limit %d" [expr {$total > $limit ? "FAIL" : "PASS"}] $total $limit]
}
if {[info exists ::env(HOLD_SCAN_MAX)] && $::env(HOLD_SCAN_MAX) ne ""} {
  set limit $::env(HOLD_SCAN_MAX)
  set scan [dict get $cell_count scan]
  lappend verdicts [format "%s hold_cells: %d cells end on scan inputs, limit %d" [expr {$scan > $limit ? "FAIL" : "PASS"}] $scan $limit]
}
puts $channel ""
puts $channel $summary
foreach verdict $verdicts {
  puts $channel $verdict
}
close $channel

puts $summary
foreach verdict $verdicts {
  puts $verdict
}
if {[llength [lsearch -all $verdicts FAIL*]] > 0} {
  exit 1
}
