set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100
