include = ["signoff/latite_ste.limits.toml", "signoff/latite_ste.sources.toml"]
design = "design.json"
# the constraint audit takes about ten seconds a port and mode, more than its usual time limit
patience = 3

[vars]
tile_views = "build/ste_tile"
# the layout judged; the flow's ECO stage sets it to the routed database to read sign-off's parasitics
top_def = "build/latite_ste/6_final.def"

[files]
synth = "build/latite_ste/1_synth.v"
def = "$top_def"
gds = "build/latite_ste/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/latite_ste/func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/latite_ste/tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/latite_ste/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ste_tile"
lef = "$tile_views/ste_tile.lef"
gds = "build/ste_tile/6_final.gds"
lib = { slow = "$tile_views/ste_tile_ss.lib", typical = "$tile_views/ste_tile_tt.lib", fast = "$tile_views/ste_tile_ff.lib" }

[[timing.port]]
name = ["scan_*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every read is a burst of 32-byte beats (arsize 5) with incrementing addresses (arburst INCR), as the interface specifies"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32 bits wide and word aligned, so the two low bits of the byte address are ignored, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the rtl ties the top's scan_out bits low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode takes both raw resets past their synchronizers to the registers"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_fetch.read_open", "u_out_merge.stream_open"]
modes = ["func", "tiles_off"]
reason = "the port's reset clears the gates of the read port's and the stream's valid and ready at once; each gate opens again with its unit, whose reset holds the gate's input at 0 for the synchronizer's two edges and the pipeline's two after the release, so the release meets a steady input (bench run reset_core)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "tiles_off"]
reason = "each raw reset asserts into a synchronizer of each clock domain"

[[crossing]]
scheme = "other"
from = ["pwr_st_ack"]
to = ["u_out_merge.edge_*", "u_halo_relay.*near_*", "u_halo_store.edge_*", "u_sequencer.ready_edge", "u_fetch.credit_edge"]
reason = "the raw acknowledge closes the clamps at once, so the registers behind them may take a tile output in transition; every fall that closes a clamp also clears the acknowledge hold, so the power controller takes it as a loss and aborts the frame, and the output merge drops every beat from the edge at which the hold's synchronizer takes the fall, which covers the beats taken from closed clamps only where that synchronizer takes the fall first (bench run power; make loss-order measures the order in the layout)"

[[crossing]]
scheme = "other"
from = ["pwr_st_ack"]
to = ["u_power_ctrl.ack_hold"]
reason = "any fall of the acknowledge clears the hold at once, and it stays clear until the power controller's next request lets it follow the acknowledge again; its output goes to the synchronizer u_power_ctrl.u_hold_sync (bench run power)"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_st_ack"]
reason = "the acknowledge of the supply switch comes from outside with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_hold"]
reason = "request of the four-phase handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_ack"]
reason = "acknowledge of the four-phase handshake, into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "interrupt level, into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_hold", "u_reg_bridge.addr_hold", "u_reg_bridge.wdata_hold"]
reason = "held by the master until the acknowledge, and taken in core_clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold"]
reason = "held in core_clk from before the acknowledge, and taken in reg_clk only on the synchronized acknowledge"

[power]
mode = "func"
# the peak load is the stream, from the first output beat to the last
from_ns = "stream_first_ns"
to_ns = "stream_last_ns"
# sources: the bump points of each supply, in signoff/latite_ste.sources.toml
