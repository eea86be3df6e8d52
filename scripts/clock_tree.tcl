# Clock insertion and skew

set corners {SS TT FF}
set roles {SS slow TT typical FF fast}
set insertion_max 380.0

# Registers on port paths must sit within this much of the mean clock arrival, from which the port budgets count:
# 5% of the period or 30 ps on ASAP7, of which the tighter is taken
set period [dict get {1100 909.0 1200 833.0} $::env(CRU_GRADE)]
set port_bound [expr {min(0.05 * $period, 30.0)}]
if {[info exists ::env(PORT_CLOCK_BOUND_PS)] && $::env(PORT_CLOCK_BOUND_PS) ne ""} {
    set port_bound $::env(PORT_CLOCK_BOUND_PS)
}

proc say {text} {
    puts "clock_tree: $text"
    flush stdout
}

proc fail {text} {
    say "error: $text"
    say FAIL
    exit 1
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

foreach name {CLOCK_TREE_DEF CLOCK_TREE_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set def_file $::env(CLOCK_TREE_DEF)
set work $::env(CLOCK_TREE_WORK)

# Run each corner in a session of its own, because one session holds one set of Liberty views
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
    if {![file exists $def_file]} {
        fail "no layout $def_file"
    }
    file mkdir $work
    say "layout $def_file, corners $corners, one session each"
    set failed 0
    set ::running 0
    # Keep each session's output in its log, and show its own lines when it ends
    proc copy_output {corner pipe log} {
        puts -nonewline $log [read $pipe]
        if {[eof $pipe]} {
            fconfigure $pipe -blocking 1
            set status [catch {close $pipe}]
            close $log
            set handle [open [file join $::work $corner.log]]
            foreach line [split [read $handle] "\n"] {
                if {[string match "clock_tree: *" $line] && ![regexp {: (PASS|FAIL|result .*|ports .*)$} $line]} {
                    puts $line
                }
            }
            close $handle
            if {$status} {
                say "$corner: the session failed, see [file join $::work $corner.log]"
                set ::failed 1
            }
            incr ::running -1
        }
    }
    foreach corner $corners {
        set ::env(CLOCK_TREE_CORNER) $corner
        set pipe [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
        unset ::env(CLOCK_TREE_CORNER)
        set log [open [file join $work $corner.log] w]
        fconfigure $pipe -blocking 0
        fileevent $pipe readable [list copy_output $corner $pipe $log]
        incr ::running
    }
    while {$::running > 0} {
        vwait ::running
    }

    set results {}
    set port_results {}
    foreach corner $corners {
        set log [file join $work $corner.log]
        set handle [open $log]
        set lines [split [read $handle] "\n"]
        close $handle
        foreach line $lines {
            if {[regexp {^clock_tree: result (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> at kind count low mean high]} {
                dict set results $at $kind [list $count $low $mean $high]
            }
            if {[regexp {^clock_tree: ports (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> at mode count mean worst pin]} {
                dict set port_results $at $mode [list $count $mean $worst $pin]
            }
        }
        if {![dict exists $results $corner flops]} {
            say "$corner: no figures in $log"
            set failed 1
        }
    }

    # Print a table for the run record
    puts ""
    puts "| corner | flops | insertion min / mean / max (ps) | skew (ps) | macro clock pins | macros min / mean / max (ps) | macros ahead of the flops' mean (ps) |"
    puts "| --- | ---: | ---: | ---: | ---: | ---: | ---: |"
    foreach corner $corners {
        if {![dict exists $results $corner flops]} {
            puts "| $corner | | | | | | |"
            continue
        }
        lassign [dict get $results $corner flops] count low mean high
        set row [format "| %s | %d | %.1f / %.1f / %.1f | %.1f |" $corner $count $low $mean $high [expr {$high - $low}]]
        if {[dict exists $results $corner macros]} {
            lassign [dict get $results $corner macros] macro_count macro_low macro_mean macro_high
            append row [format " %d | %.1f / %.1f / %.1f | %.1f |" $macro_count $macro_low $macro_mean $macro_high \
                [expr {$mean - $macro_mean}]]
        } else {
            append row " 0 | | |"
        }
        puts $row
    }
    puts ""

    # Registers on port paths against the mean arrival, at every corner and in both modes
    puts "| corner | mode | registers on port paths | mean arrival (ps) | farthest from the mean (ps) | register |"
    puts "| --- | --- | ---: | ---: | ---: | --- |"
    foreach corner $corners {
        foreach mode {func shift} {
            if {![dict exists $port_results $corner $mode]} {
                say "$corner $mode: no port-register figures"
                set failed 1
                continue
            }
            lassign [dict get $port_results $corner $mode] count mean worst pin
            puts [format "| %s | %s | %d | %.1f | %.1f | %s |" $corner $mode $count $mean $worst $pin]
            if {$worst > $port_bound} {
                set failed 1
            }
        }
    }
    puts ""
    say [format "registers on port paths: bound %.1f ps from the mean arrival" $port_bound]

    if {[dict exists $results SS flops]} {
        set high [lindex [dict get $results SS flops] 3]
        say [format "insertion at SS %.1f ps, limit %.0f ps" $high $insertion_max]
        if {$high > $insertion_max} {
            set failed 1
        }
    }
    say [expr {$failed ? "FAIL" : "PASS"}]
    exit $failed
}

# Load one corner
set corner $::env(CLOCK_TREE_CORNER)
file mkdir $work
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach file [kit_liberty $corner] {
    if {![file exists $file]} {
        fail "no Liberty file $file"
    }
    read_liberty $file
}
read_def $def_file

# Time the built tree with the project's constraints
set ::clock_tree_built 1
read_sdc constraints/cru.sdc

# Take the parasitics from a SPEF, from the routed wires, or, only when asked, from the placement
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    set spef [string map [list %CORNER% $corner] $::env(CLOCK_TREE_SPEF)]
    if {![file exists $spef]} {
        fail "no SPEF $spef"
    }
    read_spef $spef
    say "$corner: parasitics from $spef"
} elseif {[$root getWire] ne "NULL"} {
    # Rename the nets that share an instance's name first, because the SPEF reader takes a node such as
    # clock_region_1010:8 for a pin of that instance and drops it.
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    if {$renamed} {
        say "$corner: note: renamed $renamed nets that share their name with an instance"
    }
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set spef [file join $work $corner.spef]
    write_spef $spef
    read_spef $spef
    say "$corner: parasitics extracted from the routed wires"
} elseif {[info exists ::env(CLOCK_TREE_ESTIMATE)] && $::env(CLOCK_TREE_ESTIMATE) eq "1"} {
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
    say "$corner: parasitics estimated from the placement, so these are no routed figures"
} else {
    fail "$def_file is not routed and no SPEF is given"
}

# Check that every driver in the clock tree has all of its parasitics, because the SPEF reader only warns
# about the nodes that it drops
set clock_nets {}
set queue [list $root]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set clock_drivers {}
foreach net [dict values $clock_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}
if {![info exists ::env(CLOCK_TREE_ESTIMATE)] || $::env(CLOCK_TREE_ESTIMATE) ne "1"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^ (\S+)$} $line -> driver] && [dict exists $clock_drivers [string map {\\ {}} $driver]]} {
            lappend missing $driver
        }
    }
    say "$corner: [dict size $clock_drivers] clock tree drivers, [llength $missing] without all of their parasitics"
    if {[llength $missing]} {
        fail "parasitics are missing on clock nets driven by [join [lrange $missing 0 5] {, }]"
    }
}

# Collect the register and macro clock pins
set flop_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fake* [get_property $cell ref_name]]} {
        lappend flop_pins $pin
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_lib_pins [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
        if {[get_property $port is_clock]} {
            lappend macro_pins $pin
        }
    }
}
if {![llength $flop_pins]} {
    fail "no register clock pins"
}

# Read the rising clock's arrival at each pin, which counts from the edge at the core_clk port
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "[get_full_name $pin] has no clock arrival"
        }
        lappend values $value
    }
    return $values
}

# Registers on port paths: those that capture an input or launch an output, other than through scan_en
set data_inputs [get_ports [lmap port [get_ports -filter "direction == input"] {
    expr {[get_full_name $port] in {core_clk scan_en} ? [continue] : [get_full_name $port]} }]]
set port_clock_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
}
if {![dict size $port_clock_pins]} {
    fail "no register on a port path"
}

# Compare each one's clock arrival, midway between early and late, with the mean that the port budgets use
proc middle_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    expr {($late + $early) / 2.0}
}
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/cru.sdc

    # A clock gate whose test enable is held at 1 passes no edge in this timer, which would leave the registers
    # behind it without a clock in shift mode. Free scan_en there: the tree and its arrivals are the same.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    set mean [mean_clock_arrival core_clk]
    set worst 0.0
    set worst_pin ""
    dict for {name pin} $port_clock_pins {
        set off [expr {abs([middle_arrival $pin] - $mean)}]
        if {$off > $worst} {
            set worst $off
            set worst_pin $name
        }
    }
    say [format "%s %s: %d registers on port paths, mean arrival %.1f ps, farthest %.1f ps from it (%s)" \
        $corner $mode [dict size $port_clock_pins] $mean $worst $worst_pin]
    say [format "ports %s %s %d %.2f %.2f %s" $corner $mode [dict size $port_clock_pins] $mean $worst $worst_pin]
}
unset ::env(SIGNOFF_MODE)
read_sdc constraints/cru.sdc

# Print the late figures under the derates of this corner's checks, then judge them without derates
set derated [stats [arrivals $flop_pins]]
say [format "%s: with the constraints' derates, flop insertion %.1f / %.1f / %.1f ps" $corner {*}$derated]
unset_timing_derate

set flops [stats [arrivals $flop_pins]]
say [format "%s: %d flop clock pins, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
    $corner [llength $flop_pins] {*}$flops [expr {[lindex $flops 2] - [lindex $flops 0]}]]
say "result $corner flops [llength $flop_pins] [join $flops { }]"
if {[llength $macro_pins]} {
    set macros [stats [arrivals $macro_pins]]
    say [format "%s: %d macro clock pins, arrival %.1f / %.1f / %.1f ps" $corner [llength $macro_pins] {*}$macros]
    say "result $corner macros [llength $macro_pins] [join $macros { }]"
}
report_clock_skew -setup -digits 1
say PASS
