source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers on branch nets
# The tree builder can hang a register on a net that also feeds tree buffers, a
# stage above the leaves (dummy loads drive nothing and do not count). Release
# 1.2's lane 0 port register beam[8] was so clocked 58 ps before the mean of
# the port registers. Each such clock pin moves
# to the leaf net below that net whose driver lies nearest, and both nets lose
# their wires, so that the next step routes them again.
proc leaf_below {net x y} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set nearest ""
    set nearest_distance inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
          || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      return $net
    }
    set net [[$nearest findITerm Y] getNet]
  }
  return $net
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      incr buffers
    } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set leaf [leaf_below $net $x $y]
    $iterm disconnect
    $iterm connect $leaf
    foreach changed [list $net $leaf] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    puts "clock sink [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
    incr moved
  }
}
puts "clock sinks: $moved register clock pins moved from branch nets to leaves"

write_db $::env(OUTPUT_DB)
