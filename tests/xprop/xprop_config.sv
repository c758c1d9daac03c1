config xprop_config;
  design work.xprop_tb;
  default liblist work;
  cell ste_tile use work.ste_tile_power_model;
endconfig
