# Lacombe-TVA top, with the hardened tile
include = "signoff/tva_top.limits.toml"
design = "designs/tva_top.json"
related_clocks = [["clk_core", "clk_cfg"]]
# 1.6 million instances with the filler cells: every check is given four times
# its usual time before it is stopped
patience = 4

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

# The LEF and Liberty views committed for chip integration must equal those that
# make views writes from this layout
[[rebuilt]]
committed = "views/tva_top.lef"
built = "build/tva_top/views/tva_top.lef"

[[rebuilt]]
committed = "views/tva_top_*.lib"
built = "build/tva_top/views/tva_top_*.lib"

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
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first placement; the top's chains run through the tiles' scan inputs, which only the tiles' scan flops read, and only while scan_en is high"

# Coverage
[[coverage.exclude]]
module = "tva_tree"
text = ["end else if (!start_beats[3]) begin"]
reason = "the ingress ends every tree packet at its eighth beat, so the tree unit never counts a ninth and start_beats[3] stays low"

# Supplies enter at a modelled micro-bump array on M9: 16 um pads, columns 37.8 um
# apart that alternate between VDD and VSS, in four rows 45 um apart. Each pad feeds
# the two M9 straps of its rail below it. flow/tva_top/bumps.py writes the points.
[power]
sources.VDD = [["M9", 10.260, 17.167], ["M9", 10.260, 22.500], ["M9", 10.260, 27.833], ["M9", 21.060, 17.167], ["M9", 21.060, 22.500], ["M9", 21.060, 27.833], ["M9", 10.260, 62.167], ["M9", 10.260, 67.500], ["M9", 10.260, 72.833], ["M9", 21.060, 62.167], ["M9", 21.060, 67.500], ["M9", 21.060, 72.833], ["M9", 10.260, 107.167], ["M9", 10.260, 112.500], ["M9", 10.260, 117.833], ["M9", 21.060, 107.167], ["M9", 21.060, 112.500], ["M9", 21.060, 117.833], ["M9", 10.260, 152.167], ["M9", 10.260, 157.500], ["M9", 10.260, 162.833], ["M9", 21.060, 152.167], ["M9", 21.060, 157.500], ["M9", 21.060, 162.833], ["M9", 85.860, 17.167], ["M9", 85.860, 22.500], ["M9", 85.860, 27.833], ["M9", 96.660, 17.167], ["M9", 96.660, 22.500], ["M9", 96.660, 27.833], ["M9", 85.860, 62.167], ["M9", 85.860, 67.500], ["M9", 85.860, 72.833], ["M9", 96.660, 62.167], ["M9", 96.660, 67.500], ["M9", 96.660, 72.833], ["M9", 85.860, 107.167], ["M9", 85.860, 112.500], ["M9", 85.860, 117.833], ["M9", 96.660, 107.167], ["M9", 96.660, 112.500], ["M9", 96.660, 117.833], ["M9", 85.860, 152.167], ["M9", 85.860, 157.500], ["M9", 85.860, 162.833], ["M9", 96.660, 152.167], ["M9", 96.660, 157.500], ["M9", 96.660, 162.833], ["M9", 161.460, 17.167], ["M9", 161.460, 22.500], ["M9", 161.460, 27.833], ["M9", 172.260, 17.167], ["M9", 172.260, 22.500], ["M9", 172.260, 27.833], ["M9", 161.460, 62.167], ["M9", 161.460, 67.500], ["M9", 161.460, 72.833], ["M9", 172.260, 62.167], ["M9", 172.260, 67.500], ["M9", 172.260, 72.833], ["M9", 161.460, 107.167], ["M9", 161.460, 112.500], ["M9", 161.460, 117.833], ["M9", 172.260, 107.167], ["M9", 172.260, 112.500], ["M9", 172.260, 117.833], ["M9", 161.460, 152.167], ["M9", 161.460, 157.500], ["M9", 161.460, 162.833], ["M9", 172.260, 152.167], ["M9", 172.260, 157.500], ["M9", 172.260, 162.833], ["M9", 237.060, 17.167], ["M9", 237.060, 22.500], ["M9", 237.060, 27.833], ["M9", 247.860, 17.167], ["M9", 247.860, 22.500], ["M9", 247.860, 27.833], ["M9", 237.060, 62.167], ["M9", 237.060, 67.500], ["M9", 237.060, 72.833], ["M9", 247.860, 62.167], ["M9", 247.860, 67.500], ["M9", 247.860, 72.833], ["M9", 237.060, 107.167], ["M9", 237.060, 112.500], ["M9", 237.060, 117.833], ["M9", 247.860, 107.167], ["M9", 247.860, 112.500], ["M9", 247.860, 117.833], ["M9", 237.060, 152.167], ["M9", 237.060, 157.500], ["M9", 237.060, 162.833], ["M9", 247.860, 152.167], ["M9", 247.860, 157.500], ["M9", 247.860, 162.833], ["M9", 312.660, 17.167], ["M9", 312.660, 22.500], ["M9", 312.660, 27.833], ["M9", 323.460, 17.167], ["M9", 323.460, 22.500], ["M9", 323.460, 27.833], ["M9", 312.660, 62.167], ["M9", 312.660, 67.500], ["M9", 312.660, 72.833], ["M9", 323.460, 62.167], ["M9", 323.460, 67.500], ["M9", 323.460, 72.833], ["M9", 312.660, 107.167], ["M9", 312.660, 112.500], ["M9", 312.660, 117.833], ["M9", 323.460, 107.167], ["M9", 323.460, 112.500], ["M9", 323.460, 117.833], ["M9", 312.660, 152.167], ["M9", 312.660, 157.500], ["M9", 312.660, 162.833], ["M9", 323.460, 152.167], ["M9", 323.460, 157.500], ["M9", 323.460, 162.833], ["M9", 388.260, 17.167], ["M9", 388.260, 22.500], ["M9", 388.260, 27.833], ["M9", 399.060, 17.167], ["M9", 399.060, 22.500], ["M9", 399.060, 27.833], ["M9", 388.260, 62.167], ["M9", 388.260, 67.500], ["M9", 388.260, 72.833], ["M9", 399.060, 62.167], ["M9", 399.060, 67.500], ["M9", 399.060, 72.833], ["M9", 388.260, 107.167], ["M9", 388.260, 112.500], ["M9", 388.260, 117.833], ["M9", 399.060, 107.167], ["M9", 399.060, 112.500], ["M9", 399.060, 117.833], ["M9", 388.260, 152.167], ["M9", 388.260, 157.500], ["M9", 388.260, 162.833], ["M9", 399.060, 152.167], ["M9", 399.060, 157.500], ["M9", 399.060, 162.833], ["M9", 463.860, 17.167], ["M9", 463.860, 22.500], ["M9", 463.860, 27.833], ["M9", 474.660, 17.167], ["M9", 474.660, 22.500], ["M9", 474.660, 27.833], ["M9", 463.860, 62.167], ["M9", 463.860, 67.500], ["M9", 463.860, 72.833], ["M9", 474.660, 62.167], ["M9", 474.660, 67.500], ["M9", 474.660, 72.833], ["M9", 463.860, 107.167], ["M9", 463.860, 112.500], ["M9", 463.860, 117.833], ["M9", 474.660, 107.167], ["M9", 474.660, 112.500], ["M9", 474.660, 117.833], ["M9", 463.860, 152.167], ["M9", 463.860, 157.500], ["M9", 463.860, 162.833], ["M9", 474.660, 152.167], ["M9", 474.660, 157.500], ["M9", 474.660, 162.833], ["M9", 539.460, 17.167], ["M9", 539.460, 22.500], ["M9", 539.460, 27.833], ["M9", 550.260, 17.167], ["M9", 550.260, 22.500], ["M9", 550.260, 27.833], ["M9", 539.460, 62.167], ["M9", 539.460, 67.500], ["M9", 539.460, 72.833], ["M9", 550.260, 62.167], ["M9", 550.260, 67.500], ["M9", 550.260, 72.833], ["M9", 539.460, 107.167], ["M9", 539.460, 112.500], ["M9", 539.460, 117.833], ["M9", 550.260, 107.167], ["M9", 550.260, 112.500], ["M9", 550.260, 117.833], ["M9", 539.460, 152.167], ["M9", 539.460, 157.500], ["M9", 539.460, 162.833], ["M9", 550.260, 152.167], ["M9", 550.260, 157.500], ["M9", 550.260, 162.833], ["M9", 615.060, 17.167], ["M9", 615.060, 22.500], ["M9", 615.060, 27.833], ["M9", 625.860, 17.167], ["M9", 625.860, 22.500], ["M9", 625.860, 27.833], ["M9", 615.060, 62.167], ["M9", 615.060, 67.500], ["M9", 615.060, 72.833], ["M9", 625.860, 62.167], ["M9", 625.860, 67.500], ["M9", 625.860, 72.833], ["M9", 615.060, 107.167], ["M9", 615.060, 112.500], ["M9", 615.060, 117.833], ["M9", 625.860, 107.167], ["M9", 625.860, 112.500], ["M9", 625.860, 117.833], ["M9", 615.060, 152.167], ["M9", 615.060, 157.500], ["M9", 615.060, 162.833], ["M9", 625.860, 152.167], ["M9", 625.860, 157.500], ["M9", 625.860, 162.833], ["M9", 690.660, 17.167], ["M9", 690.660, 22.500], ["M9", 690.660, 27.833], ["M9", 701.460, 17.167], ["M9", 701.460, 22.500], ["M9", 701.460, 27.833], ["M9", 690.660, 62.167], ["M9", 690.660, 67.500], ["M9", 690.660, 72.833], ["M9", 701.460, 62.167], ["M9", 701.460, 67.500], ["M9", 701.460, 72.833], ["M9", 690.660, 107.167], ["M9", 690.660, 112.500], ["M9", 690.660, 117.833], ["M9", 701.460, 107.167], ["M9", 701.460, 112.500], ["M9", 701.460, 117.833], ["M9", 690.660, 152.167], ["M9", 690.660, 157.500], ["M9", 690.660, 162.833], ["M9", 701.460, 152.167], ["M9", 701.460, 157.500], ["M9", 701.460, 162.833], ["M9", 766.260, 17.167], ["M9", 766.260, 22.500], ["M9", 766.260, 27.833], ["M9", 777.060, 17.167], ["M9", 777.060, 22.500], ["M9", 777.060, 27.833], ["M9", 766.260, 62.167], ["M9", 766.260, 67.500], ["M9", 766.260, 72.833], ["M9", 777.060, 62.167], ["M9", 777.060, 67.500], ["M9", 777.060, 72.833], ["M9", 766.260, 107.167], ["M9", 766.260, 112.500], ["M9", 766.260, 117.833], ["M9", 777.060, 107.167], ["M9", 777.060, 112.500], ["M9", 777.060, 117.833], ["M9", 766.260, 152.167], ["M9", 766.260, 157.500], ["M9", 766.260, 162.833], ["M9", 777.060, 152.167], ["M9", 777.060, 157.500], ["M9", 777.060, 162.833], ["M9", 841.860, 17.167], ["M9", 841.860, 22.500], ["M9", 841.860, 27.833], ["M9", 852.660, 17.167], ["M9", 852.660, 22.500], ["M9", 852.660, 27.833], ["M9", 841.860, 62.167], ["M9", 841.860, 67.500], ["M9", 841.860, 72.833], ["M9", 852.660, 62.167], ["M9", 852.660, 67.500], ["M9", 852.660, 72.833], ["M9", 841.860, 107.167], ["M9", 841.860, 112.500], ["M9", 841.860, 117.833], ["M9", 852.660, 107.167], ["M9", 852.660, 112.500], ["M9", 852.660, 117.833], ["M9", 841.860, 152.167], ["M9", 841.860, 157.500], ["M9", 841.860, 162.833], ["M9", 852.660, 152.167], ["M9", 852.660, 157.500], ["M9", 852.660, 162.833], ["M9", 917.460, 17.167], ["M9", 917.460, 22.500], ["M9", 917.460, 27.833], ["M9", 928.260, 17.167], ["M9", 928.260, 22.500], ["M9", 928.260, 27.833], ["M9", 917.460, 62.167], ["M9", 917.460, 67.500], ["M9", 917.460, 72.833], ["M9", 928.260, 62.167], ["M9", 928.260, 67.500], ["M9", 928.260, 72.833], ["M9", 917.460, 107.167], ["M9", 917.460, 112.500], ["M9", 917.460, 117.833], ["M9", 928.260, 107.167], ["M9", 928.260, 112.500], ["M9", 928.260, 117.833], ["M9", 917.460, 152.167], ["M9", 917.460, 157.500], ["M9", 917.460, 162.833], ["M9", 928.260, 152.167], ["M9", 928.260, 157.500], ["M9", 928.260, 162.833], ["M9", 993.060, 17.167], ["M9", 993.060, 22.500], ["M9", 993.060, 27.833], ["M9", 1003.860, 17.167], ["M9", 1003.860, 22.500], ["M9", 1003.860, 27.833], ["M9", 993.060, 62.167], ["M9", 993.060, 67.500], ["M9", 993.060, 72.833], ["M9", 1003.860, 62.167], ["M9", 1003.860, 67.500], ["M9", 1003.860, 72.833], ["M9", 993.060, 107.167], ["M9", 993.060, 112.500], ["M9", 993.060, 117.833], ["M9", 1003.860, 107.167], ["M9", 1003.860, 112.500], ["M9", 1003.860, 117.833], ["M9", 993.060, 152.167], ["M9", 993.060, 157.500], ["M9", 993.060, 162.833], ["M9", 1003.860, 152.167], ["M9", 1003.860, 157.500], ["M9", 1003.860, 162.833], ["M9", 1068.660, 17.167], ["M9", 1068.660, 22.500], ["M9", 1068.660, 27.833], ["M9", 1079.460, 17.167], ["M9", 1079.460, 22.500], ["M9", 1079.460, 27.833], ["M9", 1068.660, 62.167], ["M9", 1068.660, 67.500], ["M9", 1068.660, 72.833], ["M9", 1079.460, 62.167], ["M9", 1079.460, 67.500], ["M9", 1079.460, 72.833], ["M9", 1068.660, 107.167], ["M9", 1068.660, 112.500], ["M9", 1068.660, 117.833], ["M9", 1079.460, 107.167], ["M9", 1079.460, 112.500], ["M9", 1079.460, 117.833], ["M9", 1068.660, 152.167], ["M9", 1068.660, 157.500], ["M9", 1068.660, 162.833], ["M9", 1079.460, 152.167], ["M9", 1079.460, 157.500], ["M9", 1079.460, 162.833], ["M9", 1144.260, 17.167], ["M9", 1144.260, 22.500], ["M9", 1144.260, 27.833], ["M9", 1155.060, 17.167], ["M9", 1155.060, 22.500], ["M9", 1155.060, 27.833], ["M9", 1144.260, 62.167], ["M9", 1144.260, 67.500], ["M9", 1144.260, 72.833], ["M9", 1155.060, 62.167], ["M9", 1155.060, 67.500], ["M9", 1155.060, 72.833], ["M9", 1144.260, 107.167], ["M9", 1144.260, 112.500], ["M9", 1144.260, 117.833], ["M9", 1155.060, 107.167], ["M9", 1155.060, 112.500], ["M9", 1155.060, 117.833], ["M9", 1144.260, 152.167], ["M9", 1144.260, 157.500], ["M9", 1144.260, 162.833], ["M9", 1155.060, 152.167], ["M9", 1155.060, 157.500], ["M9", 1155.060, 162.833], ["M9", 1219.860, 17.167], ["M9", 1219.860, 22.500], ["M9", 1219.860, 27.833], ["M9", 1230.660, 17.167], ["M9", 1230.660, 22.500], ["M9", 1230.660, 27.833], ["M9", 1219.860, 62.167], ["M9", 1219.860, 67.500], ["M9", 1219.860, 72.833], ["M9", 1230.660, 62.167], ["M9", 1230.660, 67.500], ["M9", 1230.660, 72.833], ["M9", 1219.860, 107.167], ["M9", 1219.860, 112.500], ["M9", 1219.860, 117.833], ["M9", 1230.660, 107.167], ["M9", 1230.660, 112.500], ["M9", 1230.660, 117.833], ["M9", 1219.860, 152.167], ["M9", 1219.860, 157.500], ["M9", 1219.860, 162.833], ["M9", 1230.660, 152.167], ["M9", 1230.660, 157.500], ["M9", 1230.660, 162.833]]
sources.VSS = [["M9", 48.060, 17.167], ["M9", 48.060, 22.500], ["M9", 48.060, 27.833], ["M9", 58.860, 17.167], ["M9", 58.860, 22.500], ["M9", 58.860, 27.833], ["M9", 48.060, 62.167], ["M9", 48.060, 67.500], ["M9", 48.060, 72.833], ["M9", 58.860, 62.167], ["M9", 58.860, 67.500], ["M9", 58.860, 72.833], ["M9", 48.060, 107.167], ["M9", 48.060, 112.500], ["M9", 48.060, 117.833], ["M9", 58.860, 107.167], ["M9", 58.860, 112.500], ["M9", 58.860, 117.833], ["M9", 48.060, 152.167], ["M9", 48.060, 157.500], ["M9", 48.060, 162.833], ["M9", 58.860, 152.167], ["M9", 58.860, 157.500], ["M9", 58.860, 162.833], ["M9", 123.660, 17.167], ["M9", 123.660, 22.500], ["M9", 123.660, 27.833], ["M9", 134.460, 17.167], ["M9", 134.460, 22.500], ["M9", 134.460, 27.833], ["M9", 123.660, 62.167], ["M9", 123.660, 67.500], ["M9", 123.660, 72.833], ["M9", 134.460, 62.167], ["M9", 134.460, 67.500], ["M9", 134.460, 72.833], ["M9", 123.660, 107.167], ["M9", 123.660, 112.500], ["M9", 123.660, 117.833], ["M9", 134.460, 107.167], ["M9", 134.460, 112.500], ["M9", 134.460, 117.833], ["M9", 123.660, 152.167], ["M9", 123.660, 157.500], ["M9", 123.660, 162.833], ["M9", 134.460, 152.167], ["M9", 134.460, 157.500], ["M9", 134.460, 162.833], ["M9", 199.260, 17.167], ["M9", 199.260, 22.500], ["M9", 199.260, 27.833], ["M9", 210.060, 17.167], ["M9", 210.060, 22.500], ["M9", 210.060, 27.833], ["M9", 199.260, 62.167], ["M9", 199.260, 67.500], ["M9", 199.260, 72.833], ["M9", 210.060, 62.167], ["M9", 210.060, 67.500], ["M9", 210.060, 72.833], ["M9", 199.260, 107.167], ["M9", 199.260, 112.500], ["M9", 199.260, 117.833], ["M9", 210.060, 107.167], ["M9", 210.060, 112.500], ["M9", 210.060, 117.833], ["M9", 199.260, 152.167], ["M9", 199.260, 157.500], ["M9", 199.260, 162.833], ["M9", 210.060, 152.167], ["M9", 210.060, 157.500], ["M9", 210.060, 162.833], ["M9", 274.860, 17.167], ["M9", 274.860, 22.500], ["M9", 274.860, 27.833], ["M9", 285.660, 17.167], ["M9", 285.660, 22.500], ["M9", 285.660, 27.833], ["M9", 274.860, 62.167], ["M9", 274.860, 67.500], ["M9", 274.860, 72.833], ["M9", 285.660, 62.167], ["M9", 285.660, 67.500], ["M9", 285.660, 72.833], ["M9", 274.860, 107.167], ["M9", 274.860, 112.500], ["M9", 274.860, 117.833], ["M9", 285.660, 107.167], ["M9", 285.660, 112.500], ["M9", 285.660, 117.833], ["M9", 274.860, 152.167], ["M9", 274.860, 157.500], ["M9", 274.860, 162.833], ["M9", 285.660, 152.167], ["M9", 285.660, 157.500], ["M9", 285.660, 162.833], ["M9", 350.460, 17.167], ["M9", 350.460, 22.500], ["M9", 350.460, 27.833], ["M9", 361.260, 17.167], ["M9", 361.260, 22.500], ["M9", 361.260, 27.833], ["M9", 350.460, 62.167], ["M9", 350.460, 67.500], ["M9", 350.460, 72.833], ["M9", 361.260, 62.167], ["M9", 361.260, 67.500], ["M9", 361.260, 72.833], ["M9", 350.460, 107.167], ["M9", 350.460, 112.500], ["M9", 350.460, 117.833], ["M9", 361.260, 107.167], ["M9", 361.260, 112.500], ["M9", 361.260, 117.833], ["M9", 350.460, 152.167], ["M9", 350.460, 157.500], ["M9", 350.460, 162.833], ["M9", 361.260, 152.167], ["M9", 361.260, 157.500], ["M9", 361.260, 162.833], ["M9", 426.060, 17.167], ["M9", 426.060, 22.500], ["M9", 426.060, 27.833], ["M9", 436.860, 17.167], ["M9", 436.860, 22.500], ["M9", 436.860, 27.833], ["M9", 426.060, 62.167], ["M9", 426.060, 67.500], ["M9", 426.060, 72.833], ["M9", 436.860, 62.167], ["M9", 436.860, 67.500], ["M9", 436.860, 72.833], ["M9", 426.060, 107.167], ["M9", 426.060, 112.500], ["M9", 426.060, 117.833], ["M9", 436.860, 107.167], ["M9", 436.860, 112.500], ["M9", 436.860, 117.833], ["M9", 426.060, 152.167], ["M9", 426.060, 157.500], ["M9", 426.060, 162.833], ["M9", 436.860, 152.167], ["M9", 436.860, 157.500], ["M9", 436.860, 162.833], ["M9", 501.660, 17.167], ["M9", 501.660, 22.500], ["M9", 501.660, 27.833], ["M9", 512.460, 17.167], ["M9", 512.460, 22.500], ["M9", 512.460, 27.833], ["M9", 501.660, 62.167], ["M9", 501.660, 67.500], ["M9", 501.660, 72.833], ["M9", 512.460, 62.167], ["M9", 512.460, 67.500], ["M9", 512.460, 72.833], ["M9", 501.660, 107.167], ["M9", 501.660, 112.500], ["M9", 501.660, 117.833], ["M9", 512.460, 107.167], ["M9", 512.460, 112.500], ["M9", 512.460, 117.833], ["M9", 501.660, 152.167], ["M9", 501.660, 157.500], ["M9", 501.660, 162.833], ["M9", 512.460, 152.167], ["M9", 512.460, 157.500], ["M9", 512.460, 162.833], ["M9", 577.260, 17.167], ["M9", 577.260, 22.500], ["M9", 577.260, 27.833], ["M9", 588.060, 17.167], ["M9", 588.060, 22.500], ["M9", 588.060, 27.833], ["M9", 577.260, 62.167], ["M9", 577.260, 67.500], ["M9", 577.260, 72.833], ["M9", 588.060, 62.167], ["M9", 588.060, 67.500], ["M9", 588.060, 72.833], ["M9", 577.260, 107.167], ["M9", 577.260, 112.500], ["M9", 577.260, 117.833], ["M9", 588.060, 107.167], ["M9", 588.060, 112.500], ["M9", 588.060, 117.833], ["M9", 577.260, 152.167], ["M9", 577.260, 157.500], ["M9", 577.260, 162.833], ["M9", 588.060, 152.167], ["M9", 588.060, 157.500], ["M9", 588.060, 162.833], ["M9", 652.860, 17.167], ["M9", 652.860, 22.500], ["M9", 652.860, 27.833], ["M9", 663.660, 17.167], ["M9", 663.660, 22.500], ["M9", 663.660, 27.833], ["M9", 652.860, 62.167], ["M9", 652.860, 67.500], ["M9", 652.860, 72.833], ["M9", 663.660, 62.167], ["M9", 663.660, 67.500], ["M9", 663.660, 72.833], ["M9", 652.860, 107.167], ["M9", 652.860, 112.500], ["M9", 652.860, 117.833], ["M9", 663.660, 107.167], ["M9", 663.660, 112.500], ["M9", 663.660, 117.833], ["M9", 652.860, 152.167], ["M9", 652.860, 157.500], ["M9", 652.860, 162.833], ["M9", 663.660, 152.167], ["M9", 663.660, 157.500], ["M9", 663.660, 162.833], ["M9", 728.460, 17.167], ["M9", 728.460, 22.500], ["M9", 728.460, 27.833], ["M9", 739.260, 17.167], ["M9", 739.260, 22.500], ["M9", 739.260, 27.833], ["M9", 728.460, 62.167], ["M9", 728.460, 67.500], ["M9", 728.460, 72.833], ["M9", 739.260, 62.167], ["M9", 739.260, 67.500], ["M9", 739.260, 72.833], ["M9", 728.460, 107.167], ["M9", 728.460, 112.500], ["M9", 728.460, 117.833], ["M9", 739.260, 107.167], ["M9", 739.260, 112.500], ["M9", 739.260, 117.833], ["M9", 728.460, 152.167], ["M9", 728.460, 157.500], ["M9", 728.460, 162.833], ["M9", 739.260, 152.167], ["M9", 739.260, 157.500], ["M9", 739.260, 162.833], ["M9", 804.060, 17.167], ["M9", 804.060, 22.500], ["M9", 804.060, 27.833], ["M9", 814.860, 17.167], ["M9", 814.860, 22.500], ["M9", 814.860, 27.833], ["M9", 804.060, 62.167], ["M9", 804.060, 67.500], ["M9", 804.060, 72.833], ["M9", 814.860, 62.167], ["M9", 814.860, 67.500], ["M9", 814.860, 72.833], ["M9", 804.060, 107.167], ["M9", 804.060, 112.500], ["M9", 804.060, 117.833], ["M9", 814.860, 107.167], ["M9", 814.860, 112.500], ["M9", 814.860, 117.833], ["M9", 804.060, 152.167], ["M9", 804.060, 157.500], ["M9", 804.060, 162.833], ["M9", 814.860, 152.167], ["M9", 814.860, 157.500], ["M9", 814.860, 162.833], ["M9", 879.660, 17.167], ["M9", 879.660, 22.500], ["M9", 879.660, 27.833], ["M9", 890.460, 17.167], ["M9", 890.460, 22.500], ["M9", 890.460, 27.833], ["M9", 879.660, 62.167], ["M9", 879.660, 67.500], ["M9", 879.660, 72.833], ["M9", 890.460, 62.167], ["M9", 890.460, 67.500], ["M9", 890.460, 72.833], ["M9", 879.660, 107.167], ["M9", 879.660, 112.500], ["M9", 879.660, 117.833], ["M9", 890.460, 107.167], ["M9", 890.460, 112.500], ["M9", 890.460, 117.833], ["M9", 879.660, 152.167], ["M9", 879.660, 157.500], ["M9", 879.660, 162.833], ["M9", 890.460, 152.167], ["M9", 890.460, 157.500], ["M9", 890.460, 162.833], ["M9", 955.260, 17.167], ["M9", 955.260, 22.500], ["M9", 955.260, 27.833], ["M9", 966.060, 17.167], ["M9", 966.060, 22.500], ["M9", 966.060, 27.833], ["M9", 955.260, 62.167], ["M9", 955.260, 67.500], ["M9", 955.260, 72.833], ["M9", 966.060, 62.167], ["M9", 966.060, 67.500], ["M9", 966.060, 72.833], ["M9", 955.260, 107.167], ["M9", 955.260, 112.500], ["M9", 955.260, 117.833], ["M9", 966.060, 107.167], ["M9", 966.060, 112.500], ["M9", 966.060, 117.833], ["M9", 955.260, 152.167], ["M9", 955.260, 157.500], ["M9", 955.260, 162.833], ["M9", 966.060, 152.167], ["M9", 966.060, 157.500], ["M9", 966.060, 162.833], ["M9", 1030.860, 17.167], ["M9", 1030.860, 22.500], ["M9", 1030.860, 27.833], ["M9", 1041.660, 17.167], ["M9", 1041.660, 22.500], ["M9", 1041.660, 27.833], ["M9", 1030.860, 62.167], ["M9", 1030.860, 67.500], ["M9", 1030.860, 72.833], ["M9", 1041.660, 62.167], ["M9", 1041.660, 67.500], ["M9", 1041.660, 72.833], ["M9", 1030.860, 107.167], ["M9", 1030.860, 112.500], ["M9", 1030.860, 117.833], ["M9", 1041.660, 107.167], ["M9", 1041.660, 112.500], ["M9", 1041.660, 117.833], ["M9", 1030.860, 152.167], ["M9", 1030.860, 157.500], ["M9", 1030.860, 162.833], ["M9", 1041.660, 152.167], ["M9", 1041.660, 157.500], ["M9", 1041.660, 162.833], ["M9", 1106.460, 17.167], ["M9", 1106.460, 22.500], ["M9", 1106.460, 27.833], ["M9", 1117.260, 17.167], ["M9", 1117.260, 22.500], ["M9", 1117.260, 27.833], ["M9", 1106.460, 62.167], ["M9", 1106.460, 67.500], ["M9", 1106.460, 72.833], ["M9", 1117.260, 62.167], ["M9", 1117.260, 67.500], ["M9", 1117.260, 72.833], ["M9", 1106.460, 107.167], ["M9", 1106.460, 112.500], ["M9", 1106.460, 117.833], ["M9", 1117.260, 107.167], ["M9", 1117.260, 112.500], ["M9", 1117.260, 117.833], ["M9", 1106.460, 152.167], ["M9", 1106.460, 157.500], ["M9", 1106.460, 162.833], ["M9", 1117.260, 152.167], ["M9", 1117.260, 157.500], ["M9", 1117.260, 162.833], ["M9", 1182.060, 17.167], ["M9", 1182.060, 22.500], ["M9", 1182.060, 27.833], ["M9", 1192.860, 17.167], ["M9", 1192.860, 22.500], ["M9", 1192.860, 27.833], ["M9", 1182.060, 62.167], ["M9", 1182.060, 67.500], ["M9", 1182.060, 72.833], ["M9", 1192.860, 62.167], ["M9", 1192.860, 67.500], ["M9", 1192.860, 72.833], ["M9", 1182.060, 107.167], ["M9", 1182.060, 112.500], ["M9", 1182.060, 117.833], ["M9", 1192.860, 107.167], ["M9", 1192.860, 112.500], ["M9", 1192.860, 117.833], ["M9", 1182.060, 152.167], ["M9", 1182.060, 157.500], ["M9", 1182.060, 162.833], ["M9", 1192.860, 152.167], ["M9", 1192.860, 157.500], ["M9", 1192.860, 162.833]]

# Inputs that the interface leaves unread (Interface, sections AXI4-Lite, Prefix
# partials and Sampler)
[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "the AXI4-Lite slave ignores the protection type"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]",
         "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
         "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the writable registers, CONFIG and COMMAND, hold bits 1 to 0 only, all in the first byte lane"

[[allow]]
what = "unread_input"
names = ["pfx_last", "pfx_user[47]"]
reason = "prefix partials pair by head number and node index, not by the last flag, and user bit 47 is reserved"

[[allow]]
what = "unread_input"
names = ["smp_tgt_data[18]", "smp_tgt_data[19]", "smp_tgt_data[20]", "smp_tgt_data[21]", "smp_tgt_data[22]",
         "smp_tgt_data[23]", "smp_tgt_data[30]"]
reason = "the target word carries the token in bits 17 to 0, the node in 29 to 24 and last in 31; the rest is unused"
