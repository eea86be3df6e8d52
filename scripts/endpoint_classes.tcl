# Failing endpoints of a saved stage by class

source flow/load.tcl
source flow/endpoint_classes.tcl

set stage $::env(CLASSES_STAGE)
set work $::env(CLASSES_WORK)
file mkdir $work
set corners {SS FF}

proc say {text} {
    puts "endpoint_classes: $text"
    flush stdout
}

# Open the stage with wires as the stage knows them
open_stage $stage $corners
set ::clock_tree_built [expr {![string match {[5-7]_*} $stage]}]
read_sdc constraints/cru.sdc
if {[file exists [file join $results $stage.spef]]} {
    foreach corner $corners {
        read_spef -corner $corner [file join $results $stage.spef]
    }
    say "$stage: parasitics from its SPEF"
} elseif {$::clock_tree_built} {
    estimate_parasitics -global_routing
    say "$stage: parasitics from global routing"
} else {
    estimate_parasitics -placement
    say "$stage: parasitics from placement"
}
say "grade $::env(CRU_GRADE), clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Classes of the failing setup endpoints at SS
report_endpoint_classes "$stage at SS" [file join $work ${stage}_setup.tsv] [file join $work ${stage}_classes.txt]

# Print the ten worst endpoints of each check
foreach {delay corner check} {max SS setup min FF hold} {
    say "ten worst $check endpoints at $corner"
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
                          -corner $corner] {
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        say [format "  %8.1f  %s <- %s" [get_property $path_end slack] $end $start]
    }
}
say done
