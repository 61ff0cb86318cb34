# Well taps

# Cut the rows at the macro halos and tap what remains
# The cut rows are the halos' keep-out, since cells are only placed on rows.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
