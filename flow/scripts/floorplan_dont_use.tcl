# Barred cells for the floorplan step
# The stock step repairs timing before it reads the list of barred cells, and on the top it
# turned LVT flops into RVT ones. The list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
