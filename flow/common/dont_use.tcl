# Cells kept out of repairs

# The stock floorplan step repairs timing before any later step has set the
# list, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)
