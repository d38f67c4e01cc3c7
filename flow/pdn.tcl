source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 joined to the M9 straps by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -spacing [expr {$strap_pitch / 2.0 - $m9_width}] \
  -starts_with POWER -extend_to_boundary

# The fifo macro is narrower than the strap pitch, so one strap of each net would feed
# all of its current. Extra strap pairs, shifted by fractions of the pitch, run over it
# with the nets in turn, so that each net has straps near both ends of the pin rows.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fifo_master} {
    continue
  }
  set fifo_x [expr {double([[$inst getBBox] xMin]) / $dbu - $core_x}]
  foreach {shift first_net} $fifo_strap_sets {
    set first [expr {$strap_pitch * (0.25 + $shift)}]
    set offset [expr {$first + $strap_pitch * ceil(($fifo_x - $first) / $strap_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch \
      -offset $offset -spacing [expr {$strap_pitch / 2.0 - $m9_width}] \
      -starts_with $first_net -extend_to_boundary -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
# one cut column a stack keeps its M3 to M7 pads narrow, so that signal wires pass
# between the stacks (runs/006: 11.5% more M3, VDD drop 1.09% to 1.59%)
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $stack_columns

# M8 straps run only over the line buffers, where there are no rails. Over the rows an M8
# strap keeps the other net's stacks away and cuts whole rails off (PDN-0179).
define_pdn_grid -name line_buffer -macro -cells $line_buffer_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid line_buffer -layer M8 -width $m8_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $m8_width}] \
  -starts_with POWER
add_pdn_connect -grid line_buffer -layers {M4 M9} -cut_pitch $via_cut_pitch
add_pdn_connect -grid line_buffer -layers {M8 M9} -cut_pitch $via_cut_pitch

# No M8 over the fifo. Its M8 straps blocked half of the stacks down to the M4 pins and
# were then trimmed away, since only one M9 strap of each net crossed them.
define_pdn_grid -name fifo -macro -cells $fifo_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid fifo -layers {M4 M9} -cut_pitch $via_cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
