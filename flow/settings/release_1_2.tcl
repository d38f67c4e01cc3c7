# release 1.2 keeps release 1.0's outline, so its pins, macros and grid
set core_size {114.804 183.6}

# chains by clock gate, and ordered again from the tree's arrivals
set scan_order clock_gate
set scan_restitch 1
set restitch_leaf_tolerance 4.0
set restitch_flop_tolerance 2.0
