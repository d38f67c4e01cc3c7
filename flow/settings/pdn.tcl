set supply_layers {M1 M2 M8 M9}
set rail_width 0.018
set strap_pitch 7.56
set macro_strap_pitch 5.4
set fifo_strap_sets {-0.125 GROUND 0.25 POWER}
set m8_width 0.544
set m9_width 0.4
set supply_pin_layer M9
set via_cut_pitch {0.114 0.114}
set stack_columns 1
set top_strap_rc {M8 8.4e-3 M9 8.9e-3}
set supply_voltage 0.63
set macro_power 3e-3
