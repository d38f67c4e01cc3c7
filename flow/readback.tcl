source [file dirname [info script]]/settings.tcl

set step $::env(READBACK_STEP)
if {$step ni {lef liberty design compare}} {
  error "readback: unknown step $step"
}
set failures {}

# ports of the hand-off netlist, from its module header
proc netlist_ports {path top} {
  set channel [open $path r]
  set ports [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $top\\y" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      dict set ports $name [list $direction $high $low]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $ports] == 0} {
    error "readback: no ports of $top in $path"
  }
  return $ports
}

proc port_bits {ports} {
  set bits [dict create]
  dict for {name declaration} $ports {
    lassign $declaration direction high low
    if {$high eq ""} {
      dict set bits $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

# Ports that functional mode holds or never reads have no paths: the test
# pins by case analysis, the chain outputs behind scan_en, and the two low
# address bits.
set func_without_paths {scan_en test_mode scan_out* {apb_paddr\[0\]} {apb_paddr\[1\]}}

# worst slack of each port group against its budget
# Where no list of ports without paths is given, those are counted, not judged.
proc port_slacks {tag budget {without_paths ""}} {
  set failures {}
  set unjudged {}
  set results [dict create]
  foreach way {input output} {
    if {![dict exists $budget $way]} {
      lappend failures "no $way budgets in $::env(READBACK_SDC)"
      continue
    }
    dict for {port bounds} [dict get $budget $way] {
      set group [port_group $port]
      set allowed 0
      foreach pattern $without_paths {
        if {[string match $pattern $port]} {
          set allowed 1
        }
      }
      foreach {bound check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $bound -[expr {$way eq "input" ? "from" : "to"}] [get_ports $port]]
        if {[llength $paths] == 0} {
          if {$without_paths eq ""} {
            lappend unjudged $port
          } elseif {!$allowed} {
            lappend failures "$port has no $check path"
          }
          continue
        }
        if {$allowed && $without_paths ne ""} {
          lappend failures "$port has a $check path, where none was expected"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set clock [get_name [get_property $path [expr {$way eq "input" ? "endpoint_clock" : "startpoint_clock"}]]]
        set key "$way $group $check"
        if {![dict exists $results $key] || $slack < [lindex [dict get $results $key] 0]} {
          dict set results $key [list $slack $port $clock [dict get $bounds $bound]]
        }
      }
    }
  }
  set unjudged [lsort -unique $unjudged]
  if {[llength $unjudged] > 0} {
    puts "$tag: [llength $unjudged] ports with a budget and no path in this mode, not judged: [join $unjudged { }]"
  }
  puts [format "%s: %-6s %-12s %-5s %-5s %7s %7s  %s" $tag way group check clock budget slack worst]
  foreach key [lsort [dict keys $results]] {
    lassign $key way group check
    lassign [dict get $results $key] slack port clock delay
    puts [format "%s: %-6s %-12s %-5s %-5s %7.1f %7.1f  %s" $tag $way $group $check $clock $delay $slack $port]
    if {$slack < 0} {
      lappend failures [format "%s %s misses its budget by %.1f ps (%s)" $group $check [expr {-$slack}] $port]
    }
  }
  return $failures
}

# Clock-to-output arrivals and the slack of every input with a zero input
# delay at its clock pin, for the comparison of the timing model with flat
# timing. Both sides are timed without input drivers and derates.
proc boundary_figures {path input_clocks} {
  unset_input_delay [all_inputs]
  dict for {port clock} $input_clocks {
    set_input_delay -clock $clock 0 [get_ports $port]
  }

  # properties read stale or crash until the search has run again
  worst_slack -max
  worst_slack -min
  set channel [open $path w]
  foreach port [get_ports -filter "direction == output" *] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set values {}
      foreach bound {min max} {
        set value [get_property $pin arrival_${bound}_$edge]
        lappend values [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.2f $value] : "none"}]
      }
      puts $channel "output [get_full_name $port] $edge [join $values { }]"
    }
  }
  # a port without paths reads a slack of 0, so the paths are looked up
  dict for {port clock} $input_clocks {
    set values {}
    foreach bound {max min} {
      set paths [find_timing_paths -path_delay $bound -from [get_ports $port] -sort_by_slack]
      lappend values [expr {[llength $paths] > 0 ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $channel "input $port $clock [join $values { }]"
  }
  close $channel
}

# figures of boundary_figures, by way, port and edge
proc read_figures {path} {
  set figures [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^output (\S+) (rise|fall) (\S+) (\S+)$} $line -> port edge earliest latest]} {
      dict set figures output $port $edge [list $earliest $latest]
    } elseif {[regexp {^input (\S+) (\S+) (\S+) (\S+)$} $line -> port clock setup hold]} {
      dict set figures input $port [list $clock $setup $hold]
    } else {
      close $channel
      error "readback: unparsed line in $path: $line"
    }
  }
  close $channel
  return $figures
}

proc finish {failures} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    puts "readback $::step: FAIL"
    exit 1
  }
  puts "readback $::step: PASS"
}

set ports [netlist_ports $::env(READBACK_NETLIST) $design]
set bits [port_bits $ports]

# abstract, with the kit's technology LEF
if {$step eq "lef"} {
  read_lef $tech_lef
  read_lef $::env(READBACK_LEF)
  set db [ord::get_db]
  set tech [$db getTech]
  set micron [expr {double([$tech getDbUnitsPerMicron])}]
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    error "readback: no macro $design in $::env(READBACK_LEF)"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "lef: %s, class %s, %.3f x %.3f um" $design [$master getType] \
    [expr {$width / $micron}] [expr {$height / $micron}]]
  if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
  }

  # pins
  set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set pin_table [open $::env(READBACK_DIR)/lef_pins.txt w]
  puts $pin_table [format "%-18s %-6s %-5s %-5s %9s %9s %9s %9s" pin direction side layer x0 y0 x1 y1]
  set seen {}
  set groups [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    lappend seen $name
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      lappend failures "pin $name has no shape"
      continue
    }

    # supply pins
    if {$type in {POWER GROUND}} {
      set layers {}
      foreach box $boxes {
        lappend layers [[$box getTechLayer] getName]
      }
      set layers [lsort -unique $layers]
      puts "lef: supply $name ($type), [llength $boxes] shapes on [join $layers {, }]"
      if {$layers ne {M9}} {
        lappend failures "supply pin $name on [join $layers {, }], not M9 alone"
      }
      continue
    }

    if {![dict exists $bits $name]} {
      lappend failures "pin $name is not a port of the netlist"
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $bits $name]} {
      lappend failures "pin $name is $direction in the LEF, [dict get $bits $name] in the netlist"
    }
    if {[llength $boxes] != 1} {
      lappend failures "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $signal_top} {
      lappend failures "pin $name on [$layer getName], above $max_routing_layer"
    }
    set side ""
    if {[$box xMin] == 0} {
      set side W
    } elseif {[$box xMax] == $width} {
      set side E
    } elseif {[$box yMin] == 0} {
      set side S
    } elseif {[$box yMax] == $height} {
      set side N
    } else {
      lappend failures "pin $name does not touch the outline"
    }
    puts $pin_table [format "%-18s %-6s %-5s %-5s %9.3f %9.3f %9.3f %9.3f" $name $direction $side [$layer getName] \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]

    # pin sides of the floorplan: map streams west, detections east, the rest south
    set group [port_group $name]
    set expected [expr {[string match map_* $name] ? "W" : [string match det_* $name] ? "E" : "S"}]
    if {$side ne $expected} {
      lappend failures "pin $name on side $side, expected $expected"
    }
    set key "$group $side [$layer getName]"
    if {$side in {W E}} {
      set span [list [$box yMin] [$box yMax]]
    } else {
      set span [list [$box xMin] [$box xMax]]
    }
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count low high
      set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
    } else {
      set count 0
    }
    dict set groups $key [list [incr count] {*}$span]
  }
  close $pin_table
  foreach key [lsort [dict keys $groups]] {
    lassign $key group side layer
    lassign [dict get $groups $key] count low high
    puts [format "lef: %-12s %3d pins, side %s, %s, %s %.3f to %.3f um" $group $count $side $layer \
      [expr {$side in {W E} ? "y" : "x"}] [expr {$low / $micron}] [expr {$high / $micron}]]
  }
  dict for {name direction} $bits {
    if {$name ni $seen} {
      lappend failures "port $name of the netlist has no pin"
    }
  }
  foreach supply {VDD VSS} {
    if {$supply ni $seen} {
      lappend failures "no supply pin $supply"
    }
  }
  puts "lef: [llength $seen] pins, [dict size $bits] netlist ports"

  # obstructions: the whole outline on every signal layer, none on the pin layer of the supplies
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    dict lappend obstructions [$layer getName] $box
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set covered 0
    set count 0
    if {[dict exists $obstructions $name]} {
      foreach box [dict get $obstructions $name] {
        incr count
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
          set covered 1
        }
      }
    }
    if {$count > 0} {
      puts "lef: obstruction on $name, $count shapes[expr {$covered ? ", the whole outline" : ""}]"
    }
    if {[$layer getRoutingLevel] <= $signal_top && !$covered} {
      lappend failures "signal layer $name is not obstructed over the outline"
    }
    if {$name eq "M9" && $count > 0} {
      lappend failures "obstruction on M9, the supply pin layer"
    }
  }
  dict for {name boxes} $obstructions {
    if {[[$tech findLayer $name] getType] ne "ROUTING"} {
      lappend failures "obstruction on $name, which is not a routing layer"
    }
  }
  finish $failures
}

# timing model, with the block as one cell of a small top
if {$step eq "liberty"} {
  set lib_path $::env(READBACK_LIB)
  set tool [expr {[llength [info commands ord::get_db]] > 0 ? "openroad" : "sta"}]
  if {$tool eq "openroad"} {
    read_lef $tech_lef
    read_lef $::env(READBACK_LEF)
  }
  read_liberty $lib_path
  if {[llength [get_lib_cells -quiet */$design]] != 1} {
    error "readback: no cell $design in $lib_path"
  }

  # top netlist with the block's own ports
  set top_path $::env(READBACK_DIR)/top_[file rootname [file tail $lib_path]].v
  set channel [open $top_path w]
  puts $channel "module readback_top ([join [dict keys $ports] {, }]);"
  dict for {name declaration} $ports {
    lassign $declaration direction high low
    puts $channel "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
  set connections {}
  foreach name [dict keys $ports] {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_path
  link_design readback_top

  # every port of the netlist is a pin of the cell, VDD and VSS aside
  dict for {name direction} $bits {
    if {[llength [get_pins -quiet u_block/$name]] != 1} {
      lappend failures "port $name of the netlist is no pin of the cell"
    }
  }
  puts "liberty: $lib_path read by $tool, [llength [get_pins u_block/*]] pins linked, [dict size $bits] netlist ports"

  # Port budgets count from the mean clock arrival at the registers. The
  # model gives only the earliest and latest, so the midpoint stands in.
  set channel [open $lib_path r]
  set text [read $channel]
  close $channel
  set reference [dict create]
  foreach clock {clk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first " pin(" $text [expr {$start + 1}]]
    if {$start < 0 || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          [string range $text $start $end] -> earliest latest]} {
      error "readback: no clock tree arcs on $clock in $lib_path"
    }
    dict set reference $clock [expr {($earliest + $latest) / 2.0}]
    puts [format "liberty: %s insertion %.1f to %.1f ps, budgets from %.1f ps" $clock $earliest $latest \
      [dict get $reference $clock]]
  }

  # clocks and port budgets of the hand-off constraints
  # The clocks are propagated, so that the model's clock tree arcs count.
  set channel [open $::env(READBACK_SDC) r]
  set budgets 0
  set input_clocks [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      create_clock -name $clock -period $period [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
      set_clock_uncertainty -$check $value [get_clocks $clock]
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
                $line -> way value clock bound port]} {
      set outside [expr {$way eq "input" ? $value + [dict get $reference $clock] : $value - [dict get $reference $clock]}]
      set_${way}_delay -clock $clock -$bound -add_delay $outside [get_ports $port]
      dict set budget $way $port $bound $value
      if {$way eq "input"} {
        dict set input_clocks $port $clock
      }
      incr budgets
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
      set_load $load [get_ports $port]
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
      set_case_analysis $value [get_ports $port]
    }
  }
  close $channel
  if {$budgets == 0} {
    error "readback: no port budgets in $::env(READBACK_SDC)"
  }

  set failures [concat $failures [port_slacks liberty $budget $func_without_paths]]
  boundary_figures $::env(READBACK_FIGURES) $input_clocks
  finish $failures
}

# netlist, parasitics and constraints of one corner and mode, as the block is timed flat
if {$step eq "design"} {
  set corner $::env(READBACK_CORNER)
  foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $design
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)

  # every driver with a load has parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    lappend unannotated $name
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  puts "design: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads"
  if {[llength $loaded] > 0} {
    lappend failures "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "design %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [file tail $::env(READBACK_SDC)] $setup $hold]

  # The two reset inputs carry a max delay in place of an input delay, so a
  # missing input delay is listed but not judged.
  sta::redirect_string_begin
  check_setup -verbose
  set setup_report [sta::redirect_string_end]
  puts -nonewline $setup_report
  foreach {pattern text} {
    {There are (\d+) unconstrained endpoints} "unconstrained endpoints"
    {There are (\d+) register/latch pins with no clock} "register clock pins without a clock"
    {There are (\d+) combinational loops} "combinational loops"
  } {
    if {[regexp $pattern $setup_report -> count]} {
      lappend failures "$count $text"
    }
  }

  # port budgets as read, and the register each counts from
  set budget [dict create]
  set references [dict create]
  set channel [open $::env(READBACK_SDC) r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> way value clock bound pin port]} {
      dict set budget $way $port $bound $value
      dict set references $clock $pin
    }
  }
  close $channel
  # every pin and port that the constraints name exists in the netlist
  set channel [open $::env(READBACK_SDC) r]
  set text [read $channel]
  close $channel
  set named 0
  foreach {match kind name} [regexp -all -inline {get_(pins|ports) \{([^\}]+)\}} $text] {
    incr named
    if {[llength [get_$kind -quiet $name]] == 0} {
      lappend failures "$kind $name of the constraints is not in the netlist"
    }
  }
  puts "design: $named pins and ports named in the constraints"

  # integration reads the constraints on another machine
  foreach line [split $text "\n"] {
    if {[regexp {(^|[\s\{\["])/[A-Za-z_]|build/|FLOW_HOME|PLATFORM_DIR|platforms/} $line]} {
      lappend failures "the constraints name a path of the build machine: $line"
    }
  }

  dict for {clock pin} $references {
    puts [format "design: %s budgets count from %s at %.1f ps" $clock $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  # which ports have paths is known for the functional mode alone
  set functional [regexp -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]$} $text]
  if {[dict size $budget] == 0} {
    lappend failures "no port budgets in $::env(READBACK_SDC)"
  } elseif {$functional} {
    set failures [concat $failures [port_slacks design $budget $func_without_paths]]
  } else {
    set failures [concat $failures [port_slacks design $budget]]
  }
  finish $failures
}

# timing model against flat timing, port by port
if {$step eq "compare"} {
  set corner $::env(READBACK_CORNER)
  foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $design
  read_spef $::env(READBACK_SPEF)

  # the hand-off constraints without the input drivers and derates, which the model leaves to the top
  set channel [open $::env(READBACK_SDC) r]
  set text [read $channel]
  close $channel
  set kept {}
  set dropped 0
  set input_clocks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^set_(driving_cell|timing_derate) } $line]} {
      incr dropped
      continue
    }
    if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      dict set input_clocks $port $clock
    }
    lappend kept $line
  }
  set flat_sdc $::env(READBACK_DIR)/flat_$corner.sdc
  set channel [open $flat_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $flat_sdc
  puts "compare $corner: [llength $kept] lines of $::env(READBACK_SDC), $dropped driver and derate lines left out"
  if {[dict size $input_clocks] == 0} {
    lappend failures "no input budgets in $::env(READBACK_SDC)"
  }
  set flat_path $::env(READBACK_DIR)/flat_$corner.txt
  boundary_figures $flat_path $input_clocks
  set flat [read_figures $flat_path]

  # The views came within 0.5 ps of flat timing. The rest is the wire between
  # each output buffer and its pin, which the model's tables do not count.
  # 2 ps covers that and the tables' rounding, and still catches an output
  # load counted twice (about 10 ps at SS, 5 ps at FF).
  set tolerance 2.0
  foreach path $::env(READBACK_FIGURES) {
    if {![file exists $path]} {
      lappend failures "no figures in $path"
      continue
    }
    set model [read_figures $path]
    set source [file rootname [file tail $path]]
    set table [open $::env(READBACK_DIR)/compare_${source}.txt w]
    puts $table [format "%-18s %-4s %9s %9s %9s %9s %8s %8s" output edge lib_min flat_min lib_max flat_max hold setup]
    set groups [dict create]
    set values [dict create]
    set matched 1
    foreach way {output input} {
      if {![dict exists $flat $way] || ![dict exists $model $way]} {
        lappend failures "$source: no $way figures"
        set matched 0
      } elseif {[lsort [dict keys [dict get $flat $way]]] ne [lsort [dict keys [dict get $model $way]]]} {
        lappend failures "$source: the $way ports differ from flat timing"
        set matched 0
      }
    }
    if {!$matched} {
      close $table
      continue
    }

    # outputs: earliest and latest arrival, each edge
    dict for {port edges} [dict get $flat output] {
      set group [port_group $port]
      dict set groups [list output $group] 1
      dict for {edge arrivals} $edges {
        lassign $arrivals flat_min flat_max
        lassign [dict get $model output $port $edge] lib_min lib_max
        if {"none" in [list $flat_min $flat_max $lib_min $lib_max]} {
          if {[list $flat_min $flat_max] ne [list $lib_min $lib_max]} {
            lappend failures "$source: $port $edge has an arrival on one side only"
          }
          continue
        }
        set hold [expr {$lib_min - $flat_min}]
        set setup [expr {$flat_max - $lib_max}]
        puts $table [format "%-18s %-4s %9.2f %9.2f %9.2f %9.2f %8.2f %8.2f" $port $edge $lib_min $flat_min $lib_max $flat_max $hold $setup]
        foreach {name value} [list lib_min $lib_min flat_min $flat_min lib_max $lib_max flat_max $flat_max hold $hold setup $setup] {
          dict lappend values [list output $group $name] $value
        }
        if {$hold > $tolerance} {
          lappend failures [format "%s: Liberty hold on %s (%s) is %.1f ps better than flat" $source $port $edge $hold]
        }
        if {$setup > $tolerance} {
          lappend failures [format "%s: Liberty setup on %s (%s) is %.1f ps better than flat" $source $port $edge $setup]
        }
      }
    }

    # inputs: slack at a zero input delay
    puts $table [format "\n%-18s %-5s %9s %9s %9s %9s %8s %8s" input clock lib_setup flat_setup lib_hold flat_hold hold setup]
    dict for {port figures} [dict get $flat input] {
      set group [port_group $port]
      dict set groups [list input $group] 1
      lassign $figures clock flat_setup flat_hold
      lassign [lrange [dict get $model input $port] 1 2] lib_setup lib_hold
      if {"none" in [list $flat_setup $flat_hold $lib_setup $lib_hold]} {
        if {[list $flat_setup $flat_hold] ne [list $lib_setup $lib_hold]} {
          lappend failures "$source: $port has a slack on one side only"
        }
        continue
      }
      set hold [expr {$lib_hold - $flat_hold}]
      set setup [expr {$lib_setup - $flat_setup}]
      puts $table [format "%-18s %-5s %9.2f %9.2f %9.2f %9.2f %8.2f %8.2f" $port $clock $lib_setup $flat_setup $lib_hold $flat_hold $hold $setup]
      foreach {name value} [list lib_min $lib_hold flat_min $flat_hold lib_max $lib_setup flat_max $flat_setup hold $hold setup $setup] {
        dict lappend values [list input $group $name] $value
      }
      if {$hold > $tolerance} {
        lappend failures [format "%s: Liberty hold on %s is %.1f ps better than flat" $source $port $hold]
      }
      if {$setup > $tolerance} {
        lappend failures [format "%s: Liberty setup on %s is %.1f ps better than flat" $source $port $setup]
      }
    }
    close $table

    # one line a port group: outputs give arrivals, inputs slacks
    puts [format "compare %s %s: %-6s %-12s %15s %15s %15s %15s %7s %7s" $corner $source way group \
      lib_min flat_min lib_max flat_max hold setup]
    foreach key [lsort [dict keys $groups]] {
      lassign $key way group
      if {![dict exists $values [list $way $group hold]]} {
        puts [format "compare %s %s: %-6s %-12s no paths on either side" $corner $source $way $group]
        continue
      }
      set cells {}
      foreach name {lib_min flat_min lib_max flat_max} {
        set sorted [lsort -real [dict get $values [list $way $group $name]]]
        lappend cells [format "%.1f..%.1f" [lindex $sorted 0] [lindex $sorted end]]
      }
      foreach name {hold setup} {
        lappend cells [format %.1f [tcl::mathfunc::max {*}[dict get $values [list $way $group $name]]]]
      }
      puts [format "compare %s %s: %-6s %-12s %15s %15s %15s %15s %7s %7s" $corner $source $way $group {*}$cells]
    }
  }
  finish $failures
}
