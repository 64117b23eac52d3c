source flow/load.tcl
open_stage scan

set master [setting tapcell master]
set halo [setting tapcell halo]
tapcell -tapcell_master $master -endcap_master $master \
  -distance [setting tapcell distance] -halo_width_x $halo -halo_width_y $halo

save_stage tapcell
