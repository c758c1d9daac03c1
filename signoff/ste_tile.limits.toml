kind = "block"
kit = "asap7"
cells = 72000

[timing]
max_delay_ns = 0.68

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[goal]]
figure = "die_area_um2"
max = 17900
