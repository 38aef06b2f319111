# ----------------------------------------------------------------------------
# tcd_top.toml : decoder top sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/tcd_top.limits.toml"
design  = "design.json"
patience = 3

# The database judged, by default the repair round's routed one. A partial
# run on an earlier stage names it, e.g. -D stage=base/5_1_grt.
[vars]
stage = "eco/6_final"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tcd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcd_top.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan ports carry no data in func, but a stitched scan output is a flop's
# output, so both keep 40% of the period there too.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.9]

# The resets start at their pins, bounded by set_max_delay
[[timing.port]]
name     = ["rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "build/flow/tcd_top/results/ihp-sg13g2/tcd_top/base/1_2_yosys.v"
odb   = "build/flow/tcd_top/results/ihp-sg13g2/tcd_top/$stage.odb"
gds   = "build/flow/tcd_top/results/ihp-sg13g2/tcd_top/$stage.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tcd_tile"
lef  = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/tcd_tile.lef"
gds  = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/6_final.gds"
lib  = { slow    = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/tcd_tile_slow.lib", typical = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/tcd_tile_typ.lib", fast    = "build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/tcd_tile_fast.lib" }

# ============================================================================
# Logic added by the flow
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops in the floorplan step and are stitched after placement"

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "the ring reset asserts asynchronously and is released through its own synchronizer"

# The core reset into the window SRAMs is a reset-domain crossing, which the
# structural check does not trace: no path runs from rst_n to an SRAM pin.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset clears its synchronizer's two stages, and through the second the decision ports' gates, at once; the second stage is the input of the ring side's ready synchronizer; the core's registers take its held reset, asserted and released by registers of clk, which asserts after the last ring_clk edge at which the ring side can still take an update (tb/ring_gate), and the window SRAMs' clock gates are closed from the edge at which it asserts to the second edge after its release, so that the reset changes no SRAM input near an edge that clocks the SRAM (tb/reset_memory)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2"]
modes  = ["func"]
reason = "the ring side learns of the core reset's assertion and release through its own two-stage synchronizer, cleared by the ring reset alone, so that its registers take the core's state only just after a ring_clk edge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode each reset comes straight from its pin past the synchronizers, and the tester holds it still while shifting"

# ============================================================================
# Ring and core clocks
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
modes  = ["func"]
reason = "toggle handshake between ring_clk and clk, two stages on each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "the core side learns that the ring is out of reset through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_held_command*", "u_ring.g_core_result*"]
modes  = ["func"]
reason = "command and result are held stable while a request is in flight and loaded by the synchronized toggle"
