source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/settings/floor.tcl
if {[info exists ::env(RELEASE_DELAY_SETTINGS)] && $::env(RELEASE_DELAY_SETTINGS) ne ""} {
  source $::env(RELEASE_DELAY_SETTINGS)
}
source [file dirname [info script]]/floor_room.tcl
source [file dirname [info script]]/floor_nets.tcl
set_thread_count $thread_count
set output [file rootname $::env(OUTPUT_DB)]

# Extraction reorders the wires that it reads and loses the router's patches, so
# the input is extracted in a session of its own and only its SPEF comes back.
if {[info exists ::env(FLOOR_SPEF)]} {
  read_db $::env(INPUT_DB)
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(FLOOR_SPEF)
  exit
}

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

source $rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells

proc report_slack {label} {
  foreach scene {ss ff} {
    puts [format "floor delay %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# load pins whose hold slack at either corner is below the aim
proc short_hold_pins {aim} {
  set pins {}
  foreach scene {ss ff} {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $aim \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return [lsort $pins]
}

# input parasitics
set input_spef ${output}_input.spef
set ::env(FLOOR_SPEF) $input_spef
exec openroad -exit -no_init -threads $thread_count [info script] >@ stdout 2>@ stderr
unset ::env(FLOOR_SPEF)

# load pins short in shift mode, judged in a session of their own (flow/floor_shift.tcl)
set shift_pins_file ${output}_shift_pins.txt
exec env INPUT_DB=$::env(INPUT_DB) FLOOR_SHIFT_SPEF=$input_spef FLOOR_SHIFT_OUT=$shift_pins_file \
  openroad -exit -no_init -threads $thread_count [file dirname [info script]]/floor_shift.tcl >@ stdout 2>@ stderr
set channel [open $shift_pins_file]
set shift_short [string trim [read $channel]]
close $channel
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $input_spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_slack before

# Scan paths are judged with the test inputs free as well, since repair sees them so.
unset_case_analysis [get_ports $free_test_ports]
set short [short_hold_pins $floor_hold_aim]
puts "floor delay before: [llength $short] load pins below $floor_hold_aim ps, test inputs free"
set shift_only {}
foreach pin $shift_short {
  if {$pin ni $short} {
    lappend shift_only $pin
    puts "floor short $pin: in shift mode"
  }
}
puts "floor delay before: [llength $shift_only] more load pins below $floor_hold_aim ps in shift mode"
set short [lsort [concat $short $shift_only]]
foreach pin $short {
  puts "floor short $pin"
}
if {[llength $short] == 0} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  puts "floor delay pass: hold at or above $floor_hold_aim ps at both corners, input written unchanged"
  exit
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A delay cell goes in front of each short load pin, and another while the
# pin is still short, up to three, with the new short wires estimated.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set index 0
for {set pass 0} {$pass < 3 && [llength $short] > 0} {incr pass} {
  foreach pin $short {
    set load [get_pins -quiet $pin]
    if {$load eq ""} {
      puts "floor short $pin: a port, no delay cell"
      continue
    }
    # A delay cell costs about 35 ps of setup at SS, so a pin with less setup
    # slack than the guard keeps its hold miss and is reported.
    set setup_slack [get_property $load slack_max]
    if {$setup_slack ne "" && $setup_slack < $floor_setup_guard} {
      puts [format "floor short %s: setup slack %.1f ps, no delay cell" $pin $setup_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $load]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    insert_buffer -buffer_cell $floor_delay_cell -load_pins $load \
      -location $location -buffer_name floor_hold_delay_$index -net_name floor_hold_net_$index
    # the tool appends a number to the name that it is given, so the cell is read back from the pin
    set delay_cell [[[$iterm getNet] getFirstOutput] getInst]
    puts "floor added [$delay_cell getName] ($floor_delay_cell): hold on $pin"
    incr index
  }
  set short [short_hold_pins $floor_hold_aim]
  puts "floor delay pass $pass: [llength $short] load pins still below $floor_hold_aim ps"
}
read_sdc $::env(SDC)

set inserted {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend inserted $inst
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "floor resized $name to [[$inst getMaster] getName]: delay cells"
  }
}
puts "floor delay: [llength $inserted] delay cells inserted"

set moved [floor_clear_resized $block $resized $fill_cells]
floor_make_room $block [concat $inserted $moved] $fill_cells "delay cells"
foreach inst $moved {
  puts "floor moved [$inst getName]: resized over a neighbour"
}
global_connect

# nets whose pins changed, or whose cells moved, lose their wires
set stale {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set stale $name $net
  }
}
foreach inst [concat $inserted $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stale [$net getName] $net
    }
  }
}
dict for {name net} $stale {
  floor_remake_net $block $net
}
puts "floor wires: removed from [dict size $stale] nets, each made again for routing"
global_route -end_incremental -congestion_report_file $report_dir/[file tail $output]_congestion.rpt

floor_detailed_route $block $report_dir $output

write_db $::env(OUTPUT_DB)

# timing after, on fresh parasitics
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef ${output}.spef
foreach scene {ss ff} {
  read_spef -corner $scene ${output}.spef
}
read_sdc $::env(SDC)
report_slack after
unset_case_analysis [get_ports $free_test_ports]
set short [short_hold_pins $floor_hold_aim]
puts "floor delay after: [llength $short] load pins below $floor_hold_aim ps, test inputs free"
foreach pin $short {
  puts "floor short $pin"
}

# and in shift mode, on the same parasitics
exec env INPUT_DB=$::env(OUTPUT_DB) FLOOR_SHIFT_SPEF=${output}.spef FLOOR_SHIFT_OUT=${output}_shift_after.txt \
  openroad -exit -no_init -threads $thread_count [file dirname [info script]]/floor_shift.tcl >@ stdout 2>@ stderr
set channel [open ${output}_shift_after.txt]
set shift_after [string trim [read $channel]]
close $channel
puts "floor delay after: [llength $shift_after] load pins below $floor_hold_aim ps in shift mode"
foreach pin $shift_after {
  puts "floor short $pin: in shift mode"
}
