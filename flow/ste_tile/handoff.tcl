read_db $::env(IN)
write_verilog -include_pwr_gnd [file join $::env(OUT) ste_tile_pg.v]
