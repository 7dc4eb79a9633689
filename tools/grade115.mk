# ------------------------------------------------------------------------------
# grade115.mk : synthesis settings of the 115 MHz grade
# ------------------------------------------------------------------------------
# Kept apart from tools.mk, whose content every release's stages stamp, so
# that a grade setting leaves the other releases' stages as they are.

# The grade builds at high effort from release 2.1 on: gatesyn's estimate of
# the partition fell by 4,300 um2, and its utilization at global route by
# 0.9 points, with setup slack no worse.
SYNTH_EFFORT_GRADE115 = high
