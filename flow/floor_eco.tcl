source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
package require json

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(FLOOR_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# masters with no signal pin are fill, taps and decap
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc signal_inputs_open {block} {
  set open {}
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

if {$::env(FLOOR_STEP) eq "patch"} {
  set open_before [signal_inputs_open $block]

  # new cells at their targets
  # The register names are the copy's, so that equivalence matches them. Patch
  # cells get names of their own, because the copy's names can clash.
  foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL"} {
      error "floor: $name already exists"
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "floor: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round(([dict get $cell x] - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
    set y [expr {round(([dict get $cell y] - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net_name} [dict get $cell pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "floor: $name has no pin $pin"
      }
      if {[string match <const* $net_name]} {
        error "floor: $name/$pin needs a constant, which the patch does not provide"
      }
      $iterm connect [net_named $net_name]
    }
    puts "floor added $name [dict get $cell master]: [dict get $cell reason]"
  }

  # New clock nets are clock nets. A new gate's output takes the non-default
  # rule of the leaf that clocks the gate, as release 1.0's gate outputs have
  # the rule of the tree above them; a net that reaches registers has none,
  # as release 1.0's leaves.
  foreach cell [dict get $patch cells] {
    set inst [$block findInst [dict get $cell name]]
    switch -- [dict get $cell kind] {
      gate {
        set net [[$inst findITerm GCLK] getNet]
        $net setSigType CLOCK
        set rule [[[$inst findITerm CLK] getNet] getNonDefaultRule]
        if {$rule ne "NULL"} {
          $net setNonDefaultRule $rule
        }
        puts "floor clock net [$net getName]: clock, rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
      }
      {clock buffer} {
        set net [[$inst findITerm Y] getNet]
        $net setSigType CLOCK
        puts "floor clock net [$net getName]: clock, no rule"
      }
    }
  }

  # changed endpoints
  set old_nets {}
  foreach rewire [dict get $patch rewires] {
    set inst [$block findInst [dict get $rewire inst]]
    if {$inst eq "NULL"} {
      error "floor: no instance [dict get $rewire inst]"
    }
    set iterm [$inst findITerm [dict get $rewire pin]]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne [dict get $rewire old_net]} {
      error "floor: [dict get $rewire inst]/[dict get $rewire pin] is not on [dict get $rewire old_net]"
    }
    lappend old_nets [$old_net getName]
    $iterm disconnect
    $iterm connect [net_named [dict get $rewire net]]
    puts "floor rewired [dict get $rewire endpoint] at [dict get $rewire inst]/[dict get $rewire pin] to [dict get $rewire net]"
  }

  # scan links
  # Each group of new registers is threaded into an existing link A.QN -> B.SI
  # of a chain on its own clock.
  foreach insertion [dict get $patch scan] {
    set before [[$block findInst [dict get $insertion before]] findITerm SI]
    set previous [$before getNet]
    if {[$previous getName] ne [dict get $insertion link_net]} {
      error "floor: scan link [dict get $insertion after] -> [dict get $insertion before] has moved"
    }
    $before disconnect
    foreach name [dict get $insertion flops] {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $before connect $previous
    puts "floor scan chain [dict get $insertion chain]: [llength [dict get $insertion flops]] registers between [dict get $insertion after] and [dict get $insertion before]"
  }

  # gates without a load, repeated until none is left
  # Ties, taps, fill, registers and clock-tree cells are kept in any case.
  set removed 0
  set queue $old_nets
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_load $net] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]] || [physical_only $master]} {
      continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    set loaded 0
    foreach output $outputs {
      if {[has_load $output]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set name [$driver getName]
    set master_name [$master getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend queue {*}$inputs
    incr removed
    puts "floor removed $name $master_name: no load once the changed endpoints are rewired"
  }
  if {$removed != [llength [dict get $patch dead]]} {
    puts "floor note: $removed gates removed, the patch file predicted [llength [dict get $patch dead]]"
  }

  # every load has a driver, and no input is left open that was connected before
  set undriven 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set drivers 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1 && [has_load $net]} {
      puts "floor error: net [$net getName] has $drivers drivers"
      incr undriven
    }
  }
  set open_inputs {}
  foreach pin [signal_inputs_open $block] {
    if {$pin ni $open_before} {
      lappend open_inputs $pin
    }
  }
  foreach pin $open_inputs {
    puts "floor error: input $pin is not connected"
  }
  if {$undriven > 0 || [llength $open_inputs] > 0} {
    error "floor: $undriven nets without exactly one driver, [llength $open_inputs] open inputs"
  }
  puts "floor patch: [llength [dict get $patch cells]] cells added, $removed removed, [llength [dict get $patch rewires]] endpoints rewired"
  write_db $::env(OUTPUT_DB)
  exit
}

# room for the new cells
# Each new cell takes the run of adjacent fillers nearest to its target that
# is at least as wide as itself, and is placed there. Scattered single fillers
# would free enough area but no gap that a register fits in.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row members} $fillers {
  dict set fillers $row [lsort -integer -index 0 $members]
}
set row_count 40
set reach [expr {round(20.0 * $dbu)}]

set new_cells {}
set removed_fillers 0
foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  lappend new_cells $inst
  set width [[$inst getMaster] getWidth]
  set x [expr {round([dict get $cell x] * $dbu - $width / 2.0)}]
  set y [expr {round([dict get $cell y] * $dbu)}]
  set rows [lrange [lsort -real -index 1 [lmap row [dict keys $fillers] {list $row [expr {abs($row - $y)}]}]] 0 $row_count-1]

  set best {}
  foreach entry $rows {
    set row [lindex $entry 0]
    set members [dict get $fillers $row]
    set count [llength $members]
    set from [expr {max(0, [lsearch -sorted -bisect -integer -index 0 $members [expr {$x - $reach}]])}]
    for {set first $from} {$first < $count && [lindex $members $first 0] < $x + $reach} {incr first} {
      set start [lindex $members $first 0]
      set end [lindex $members $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $members [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $members $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start - $x) + abs($row - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    error "floor: no run of fillers wide enough for [dict get $cell name] near its target"
  }

  lassign $best cost row first last start
  set members [dict get $fillers $row]
  set orient [[lindex $members $first 2] getOrient]
  foreach member [lrange $members $first $last] {
    set filler [lindex $member 2]
    puts "floor removed_filler [$filler getName] [[$filler getMaster] getName]: room for [dict get $cell name]"
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
  dict set fillers $row [lreplace $members $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
}
puts "floor place: $removed_fillers fillers removed for [llength $new_cells] new cells"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0.0
foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set moved [expr {max($moved, abs($x - [dict get $cell x]) + abs($y - [dict get $cell y]))}]
}
puts [format "floor place: largest move from a target %.1f um" $moved]
write_db $::env(OUTPUT_DB)

# scan chains of the patched database, in the stitch report's format
proc scan_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set following {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set source [scan_source [$si getNet]]
  if {[dict exists $following $source]} {
    error "floor: [dict get $following $source] and [$inst getName] both follow $source"
  }
  dict set following $source [$inst getName]
}
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first flop / last flop"]
set index 0
foreach clock $chain_clocks {
  set current "$scan_in_port\[$index\]"
  set flops {}
  while {[dict exists $following $current]} {
    set current [dict get $following $current]
    lappend flops $current
  }
  set expected [lindex [dict get $patch chain_lengths] $index]
  if {[llength $flops] != $expected} {
    error "floor: chain $index has [llength $flops] flops, the patch expects $expected"
  }
  puts $report [format "%-6d %-6s %7d  %s / %s" $index $clock [llength $flops] \
    [string map {\\ {}} [lindex $flops 0]] [string map {\\ {}} [lindex $flops end]]]
  puts "floor scan chain $index on $clock: [llength $flops] flops"
  incr index
}
close $report

# netlist for equivalence, without fill and taps
set physical {}
foreach master [$db getLibs] {
  foreach cell_master [$master getMasters] {
    if {[physical_only $cell_master]} {
      lappend physical [$cell_master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUTPUT_DB)].v
