design = "designs/egt_tile.json"

[files]
synth = "build/egt_tile/synth.v"
def = "build/egt_tile/final.def"
gds = "build/egt_tile/final.gds"

# a register in the spine beside the tile drives every input and captures every
# output, so each side of a port takes half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the top's bench, in which the tile is tested, holds the SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL leaves the scan ports unread and tied low"
