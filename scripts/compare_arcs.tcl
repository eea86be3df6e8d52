# Timing models against the block

set inputs {ren_valid ren_pc[143] ren_src_tag[107] sch_read_valid[5] sch_br_token[35] sch_done_ckpt[20]}
set outputs {vd_valid vd_br_token[17] rc_valid rc_map[200] fr_valid[0] fr_tag[53]}

proc say {text} {
    puts "arcs: $text"
    flush stdout
}

foreach name {RESULTS_DIR REPORTS_DIR VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        say "error: $name is not set"
        exit 1
    }
}
set work $::env(REPORTS_DIR)
set views $::env(VIEWS_DIR)
set wrapper [file join $work arcs_wrapper.v]

# Run the block and then its model in a session each, one corner at a time
if {![info exists ::env(ARCS_SIDE)]} {
    set corners {SS FF}
    if {[info exists ::env(ARCS_CORNERS)] && $::env(ARCS_CORNERS) ne ""} {
        set corners $::env(ARCS_CORNERS)
    }
    set failed 0
    set values {}
    foreach corner $corners {
        foreach side {block model} {
            set log [file join $work arcs_${side}_$corner.log]
            say "$side at $corner, log $log"
            set ::env(ARCS_SIDE) $side
            set ::env(ARCS_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1}]} {
                say "error: the $side session at $corner failed, see $log"
                set failed 1
                continue
            }
            set handle [open $log]
            foreach line [split [read $handle] "\n"] {
                if {[regexp {^arcs: value (\S+) (\S+) (\S+)$} $line -> port kind value]} {
                    dict set values $corner $side $port $kind $value
                }
            }
            close $handle
        }
    }

    # Table of the differences, model less block
    set table [file join $work arcs.txt]
    set output [open $table w]
    puts $output "Timing model against the routed block, in ps"
    puts $output "Each side is timed with the same constraints, without the input driver and with the derates."
    puts $output "setup and hold: the check at the input against core_clk at the pin"
    puts $output "late and early: core_clk at the pin to the output, with 4 fF on it"
    puts $output ""
    puts $output [format "%-6s %-20s %-6s %10s %10s %8s" corner port arc block model diff]
    set largest 0.0
    foreach corner $corners {
        foreach port [concat $inputs $outputs] {
            foreach kind [expr {$port in $inputs ? {setup hold} : {late early}}] {
                set figures {}
                foreach side {block model} {
                    if {[dict exists $values $corner $side $port $kind]} {
                        lappend figures [dict get $values $corner $side $port $kind]
                    }
                }
                if {[llength $figures] != 2} {
                    puts $output [format "%-6s %-20s %-6s %10s %10s %8s" $corner $port $kind - - missing]
                    set failed 1
                    continue
                }
                lassign $figures block model
                set diff [expr {round(($model - $block) * 10) / 10.0 + 0.0}]
                set largest [expr {max($largest, abs($diff))}]
                puts $output [format "%-6s %-20s %-6s %10.1f %10.1f %8.1f" $corner $port $kind $block $model $diff]
            }
        }
    }
    puts $output ""
    puts $output [format "largest difference %.1f ps" $largest]
    close $output
    say "wrote $table"
    exit $failed
}

source flow/load.tcl
set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) func
set ::env(SDC_TIMING_VIEW) 1
set sdc constraints/cru.sdc
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set sdc $::env(VIEW_SDC)
}

# Load the routed block with its parasitics, or the model in a wrapper that has the block's ports
if {$side eq "block"} {
    set stage 11_eco
    if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
        set stage $::env(VIEW_STAGE)
    }
    open_stage $stage $corner
    read_spef [file join $views cru.spef]

    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set high [expr {[dict exists $ports $base] ? max($bit, [lindex [dict get $ports $base] 1]) : $bit}]
            dict set ports $base [list $direction $high]
        } else {
            dict set ports $name [list $direction {}]
        }
    }
    set handle [open $wrapper w]
    puts $handle "module cru_wrapper ([join [dict keys $ports] {, }]);"
    set connections {}
    dict for {name info} $ports {
        lassign $info direction high
        puts $handle "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$name;"
        lappend connections ".$name\($name\)"
    }
    puts $handle "  cru block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
} else {
    read_lef $tech_lef
    read_lef [file join $views cru.lef]
    read_liberty [file join $views cru_$::env(CRU_GRADE)_$corner.lib]
    read_verilog $wrapper
    link_design cru_wrapper
}

# Read the same constraints on both sides. The model's setup and hold arcs already hold the derates, which
# apply to checks no more, while its clock-to-output arcs are written without them and take them here.
set ::clock_tree_built 1
read_sdc $sdc

# Read a path report: the times at the port and the endpoint, and the capture clock's terms
proc figures {args} {
    with_output_to_variable text {report_checks {*}$args -digits 3}
    set found {}
    set clocks 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+data (arrival|required) time$} $line -> time which]} {
            if {![dict exists $found $which]} {
                dict set found $which $time
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$} $line -> delay time description]} {
            if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
                incr clocks
                dict set found [expr {$clocks == 1 ? "launch" : "capture"}] $time
            } elseif {[regexp {^[\^v]?\s*\S+ \((in|out)\)$} $description]} {
                dict set found port $time
            } elseif {$description eq "clock uncertainty"} {
                dict set found uncertainty $delay
            }
        }
    }
    return $found
}

proc value {port kind number} {
    say [format "value %s %s %.3f" $port $kind $number]
}

foreach port $inputs {
    set late [figures -from [get_ports $port] -path_delay max]
    set early [figures -from [get_ports $port] -path_delay min]
    foreach {kind found} [list setup $late hold $early] {
        foreach key {arrival required port capture uncertainty} {
            if {![dict exists $found $key]} {
                say "error: no $key in the $kind path from $port"
                exit 1
            }
        }
        set path [expr {[dict get $found arrival] - [dict get $found port]}]
        set capture [expr {[dict get $found required] - [dict get $found capture]}]
        if {$kind eq "setup"} {
            value $port setup [expr {$path - $capture + [dict get $found uncertainty]}]
        } else {
            value $port hold [expr {$capture - [dict get $found uncertainty] - $path}]
        }
    }
}

foreach port $outputs {
    foreach {kind delay} {late max early min} {
        set found [figures -to [get_ports $port] -path_delay $delay]
        if {![dict exists $found arrival] || ![dict exists $found launch]} {
            say "error: no $kind path to $port"
            exit 1
        }
        value $port $kind [expr {[dict get $found arrival] - [dict get $found launch]}]
    }
}
say "done"
