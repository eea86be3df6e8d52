# Global placement and scan stitching

source flow/load.tcl
open_stage 5_scan
read_sdc constraints/cru.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Buffer the ports, so that each port sees one cell near its pin
buffer_ports -inputs -outputs

# Thin out the channels between facing macros, whose pins the router must reach from there. The blockages serve
# global placement alone: the legalizer takes any blockage as hard and would empty the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set channel_blockages {}
foreach west $macros {
    set west_box [$west getBBox]
    foreach east $macros {
        set east_box [$east getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
        if {$gap <= 0 || $gap > $channel_width_max * $dbu || $y1 <= $y0} continue
        set blockage [odb::dbBlockage_create $block [$west_box xMax] $y0 [$east_box xMin] $y1]
        $blockage setMaxDensity $channel_density
        lappend channel_blockages $blockage
    }
}
puts "global_place: [llength $channel_blockages] macro channels held to $channel_density% density"

# Place for timing, then chain the scan flops by where they landed.
# Keep the placer's own repair passes out of the netlist: they buffered most full-adder outputs with inverter
# pairs (about 40,000 cells), where repair on the final placement needs about 15,000 buffers for the same limits.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
source flow/scan_chains.tcl
stitch_scan_chains flop
remove_unread_ties
global_connect

save_stage 6_global
