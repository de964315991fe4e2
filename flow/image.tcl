# ============================================================================
# image.tcl    Layout picture of the placed design
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT_DB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Via*" visible false

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 900 [file normalize $::env(STAGE_DIR)/$design_top.png]
