# Outline and macro placement

source flow/load.tcl

# Netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
load_views
read_verilog $::env(SYNTH_NETLIST)
link_design cru

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2 (scan size), macros %.1f um2" $cell_area $macro_area]

# Lay out the fixed outline in rows of the kit's site
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL" && $site ne ""} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows $outline_rows
set core_width [expr {$outline_sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2*$core_margin}] [expr {$core_height + 2*$core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# Find the instances of one macro, in name order
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    if {![dict size $found]} {
        error "floorplan: no instance of $master"
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# Snap a coordinate in um to the grid that starts at origin: down, up or nearest
proc snap {value origin step mode} {
    set steps [expr {($value - $origin) / $step}]
    switch -- $mode {
        down    { set steps [expr {floor($steps + 1e-6)}] }
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    expr {$origin + $steps * $step}
}

# Rows on which a macro's M4 pins fall on the M4 tracks, as {origin step} in um: the router reaches no pin between tracks
proc pin_rows {name} {
    set master [$::db findMaster $name]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    set tracks [lrange [[$::block findTrackGrid [[$::db getTech] findLayer M4]] getGridY] 0 1]
    set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set row [expr {round($::row_height * $::dbu)}]
    set y0 [expr {round($::core_y0 * $::dbu)}]
    for {set rows 0} {$rows < $track_step} {incr rows} {
        if {($y0 + $rows * $row + $pin_y - [lindex $tracks 0]) % $track_step == 0} break
    }
    set step $row
    while {$step % $track_step} {
        incr step $row
    }
    list [expr {double($y0 + $rows * $row) / $::dbu}] [expr {double($step) / $::dbu}]
}

# Place one macro, fixed, with a keep-out for its halo
proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $::dbu)}]
    odb::dbBlockage_create $::block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Width and height of a macro master in um
proc master_size {name} {
    set master [$::db findMaster $name]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Estimator: two facing columns in the north-west, west column mirrored so its pins face the channel
set banks [macros_of fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] width height
set per_column [expr {([llength $banks] + 1) / 2}]
set west_x [snap [expr {$core_x0 + $estimator_west_offset}] $core_x0 $site_width nearest]
set east_x [snap [expr {$west_x + $width + $estimator_channel}] $core_x0 $site_width up]
foreach inst $banks index [lsearch -all $banks *] {
    set row [expr {$index % $per_column}]
    if {$row == 0} {
        set y [expr {$core_y1 - $macro_halo}]
    }
    set y [snap [expr {$y - $height}] {*}[pin_rows fakeregfile_128x64] down]
    if {$index < $per_column} {
        place_bank $inst $west_x $y MY
    } else {
        place_bank $inst $east_x $y R0
    }
}
set estimator_east [expr {$east_x + $width}]

# Snapshot store: two facing columns in the south-east, west column mirrored
set banks [macros_of fakeregfile_32x46]
lassign [master_size fakeregfile_32x46] width height
set per_column [expr {([llength $banks] + 1) / 2}]
set east_x [snap [expr {$core_x1 - $snapshot_east_offset - $width}] $core_x0 $site_width down]
set west_x [snap [expr {$east_x - $snapshot_channel - $width}] $core_x0 $site_width down]
foreach inst $banks index [lsearch -all $banks *] {
    set row [expr {$index % $per_column}]
    if {$row == 0} {
        set y [expr {$core_y0 + $macro_halo}]
    }
    set y [snap $y {*}[pin_rows fakeregfile_32x46] up]
    if {$index < $per_column} {
        place_bank $inst $west_x $y MY
    } else {
        place_bank $inst $east_x $y R0
    }
    set y [expr {$y + $height}]
}
set snapshot_north [expr {$y + $macro_halo}]
set snapshot_west $west_x

# Vector store: along the north edge east of the estimator, in facing pairs, a last odd bank facing its own channel.
# The row starts a lookup gap east of the estimator and moves west, down to the least gap, to clear the core's edge and the snapshot store.
set banks [macros_of fakeram7_64x256]
lassign [master_size fakeram7_64x256] width height
set count [llength $banks]
set row_width [expr {$count * ($width + $site_width) + ($count - 1) * $vector_channel}]
set y [snap [expr {$core_y1 - $macro_halo - $height}] {*}[pin_rows fakeram7_64x256] down]
set east_limit [expr {$core_x1 - $macro_halo}]
if {$y - $macro_halo < $snapshot_north} {
    set east_limit [expr {$snapshot_west - 2 * $macro_halo}]
}
set earliest [expr {$estimator_east + 2 * $macro_halo + $vector_min_gap}]
set x [expr {min($estimator_east + 2 * $macro_halo + $vector_west_gap, $east_limit - $row_width)}]
if {$x < $earliest} {
    error [format "floorplan: the vector store needs %.1f um east of x = %.1f um, but only %.1f um is free" \
        $row_width $earliest [expr {$east_limit - $earliest}]]
}
set x [snap $x $core_x0 $site_width down]
foreach inst $banks index [lsearch -all $banks *] {
    if {$index % 2 == 0 && $index + 1 < $count} {
        place_bank $inst $x $y MY
    } else {
        place_bank $inst $x $y R0
    }
    set x [snap [expr {$x + $width + $vector_channel}] $core_x0 $site_width up]
}

save_stage 1_floorplan
