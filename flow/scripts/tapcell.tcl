# TAPS
# Taps every 25 um, checkerboarded, keep every cell within the kit's 30 um of a tap in both wells.
# Rows stop 2 um short of the way macros.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2
