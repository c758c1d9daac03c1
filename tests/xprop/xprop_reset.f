-F top.f
-F tile.f
xprop_reset_tb.sv
