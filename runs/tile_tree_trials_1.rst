Tree-stage trials of the tile's clock tree for partial-load power
=================================================================

Run ``tile_tree_trials_1``: the tile's tree stage (``do-cts``, 2 threads)
run again on ``tile_route_4``'s placement in scratch copies of its build
folder at ``404fb23``, each with the tree builder's arguments given as
``CTS_ARGS`` on the command line: the arguments that the platform's script
makes from the tile's settings, and the trial's own after them. Each tree
was then read in one session at the flow's slow corner on placement
estimates, with the flow's default activity (clock nets toggle with their
clock, data nets at 0.1), which puts the power of the cells above the
clock gates in reach and leaves the gated trees, which this activity does
not clock, out of the comparison.

Why: in the partial case the tiles' clock tree keeps 78% of its workload
power (``own_checks_8``), and a saving helps the partial-load ratio only
where the partial case keeps more than 70% of it. The always clocked part
of each tile's tree is the trunk to the 91 clock gates, their leaf
buffers, the delay buffers that balance the gated trees against the free
registers, and the tree builder's dummy loads.

The tree builder's lines::

   base     sinks after clustering: 23, inserted 12 delay buffers, 108 dummy loads
   nodummy  -dont_use_dummy_load: 23, 9 delay buffers
   mc8      -dont_use_dummy_load -macro_clustering_size 8 -macro_clustering_max_diameter 50: 12, 8 delay buffers
   mc12     -dont_use_dummy_load -macro_clustering_size 12 -macro_clustering_max_diameter 50: 8, 13 delay buffers
   mc24     -dont_use_dummy_load -macro_clustering_size 24 -macro_clustering_max_diameter 70: 4, 13 delay buffers

``-delay_buffer_derate 0`` with the mc12 settings gave the same tree as
mc12 (13 delay buffers): the option does not remove these buffers.

.. list-table:: One tile at the tree stage, slow corner, placement estimates
   :header-rows: 1

   * - Trial
     - Leaf buffers and trunk above the gates
     - Delay buffers
     - Their power, mW
     - Dummy loads, mW
     - Clock group, mW
     - Setup skew, ps
     - Worst setup, ps
     - Worst hold, ps
   * - base (as built)
     - 35
     - 12
     - 0.338
     - 0.192
     - 2.05
     - 209.1
     - 17.75
     - 12.02
   * - nodummy
     - 35
     - 9
     - 0.323
     - none
     - 1.80
     - 208.2
     - 18.50
     - 11.84
   * - mc8
     - 24
     - 8
     - 0.271
     - none
     - 1.74
     - 214.5
     - 17.85
     - 12.05
   * - mc12
     - 22
     - 13
     - 0.277
     - none
     - 1.75
     - 220.1
     - 13.86
     - 12.02
   * - mc24
     - 26
     - 13
     - 0.282
     - none
     - 1.76
     - 241.5
     - 17.16
     - 12.06

A further trial on the settings of mc8 with ``-sink_clustering_buffer
BUFx4_ASAP7_75t_L`` (a smaller buffer at every leaf, gated trees
included) gave 24 buffers and 12 delay buffers above the gates drawing
0.268 mW, a setup skew of 224.4 ps, worst setup 18.07 ps and hold
12.02 ps. Above the gates it saves almost nothing against mc8, and its
saving in the gated trees, which this activity does not clock, was not
measured, so the flow does not take it.

The base trial gave the tree as built (12 delay buffers and 108 dummy
loads, as in ``tile_route_4``). The flow takes mc8: the lowest power above
the gates, and skew and slack within a few picoseconds of the tree as
built; larger clusters make longer leaf nets and need more delay buffers.
Against the gate-level figures of ``own_checks_8`` (per tile at TT: dummy
loads 0.186 mW in the workload and 0.141 mW in the partial case; leaf and
delay buffers above the gates 0.286 mW in every case), the estimate for the
partial-load ratio is about 0.25 points lower from the tile's tree alone,
before the top's changes. It is an estimate: the routed tile, the top built
on its views and the gate-level power runs decide.
