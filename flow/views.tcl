# ============================================================================
# views.tcl    Hand-off abstract and timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the chip level.
set ::clock_tree_built 1
set analysis_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/open.tcl

set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

# The chip's own drivers take the place of the SDC's driving cell, which
# would otherwise be counted into every arc of the model.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design_top}_$::env(VIEW_CORNER) -cell_name $design_top \
    $stage_dir/${design_top}_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef
}
