# Well taps, with no rows in the plain channels beside and between the banks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $side_channel -halo_width_y [expr {$row_channel / 2}]
