# Taps and macro keep-outs

# Cut rows 5 um around each macro so that its edge pins stay clear of cells.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 5 \
  -halo_width_y 5
