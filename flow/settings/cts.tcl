set fast_libs [concat \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_FF_nldm_*] $macro_libs]
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Clusters of 40 within 45 um left small clusters of scattered registers
# whose split leaves hung 50 to 65 um from their branch, and the window
# schedule's registers came 100 ps after the rankers that they feed.
set clock_cluster_size 30
set clock_cluster_diameter 30
set leaf_span_limit 50.0
set clock_wire_layer M5
set clock_routing_layers M4-M7
# the technology allows double-width wires on M4 and M5 only as plain rectangles
set trunk_ndr_layers M6:M7
set trunk_ndr_scale *2
# the tree step's and global route's estimates read about 15 ps above the
# extracted setup slack
set setup_margin 60
set hold_margin 10
