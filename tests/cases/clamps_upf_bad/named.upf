upf_version 2.1

create_power_domain PD_TOP -elements {.}
create_power_domain PD_TILES -elements {u_tile0 u_tile1}

set_isolation ISO_TILE0 -domain PD_TILES -elements {u_tile0/in_credit u_tile0/seq_ready} -clamp_value 0 \
  -isolation_signal _35_ -isolation_sense low -location parent
set_isolation ISO_TILE1 -domain PD_TILES -elements {u_tile1/in_credit u_tile1/seq_ready} -clamp_value 0 \
  -isolation_signal net501 -isolation_sense low -location parent
set_isolation ISO_TILE_SCAN -domain PD_TILES -elements {u_tile0/scan_out u_tile1/scan_out} -clamp_value 0 \
  -isolation_signal net502 -isolation_sense low -location parent
