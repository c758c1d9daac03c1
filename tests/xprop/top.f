../../rtl/ste_pkg.sv
../../rtl/ste_sync.sv
../../rtl/ste_icg.sv
../../rtl/ste_clamp.sv
../../rtl/ste_sram_256x64.sv
../../rtl/ste_clock_ctrl.sv
../../rtl/ste_power_ctrl.sv
../../rtl/ste_reg_bridge.sv
../../rtl/ste_regs.sv
../../rtl/ste_fetch.sv
../../rtl/ste_in_bus.sv
../../rtl/ste_sequencer.sv
../../rtl/ste_halo_relay.sv
../../rtl/ste_halo_store.sv
../../rtl/ste_out_merge.sv
../../rtl/latite_ste.sv
../../tb/models/fakeram_256x64.v
