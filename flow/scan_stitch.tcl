set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set root [clock_root [$clock_pin getNet]]
      } elseif {[llength $inputs] == 1} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# serpentine order through rows of the given height, west to east then back
proc snake {flops row_height} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set row [expr {int(floor($y / $row_height))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# scan flops by clock
set scan_masters [dict values $scan_swap]
set by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$root ni $chain_clocks} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend by_clock $root $inst
}

# Ordered by clock gate, each chain takes the flops of one gate after another, the
# gates visited from the south edge onwards, each to the nearest one left, and a
# group is split only where a chain reaches its share of the clock's flops.
proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [location $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc by_clock_gate {flops row_height} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set left {}
  dict for {net members} $groups {
    lappend left [list $net {*}[centre $members]]
  }
  set ordered {}
  lassign {0.0 -inf} here_x here_y
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] net x y
      set distance [expr {$here_y == -inf ? $y : abs($x - $here_x) + abs($y - $here_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] net here_x here_y
    set left [lreplace $left $best $best]
    lappend ordered {*}[snake [dict get $groups $net] $row_height]
  }
  return $ordered
}

set chains {}
if {[info exists scan_order] && $scan_order eq "clock_gate"} {
  foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all $chain_clocks $clock]
    set flops [by_clock_gate [dict get $by_clock $clock] $chain_row_height]
    set count [llength $indices]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      dict set chains [lindex $indices $k] [lrange $flops $first $last]
    }
  }
} else {
  # split each clock's flops into its chains by location, south to north
  foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all $chain_clocks $clock]
    set flops [dict get $by_clock $clock]
    set keyed {}
    foreach flop $flops {
      lappend keyed [list [lindex [location $flop] 1] $flop]
    }
    set flops {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend flops [lindex $entry 1]
    }
    set count [llength $indices]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      dict set chains [lindex $indices $k] [snake [lrange $flops $first $last] $chain_row_height]
    }
  }
}

# stitch each chain from its scan_in port through every QN to the next SI and on to scan_out
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first flop / last flop"]
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_term connect $previous
  }
  set link 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_link[incr link]"]
      $output connect $previous
    }
  }

  # scan_out must stay low outside shift, as the RTL's tie-off was, so the last
  # flop reaches the port through an AND with scan_en placed beside that flop
  set tie [$out_term getNet]
  $out_term disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
  set port_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $port_net
  $out_term connect $port_net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }

  set clock [lindex $chain_clocks $index]
  puts $report [format "%-6d %-6s %7d  %s / %s" $index $clock [llength $flops] \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
  puts "scan: chain $index on $clock, [llength $flops] flops"
}
close $report
