# Well taps and end caps
# The kit's tap cell serves as the end cap too. Rows keep 2 um from any macro edge.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
