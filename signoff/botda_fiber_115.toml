# -----------------------------------------------------------------------------
# botda_fiber_115.toml : sign-off of the fiber partition, 115 MHz grade (release 2.1)
# -----------------------------------------------------------------------------

include = "signoff/botda_fiber_115.limits.toml"
design  = "designs/botda_fiber_115.json"

[files]
synth = "build/g115/botda_fiber/synth.v"
def   = "build/g115/botda_fiber/final.def"
gds   = "build/g115/botda_fiber/final.gds"

# =============================================================================
# Boundary
# =============================================================================

# The grade has new base layers, and either grade must drop into one chip
# floorplan, so the ports, pin shapes, pin order and outline are held to
# release 1.2's partition.
[frozen]
start  = "signoff/frozen/botda_fiber_12.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 115 MHz grade keeps the partition's boundary as release 1.2 handed it over, so that either grade fits one floorplan"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/botda_fiber_115.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/botda_fiber_115.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# One set for all four placements, counted from the partition's mean clock
# arrival. The ADC budget is the top's 3.8 ns plus 0.7 ns of wiring to the
# partition, as in the 105 MHz grade, since both are the neighbours' own
# delays. A chain maximum of 4.45 ns leaves each side 3.95 ns for its pin
# paths at 8.6957 ns, and a hop 0.10 ns besides its wire, OCV and tap
# spread. The negative minimum delays
# reserve hold margin for chain hops between clock branches that share only
# the root.
[[timing.port]]
name     = ["adc_*"]
input_ns = [-0.3, 4.5]

[[timing.port]]
name      = ["ichn_*", "ochn_*"]
input_ns  = [-0.1, 4.45]
output_ns = [-0.25, 4.45]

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
