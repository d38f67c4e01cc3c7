set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_L
set chain_clocks {clk clk clk clk clk clk clk pclk}
set chain_row_height 3.0
# first stages of synchronizers stay plain flops and off every chain
set sync_first_stage {\.stage1(_reg)?(\[[0-9]+\])?($|\$)}
