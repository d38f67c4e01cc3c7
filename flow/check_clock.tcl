# clock insertion delay and skew at one corner, SRAM clock pins included
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set insertion_limit 350.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}

# a release's own skew bounds, by clock
set skew_limits {}
if {[info exists ::env(CLOCK_SKEW_LIMITS)]} {
  set skew_limits $::env(CLOCK_SKEW_LIMITS)
}
set corner $::env(CLOCK_CORNER)

source $platform_dir/liberty_suppressions.tcl
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $rc_tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# sinks
# The 64x64 macro's write clock is no register clock in its Liberty, so every macro
# input that a clock reaches is taken as well.
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}

# stages from the port to one sink, with each driver's place and arrival
proc report_branch {sink clock_name} {
  set pin [get_pins $sink]
  set stages {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      lappend stages [list "port [get_full_name [get_ports -of_objects $net]]" "" "" ""]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set arrival [get_property $driver arrival_max_rise]
    lappend stages [list [get_full_name $cell] [[$inst getMaster] getName] \
      [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] [format "%.1f" $arrival]]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set clocks [lmap item [get_property $input clocks] {get_name $item}]
      if {$clock_name in $clocks} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  puts "     branch to the latest sink, from the port:"
  foreach stage [lreverse $stages] {
    puts [format "       %-12s %-28s %-22s %s" [lindex $stage 3] [lindex $stage 1] [lindex $stage 2] [lindex $stage 0]]
  }
}

# arrivals of the rising edge, by clock
set misses 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated]} {
    continue
  }
  set edge [lindex [$clock waveform] 0]
  set count 0
  set early inf
  set late -inf
  foreach pin $sinks {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$name ni $clocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival_early eq ""} {
      puts "MISS $corner $name: no arrival at [get_full_name $pin]"
      incr misses
      continue
    }
    set arrival [expr {$arrival - $edge}]
    set arrival_early [expr {$arrival_early - $edge}]
    incr count
    if {$arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
    if {$arrival_early < $early} {
      set early $arrival_early
      set early_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "MISS $corner $name: no sinks"
    incr misses
    continue
  }
  set skew [expr {$late - $early}]
  set verdict [expr {$late <= $insertion_limit ? "ok" : "MISS"}]
  set skew_bound ""
  if {[dict exists $skew_limits $name]} {
    set skew_bound [format " (at most %.1f)" [dict get $skew_limits $name]]
    if {$skew > [dict get $skew_limits $name]} {
      set verdict MISS
    }
  }
  if {$verdict ne "ok"} {
    incr misses
  }
  puts [format "%-4s %s %s: %d sinks, insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps%s" \
    $verdict $corner $name $count $early $late $insertion_limit $skew $skew_bound]
  puts "     earliest $early_pin"
  puts "     latest   $late_pin"
  report_branch $late_pin $name
}
# sinks that an ECO added, each with its arrival against the clock's range
if {[info exists ::env(CLOCK_ADDED)] && $::env(CLOCK_ADDED) ne ""} {
  set channel [open $::env(CLOCK_ADDED)]
  set added [split [string trim [read $channel]] "\n"]
  close $channel
  set added_count 0
  foreach name $added {
    set pins [get_pins -quiet $name/CLK]
    if {$pins eq ""} {
      puts "MISS $corner added sink $name: no clock pin"
      incr misses
      continue
    }
    set arrival [get_property $pins arrival_max_rise]
    set clock_names [lmap item [get_property $pins clocks] {get_name $item}]
    if {$arrival eq ""} {
      puts "MISS $corner added sink $name: no arrival"
      incr misses
      continue
    }
    incr added_count
    puts [format "     added %-8s %7.1f ps  %s" $clock_names $arrival $name]
  }
  puts "     added sinks: $added_count of [llength $added]"
}
puts "parasitics: $parasitics"
if {$misses} {
  puts "check_clock: $misses misses"
  exit 1
}
puts "check_clock: 0 misses"
