# Load pins whose hold slack in shift mode is below the ECO's aim at either
# corner, judged on a database and its extracted parasitics. The ECO steps
# repair with the functional constraints; the reset ports are a false path
# for hold there and clocked like a chain input in shift mode, so their paths
# are found here, in a session of their own, and get delay cells.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings/floor.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $::env(INPUT_DB)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(FLOOR_SHIFT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

set pins {}
foreach scene {ss ff} {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $floor_hold_aim \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    puts [format "floor shift short %s %s: hold %.1f ps" $scene $pin [expr {[$end slack] * 1e12}]]
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
}
set channel [open $::env(FLOOR_SHIFT_OUT) w]
puts $channel [lsort $pins]
close $channel
puts "floor shift: [llength $pins] load pins below $floor_hold_aim ps in shift mode"
