# Routed repair

# Repair hold on the extracted wires, then route and extract again
repair_routed_timing -hold_margin $routed_hold_margin -skip_design -rounds 2 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
