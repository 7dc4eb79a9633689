# ------------------------------------------------------------------------------
# botda_layout.tcl : laypnr settings of the top level's layout
# ------------------------------------------------------------------------------

# laypnr cures nets that neighbours could disturb (resets, block inputs and
# wires over the partitions) even where no limit asks for it. At a top level
# that took 17,000 buffers and overflowed the global route, so the cures are
# off. The setting is kept in the database for every later step.
set_signoff_parts -noise_cures 0
