# Failing endpoints by class

source flow/load.tcl

set stage $::env(CLASSES_STAGE)
set work $::env(CLASSES_WORK)
file mkdir $work
set corners SS
if {[info exists ::env(CLASSES_HOLD)] && $::env(CLASSES_HOLD)} {
    set corners {SS FF}
}

proc say {text} {
    puts "endpoint_classes: $text"
    flush stdout
}

# Open the stage with wires as the stage knows them
open_stage $stage $corners
set routed [file exists [file join $results $stage.spef]]
set ::clock_tree_built [expr {![string match {[5-7]_*} $stage]}]
read_sdc constraints/cru.sdc
if {$routed} {
    if {[llength $corners] == 1} {
        read_spef [file join $results $stage.spef]
    } else {
        foreach corner $corners {
            read_spef -corner $corner [file join $results $stage.spef]
        }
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

# Sort an endpoint into its class by its own name, then by the startpoint's
proc endpoint_class {start end} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {[string match ren_stall* $end] || [string match ring.stall_hold_q* $end]} {
        return throttle
    }
    if {$end_port && [string match rc_* $end]} {
        return restore
    }
    if {$start_port || $end_port} {
        return ports
    }
    foreach {pattern class} {
        readers.* readers
        snapshot.* snapshot
        estimator.* estimator
        recovery.* restore
        shadow.* restore
        reclaim.* reclaim
        ring.* ring
    } {
        if {[string match $pattern $end]} {
            return $class
        }
    }
    return other
}

# Collect failing setup endpoints
set limit 50000
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
if {[llength $ends] >= $limit} {
    say "error: $limit failing endpoints or more, the count is cut"
    exit 1
}
set classes {readers snapshot throttle estimator restore ports reclaim ring other}
foreach class $classes {
    dict set count $class 0
    dict set worst $class 0.0
    dict set total $class 0.0
}
set table [open [file join $work ${stage}_setup.tsv] w]
puts $table "# endpoint\tstartpoint\tslack_ps\tclass"
foreach path_end $ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set class [endpoint_class $start $end]
    dict incr count $class
    dict set total $class [expr {[dict get $total $class] + $slack}]
    if {$slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
    puts $table "$end\t$start\t[format %.1f $slack]\t$class"
}
close $table

# Print the classes
say "$stage: [llength $ends] failing setup endpoints at SS"
say [format "%-10s %8s %10s %12s" class count "WNS ps" "TNS ps"]
foreach class $classes {
    say [format "%-10s %8d %10.1f %12.1f" $class [dict get $count $class] [dict get $worst $class] \
        [dict get $total $class]]
}

# Print the ten worst endpoints of each check
foreach {delay corner} {max SS min FF} {
    if {$delay eq "min" && [llength $corners] == 1} {
        continue
    }
    say "ten worst [expr {$delay eq {max} ? {setup} : {hold}}] endpoints at $corner"
    set corner_args [expr {[llength $corners] == 1 ? {} : [list -corner $corner]}]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
                          {*}$corner_args] {
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        say [format "  %8.1f  %s <- %s" [get_property $path_end slack] $end $start]
    }
}
say done
