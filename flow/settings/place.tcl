set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set free_test_ports {scan_en test_mode}
set place_density_margin 0.06
set min_routing_layer M2
set max_routing_layer M7
set utilization_band {0.50 0.60}
