# Buncrana-CRU layout settings

# Outline
# Release 1.0 sized the core for 60% utilization at an aspect of 1.5 (516 rows of 3,885 sites). The outline is
# part of the interface, so later releases keep it whatever their cell area.
set core_utilization 0.60
set outline_aspect 1.5
set core_margin 1.08
set outline_rows 516
set outline_sites 3885

# Macro groups
set macro_halo 2.0
set estimator_west_offset 20.0
set estimator_channel 10.0
set vector_west_gap 20.0
set vector_min_gap 10.0
# Channels between facing banks, widened from 12 and 14 um so that placement at 85% density routes (run 19)
set vector_channel 16.0
set snapshot_east_offset 5.0
set snapshot_channel 18.0

# Pins and layers. From release 1.3 the pins stand where release 1.2's abstract has them (generated from that
# abstract by scripts/compare_abstract.py).
set pin_reference doc/abstract_1.2_pins.tsv
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set south_pins {core_clk scan_en scan_in* scan_out*}
set signal_layers M2-M7
set supply_pin_layer M9

# Taps
set tap_distance 25

# Placement
set place_density 0.85
set placed_utilization_max 0.80
set channel_width_max 20.0
set channel_density 50

# Scan
set scan_chains 12

# Clock tree
set clock_trunk_step 80.0
set clock_split_levels 4
set clock_trunk_cell BUFx24_ASAP7_75t_L
set clock_tree_cell BUFx24_ASAP7_75t_L
set clock_buffered_levels {2 4}
set clock_tap_cell BUFx24_ASAP7_75t_L
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_upper_layers M5:M7
set macro_branch_span 30.0
set macro_branch_pins 2
set clock_macro_cell BUFx24_ASAP7_75t_L
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set macro_clock_lead 40
set clock_rehook_reach 30.0

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
