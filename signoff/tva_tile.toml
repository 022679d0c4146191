# Lacombe-TVA tile, hardened once and placed 16 times
include = "signoff/tva_tile.limits.toml"
design = "designs/tva_tile.json"

[files]
synth = "build/tva_tile/1_synth.v"
def = "build/tva_tile/6_final.def"
gds = "build/tva_tile/6_final.gds"

# Port budgets toward the hub, derived in the specification's section Tile budgets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.020, 0.250]
output_ns = [0.0, 0.643]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The LEF and Liberty views committed for chip integration must equal those that
# make views writes from this layout
[[rebuilt]]
committed = "views/tva_tile.lef"
built = "build/tva_tile/views/tva_tile.lef"

[[rebuilt]]
committed = "views/tva_tile_*.lib"
built = "build/tva_tile/views/tva_tile_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/tva_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tva_tile/shift.sdc"]

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first placement"
