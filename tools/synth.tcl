# Synthesis of cru with gatesyn

lassign $argv out_dir phys_regs
set rtl_files [lrange $argv 2 end]
source flow/kit.tcl
set_thread_count 8

# Kit views at SS
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
read_liberty {*}[kit_liberty SS]
set_dont_use -quiet $dont_use_cells

# Keep every register of the RTL under its own name and polarity, so that sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs core_rst_n

# Design
read_rtl -top cru -parameter PHYS_REGS=$phys_regs {*}$rtl_files
link_design cru

# Keep the RTL's clock gates, always-enabled ones too
set clock_gates {}
foreach cell [get_cells -hierarchical -filter "liberty_cell != \"\""] {
    if {[string match ICG* [get_name [get_property $cell liberty_cell]]]} {
        lappend clock_gates $cell
    }
}
puts "synth: [llength $clock_gates] clock gates in the RTL"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constraints at SS with the grade
read_sdc -read_dir /opt/signoff constraints/cru.sdc

# High effort with area as the goal beside the constraints: the cells must fit the frozen outline at the
# specification's starting utilization, and the layout's repairs close the clock. Seed 0, so that the stages
# name every net the equivalence check needs.
# Keep the inner stages for the equivalence check. They do not change the netlist.
set stages_dir [file join $out_dir stages]
file delete -force $stages_dir
synthesize -effort high -goal area -stages $stages_dir

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/limits.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/cru.v
