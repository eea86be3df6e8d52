# Pin placement

source flow/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place every signal pin where release 1.2's abstract has it, on its layer and with its size. The pins are part
# of the interface, and the pin placer puts them by the netlist, which a new synthesis changes.
set placed 0
set handle [open $pin_reference r]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || [lindex $fields 0] eq "pin" || [lindex $fields 2] ne "SIGNAL"} continue
    lassign $fields name direction use layer rectangle
    if {[llength $rectangle] != 4} {
        error "pins: $name has [llength $rectangle] coordinates in $pin_reference, not one rectangle"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $pin_reference names $name, which the netlist does not have"
    }
    if {[$bterm getIoType] ne $direction} {
        error "pins: $name is [$bterm getIoType] in the netlist and $direction in $pin_reference"
    }
    # Draw the shape itself, because place_pin rounds an odd width about its centre and would put it off the edge
    set box [lmap value $rectangle { expr {round($value * $dbu)} }]
    foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed
}
close $handle

# Stop on a signal port that the reference leaves out
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
}
if {$placed != $signals} {
    error "pins: $placed pins placed from $pin_reference, but the netlist has $signals signal ports"
}
puts "pins: $placed pins placed as in $pin_reference"

save_stage 2_pins
