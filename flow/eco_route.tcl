# detailed route of an ECO
# The router can stop on a pin of a net that the ECO did not touch, for which
# it finds no access point among the wires left in place (DRT-1231). A second
# route in the same session starts from the stopped router's state and kept
# 27 shorts, so the net is listed in the file that ECO_REROUTE_NETS names and
# the step fails. flow/eco_attempts.sh then runs the step again, and every
# listed net loses its wires before the route.
proc eco_detailed_route {block log_file route_args} {
  set nets_file [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}]
  if {$nets_file ne "" && [file exists $nets_file]} {
    set channel [open $nets_file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: no net $name of $nets_file"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco route: wires of $name removed (no access point in an earlier attempt)"
    }
  }

  utl::teeFileBegin $log_file
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set pin ""
  set channel [open $log_file]
  regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin
  close $channel
  if {$pin eq "" || $nets_file eq ""} {
    error $message
  }
  set split [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: no net on $pin"
  }
  set channel [open $nets_file a]
  puts $channel [[$iterm getNet] getName]
  close $channel
  error "eco route: no access point on $pin, [[$iterm getNet] getName] listed for the next attempt"
}

# Release 1.0's trunk rule doubles width and spacing on M6 and M7. A trunk net
# that an ECO routes again among new wires, or that the detailed router rips
# up and routes again while it repairs a neighbour, can take an M6 stub
# shorter than its double width, which the kit's deck reads as vertical M6 of
# an even multiple of the minimum width (M6.W.3). Such a net takes a copy of
# the rule whose M6 keeps the double spacing at the minimum width; M7 keeps
# double width and spacing.
proc eco_trunk_rule {block rule} {
  if {[$rule getName] ne "clock_trunk"} {
    return $rule
  }
  set eco [$block findNonDefaultRule clock_trunk_eco]
  if {$eco eq "NULL"} {
    create_ndr -name clock_trunk_eco -width {M7 *2} -spacing {M6:M7 *2}
    set eco [$block findNonDefaultRule clock_trunk_eco]
  }
  return $eco
}

# Every trunk net takes the ECO rule before an ECO's detailed route, since
# the router may rip up any of them. Their wires stay as they are: the
# double-width wires already in place meet the copy too.
proc eco_trunk_rules {block} {
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setNonDefaultRule [eco_trunk_rule $block $rule]
      incr count
    }
  }
  puts "eco trunk rule: $count trunk nets on clock_trunk_eco"
}
