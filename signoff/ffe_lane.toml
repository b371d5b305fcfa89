include = "signoff/ffe_lane.limits.toml"
design = "designs/ffe_lane.json"

[files]
synth = "build/ffe_lane/synth/1_2_yosys.v"
odb = "build/ffe_lane/final/6_final.odb"
gds = "build/ffe_lane/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_lane.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ffe_tile"
lef = "build/ffe_tile/views/ffe_tile.lef"
gds = "build/ffe_tile/final/6_final.gds"
lib = { slow = "build/ffe_tile/views/ffe_tile_slow.lib", typical = "build/ffe_tile/views/ffe_tile_typical.lib", fast = "build/ffe_tile/views/ffe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched into two clk chains and one ring_clk chain after synthesis"
