# Repair aims 10 ps above zero hold because the router moves neighbouring wires
# when it routes the repaired nets, and the input is judged at zero as sign-off judges it.
set eco_setup_margin 0
set eco_hold_margin 10
set eco_setup_trigger 0
set eco_hold_trigger 0
