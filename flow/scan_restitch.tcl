# Each chain keeps its flops and is ordered again from the built tree's arrivals at SS:
# clock gates from the latest arrival to the earliest, inside a gate its leaf buffers,
# inside a leaf its flops. Among candidates within the tolerance of the latest one
# left, the nearest comes next, so that links stay short. A link whose capture
# clock is then later than its launch clock is left to hold repair.
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap]

proc flop_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the clock gate or port above a leaf net
proc tree_group {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "scan: no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

# items are {name arrival x y}; returns the names in order
proc latest_nearest {items tolerance here} {
  set ordered {}
  lassign $here here_x here_y
  while {[llength $items] > 0} {
    set latest -inf
    foreach item $items {
      set latest [expr {max($latest, [lindex $item 1])}]
    }
    set best -1
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] name arrival x y
      if {$arrival < $latest - $tolerance} {
        continue
      }
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] name arrival here_x here_y
    lappend ordered $name
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Groups start with the latest one. Each next group is one whose latest arrival
# passes the previous group's earliest by the least, the nearest among equals,
# because that link joins the end of one group to the start of the next.
proc group_order {items tolerance here} {
  set ordered {}
  lassign $here here_x here_y
  set previous_early inf
  while {[llength $items] > 0} {
    set penalties {}
    foreach item $items {
      lassign $item name late early
      lappend penalties [expr {$previous_early == inf ? -$late : max(0.0, $late - $previous_early)}]
    }
    set least [tcl::mathfunc::min {*}$penalties]
    set best -1
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] name late early x y
      if {[lindex $penalties $i] > $least + $tolerance} {
        continue
      }
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] name late previous_early here_x here_y
    lappend ordered $name
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# the scan flop whose SI a net reaches, through buffers that repair put on it
proc next_flop {net} {
  global scan_masters
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match scan_out_gate_* [$inst getName]]} {
        return $inst
      }
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc link_report {flops arrivals tolerance} {
  set late 0
  set worst 0.0
  set length 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set launch [lindex $flops [expr {$i - 1}]]
    set capture [lindex $flops $i]
    set gap [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    if {$gap > $tolerance} {
      incr late
      set worst [expr {max($worst, $gap)}]
    }
    lassign [flop_location $launch] x0 y0
    lassign [flop_location $capture] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $late $worst $length]
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first flop / last flop"]
set removed_buffers 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set gate [$block findInst scan_out_gate_$index]
  if {$in_term eq "NULL" || $gate eq "NULL"} {
    error "scan: chain $index has no scan_in port or scan_out gate"
  }

  # chain as stitched
  set flops {}
  set net [$in_term getNet]
  while {1} {
    set inst [next_flop $net]
    if {$inst eq ""} {
      error "scan: chain $index breaks after [llength $flops] flops"
    }
    if {$inst eq $gate} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  # groups and leaves from the tree
  set arrivals {}
  set groups {}
  foreach flop $flops {
    set leaf_net [[$flop findITerm CLK] getNet]
    dict set arrivals $flop [clock_arrival $flop]
    dict lappend groups [tree_group $leaf_net] [list [$leaf_net getName] $flop]
  }
  lassign [link_report $flops $arrivals $restitch_leaf_tolerance] late_before worst_before length_before

  set group_items {}
  dict for {group members} $groups {
    set latest -inf
    set earliest inf
    set x 0.0
    set y 0.0
    foreach member $members {
      set flop [lindex $member 1]
      set latest [expr {max($latest, [dict get $arrivals $flop])}]
      set earliest [expr {min($earliest, [dict get $arrivals $flop])}]
      lassign [flop_location $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend group_items [list $group $latest $earliest [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set here [flop_location [lindex $flops 0]]
  set ordered {}
  foreach group [group_order $group_items $restitch_leaf_tolerance $here] {
    set leaves {}
    foreach member [dict get $groups $group] {
      dict lappend leaves [lindex $member 0] [lindex $member 1]
    }
    set leaf_items {}
    dict for {leaf members} $leaves {
      set latest -inf
      set x 0.0
      set y 0.0
      foreach flop $members {
        set latest [expr {max($latest, [dict get $arrivals $flop])}]
        lassign [flop_location $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
      }
      lappend leaf_items [list $leaf $latest [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    foreach leaf [latest_nearest $leaf_items $restitch_leaf_tolerance $here] {
      set flop_items {}
      foreach flop [dict get $leaves $leaf] {
        lappend flop_items [list $flop [dict get $arrivals $flop] {*}[flop_location $flop]]
      }
      foreach flop [latest_nearest $flop_items $restitch_flop_tolerance $here] {
        lappend ordered $flop
        set here [flop_location $flop]
      }
    }
  }

  # Stitched again with nets only. A buffer that repair put on a link and that
  # drives nothing but this scan input stays with it and takes the new link.
  set previous [$in_term getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set load $si
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        && [llength [[$si getNet] getITerms]] == 2 && [llength [[$si getNet] getBTerms]] == 0} {
      set load [[$driver getInst] findITerm A]
    }
    if {[$load getNet] ne $previous} {
      $load disconnect
      $load connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set input [$gate findITerm A]
  if {[$input getNet] ne $previous} {
    $input disconnect
    $input connect $previous
  }
  $gate setLocation {*}[[lindex $ordered end] getLocation]

  # buffers and links that no longer reach a load
  set changed 1
  while {$changed} {
    set changed 0
    foreach flop $ordered {
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set inst [$iterm getInst]
          if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1
              && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
            set buffer_net [[$inst findITerm Y] getNet]
            delete_instance [get_cells [$inst getName]]
            delete_net [get_nets [$buffer_net getName]]
            incr removed_buffers
            set changed 1
            continue
          }
          incr loads
        }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        disconnect_pin [get_nets [$net getName]] [get_pins [$flop getName]/QN]
        delete_net [get_nets [$net getName]]
      }
    }
  }

  lassign [link_report $ordered $arrivals $restitch_leaf_tolerance] late_after worst_after length_after
  set clock [lindex $chain_clocks $index]
  puts $report [format "%-6d %-6s %7d  %s / %s" $index $clock [llength $ordered] \
    [string map {\\ {}} [[lindex $ordered 0] getName]] [string map {\\ {}} [[lindex $ordered end] getName]]]
  puts [format "scan: chain %d on %s, %d flops in %d groups, links capturing over %.0f ps late %d to %d (worst %.1f to %.1f ps), links %.0f to %.0f um" \
    $index $clock [llength $ordered] [dict size $groups] $restitch_leaf_tolerance $late_before $late_after \
    $worst_before $worst_after $length_before $length_after]
}
close $report
puts "scan: $removed_buffers buffers without a load removed"
