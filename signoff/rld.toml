# ============================================================================
# rld.toml    Sign-off configuration of the rld level
# ============================================================================

include = "signoff/rld.limits.toml"
name    = "rld"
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

# ----------------------------------------------------------------------------
# Port entries that the locked limits leave out
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 15

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ant_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "txbus_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "soft_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 15
