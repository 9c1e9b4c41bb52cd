# ============================================================================
# dont_use.tcl    Barred cells for stages that size cells
# ============================================================================

# The flow's floorplan and post-placement repair steps size cells without
# reading the barred list, which the database does not keep, so it is set
# here before they run.
set_dont_use $::env(DONT_USE_CELLS)
