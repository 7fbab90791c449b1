source flow/libs.tcl
source flow/settings.tcl

read_stage 6_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# the revision field's tie pairs, the open half of each included, so that a metal change can
# move a bit from one tie to the other
set revision_ties [get_cells -quiet -hierarchical *u_revision*]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

global_placement -timing_driven -routability_driven -density $place_density

# spare clusters beside the guards and the register file
if {$spare_clusters} {
    source flow/spare_targets.tcl
}

if {$row_complete_beside_fire} {
    source flow/row_complete_place.tcl
}

write_db $::env(BUILD)/7_place_gp.odb
