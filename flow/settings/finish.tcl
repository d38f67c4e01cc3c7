set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules
