# ----------------------------------------------------------------------------
# tcd_tile.toml : pair tile sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/tcd_tile.limits.toml"
design  = "designs/tcd_tile.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tcd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcd_tile.shift.sdc"]

# ============================================================================
# Boundary budgets from the specification, section 9
# ============================================================================

# Every port is driven and loaded as at the top. The figures below "*" are its
# loosest budgets, which the named entries tighten.
[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_2"
load_ff   = 20
input_ns  = [0.0, 1.47]
output_ns = [0.0, 1.38]

[[timing.port]]
name     = ["sample*"]
input_ns = [0.0, 1.6]

[[timing.port]]
name     = ["enable"]
input_ns = [0.0, 4.3]

[[timing.port]]
name     = ["coef_addr*", "coef_wdata*", "coef_write", "coef_commit"]
input_ns = [0.0, 2.5]

[[timing.port]]
name     = ["rst_n"]
input_ns = [0.0, 3.0]

# Outputs, as the period less the uncertainty less the time at the pin
[[timing.port]]
name      = ["oldest_symbol*"]
modes     = ["func"]
output_ns = [0.0, 5.05]        # at the pin 2.0 ns after the clock

[[timing.port]]
name      = ["coef_rdata*"]
modes     = ["func"]
output_ns = [0.0, 1.80]        # at the pin 5.25 ns after the clock

[[timing.port]]
name      = ["cand_metric_a*", "cand_metric_b*"]
modes     = ["shift"]
output_ns = [0.0, 34.11]

[[timing.port]]
name      = ["oldest_symbol*"]
modes     = ["shift"]
output_ns = [0.0, 37.78]

[[timing.port]]
name      = ["coef_rdata*"]
modes     = ["shift"]
output_ns = [0.0, 34.53]

# Scan ports at 40% of the period
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/1_2_yosys.v"
odb   = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/6_final.odb"
gds   = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

# The tile is tested where it stands in the top, whose RTL holds the SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Logic added by the flow
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops in the floorplan step and are stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's reset comes synchronized from the top, which alone applies the test-mode reset bypass, and its clock gates open on scan_en; the pin keeps the tile's planned interface"
