# Buncrana-CRU timing constraints

set sdc_dir [file dirname [file normalize [info script]]]

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# Speed grade: 1100 (1.1 GHz, release 1.1 and 1.2) or 1200 (1.2 GHz, from release 1.3). Each sign-off configuration
# sets CRU_GRADE in its modes, and the Makefile exports it to synthesis, layout and the project's checks; there is no
# default, so that a session without it stops rather than timing the wrong grade. The core's port budgets keep their
# share of the period (specification, section Clocking and ports).
if {[info exists ::CRU_GRADE]} {
    set grade $::CRU_GRADE
} elseif {[info exists ::env(CRU_GRADE)] && $::env(CRU_GRADE) ne ""} {
    set grade $::env(CRU_GRADE)
} else {
    error "cru.sdc: CRU_GRADE is not set (1100 or 1200)"
}
switch -- $grade {
    1100    { set func_period 909.0; set rename_budget 410; set scheduler_budget 500; set output_budget 365 }
    1200    { set func_period 833.0; set rename_budget 376; set scheduler_budget 458; set output_budget 334 }
    default { error "cru.sdc: unknown speed grade '$grade' (1100 or 1200)" }
}
switch -- $mode {
    func    { set period $func_period; set scan_shift 0 }
    shift   { set period 10000.0;      set scan_shift 1 }
    default { error "cru.sdc: unknown mode '$mode' (func or shift)" }
}

# Clock core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own path through the scan flops and the clock gates' test enables.
set_case_analysis $scan_shift [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
# Leave the driver out of a timing view of the block, whose arcs would otherwise carry its delay
if {!([info exists ::env(SDC_TIMING_VIEW)] && $::env(SDC_TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macros
set typical_only [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Design rules
set_max_transition 90 [current_design]
set_max_transition -data_path 90 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# Aging grade
source [file join $sdc_dir .. grade aging.tcl]

# Rename, reset and scan inputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set rename_inputs [get_ports -filter "direction == input" {ren_* core_rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $rename_budget $rename_inputs
set_input_delay {*}$outside -min 0 $rename_inputs

# Scheduler inputs
set scheduler_inputs [get_ports sch_*]
set_input_delay {*}$outside -max $scheduler_budget $scheduler_inputs
set_input_delay {*}$outside -min 0 $scheduler_inputs

# Outputs to the map table, the allocator and the scan tester
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
