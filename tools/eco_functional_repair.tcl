# Repair after a functional ECO, with laypnr

# Only the cells that the start layout does not hold dont_touch may change, and hold repair mends misses without
# padding the ends that meet, so that the repair stays on the paths the change made
repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -repair_args {-few_cells} -design_args {-case_ports}

# Limits of the scan enable's tree too, whose new loads case analysis hides from the rounds above
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 1 -skip_hold -extract_args [list -ext_model_file $rules] \
    -repair_args {-few_cells} -design_args {-case_ports -slew_margin 5}
read_sdc constraints/cru.sdc
