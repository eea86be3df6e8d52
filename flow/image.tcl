# Layout picture

source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins; hide the supply mesh and the tracks
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Tracks/*" visible false

# Show the routing layers that IMAGE_LAYERS names, for a routed layout
if {[info exists ::env(IMAGE_LAYERS)]} {
    foreach layer $::env(IMAGE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
}
# Mark the cells that IMAGE_MARK lists as added, for the picture of an ECO
if {[info exists ::env(IMAGE_MARK)]} {
    set marks [open $::env(IMAGE_MARK)]
    set marked 0
    while {[gets $marks line] >= 0} {
        lassign [split $line \t] kind name
        if {$kind ne "added"} continue
        select -type Inst -name $name -highlight 0
        incr marked
    }
    close $marks
    puts "image: $marked cells marked"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 900 $::env(IMAGE_FILE)
exit
