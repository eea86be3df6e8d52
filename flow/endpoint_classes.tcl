# Failing endpoints by class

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

# Write every failing setup endpoint with its class to a table, and the count, WNS and TNS of each class to a
# summary, which is also printed
proc report_endpoint_classes {label table_file summary_file} {
    set limit 50000
    set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $ends] >= $limit} {
        error "endpoint classes: $limit failing endpoints or more, so the count would be cut"
    }

    # Sum the classes
    set classes {readers snapshot throttle estimator restore ports reclaim ring other}
    foreach class $classes {
        dict set count $class 0
        dict set worst $class 0.0
        dict set total $class 0.0
    }
    set table [open $table_file w]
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

    # Write and print the summary
    set lines [list "$label: [llength $ends] failing setup endpoints" \
                   [format "%-10s %8s %10s %12s" class count "WNS ps" "TNS ps"]]
    foreach class $classes {
        lappend lines [format "%-10s %8d %10.1f %12.1f" $class [dict get $count $class] [dict get $worst $class] \
                           [dict get $total $class]]
    }
    set summary [open $summary_file w]
    puts $summary [join $lines "\n"]
    close $summary
    foreach line $lines {
        puts "endpoint classes: $line"
    }
}
