source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set step $::env(VIEWS_STEP)
if {$step ni {abstract corner constraints}} {
  error "views: unknown step $step"
}
set output_dir $::env(VIEWS_DIR)
source $platform_dir/liberty_suppressions.tcl

# abstract
if {$step eq "abstract"} {
  read_db $::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
}

# timing model and parasitics of one corner
# A session loads one corner only. With both loaded, the fast model would get
# the slow corner's clock-to-output delays and hide hold misses at the top.
if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # a database without detailed routes gets the global router's estimate
  set spef $output_dir/${design}_$corner.spef
  if {$routed} {
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
  } else {
    source $rc_tcl
    estimate_parasitics -global_routing -spef_file $spef
  }
  puts "views $corner: parasitics [expr {$routed ? "extracted" : "estimated from global routes"}]"
  read_spef $spef

  # The model is written without input drivers, because write_timing_model
  # would add the driver's delay to every arc. The SPEF is read again after
  # the SDC, since a load set after the parasitics is timed wrongly until then.
  set ::timing_model 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $spef

  # the top applies its own derates to these arcs
  unset_timing_derate

  report_clock_latency
  write_timing_model -library_name ${design}_$corner -cell_name $design $output_dir/${design}_$corner.lib
}

# constraints of one mode, against both corners' parasitics
if {$step eq "constraints"} {
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
  read_db $::env(INPUT_DB)
  foreach corner {ss ff} {
    read_spef -corner $corner $output_dir/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $::env(OUTPUT_SDC)
}
