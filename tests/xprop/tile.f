../../rtl/ste_tile_ctrl.sv
../../rtl/ste_tile_ibuf.sv
../../rtl/ste_tile_header.sv
../../rtl/ste_lane.sv
../../rtl/ste_tile_lines.sv
../../rtl/ste_tile_window.sv
../../rtl/ste_stencil.sv
../../rtl/ste_tile.sv
