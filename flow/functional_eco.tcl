# Functional ECO on the routed layout

source flow/load.tcl
read_db $::env(ECO_START)
load_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/cru.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]

# Record every start cell with its master and place
set start {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] start cells without fillers"

# Take the fillers out and open an incremental global route
remove_fillers
global_route -start_incremental

# Bring in the changed registers' cones from the target netlist
source $::env(ECO_UPDATE)

# Sweep the cells that the target netlist leaves out, once they drive nothing
set report [open $::env(ECO_CHANGES)]
set swept {}
set changed_pins {}
while {[gets $report line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "swept"} {
        lappend swept $name
    }
    if {$kind eq "reconnected"} {
        lappend changed_pins $name
    }
}
close $report
set removed {}
set again 1
while {$again} {
    set again 0
    foreach name $swept {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
        lappend removed $name
        set again 1
        foreach net $nets {
            if {$net ne "NULL" && $net ne "" && ![$net isSpecial]
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
foreach name $swept {
    if {[lsearch -exact $removed $name] < 0} {
        puts "eco: $name kept, since the target netlist's gates read it"
    }
}
puts "eco: [llength $removed] cells swept"

# List the new cells
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
    }
}
puts "eco: [llength $added] new cells"

# Nearest start scan flop on the free-running clock
proc nearest_scan_flop {x y exclude} {
    set best ""
    set best_distance 1e12
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $exclude [$inst getName]]} continue
        if {![ungated_clock [[$inst findITerm CLK] getNet]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Whether a clock net reaches core_clk through buffers alone, with no clock gate on the way
set ungated_nets {}
proc ungated_clock {net} {
    set path {}
    set result 0
    while {1} {
        if {[dict exists $::ungated_nets [$net getName]]} {
            set result [dict get $::ungated_nets [$net getName]]
            break
        }
        lappend path [$net getName]
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "core_clk"} {
            set result 1
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || $net eq ""} break
    }
    foreach name $path {
        dict set ::ungated_nets $name $result
    }
    return $result
}

# Swap each new flop for its scan twin under the same name
set db [ord::get_db]
set new_flops {}
foreach inst $added {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    lappend new_flops $inst
}
puts "eco: [llength $new_flops] new flops made scan flops"

# Place the new cells into the free sites, with every start cell held in place
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 2]
    }
}
check_placement

# Stitch each new flop into the chain just ahead of the nearest start flop on the free-running clock, and clock it
# from that flop's leaf, so that neither shift link crosses leaves
set exclude {}
foreach inst $new_flops {
    dict set exclude [$inst getName] 1
}
foreach inst $new_flops {
    set box [$inst getBBox]
    set next [nearest_scan_flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $exclude]
    set chain_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_in
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$next findITerm CLK] getNet]
    puts "eco: [$inst getName] stitched ahead of [$next getName], clock [[[$inst findITerm CLK] getNet] getName]"
}

# Route the nets whose pins changed
global_route -end_incremental
detailed_route -output_drc $reports/functional_eco_route_drc.rpt -verbose 1

# Find the start cells in the input cones of the changed and new registers, up to other registers and macros
proc input_cone {pins} {
    set cone {}
    set nets [lmap iterm $pins { $iterm getNet }]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || $net eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $cone [$inst getName]] || [regexp {^(SDFH|DFF|ICG|fake)} $master]} continue
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}
set data_pins {}
foreach name $changed_pins {
    set pin [$block findITerm $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name"
    }
    lappend data_pins $pin
}
foreach inst $new_flops {
    lappend data_pins [$inst findITerm D]
}
set reach [input_cone $data_pins]

# Repair setup, hold and slew where the change left misses, routing each round's edits, with 10 ps of setup in hand
# on the new paths. Start cells stay in place, and those outside the cones stay as they are.
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus LOCKED
        if {![dict exists $reach $name]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
puts "eco: [dict size $reach] cells in the changed registers' cones may change, $held start cells held"
set eco_setup_margin 10
source $::env(ECO_REPAIR)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 2]
        $inst setDoNotTouch 0
    }
}

# Fill the rows and tie the fillers to the rails
filler_placement $filler_cells
global_connect
check_placement

# Tally the change against the start, and list each changed cell
set changes [open [file join $reports functional_eco_changes.tsv] w]
set kept 0
set moved 0
set resized 0
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set now $name 1
    if {![dict exists $start $name]} {
        puts $changes "added\t$name\t$master"
        continue
    }
    lassign [dict get $start $name] start_master location
    incr kept
    if {$master ne $start_master} {
        incr resized
        puts $changes "resized\t$name\t$start_master\t$master"
    }
    if {[$inst getLocation] ne $location} {
        incr moved
        puts $changes "moved\t$name\t$master"
    }
}
set gone 0
foreach name [dict keys $start] {
    if {![dict exists $now $name]} {
        incr gone
        puts $changes "removed\t$name\t[lindex [dict get $start $name] 0]"
    }
}
close $changes
puts "eco: [expr {[dict size $now] - $kept}] cells added, $gone removed, $resized resized, $moved moved"

save_stage 12_functional_eco
write_verilog [file join $results cru_final.v]

# Check the routed wires against the router's rules
drt::check_drc -output_file $reports/functional_eco_drc.rpt

# Reports on extracted wires at SS setup and FF hold
extract_parasitics -ext_model_file $rules
write_spef [file join $results 12_functional_eco.spef]
read_spef [file join $results 12_functional_eco.spef]
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/functional_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/functional_eco_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/functional_eco_limits.rpt
