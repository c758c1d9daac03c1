include = "signoff/ste_tile.limits.toml"
design = "designs/ste_tile.json"
# the constraint audit takes about ten seconds a port and mode, more than its usual time limit
patience = 3

[files]
synth = "build/ste_tile/1_synth.v"
def = "build/ste_tile/6_final.def"
gds = "build/ste_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_tile/shift.sdc"]

# the halo memory stands in the top, which the tile's bench runs around it
[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the rtl ties scan_out low"

[power]
mode = "func"
# the peak load is the stream, from the first output beat to the last
from_ns = "stream_first_ns"
to_ns = "stream_last_ns"
# sources: the bumps over the tile, from the power grid
