source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/eco.tcl
source [file dirname [info script]]/eco_route.tcl
if {[info exists ::env(RELEASE_ROUTE_SETTINGS)] && $::env(RELEASE_ROUTE_SETTINGS) ne ""} {
  source $::env(RELEASE_ROUTE_SETTINGS)
}
set_thread_count $thread_count
set output [file rootname $::env(OUTPUT_DB)]

# Extraction reorders the wires that it reads and loses the router's patches, so
# the input is extracted in a session of its own and only its SPEF comes back.
if {[info exists ::env(ECO_SPEF)]} {
  read_db $::env(INPUT_DB)
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(ECO_SPEF)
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
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach scene {ss ff} {
    lappend slacks [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
  }
  return $slacks
}

# input parasitics
# Nets that repair changes fall back to the placement estimate, every other net
# keeps its extracted values.
set input_spef ${output}_input.spef
set ::env(ECO_SPEF) $input_spef
exec openroad -exit -no_init -threads $thread_count [info script] >@ stdout 2>@ stderr
unset ::env(ECO_SPEF)
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $input_spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_slack before

# Scan paths are judged with the test inputs free as well, since repair sees them so.
unset_case_analysis [get_ports $free_test_ports]
lassign [worst_slacks] ss_setup ss_hold ff_setup ff_hold
puts [format "eco before free: hold WNS ss %.1f ps, ff %.1f ps, test inputs free" $ss_hold $ff_hold]
read_sdc $::env(SDC)

set needs_repair [expr {min($ss_hold, $ff_hold) < $eco_hold_trigger}]
foreach {setup hold} [worst_slacks] {
  if {$setup < $eco_setup_trigger || $hold < $eco_hold_trigger} {
    set needs_repair 1
  }
}
if {!$needs_repair} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  # the copy keeps the input's date, which make would take as out of date
  file mtime $::env(OUTPUT_DB) [clock seconds]
  puts "eco pass: timing met at both corners, input written unchanged"
  exit
}

# cells before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# repair with the test inputs free, as in global routing
unset_case_analysis [get_ports $free_test_ports]
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -repair_tns 100 -verbose
read_sdc $::env(SDC)

# new and resized cells
set changed_cells {}
set inserted 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells $inst
    incr inserted
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $inserted - [llength [$block getInsts]]}]
puts "eco repair: $inserted cells inserted, $resized resized, $removed removed"

# legalize only those
# Every other placed cell is locked for the legalizer and unlocked after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, or whose cells moved, lose their wires so that the router
# takes them from the new guides.
set stale_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set stale_nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lrange [dict get $cells_before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stale_nets [$net getName] $net
    }
  }
}
dict for {name net} $stale_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco wires: removed from [dict size $stale_nets] nets"

global_route -end_incremental -congestion_report_file $report_dir/[file tail $output]_congestion.rpt

# route
eco_trunk_rules $block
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
puts "eco route: $route_violations violations, $antenna_nets antenna nets"

utl::teeFileBegin $report_dir/[file tail $output].rpt
report_design_area
utl::teeFileEnd

# the database goes out before extraction, as in the final stage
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
lassign [worst_slacks] ss_setup ss_hold ff_setup ff_hold
puts [format "eco after free: hold WNS ss %.1f ps, ff %.1f ps, test inputs free" $ss_hold $ff_hold]
