source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set corner $::env(RESET_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(SPEF)]} {
  puts "reset_window: no parasitics at $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

# The clear arc of a flop is timed only with preset and clear arcs enabled.
# The hold false path from rst_n is lifted in this session alone, since it
# would hide the earliest fall.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports rst_n]

proc fail {message} {
  puts "reset_window: $message"
  exit 1
}

proc arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

# earliest and latest fall of rst_n through the clear pins and a gate
proc fall_range {clear_pins gate_out targets} {
  set range {}
  foreach side {min max} {
    set ends [find_timing_paths -fall_from [get_ports rst_n] -through $clear_pins -through $gate_out -to $targets \
      -unconstrained -path_delay $side -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      return {}
    }
    set values [lmap path_end $ends {arrival $path_end}]
    lappend range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return [list [lindex $range 0] [lindex $range 3]]
}

proc clock_range {clock_pins} {
  set early {}
  set late {}
  foreach pin $clock_pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc register_clocks {cells} {
  set clocks {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks $pin
    }
  }
  return $clocks
}

# ports and pins come mixed from all_fanout and all_fanin
proc is_pin {object} {
  return [expr {[string first "/" [get_full_name $object]] >= 0}]
}

proc driver_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc port_buffer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_cells [[$iterm getInst] getName]]
    }
  }
  fail "no cell drives $name"
}

# clear pins of the core reset synchronizer
set clear_pins {}
foreach cell [get_cells -filter "ref_name =~ DFFASR*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == RESETN"]
  if {[llength [find_timing_paths -fall_from [get_ports rst_n] -through $pin -unconstrained]] > 0} {
    lappend clear_pins $pin
  }
}
if {[llength $clear_pins] == 0} {
  fail "no clear pin is reached from rst_n"
}
set clear_cells [lmap pin $clear_pins {get_full_name [get_cells -of_objects $pin]}]
puts "clear pins: [lmap pin $clear_pins {get_full_name $pin}]"

# latest path in full, for the record
report_checks -fall_from [get_ports rst_n] -through $clear_pins -to [get_ports {map_tready[*] det_tvalid}] \
  -unconstrained -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -fall_from [get_ports rst_n] -through $clear_pins -to [get_ports {map_tready[*] det_tvalid}] \
  -unconstrained -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 1

# each handshake output, its gate and the flop that it passes to the port
# With the master clocked at the port flops, as the port budgets assume, a
# fall of rst_n later than the window's opening before an edge at the clk pin
# reaches the port after the master has taken the transfer at that edge.
set limit [expr {[info exists ::env(RESET_WINDOW_LIMIT)] ? $::env(RESET_WINDOW_LIMIT) : ""}]
puts [format "%-8s %-14s %17s %17s %8s" corner port "rst_n to port" "clk at port flop" window]
set ports [get_ports {map_tready[*] det_tvalid}]
if {[llength $ports] == 0} {
  fail "no handshake output found"
}
set widest {}
foreach port $ports {
  set name [get_full_name $port]

  # the output buffer's input is driven by the gate that ANDs out the reset
  set buffer [port_buffer $name]
  set gate_out [driver_of [get_pins -of_objects $buffer -filter "direction == input"]]
  set port_range [fall_range $clear_pins $gate_out $port]
  if {$port_range eq ""} {
    fail "no path from rst_n through the synchronizer clear to $name"
  }

  # flop whose output the gate passes to the port, the synchronizer aside
  set port_flop_clocks {}
  foreach path_end [find_timing_paths -through $gate_out -to $port -group_path_count 100 -endpoint_path_count 100] {
    set start [get_property $path_end startpoint]
    if {![is_pin $start]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {[get_full_name $cell] in $clear_cells} {
      continue
    }
    lappend port_flop_clocks {*}[register_clocks $cell]
  }
  if {[llength $port_flop_clocks] == 0} {
    fail "no clock pin found at the port flop of $name"
  }
  set port_clock_range [clock_range $port_flop_clocks]
  set window [expr {[lindex $port_range 1] - [lindex $port_clock_range 0]}]
  lappend widest $window
  puts [format "%-8s %-14s %7.1f to %6.1f %7.1f to %6.1f %8.1f" $corner $name \
    {*}$port_range {*}$port_clock_range $window]
}
set widest [tcl::mathfunc::max {*}$widest]
if {$limit ne "" && $widest > $limit} {
  puts [format "reset_window %s: FAIL, the window opens %.1f ps before the edge, over %s ps" $corner $widest $limit]
  exit 1
}
puts [format "reset_window %s: the window opens %.1f ps before the edge%s" $corner $widest \
  [expr {$limit eq "" ? ", no limit given" : ", within $limit ps"}]]
