# clock nets on M4 to M7
# the tree is sized for M5 wires (flow/common/pre_cts.tcl), but the router put
# the free registers' trunk on M2 and M3 (78 and 121 um of the 370 um net
# under clkbuf_1_1_0_clk_regs in lane_route_4), whose resistance gave 218 ps
# of slew at the next buffer and clocked the gather registers 98 ps after the
# mean of the port registers at SS; the platform's own lower clock layer is
# M4, which its scripts do not apply
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
