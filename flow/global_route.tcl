# Global routing

source flow/load.tcl
source flow/endpoint_classes.tcl
open_stage 8_cts {SS FF}
set ::clock_tree_built 1
read_sdc constraints/cru.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Find the clock nets above the leaves, which reach no register or macro clock pin: their loads are all clock
# buffers and clock gate clock pins
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ne "core_clk"} continue
    set loads 0
    set upper 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            incr upper
        }
    }
    if {$loads > 0 && $upper == $loads} {
        lappend trunk_nets [$net getName]
    }
}

# Hold them to the trunk layers in both routers, not in global routing alone
puts "global_route: [llength $trunk_nets] clock nets above the leaves held to [string map {: -} $clock_upper_layers]"
source $::env(TRUNK_ROUTING)

# Route, and stop on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_endpoint_classes "global routing before repair" $reports/global_route_setup_before.tsv \
    $reports/global_route_classes_before.txt

# Repair what the routes changed, the scan enable's tree included, then route the edits
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
read_sdc constraints/cru.sdc
repair_timing -setup -sequence size,swap,vt_swap,unbuffer
# Let hold repair use the kit's delay cells, which the stock list bars with the other fractional sizes: one
# holds an input path as long as three plain buffers do
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -sequence size,swap,vt_swap,unbuffer
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement
global_connect

# Reports at SS setup and FF hold
estimate_parasitics -global_routing
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_endpoint_classes "global routing" $reports/global_route_setup.tsv $reports/global_route_classes.txt
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/global_route_limits.rpt

save_stage 9_global_route
