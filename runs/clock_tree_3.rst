Clock gates beside their loads, and far clock leaves
====================================================

The clock tree stage of both levels was repeated on the placed databases of
``tile_route_3`` and ``lane_route_2`` (``make -o .../place.done tile-cts``,
``lane-cts``, 4 threads, 158 s and about 2 minutes). Figures were read by a
short OpenSTA script with one corner loaded at a time, placement parasitics
and clock wires at M5, on the database after the flow's repair. The top's
register figures count both clocks (``clk`` and ``ring_clk``), so its
spreads are not skews.

Diagnosis
---------

The tree builder treats each clock gate as a macro sink of the root tree and
builds the gated net below it from wherever the placer left the gate::

   [INFO CTS-0011]  Clock net "clk" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 20 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 15 delay buffers

A gate far from its registers therefore adds wire and buffers below it, its
pin is clocked 77 to 110 ps ahead of its loads at SS in the tile, and the
latency balancer delays the ungated registers to match (8 buffers deep in
the tile, 11 delay buffers in ``lane_route_2``). Building the tree with
``-no_insertion_delay`` balances the gates as sinks instead, which clocked
the tile's ungated registers 100 ps ahead of the gated ones, so it was not
used.

The ungated registers form one small net, and the builder splits it only
down to 15 sinks a leaf without clustering it::

   [INFO CTS-0028]  Total number of sinks: 20.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 25.0 um.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The tile's two leaves of ten registers each span about 54 um of height plus
the wire to their buffer, which gave 98.7 ps of clock slew at SS. A cluster
size of 10 or 6, a cluster diameter of 15 um, a fanout limit of 8 and a
clock-path slew limit of 40 ps were tried on the tile's tree alone: none
changed that leaf, and the fanout limit added 145 tree buffers.

Fix
---

``flow/common/pre_cts.tcl`` moves every clock gate to the centre of its
loads before the tree is built, at both levels. The post-tree buffering of
far leaves (``flow/common/clock_leaves.tcl``, 4 buffers in the tile, 48 at
the top) stays, with the reason above written in it. ``TILE_TRUNK_DELAY``
stays at 2.

.. list-table:: Tile (SS unless stated)
   :header-rows: 1

   * - Figure
     - tile_route_3 tree
     - gates at loads
   * - mean register arrival SS, TT, FF
     - 317.7, 223.9, 170.5 ps
     - 316.6, 222.5, 169.0 ps
   * - gated registers' spread
     - 52.7 ps
     - 36.3 ps
   * - gate pins' spread
     - 66.3 ps
     - 38.9 ps
   * - delay buffers
     - 15
     - 9
   * - worst clock pin slew SS, TT, FF
     - 98.7, 86.8, 82.0 ps
     - 39.1, 28.7, 24.6 ps
   * - setup WNS (SS), hold WNS (FF)
     - +31.6, +12.0 ps
     - +36.5, +12.0 ps
   * - hold buffers
     - 1,005
     - 917

.. list-table:: Top (SS unless stated)
   :header-rows: 1

   * - Figure
     - lane_route_2 tree
     - gates at loads, leaves, trunk delay 2
   * - worst clock pin slew SS, TT
     - 277.1, 270.8 ps (120 and 110 pins over 60)
     - 54.7, 49.8 ps (none over 60)
   * - setup WNS SS, TT
     - -70.0, -40.1 ps
     - -28.3 ps (1 endpoint), +113.3 ps
   * - hold WNS (FF)
     - +10.0 ps
     - +8.1 ps
   * - tile clock pins SS, FF
     - 201.7, 128.3 ps
     - 277.8, 167.4 ps
   * - memory clock pins SS
     - 463.4 ps
     - 522.6 ps
   * - delay buffers, hold buffers
     - 62, 2,410
     - 63, 2,703

The tile's ungated flops that now sit behind a leaf buffer are clocked up to
36 ps after the gated mean at SS. Grouping the ungated registers behind one
buffer each per 25 um before the tree, so that the builder balances them as
gated branches, cut the tile's spread to 31.8 ps and its delay buffers to 3,
but the root tree's leaves to the gates then reached 72.5 ps of slew at SS
(24 gate pins over 60 ps), so it was not kept.

At the top, the clock-gate enables that missed in ``lane_route_2`` pass
after the repair (worst ``clk`` path +4.3 ps at SS, ``u_engine.g_beat[0]``
gate enable +4.8 ps). The one miss left is the bound on the asynchronous
reset input, whose input delay counts from the mean arrival::

   u_reset.u_compute_sync.stage1$_DFF_P_/D   977.51  1005.79  -28.28 (VIOLATED)
   400.0  951.5 ^ input external delay

The large gates are still clocked ahead of their loads (``u_engine.u_correlate_gate``, 768
loads, 211 ps at SS against 224), since their own trees are deep.

Trunk
-----

The two delay buffers ahead of the tile trunk move the tile pins 76 ps later
at SS in these placement estimates (the trial of ``runs/lane_cts_trial.rst``
gave 31 ps a buffer). With the routed flat figure of ``lane_route_2`` (tiles
60 ps ahead of the top at SS) and the top's mean 13 ps later with the gates
moved, the tiles are expected within about 15 ps of the top at SS. At FF
the buffers add 39 ps and the top's mean moves 7 ps; if the routed
imbalance at FF is the SS one scaled by the corners' delay ratio (about
35 ps), the tiles land within about 5 ps of the top there too. The
placement estimates alone do not give that balance: the tile's own insertion
delay reads 317 ps here against 272 ps routed.

Unchecked
---------

Nothing was routed. The trunk balance at FF, flat timing at both corners
and the routed clock slew at TT of both levels rest on the next routed runs
and ``scripts/flat_timing.sh``. The top's figures rest on the memory's
typical-only view and are estimates.
