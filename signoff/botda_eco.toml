# -----------------------------------------------------------------------------
# botda_eco.toml : sign-off of the top with the fixed partition, release 1.2
# -----------------------------------------------------------------------------

include = "signoff/botda.limits.toml"
design  = "designs/botda_eco.json"

# The strip holds about 120,000 cells with its partitions, so every tool gets
# three times its time-out.
patience = 3

[files]
synth = "build/botda/synth.v"
def   = "build/eco/botda/final.def"
gds   = "build/eco/botda/final.gds"

# =============================================================================
# Metal fix
# =============================================================================

# The top's own database is release 1.1's, and only the partition's GDS and
# timing views are new. The start is release 1.1's routed top as its ECO
# stage wrote it, which equals the final DEF but for the writer's comment
# line. The final DEF itself can't be named, as the command takes a start
# that equals the final layout byte for byte for a misnamed file.
[frozen]
start  = "build/botda/route_eco.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 1.2 changes the partition in metal and leaves the top's own layout as release 1.1 drew it"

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
max    = 0

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/botda.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/botda.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "botda_fiber"
lef  = "build/eco/botda_fiber/botda_fiber.lef"
gds  = "build/eco/botda_fiber/final.gds"
lib  = { slow = "build/eco/botda_fiber/botda_fiber_slow.lib", typical = "build/eco/botda_fiber/botda_fiber_typ.lib", fast = "build/eco/botda_fiber/botda_fiber_fast.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and its chains stitched after global placement, and the partitions bring their own stitched chains"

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
reason = "test_mode bypasses the release synchronizers, so rst_n drives every register's reset directly while the tester holds it still"

# The partitions are hard blocks here, so rst_n ends at their pins. Each
# releases it through its own two-flop synchronizer, which the partition's
# own sign-off checks as a reset crossing.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_fiber0.rst_n", "u_fiber1.rst_n", "u_fiber2.rst_n", "u_fiber3.rst_n"]
modes  = ["func"]
reason = "each partition synchronizes rst_n inside, with the synchronizer that its own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion from outside, release through the two-flop synchronizer of the spine and of each partition"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"

# =============================================================================
# Decks
# =============================================================================

# The extra rules run on the reassembled GDS in a run of their own (make
# eco-drc-extra-top). Routine runs of the top keep to the main rules for
# time, as a release does at this size.
[decks]
extra_rules = false
