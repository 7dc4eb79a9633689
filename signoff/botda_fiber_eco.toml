# -----------------------------------------------------------------------------
# botda_fiber_eco.toml : sign-off of the partition's metal fix, release 1.2
# -----------------------------------------------------------------------------

include = "signoff/botda_fiber.limits.toml"
design  = "designs/botda_fiber_eco.json"

[files]
synth = "build/eco/botda_fiber/synth.v"
def   = "build/eco/botda_fiber/final.def"
gds   = "build/eco/botda_fiber/final.gds"

# =============================================================================
# Metal fix
# =============================================================================

# The fix starts from release 1.1's routed partition. Only connections, the
# wires of Metal2 to Metal4 and the vias from Via1 to Via3 may change. The
# vias are counted under the layer below them.
[frozen]
start  = "build/botda_fiber/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1"]
reason = "release 1.2 is a metal fix on the release 1.1 base layers, with the grid layers Metal5 and TopMetal1 held"

# The edit touches 70 nets: 28 new nets of the spare gates and the 42 nets
# whose pins it changes. No other net may be routed again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 70

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/botda_fiber.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/botda_fiber.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# One set for all four placements. The ADC budget is the top's 3.8 ns plus
# 0.7 ns of wiring to the partition, and the negative minimum delays reserve
# hold margin for chain hops between clock branches that share only the root.
[[timing.port]]
name     = ["adc_*"]
input_ns = [-0.3, 4.5]

[[timing.port]]
name      = ["ichn_*", "ochn_*"]
input_ns  = [-0.1, 4.85]
output_ns = [-0.25, 4.85]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL has the scan ports with its outputs tied low"

# =============================================================================
# Spare cells
# =============================================================================

[[allow]]
what   = "latch"
names  = ["spare_*_dllrq_1"]
reason = "spare lockup latches, one in each spare group, placed for metal fixes with every input tied low and the output open"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the release synchronizer, so rst_n drives every register's reset directly while the tester holds it still"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion from outside, release through the two-flop synchronizer"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"

# =============================================================================
# Extra bench
# =============================================================================

# The main bench may not reach inside the design. This one binds a monitor
# into every sum bank and fails on two banks read in one cycle, a read on a
# write port, or a window whose banks were not each read exactly once per
# shot and once for the drain of every word.
[[extra_bench]]
top      = "botda_fiber_tb"
files    = ["build/eco/src/tb/sum_bank_monitor.sv", "build/eco/src/tb/botda_fiber_tb.sv"]
plusargs = ["+test=tones", "+test=short_windows", "+test=reset_mid_window", "+test=chain"]
