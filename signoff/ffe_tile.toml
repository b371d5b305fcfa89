include = "signoff/ffe_tile.limits.toml"
design = "designs/ffe_tile.json"

[files]
synth = "build/ffe_tile/synth/1_2_yosys.v"
odb = "build/ffe_tile/final/6_final.odb"
gds = "build/ffe_tile/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_tile.sdc"]

# the tile's bench builds the whole top, memories included
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after synthesis"
