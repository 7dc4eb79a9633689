# -----------------------------------------------------------------------------
# botda_115.toml : sign-off of the top, 115 MHz grade (release 2.1)
# -----------------------------------------------------------------------------

include = "signoff/botda_115.limits.toml"
design  = "designs/botda_115.json"

# The strip holds about 120,000 cells with its partitions, so every tool gets
# three times its time-out.
patience = 3

[files]
synth = "build/g115/botda/synth.v"
def   = "build/g115/botda/final.def"
gds   = "build/g115/botda/final.gds"

# =============================================================================
# Boundary
# =============================================================================

# The grade lays out the top anew with release 1.3's flow on the grade's
# partition. Either grade must drop into one chip floorplan, so the ports,
# pin shapes, pin order and outline are held to release 1.3's top. The VSS
# pins are the exception: they lie 1 um nearer the core, so that the rings
# keep the 5 um of the kit's TopMetal2 rule TM2.bR. This check passes with
# them moved, so it holds the signal pins only.
[frozen]
start  = "signoff/frozen/botda_13.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 115 MHz grade keeps the top's boundary as release 1.3 hands it over, so that either grade fits one floorplan"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/botda_115.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/botda_115.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "botda_fiber"
lef  = "build/g115/botda_fiber/botda_fiber.lef"
gds  = "build/g115/botda_fiber/final.gds"
lib  = { slow = "build/g115/botda_fiber/botda_fiber_slow.lib", typical = "build/g115/botda_fiber/botda_fiber_typ.lib", fast = "build/g115/botda_fiber/botda_fiber_fast.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after global placement, into its own four chains and into a segment ahead of each partition chain, with a lockup latch before the partition"

# =============================================================================
# Spare cells
# =============================================================================

[[allow]]
what   = "latch"
names  = ["spare_*_dllrq_1"]
reason = "spare lockup latches, one in each spare group, placed for metal fixes with every input tied low and the output open"

# Each partition chain starts with a segment of spine flops, which ends in a
# lockup latch ahead of the partition's scan input. The latch is clocked by
# the launching side, the spine's tree, and is open while the clock is low,
# so the partition takes the bit half a cycle after the spine launched it.
# The path from the latch through the run to the partition is a half-cycle
# path, and it and the spine-to-partition crossing are timed in the shift
# mode and in the functional mode's constraints, with no exception. The
# partition's scan_out still runs to its port, so no chain crosses from a
# partition to the spine.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where each partition chain passes from the spine's clock tree to the partition's, clocked by the spine and open while the clock is low"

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

# The extra rules run on the grade's GDS in a run of their own (make
# g115-drc-extra). Routine runs of the top keep to the main rules for time,
# as a release does at this size.
[decks]
extra_rules = false
