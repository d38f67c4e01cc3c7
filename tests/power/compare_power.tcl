# usage: tclsh compare_power.tcl WORKLOAD.rpt PARTIAL.rpt IDLE.rpt
if {[llength $argv] != 3} {
  puts stderr "usage: compare_power.tcl WORKLOAD.rpt PARTIAL.rpt IDLE.rpt"
  exit 2
}

# the specification's limits, as shares of full-load standard-cell power
set limits {partial 0.45 idle 0.15}
set minimum_annotated 0.95
set groups {Sequential Combinational Clock Macro Pad Total}
set failures {}

# read one report_power table and the annotation counts
proc read_report {path} {
  global groups failures
  set result [dict create]
  if {[catch {open $path r} channel]} {
    lappend failures "$path cannot be read"
    return $result
  }
  set text [read $channel]
  close $channel

  foreach group $groups {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
        || ![string is double -strict $total]} {
      lappend failures "$path has no $group row"
      continue
    }
    dict set result $group [list $internal $switching $leakage $total]
  }

  set annotated 0
  set unannotated -1
  foreach line [split $text "\n"] {
    if {[regexp {^(saif|vcd)\s+(\d+)$} $line -> source count]} {
      incr annotated $count
    } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
      set unannotated $count
    }
  }
  if {$annotated == 0 || $unannotated < 0} {
    lappend failures "$path has no activity annotation"
    dict set result annotated 0.0
  } else {
    dict set result annotated [expr {double($annotated) / ($annotated + $unannotated)}]
  }
  return $result
}

set runs {workload partial idle}
foreach run $runs path $argv {
  set report($run) [read_report $path]
  set paths($run) $path
}

# standard cells leave out the macros and pads
puts [format "%-9s %10s %10s %10s %10s %10s %10s %9s" run "total mW" "macro mW" "cells mW" \
  "seq mW" "comb mW" "clock mW" annotated]
foreach run $runs {
  set power [dict create]
  foreach group $groups {
    set value 0.0
    if {[dict exists $report($run) $group]} {
      set value [expr {[lindex [dict get $report($run) $group] 3] * 1e3}]
    }
    dict set power $group $value
  }
  set cells($run) [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
  set share [dict get $report($run) annotated]
  puts [format "%-9s %10.4f %10.4f %10.4f %10.4f %10.4f %10.4f %8.1f%%" $run [dict get $power Total] \
    [dict get $power Macro] $cells($run) [dict get $power Sequential] [dict get $power Combinational] \
    [dict get $power Clock] [expr {100.0 * $share}]]
  if {$share < $minimum_annotated} {
    lappend failures [format "%s: %.1f%% of pins annotated, under %.0f%%" $run [expr {100.0 * $share}] \
      [expr {100.0 * $minimum_annotated}]]
  }
}

# two reports with the same figures are one run given twice
foreach {first second} {workload partial workload idle partial idle} {
  if {[dict size $report($first)] > 0 && $report($first) eq $report($second)} {
    lappend failures "$paths($first) and $paths($second) hold the same figures"
  }
}

# ratios
puts ""
set missed 0
if {$cells(workload) <= 0.0} {
  lappend failures "full-load standard-cell power is not positive"
} else {
  dict for {run limit} $limits {
    set ratio [expr {$cells($run) / $cells(workload)}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
      incr missed
    }
    puts [format "%-9s %6.1f%% of full load, limit %4.1f%%  %s" $run [expr {100.0 * $ratio}] \
      [expr {100.0 * $limit}] $verdict]
  }
}

# a release's own bounds on standard-cell power, in mW
if {[info exists ::env(POWER_LIMITS_MW)] && $::env(POWER_LIMITS_MW) ne ""} {
  dict for {run limit} $::env(POWER_LIMITS_MW) {
    if {$run ni $runs || ![string is double -strict $limit]} {
      lappend failures "POWER_LIMITS_MW entry '$run $limit' names no run or bound"
      continue
    }
    set verdict [expr {$cells($run) <= $limit ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
      incr missed
    }
    puts [format "%-9s %8.3f mW, limit %6.2f mW  %s" $run $cells($run) $limit $verdict]
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {$missed > 0 || [llength $failures] > 0} {
  puts "POWER RATIOS FAIL"
  exit 1
}
puts "POWER RATIOS PASS"
