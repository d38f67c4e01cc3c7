set core_utilization 0.54
set height_to_width 1.6
# The outline is frozen: the first synthesis gave this core at 54% and 1.6:1,
# and a later netlist of another size keeps it, with its pins, macros and grid.
set core_size {114.804 183.6}
set die_margin 1.62
set line_buffer_master fakeram_256x64
set line_buffer_orient MY
set fifo_master fakeregfile_64x64
set fifo_orient R0
set sram_channel 4.0
set skid_strip_height 10.0
set south_strip_height 34.0
set macro_halo 2.0
set min_row_width 14.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_hor_layer M4
set pin_ver_layer M5
set pin_sides {
  map_ west
  det_ east
  apb_ south
  clk south
  pclk south
  rst_n south
  presetn south
  scan_ south
  test_mode south
}
set det_pin_span 24.0
set south_pin_span 0.8

# side of a port, from the longest entry that names it or, ending in _, prefixes it
proc pin_side {name} {
  global pin_sides
  set side ""
  set length 0
  dict for {key edge} $pin_sides {
    if {($name eq $key || ([string index $key end] eq "_" && [string match $key* $name])) &&
        [string length $key] > $length} {
      set side $edge
      set length [string length $key]
    }
  }
  return $side
}
