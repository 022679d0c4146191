# Lacombe-TVA top, with the hardened tile
include = "signoff/tva_top.limits.toml"
design = "designs/tva_top.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/tva_top/1_synth.v"
def = "build/tva_top/6_final.def"
gds = "build/tva_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tva_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tva_top/shift.sdc"]

# Memories: the kit's views, our own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The hardened tile, by the views of its own run
[[macro]]
name = "tva_tile"
lef = "build/tva_tile/views/tva_tile.lef"
gds = "build/tva_tile/6_final.gds"
lib = { slow = "build/tva_tile/views/tva_tile_ss.lib", typical = "build/tva_tile/views/tva_tile_tt.lib", fast = "build/tva_tile/views/tva_tile_ff.lib" }

# Both resets are asserted at any time and released through a synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously"

# In scan mode the synchronizers are bypassed and the pins reach the logic through a mux
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode selects the reset pin itself, which the tester holds still while it shifts"

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first placement"
