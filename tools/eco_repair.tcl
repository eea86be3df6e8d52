# Routed repair with laypnr

# laypnr repairs on extracted wires, routes each round's edits and keeps only rounds that gain
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -repair_args {-few_cells} -design_args {-case_ports}

# Repair the limits of the scan enable's tree too, which case analysis hides from the rounds above. Keep 5% of the
# slew limit in hand, since sign-off's extraction reads a few ps apart from the flow's on such long nets.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 1 -skip_hold -extract_args [list -ext_model_file $rules] \
    -repair_args {-few_cells} -design_args {-case_ports -slew_margin 5}
read_sdc constraints/cru.sdc
