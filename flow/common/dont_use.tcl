# ------------------------------------------------------------------------
# dont_use.tcl  Barred cells for steps that resize on their own
# ------------------------------------------------------------------------

# The floorplan and the timing repair after placement size and swap cells
# without the flow's list of barred cells, so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)
