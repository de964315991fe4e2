# ============================================================================
# pdn.tcl    Supply nets, rails, SRAM straps and block pins
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 stays free for the
# chip's grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
    -spacing $top_strap_spacing -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are upright Metal4 bars. Metal5 straps cross them and
# are crossed in turn by the TopMetal1 straps.
define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} error_text]} {
        flow_fail "power grid of $net: $error_text"
    }
}

write_db $stage_dir/$design_top.odb
write_stage_report pdn
