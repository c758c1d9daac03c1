-F top.f
ste_tile_power_model.sv
xprop_pmic.sv
xprop_tb.sv
xprop_config.sv
