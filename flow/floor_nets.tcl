source [file dirname [info script]]/eco_route.tcl

# Nets and routing shared by the release 1.1 ECO steps.
#
# The incremental global router routes only the nets that are made or
# connected after global_route -start_incremental. A net that an earlier
# session made, or that changed before the start in this session, keeps no
# guide and detailed routing leaves it without a wire. Such nets are therefore
# made again after the start, with the same name, type, non-default rule and
# pins. A port's net cannot be made again (its port does not join a new net in
# a session with timing loaded), so its pins are taken off and put back
# instead; that is enough for a net that release 1.0's database routed.

proc floor_remake_net {block net} {
  if {[llength [$net getBTerms]] > 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    return $net
  }
  set name [$net getName]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    set rule [eco_trunk_rule $block $rule]
    $net setNonDefaultRule $rule
    puts "floor rule [$net getName]: [$rule getName]"
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  return $net
}

# signal and clock nets with two or more pins and no wire
proc floor_open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# detailed route and its counts; fails if any net is left without a wire
proc floor_detailed_route {block report_dir output} {
  global route_thread_count thread_count route_end_iteration
  set_thread_count $route_thread_count
  eco_detailed_route $block $report_dir/[file tail $output]_route.log [list \
    -output_drc $report_dir/[file tail $output]_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 \
    -verbose 1]
  set_thread_count $thread_count

  set route_violations 0
  set channel [open $report_dir/[file tail $output]_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr route_violations
    }
  }
  close $channel
  set antenna_nets [check_antennas -report_file $report_dir/[file tail $output]_antennas.rpt]
  set still_open [floor_open_nets $block]
  puts "floor route: $route_violations violations, $antenna_nets antenna nets, [llength $still_open] nets without a wire"
  if {[llength $still_open] > 0} {
    foreach net [lrange $still_open 0 19] {
      puts "floor still open [$net getName]"
    }
    error "floor: [llength $still_open] nets are left without a wire"
  }
}

# Optional obstructions beside release 1.0's trunks on M4 and M5, where the
# trunk rule adds no spacing (flow/floor_guard.py). They stay through every
# ECO route and are removed before fill, so no later view sees them.
set floor_guard_layers {M4 M5}

proc floor_guard_trunks {block path} {
  global floor_guard_layers
  if {[llength [$block getObstructions]] > 0} {
    error "floor guard: the database already has obstructions"
  }
  set tech [[ord::get_db] getTech]
  set count 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line net layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer_name ni $floor_guard_layers} {
      error "floor guard: layer $layer_name in $path"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr count
  }
  close $channel
  puts "floor guard: $count obstructions beside release 1.0's trunks"
}

proc floor_guard_count {block} {
  return [llength [$block getObstructions]]
}

proc floor_guard_release {block} {
  global floor_guard_layers
  set count 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $floor_guard_layers} {
      error "floor guard: an obstruction that the guard did not make"
    }
    odb::dbObstruction_destroy $obstruction
    incr count
  }
  puts "floor guard: $count obstructions removed"
}
