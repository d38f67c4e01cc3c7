source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/scan_swap.tcl

# core size from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $height_to_width) / $site_width)}]
set core_height [expr {$row_height * round($height_to_width * $core_width / $row_height)}]

# a release that keeps an earlier outline names its core
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $die_margin}]
set die_height [expr {$core_ury + $die_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $site
source $tracks_tcl

# line buffers at the west end of each lane band, lane 0 to the north
set line_buffers {}
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $line_buffer_master} {
    continue
  }
  if {![regexp {g_lane\[([0-9]+)\].*u_ram([0-9])\.} [string map {\\ {}} [$inst getName]] -> lane ram]} {
    error "floorplan: [$inst getName] is not a lane line buffer"
  }
  lappend line_buffers [list $inst $lane $ram]
  set lane_count [expr {max($lane_count, $lane + 1)}]
}
if {[llength $line_buffers] != 2 * $lane_count} {
  error "floorplan: [llength $line_buffers] line buffers for $lane_count lanes"
}

set sram_master [[ord::get_db] findMaster $line_buffer_master]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
# the lanes share what the south strip leaves, each band at least an sram and its skid strip
set band_height [expr {$row_height * floor(($core_height - $south_strip_height) / $lane_count / $row_height)}]
set band_height [expr {max($band_height, $row_height * ceil(($sram_height + $skid_strip_height) / $row_height))}]
set south_strip [expr {$core_height - $lane_count * $band_height}]
if {$south_strip < $skid_strip_height} {
  error "floorplan: $lane_count bands of $band_height um leave $south_strip um for the south strip"
}
set east_x [expr {$core_llx + $site_width * ceil(($sram_width + $sram_channel) / $site_width)}]
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer $pin_hor_layer] getPitch]) / $dbu}]
puts [format "floorplan: %d lane bands of %.2f um, south strip %.2f um" $lane_count $band_height $south_strip]

foreach entry $line_buffers {
  lassign $entry inst lane ram
  set band_top [expr {$core_ury - $lane * $band_height}]
  set y [expr {$pin_pitch * floor(($band_top - $sram_height) / $pin_pitch)}]
  set x [expr {$ram == 0 ? $core_llx : $east_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $line_buffer_orient
  $inst setPlacementStatus FIRM
}

# detection fifo on the east edge at mid height, pins facing west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fifo_master} {
    continue
  }
  set fifo_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set fifo_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$core_urx - $fifo_width}]
  set y [expr {$row_height * round(($core_lly + $core_ury - $fifo_height) / 2.0 / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $fifo_orient
  $inst setPlacementStatus FIRM
  set fifo_top [expr {$y + $fifo_height}]
}

# rows and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# pins by side, each lane's map group in the strip below its line buffers
set edges {west left east right south bottom north top}
set groups {}
set bus_width {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict lappend groups [pin_side $name] $name
  if {[regexp {^map_([a-z]+)\[([0-9]+)\]$} $name -> field bit]} {
    if {![dict exists $bus_width $field] || [dict get $bus_width $field] <= $bit} {
      dict set bus_width $field [expr {$bit + 1}]
    }
  }
}
if {[dict exists $groups ""]} {
  error "floorplan: no side for pins [dict get $groups {}]"
}

set lane_pins {}
set det_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^map_([a-z]+)\[([0-9]+)\]$} $name -> field bit]} {
    set lane [expr {$bit / ([dict get $bus_width $field] / $lane_count)}]
    dict lappend lane_pins $lane $name
  } elseif {[string match det_* $name]} {
    lappend det_pins $name
  }
}
dict for {lane names} $lane_pins {
  set band_bottom [expr {$core_ury - ($lane + 1) * $band_height}]
  set strip_top [expr {$core_ury - $lane * $band_height - $sram_height - $macro_halo}]
  set side [dict get $edges [pin_side [lindex $names 0]]]
  set_io_pin_constraint -pin_names $names -region $side:[expr {$band_bottom + 0.5}]-$strip_top
}

# detection pins just north of the fifo, beside the output registers
set det_bottom [expr {$fifo_top + $macro_halo}]
set side [dict get $edges [pin_side [lindex $det_pins 0]]]
set_io_pin_constraint -pin_names $det_pins -region $side:$det_bottom-[expr {$det_bottom + $det_pin_span}]

# clk root at the middle of its edge, the rest of that group spread around it
set middle [expr {$site_width * round($die_width / 2.0 / $site_width)}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $middle 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary
set half_span [expr {$south_pin_span * $core_width / 2.0}]
set others [lsearch -all -inline -not -exact [dict get $groups south] clk]
set_io_pin_constraint -pin_names $others \
  -region [dict get $edges south]:[expr {$middle - $half_span}]-[expr {$middle + $half_span}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

write_db $::env(OUTPUT_DB)
