# Clock tree

source flow/load.tcl
open_stage 7_place {SS FF}
read_sdc constraints/cru.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set port_net [[$block findBTerm core_clk] getNet]

# Centre of an instance in um
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Return the box of the macro, halo included, that holds a point, or nothing
proc macro_at {x y} {
    set margin [expr {$::macro_halo + 1.0}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $::dbu - $margin}]
        set y0 [expr {double([$box yMin]) / $::dbu - $margin}]
        set x1 [expr {double([$box xMax]) / $::dbu + $margin}]
        set y1 [expr {double([$box yMax]) / $::dbu + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return [list $x0 $y0 $x1 $y1]
        }
    }
    return {}
}

# Move a point out of the macros to the nearest free place west, east, south or north of it
proc clear_of_macros {x y} {
    set best [list $x $y]
    set best_distance 1e30
    foreach {step_x step_y} {-1 0 1 0 0 -1 0 1} {
        set new_x $x
        set new_y $y
        while {[set box [macro_at $new_x $new_y]] ne ""} {
            lassign $box x0 y0 x1 y1
            set new_x [expr {$step_x < 0 ? $x0 : $step_x > 0 ? $x1 : $new_x}]
            set new_y [expr {$step_y < 0 ? $y0 : $step_y > 0 ? $y1 : $new_y}]
        }
        if {$new_x <= $::core_x0 || $new_x >= $::core_x1 || $new_y <= $::core_y0 || $new_y >= $::core_y1} continue
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $new_x $new_y]
            set best_distance $distance
        }
    }
    return $best
}

# Place a clock buffer at a point, driven by a net, and return the new net that it drives.
# The net's name differs from the buffer's, since a parasitics file can't tell a node of one from a pin of the other.
proc clock_buffer {name master x y input} {
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::clock_cells $inst
    return $output
}
set clock_cells {}

# Take the macro clock pins off the register tree; they join it again on branches of their own
set macro_pins {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
puts "cts: [llength $sinks] register and gate clock pins, [llength $macro_pins] macro clock pins"

# Trunk from the south pin up the middle to the central point, one buffer every trunk step
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set trunk_y [expr {$core_y0 + 1.0}]
set steps [expr {max(1, int(ceil(($centre_y - $trunk_y) / $clock_trunk_step)))}]
set trunk_nets [list [clock_buffer clock_trunk_0 $clock_trunk_cell $trunk_x $trunk_y $port_net]]
for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$trunk_y + $step * ($centre_y - $trunk_y) / $steps}]
    lappend trunk_nets [clock_buffer clock_trunk_$step $clock_trunk_cell $trunk_x $y [lindex $trunk_nets end]]
}
lappend trunk_nets [clock_buffer clock_centre $clock_trunk_cell $centre_x $centre_y [lindex $trunk_nets end]]

# Distribution: an H-tree from the central point, splitting west-east and then south-north, down to one tap a region
proc distribute {input x y width height level path} {
    if {$level == $::clock_split_levels} {
        return [list [list $input [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]]
    }
    set taps {}
    foreach side {0 1} {
        set sign [expr {2 * $side - 1}]
        if {$level % 2 == 0} {
            set child_x [expr {$x + $sign * $width / 4}]
            set child_y $y
            set child_width [expr {$width / 2}]
            set child_height $height
        } else {
            set child_x $x
            set child_y [expr {$y + $sign * $height / 4}]
            set child_width $width
            set child_height [expr {$height / 2}]
        }
        set child_level [expr {$level + 1}]
        if {$child_level in $::clock_buffered_levels} {
            set cell [expr {$child_level == $::clock_split_levels ? $::clock_tap_cell : $::clock_tree_cell}]
            set net [clock_buffer clock_region_$path$side $cell $child_x $child_y $input]
            lappend ::distribution_nets $input
        } else {
            set net $input
        }
        lappend taps {*}[distribute $net $child_x $child_y $child_width $child_height $child_level $path$side]
    }
    return $taps
}
set distribution_nets {}
set taps [distribute [lindex $trunk_nets end] $centre_x $centre_y [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] 0 ""]
puts "cts: trunk of [llength $trunk_nets] buffers, [llength $taps] region taps"

# Find the tap whose region holds a point
proc tap_of {x y} {
    set best ""
    set best_distance 1e30
    foreach tap $::taps {
        lassign $tap net x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Return the net that feeds the driver of a clock net, or nothing at the port
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    [[$driver getInst] findITerm A] getNet
}

# Hang each register on the tap of its region
set clock_gates {}
set tap_registers {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
        continue
    }
    set tap [tap_of {*}[centre_of $inst]]
    $iterm connect $tap
    dict lappend tap_registers [$tap getName] [$inst getName]
}

# Copy each clock gate into every region that holds its registers, and feed each copy beside the region's tap
# buffer, so that a gated tree is as local and as deep as the tap's own
set copies 0
foreach gate $clock_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [tap_of {*}[centre_of [$iterm getInst]]] $iterm
        }
    }
    set first 1
    foreach {tap count} [lsort -integer -decreasing -stride 2 -index 1 [dict map {tap members} $groups { llength $members }]] {
        set members [dict get $groups $tap]
        if {$first} {
            set first 0
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[incr copies]]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_$copies]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [centre_of [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [clear_of_macros [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] x y
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect [parent_net $tap]
    }
}
puts "cts: [llength $clock_gates] clock gates, $copies copies"

# Remove the taps of regions that hold no register, such as those over the vector store
foreach tap $taps {
    set net [lindex $tap 0]
    if {[llength [$net getITerms]] > 1} continue
    set buffer [[$net getFirstOutput] getInst]
    set clock_cells [lsearch -all -inline -not -exact $clock_cells $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set taps [lsearch -all -inline -not -exact $taps $tap]
}
global_connect

# Legalize the trunk and the taps among the placed cells
detailed_placement

# Leaf trees under the taps and the gates. The tree builder keeps the trunk and the taps, and balances the regions and
# the gated branches against each other with buffers of its own between them.
set_dont_touch [lmap inst $clock_cells { $inst getName }]
clock_tree_synthesis -buf_list $clock_leaf_cells -apply_ndr none {*}$::env(CTS_ARGS)

# Clock nets of the register tree, followed through buffers alone, or through the clock gates too
proc tree_nets {{through_gates 0}} {
    set nets {}
    set queue [list $::port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

# The grade's clock layer range keeps the nets above the leaves on M5 to M7. They get no non-default rule: the router
# drops such a rule near pins, and then takes gated branches and short links to nearby loads on M3 and M4 at the
# default spacing instead of climbing to a double-spaced M5.

# Macro branches: one buffer beside each close group of macro clock pins, on the tap of its region
set groups {}
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set placed 0
    foreach key [dict keys $groups] {
        lassign [lindex [dict get $groups $key] 0] first_x first_y
        if {abs($x - $first_x) <= $macro_branch_span && abs($y - $first_y) <= $macro_branch_span
                && [llength [dict get $groups $key]] < $macro_branch_pins} {
            dict lappend groups $key [list $x $y $iterm]
            set placed 1
            break
        }
    }
    if {!$placed} {
        dict set groups [dict size $groups] [list [list $x $y $iterm]]
    }
}
set macro_branches {}
dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set net [clock_buffer clock_macro_$key $clock_macro_cell $x $y [tap_of $x $y]]
    foreach member $members {
        [lindex $member 2] connect $net
    }
    lappend macro_branches $net
}
puts "cts: [dict size $groups] macro branches"
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/cru.sdc
estimate_parasitics -placement

# Mean late arrival at a list of pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Move each macro branch to the net of the register tree, near it or above it, from which its macros lead the
# registers of their region by the planned time. Each net feeds one branch at most, to keep its slew.
set clock_nets [tree_nets]
set fed_nets {}
foreach branch $macro_branches {
    set buffer [[$branch getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set registers [concat {*}[dict values $tap_registers]]
    if {[dict exists $tap_registers [$tap getName]]} {
        set registers [dict get $tap_registers [$tap getName]]
    }
    set target [expr {[mean_arrival [lmap name $registers { string cat $name /CLK }]] - $macro_clock_lead}]
    set pins [lmap iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_name $iterm
    }]
    set now [mean_arrival $pins]
    set delay [expr {$now - [mean_arrival [list [pin_name $input]]]}]
    lassign [centre_of $buffer] x y
    set above {}
    for {set net [parent_net $tap]} {$net ne "" && $net ne $port_net} {set net [parent_net $net]} {
        lappend above $net
    }
    set best $tap
    set best_error [expr {abs($now - $target)}]
    foreach net [concat $above $clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $net eq $port_net || $net eq $branch || $net in $fed_nets} continue
        lassign [centre_of [$driver getInst]] driver_x driver_y
        if {$net ni $above && abs($driver_x - $x) + abs($driver_y - $y) > $clock_rehook_reach} continue
        set error [expr {abs([mean_arrival [list [pin_name $driver]]] + $delay - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne $tap} {
        $input disconnect
        $input connect $best
    }
    lappend fed_nets $best
    puts [format "cts: %s on %s, aiming at %.1f ps" [$branch getName] [$best getName] $target]
}
set_dont_touch [lmap inst $clock_cells { $inst getName }]
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Chain the flops of each leaf net one after another
source flow/scan_chains.tcl
stitch_scan_chains leaf
detailed_placement

# Repair limits, on the scan enable's tree too, which case analysis would hide from the repair
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
read_sdc constraints/cru.sdc

# Repair setup at SS and hold at FF behind the tree
repair_timing -setup -sequence size,swap,vt_swap,unbuffer
# Let hold repair use the kit's delay cells, which the stock list bars with the other fractional sizes: one
# holds an input path as long as three plain buffers do
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -sequence size,swap,vt_swap,unbuffer
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_limits.rpt
report_design_area

save_stage 8_cts
