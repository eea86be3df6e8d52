# Placement repair and legalization

source flow/load.tcl
source flow/endpoint_classes.tcl
open_stage 6_global
read_sdc constraints/cru.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Give the SLVT flavour to the full adders whose outputs break the slew limit. The kit has FAx1 alone, so
# repair could only buffer these outputs, even on nets of a micrometre or two.
set max_data_slew 90
set adders_swapped 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ FAx1_ASAP7_75t_*"] {
    if {[get_property $inst ref_name] eq "FAx1_ASAP7_75t_SL"} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin slew_max] > $max_data_slew} {
            replace_cell $inst FAx1_ASAP7_75t_SL
            incr adders_swapped
            break
        }
    }
}
puts "place: $adders_swapped full adders over the slew limit given the SLVT flavour"

# Size up the scan flops whose outputs break the slew limit. Repair does not size flops here, since the scan sizes
# are kept from synthesis, and would buffer these outputs instead.
set flops_sized 0
foreach inst [get_cells -hierarchical -filter "ref_name == SDFHx1_ASAP7_75t_L"] {
    set slew [get_property [get_pins -of_objects $inst -filter "lib_pin_name == QN"] slew_max]
    if {$slew > 1.5 * $max_data_slew} {
        replace_cell $inst SDFHx3_ASAP7_75t_L
        incr flops_sized
    } elseif {$slew > $max_data_slew} {
        replace_cell $inst SDFHx2_ASAP7_75t_L
        incr flops_sized
    }
}
puts "place: $flops_sized scan flops over the slew limit sized up"

# Repair slew and load on the scan enable's tree too, which case analysis holds in every mode and hides from the repair
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
read_sdc constraints/cru.sdc
detailed_placement

# Repair setup on the legal placement, then the slews that resizing broke
estimate_parasitics -placement
report_endpoint_classes "placement before setup repair" $reports/place_setup_before.tsv $reports/place_classes_before.txt
repair_timing -setup -sequence size,swap,vt_swap,unbuffer -setup_margin 20
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
read_sdc constraints/cru.sdc
detailed_placement
check_placement
global_connect

# Reports at SS with the grade
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.rpt
report_endpoint_classes "placement" $reports/place_setup.tsv $reports/place_classes.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_limits.rpt

# Count the cells by threshold voltage
set vt_counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag] && ![string match TAPCELL* $master]} {
        dict incr vt_counts $tag
        incr cells
    }
}
dict for {tag count} $vt_counts {
    puts [format "place: %-2s %6d cells, %4.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}

save_stage 7_place
