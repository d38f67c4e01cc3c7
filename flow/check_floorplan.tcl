source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
read_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/$design/3_place.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc item {name ok detail} {
  global misses
  puts [format "%-5s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# utilization
# Fill cells are left out, so that a filled final database reads as placed.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$placed_area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_band low high
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# aspect ratio
set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
item "aspect ratio" [expr {abs($aspect - $height_to_width) <= 0.01 * $height_to_width}] \
  [format "core %.3f x %.3f um, height %.3f of the width, %.2f within 1%%" \
    [um [$core dx]] [um [$core dy]] $aspect $height_to_width]

# macros
set macros {}
set line_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $line_buffer_master &&
        [regexp {g_lane\[([0-9]+)\].*u_ram([0-9])\.} [plain [$inst getName]] -> lane ram]} {
      dict set line_buffers $lane $ram $inst
    }
  }
}
set outside {}
set overlapping {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain [$inst getName]]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend overlapping [plain [$inst getName]]
    }
  }
}
item "macros in core" [expr {[llength $macros] > 0 && [llength $outside] == 0}] \
  "[llength $macros] macros, outside: [expr {[llength $outside] ? $outside : {none}}]"
item "macros apart" [expr {[llength $overlapping] == 0}] \
  "overlapping: [expr {[llength $overlapping] ? [lsort -unique $overlapping] : {none}}]"

# halos, no standard cell within the keep-out around a macro
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set box [$cell getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      incr intruders
    }
  }
}
item "macro halos" [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um keep-outs"

# rows long enough to carry taps, since shorter ones beside a macro get none
set short_rows 0
set taps 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $min_row_width} {
    incr short_rows
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
item "rows and taps" [expr {$short_rows == 0 && $taps > 0}] \
  "[llength [$block getRows]] rows, $short_rows under $min_row_width um, $taps taps and end caps"

# orientation
set turned {}
foreach inst $macros {
  set expected [expr {[[$inst getMaster] getName] eq $line_buffer_master ? $line_buffer_orient : $fifo_orient}]
  if {[$inst getOrient] ne $expected} {
    lappend turned "[plain [$inst getName]] [$inst getOrient]"
  }
}
item orientation [expr {[llength $turned] == 0}] \
  "line buffers $line_buffer_orient, fifo $fifo_orient, wrong: [expr {[llength $turned] ? $turned : {none}}]"

# channel inside each lane pair and lanes from north to south
set lanes [lsort -integer [dict keys $line_buffers]]
set narrow {}
set channels {}
set previous_bottom ""
set order_ok [expr {[llength $lanes] > 0}]
foreach lane $lanes {
  set pair [dict get $line_buffers $lane]
  if {[dict size $pair] != 2} {
    lappend narrow "lane $lane has [dict size $pair] line buffers"
    continue
  }
  set west [[dict get $pair 0] getBBox]
  set east [[dict get $pair 1] getBBox]
  if {[$west xMin] > [$east xMin]} {
    lassign [list $east $west] west east
  }
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  lappend channels [format "%.2f" $channel]
  if {$channel < $sram_channel - 1e-6 || [$west yMin] != [$east yMin] || [$west xMin] != [$core xMin]} {
    lappend narrow "lane $lane"
  }
  set top [expr {max([$west yMax], [$east yMax])}]
  if {$previous_bottom ne "" && $top > $previous_bottom} {
    set order_ok 0
  }
  set previous_bottom [expr {min([$west yMin], [$east yMin])}]
}
item "sram channel" [expr {[llength $narrow] == 0 && [llength $lanes] > 0}] \
  "channels $channels um, at least $sram_channel, pairs at the west edge, short: [expr {[llength $narrow] ? $narrow : {none}}]"
item "lane order" $order_ok "lanes $lanes from north to south"

# pins on their edges, each lane's map group beside its band, clk near the middle
set wrong_side {}
set counts {}
set lane_pins {}
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected [pin_side $name]
  set box [$bterm getBBox]
  set actual ""
  if {[$box xMin] == [$die xMin]} {
    set actual west
  } elseif {[$box xMax] == [$die xMax]} {
    set actual east
  } elseif {[$box yMin] == [$die yMin]} {
    set actual south
  } elseif {[$box yMax] == [$die yMax]} {
    set actual north
  }
  dict incr counts [expr {$expected eq "" ? "unlisted" : $expected}]
  if {$actual ne $expected} {
    lappend wrong_side "$name ($actual, not $expected)"
  }
  if {[regexp {^map_([a-z]+)\[([0-9]+)\]$} $name -> field bit]} {
    lappend lane_pins [list $field $bit $box]
    if {![dict exists $bus_width $field] || [dict get $bus_width $field] <= $bit} {
      dict set bus_width $field [expr {$bit + 1}]
    }
  }
}
item "pin sides" [expr {[llength $wrong_side] == 0}] \
  "$counts, wrong: [expr {[llength $wrong_side] ? [lrange $wrong_side 0 7] : {none}}][expr {[llength $wrong_side] > 8 ? " and [expr {[llength $wrong_side] - 8}] more" : ""}]"

set stray 0
foreach entry $lane_pins {
  lassign $entry field bit box
  set lane [expr {$bit / ([dict get $bus_width $field] / max(1, [llength $lanes]))}]
  if {![dict exists $line_buffers $lane]} {
    incr stray
    continue
  }
  set top [[dict get $line_buffers $lane 0] getBBox]
  set floor [$core yMin]
  if {[dict exists $line_buffers [expr {$lane + 1}]]} {
    set floor [[dict get $line_buffers [expr {$lane + 1}] 0] getBBox]
    set floor [$floor yMax]
  }
  if {[$box yMax] > [$top yMin] || [$box yMin] < $floor} {
    incr stray
  }
}
item "map pin groups" [expr {$stray == 0 && [llength $lane_pins] > 0}] \
  "[llength $lane_pins] map pins, $stray outside their band's strip"

set clock_pin [$block findBTerm clk]
set offset [expr {abs([um [[$clock_pin getBBox] xCenter]] - [um [$die xCenter]])}]
item "clk position" [expr {$offset <= 0.1 * [um [$die dx]]}] [format "%.1f um from the middle of the south edge" $offset]

# scan chains, traced from each scan_in through buffers and the output gate to its scan_out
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
      if {[$inst findITerm CLK] ne "NULL"} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc scan_loads {net depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop [$iterm getInst]]
    } elseif {$depth < 8 && ([regexp {^(BUF|INV|HB)} [$master getName]] ||
        [string match scan_out_gate_* [[$iterm getInst] getName]])} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$pin getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

set scan_masters [dict values $scan_swap]
set instance_count [llength [$block getInsts]]
set on_chains 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set out_name "$scan_out_port\[$index\]"
  set problems {}
  set length 0
  set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
  set reached 0
  while {$net ne "NULL" && $length <= $instance_count} {
    set loads [scan_loads $net 0]
    set flops {}
    set port 0
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {$object eq $out_name} {
        set port 1
      }
    }
    if {$port && [llength $flops] == 0} {
      set reached 1
      break
    }
    if {[llength $flops] != 1} {
      lappend problems "[llength $flops] scan inputs after link $length"
      break
    }
    set flop [lindex $flops 0]
    incr length
    set name [plain [$flop getName]]
    if {[[$flop getMaster] getName] ni $scan_masters} {
      lappend problems "$name is not a scan flop"
    }
    if {[regexp $sync_first_stage $name]} {
      lappend problems "$name is a synchronizer first stage"
    }
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $clock} {
      lappend problems "$name on $root"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$reached && [llength $problems] == 0} {
    lappend problems "does not reach $out_name"
  }
  incr on_chains $length
  item "chain $index" [expr {[llength $problems] == 0 && $length > 0}] \
    "$clock, $length flops[expr {[llength $problems] ? ", [lrange $problems 0 3]" : ""}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
item "full scan" [expr {$scan_flops == $on_chains}] "$on_chains of $scan_flops scan flops on the chains"

# routing layers
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item "signal layers" [expr {$top_signal <= $limit && [llength $high_pins] == 0}] \
  "$min_routing_layer to $max_routing_layer configured, [llength $high_pins] pins above M7"

# supply straps, the small fill patches of the via stacks aside
set strap_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set extra [lmap layer [dict keys $strap_layers] {expr {$layer in $supply_layers ? [continue] : $layer}}]
item "supply layers" [expr {[llength $extra] == 0 && [dict exists $strap_layers M9]}] \
  "straps on [lsort [dict keys $strap_layers]], allowed $supply_layers"

puts "$misses misses"
exit [expr {$misses > 0}]
