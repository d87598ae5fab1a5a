# ROWS AND TAPS
# Rows stop 1 um short of every macro. Row pieces narrower than 12 um are dropped, which
# keeps the channels between the partitions plain, since their rows could get no tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.0 \
  -row_min_width 12.0
