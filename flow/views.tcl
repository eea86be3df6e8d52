# Hand-off views

source flow/load.tcl

set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
set header $::env(VIEW_HEADER)
set sdc constraints/cru.sdc
# Routed stage that the views describe: release 1.1's repaired layout unless told otherwise
set stage 11_eco
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
    set stage $::env(VIEW_STAGE)
}

# Put the header line above what the tool wrote, then move the file into place
proc finish_view {written comment} {
    set input [open $written r]
    set output [open $::view_file.part w]
    puts $output $comment
    fcopy $input $output
    close $input
    close $output
    file delete $written
    file rename -force $::view_file.part $::view_file
    puts "views: wrote $::view_file"
}

# Open the routed block with one corner's views and the routed parasitics
proc open_routed {corner} {
    open_stage $::stage $corner
    read_spef [file join $::results $::stage.spef]
    report_parasitic_annotation
}

switch -- $view {
    abstract {
        # Abstract over every layer in use
        read_db [file join $results $stage.odb]
        set written [file join $reports cru.lef]
        write_abstract_lef -bloat_occupied_layers $written

        # Drop the obstruction on the supply pin layer. The tool lays one over the whole block on every layer in
        # use, which would cover VDD and VSS, and the chip grid must land on them there.
        set handle [open $written r]
        set lines [split [read $handle] "\n"]
        close $handle
        set kept {}
        set in_obstruction 0
        set skip 0
        set dropped 0
        foreach line $lines {
            set words [regexp -all -inline {\S+} $line]
            set key [lindex $words 0]
            if {$in_obstruction} {
                if {$key eq "LAYER"} {
                    set skip [expr {[string trimright [lindex $words 1] ";"] eq $supply_pin_layer}]
                } elseif {$key eq "END"} {
                    set in_obstruction 0
                    set skip 0
                }
                if {$skip} {
                    incr dropped
                    continue
                }
            } elseif {$key eq "OBS"} {
                set in_obstruction 1
            }
            lappend kept $line
        }
        set handle [open $written w]
        puts -nonewline $handle [join $kept "\n"]
        close $handle
        puts "views: dropped $dropped lines of $supply_pin_layer obstruction"
        finish_view $written "# $header"
    }

    model {
        # Corner, grade role and mode
        set corner $::env(VIEW_CORNER)
        set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
        set ::env(SIGNOFF_MODE) func
        set ::env(SDC_TIMING_VIEW) 1
        if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
            set sdc $::env(VIEW_SDC)
        }
        # Routed block and constraints
        open_routed $corner
        set ::clock_tree_built 1
        read_sdc $sdc

        # Stop when the inputs still have a driving cell, because the model would count it into every arc
        set applied [file join $reports model_$::env(CRU_GRADE)_$corner.sdc]
        write_sdc $applied
        set handle [open $applied r]
        set text [read $handle]
        close $handle
        if {[string first set_driving_cell $text] >= 0} {
            error "views: $sdc still sets a driving cell with SDC_TIMING_VIEW=1, see $applied"
        }

        # Timing model
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        set written [file join $reports cru_$::env(CRU_GRADE)_$corner.lib]
        write_timing_model -library_name cru_$::env(CRU_GRADE)_$corner -cell_name cru $written
        finish_view $written "/* $header */"
    }

    constraints {
        # Mode at SS, with the input driver
        set ::env(SIGNOFF_ROLE) slow
        set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
        unset -nocomplain ::env(SDC_TIMING_VIEW)

        # Read the parasitics first, because the port budgets pick their reference register by the routed latencies
        open_routed SS
        set ::clock_tree_built 1
        read_sdc $sdc

        # Constraints as applied
        set written [file join $reports cru_$::env(CRU_GRADE)_$::env(VIEW_MODE).sdc]
        write_sdc -digits 4 $written
        finish_view $written "# $header"
    }

    default {
        error "views: unknown view '$view' (abstract, model or constraints)"
    }
}
