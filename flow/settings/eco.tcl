# Repair aims 10 ps above zero hold because the router moves neighbouring wires
# when it routes the repaired nets. A round acts whenever hold at either corner
# is below that aim, so that the second round brings a first round's leftovers
# up to it; setup acts below zero.
set eco_setup_margin 0
set eco_hold_margin 10
set eco_setup_trigger 0
set eco_hold_trigger $eco_hold_margin
