# ============================================================================
# rld.toml    Sign-off configuration of the rld level
# ============================================================================

include = "signoff/rld.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/rld/synth/rld_top.v"
odb   = "build/rld/final/rld_top.odb"
gds   = "build/rld/final/rld_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rld_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rld_shift.sdc"]

# ----------------------------------------------------------------------------
# Kit SRAMs
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low"
