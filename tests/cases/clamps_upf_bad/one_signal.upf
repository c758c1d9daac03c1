upf_version 2.1

create_power_domain PD_TOP -elements {.}
create_power_domain PD_TILES -elements {u_tile0 u_tile1}

set_isolation ISO_TILE_OUT -domain PD_TILES -applies_to outputs -clamp_value 0 \
  -isolation_signal _35_ -isolation_sense low -location parent
