source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# netlist for the gate-level simulation, without taps, fill or decap
if {[info exists ::env(POWER_NETLIST_OUT)]} {
  read_db $::env(POWER_DB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST_OUT)
  puts "power: netlist of $::env(POWER_DB) in $::env(POWER_NETLIST_OUT)"
  exit
}

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# extracted parasitics once routed, else the placement estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $rc_tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Verilator counts the time before the dump starts as level 0 and gives the
# whole run as the duration, so the window start is taken off the duration and
# off every T0 before the file is read. Toggle counts are the window's own.
set run $::env(POWER_RUN)
set from_ps [expr {round($::env(POWER_FROM_NS) * 1000)}]
set to_ps [expr {round($::env(POWER_TO_NS) * 1000)}]
set window_saif $::env(POWER_REPORT_DIR)/$run.window.saif
set input [open $::env(POWER_SAIF) r]
set output [open $window_saif w]
set duration_seen 0
set short 0
while {[gets $input line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    if {$duration != $to_ps} {
      error "power: $::env(POWER_SAIF) ends at $duration ps, the window at $to_ps ps"
    }
    set line "(DURATION [expr {$to_ps - $from_ps}])"
    set duration_seen 1
  } elseif {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head level tail]} {
    set level [expr {$level - $from_ps}]
    if {$level < 0} {
      incr short
      set level 0
    }
    set line "$head$level$tail"
  }
  puts $output $line
}
close $input
close $output
if {!$duration_seen || $short > 0} {
  error "power: $::env(POWER_SAIF) has no duration or $short nets with less T0 than the window start"
}

read_saif -scope $::env(POWER_SCOPE) $window_saif
file delete $window_saif

# report
set report $::env(POWER_REPORT_DIR)/$run.rpt
set channel [open $report w]
puts $channel "run $run, database $::env(POWER_DB), parasitics $parasitics"
puts $channel "window $::env(POWER_FROM_NS) ns to $::env(POWER_TO_NS) ns"
puts $channel "libraries [join [lmap lib $slow_libs {file tail $lib}] {, }]"
close $channel
report_activity_annotation >> $report
report_power -digits 6 >> $report
puts "power: $run in $report"
