include = "signoff/ffe_lane.limits.toml"
design = "designs/ffe_lane.json"

# eight tiles and four memories read flat: every tool gets three times its time-out
patience = 3

# the tile's views: views from the routed tile, views_placed or
# views_floorplan from the placed tile or its floorplan for an early run
# (-D tile_views=views_floorplan)
[vars]
tile_views = "views"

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
lef = "build/ffe_tile/$tile_views/ffe_tile.lef"
gds = "build/ffe_tile/final/6_final.gds"
lib = { slow = "build/ffe_tile/$tile_views/ffe_tile_slow.lib", typical = "build/ffe_tile/$tile_views/ffe_tile_typical.lib", fast = "build/ffe_tile/$tile_views/ffe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched into two clk chains and one ring_clk chain after synthesis"

# clock-domain crossings, as the specification's crossing section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ack", "u_crossing.rack", "u_ring.req", "u_ring.rreq"]
reason = "request and acknowledge of the configuration transfer and of the readback, each level-toggled and taken through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_compute_sync.stage1"]
modes = ["func"]
reason = "compute-domain reset pin, asynchronous, into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.u_ring_sync.stage1"]
modes = ["func"]
reason = "ring-domain reset pin, asynchronous, into its own two-flop synchronizer"

# the shift mode leaves scan_en free, so each synchronizer's first stage
# takes its reset pin on the functional input there too
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_compute_sync.stage1"]
modes = ["shift"]
reason = "compute-domain reset pin, asynchronous, into its own two-flop synchronizer, whose first stage the shift mode times on its functional input as well as its scan input"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.u_ring_sync.stage1"]
modes = ["shift"]
reason = "ring-domain reset pin, asynchronous, into its own two-flop synchronizer, whose first stage the shift mode times on its functional input as well as its scan input"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_compute_sync.sync_out", "u_reset.u_ring_sync.sync_out"]
reason = "each domain takes a two-flop synchronized copy of the other domain's synchronized reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "the tiles' scan inputs pass through the top without a register and reach only the SI pins of the chains' end flops, which the functional mode's scan_en of 0 deselects, so they change no register in that mode; their setup is timed in the shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_step", "u_ring.held_enable", "u_ring.held_freeze", "u_ring.held_setting"]
reason = "configuration held in the ring slice while its request is outstanding; the compute side loads it only once the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.readback_select"]
reason = "readback select held in the ring slice while the readback request is outstanding; the compute side reads it only once the synchronized readback request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.readback_refused", "u_crossing.readback_result", "u_crossing.readback_complete"]
reason = "readback result, refused bit and complete-block bit held on the compute side once taken; the ring slice samples them only when the synchronized readback acknowledge equals its request, and passes them on only after three further ring edges without a compute reset"
