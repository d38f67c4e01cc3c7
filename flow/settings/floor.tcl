# Release 1.1 ECO. Hold is repaired 2 ps above the 10 ps aim, because the router
# moves neighbouring wires when it routes the repaired nets, and a load pin that
# repair leaves below the aim gets a delay cell of its own.
set floor_hold_aim 10
set floor_hold_margin 12
set floor_delay_cell HB1xp67_ASAP7_75t_L
# A delay cell costs about 35 ps of setup at SS, so a short pin whose
# functional setup slack at SS is below this guard gets none and is reported.
# The slack is read again before each further cell on the same pin.
set floor_setup_guard 80
# The route step repairs the touched nets on placement estimates, which read
# the slew of a patch net at the pins of its loads about 13% under the
# extracted value (release 1.1.1: 299.5 ps estimated, 335.2 ps extracted at
# floor_patch_588/B, against the limit of 320 ps). Repair therefore aims 20%
# under the slew and capacitance limits.
set floor_slew_margin 20
set floor_cap_margin 20
