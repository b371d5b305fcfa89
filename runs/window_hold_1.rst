Window registers on their clock gates
=====================================

Run ``window_hold_1``: the tile from its clock tree stage to its final stage,
with the step below in ``flow/common/post_cts.tcl`` and the threshold step of
``tile_threshold_1``, built in a separate work folder from release 1.1's
placement with the flow's own targets (``do-cts`` to ``do-gds``,
``NUM_CORES=6``, 68 minutes). Its final databases were copied into
``build/ffe_tile/final`` for the tile's sign-off timing
(``--out build/signoff_tile_timing_a2``), and the power runs took its
netlist and sign-off parasitics with release 1.1's top, as in
``tile_threshold_1``.

Cause
-----

Each of the tile's 14 window slots is a 7-bit register behind its own clock
gate, and the tree builder balanced each gate with the rest of the tile
behind two buffers. At FF the slot registers were clocked 161 ps after the
pin, 8 ps after the tile's mean of 153 ps, from which the window's input
budget counts. Sign-off allows no ``-min`` above 0 on the window
(``input_pct = [0, 65]`` in ``signoff/ffe_tile.toml``), so the hold repair
met the 8 ps, the derates, the 8 ps of uncertainty and its own 12 ps margin
with 181 hold buffers a tile on the window bits, in front of the input
buffers. They switch with the data in every load case, and the 42 buffers
below the slot gates with every slot load.

Fix
---

After the tree, a clock gate whose registers all take an input port drives
them itself, and the buffers below it are removed. The slot registers then
lie up to 46.1 ps before the tile's mean at SS (sign-off's port skew, limit
50 ps), and the hold repair leaves the window path without hold buffers.

.. list-table:: Buffers a tile, release 1.1 and ``window_hold_1`` (TT, mW, workload and partial)
   :header-rows: 1

   * - Buffers
     - Release 1.1
     - ``window_hold_1``
   * - leaf buffers above the gates
     - 12, 0.184 and 0.184
     - 12, 0.183 and 0.183
   * - delay buffers above the gates
     - 8, 0.041 and 0.041
     - 8, 0.042 and 0.042
   * - trunk and free-register tree
     - 11, 0.093 and 0.093
     - 11, 0.094 and 0.094
   * - slot gated-tree buffers
     - 42, 0.209 and 0.149
     - none
   * - hold buffers on the window
     - 181, 0.068 and 0.068
     - 1, under 0.001
   * - other hold buffers
     - 655, 0.065 and 0.050
     - 672, 0.072 and 0.057

The 31 buffers above the gates are clocked in every case and stay. Five of
the delay buffers form the chain that brings the 20 ungated registers, among
them the ``dec_valid`` port register, to the arrival of the gated ones;
without them those registers would lie past the port skew limit, which
``dec_valid`` already sets at 41.6 ps.

Results
-------

::

   post cts: 25 clock gates of input registers drive them directly, 75 tree buffers removed
   [INFO RSZ-0032] Inserted 638 hold buffers.                  (799 in full_build_2)
   eco before slow: setup 24.4 ps, hold 25.5 ps
   eco before fast: setup 145.0 ps, hold 9.3 ps
   eco threshold: 6526 cells tried in 761 s, swapped: L_to_R 1153, flop L_to_R 178, SL_to_R 3156, SL_to_L 247; 12 given back on the full update, 4722 kept

.. list-table:: Standard-cell power, mW, ``tile_threshold_1`` and ``window_hold_1``
   :header-rows: 1

   * - Class
     - TT workload
     - TT partial
     - SS workload
     - SS partial
   * - clock tree
     - 14.759, 13.080
     - 11.369, 10.172
     - 12.001, 10.605
     - 9.275, 8.271
   * - clock gates
     - 0.967, 1.167
     - 0.759, 0.905
     - 0.765, 0.920
     - 0.605, 0.718
   * - flops
     - 21.205, 21.262
     - 14.602, 14.652
     - 17.498, 17.632
     - 12.133, 12.260
   * - logic
     - 50.473, 49.991
     - 33.611, 33.134
     - 42.411, 42.043
     - 28.826, 28.456
   * - all standard cells
     - 87.378, 85.509
     - 60.296, 58.948
     - 72.711, 71.194
     - 50.860, 49.700
   * - partial / workload
     - 69.01%, 68.94%
     -
     - 69.95%, 69.81%
     -

The partial case gains 0.14 points at SS, less than the hold and tree buffers'
share suggested, since the slot gates now drive their registers' clock wires
themselves (clock gates up by 0.2 mW in the workload). Leakage: workload 0.329 mW at TT and 2.354 mW at SS, partial 0.438 and
3.050, idle 0.471 and 3.333. The idle ratio is 5.6% at TT and 9.6% at
SS.

Sign-off timing of this tile fails one group, ``clocks``, on the clock slew
at TT::

   slew/func/TT  fail  81.745 ps (at most 60), u_config.rb_select[1]$_SDFF_PN0_/CLK; 6 of 1835 pins over
   port_skew/func/SS/clk  pass  0.046055 ns (at most 0.05), g_sub[0].samples[1]$_SDFF_PN0_/CLK at 0.2207, mean 0.2668

Setup (+25.1 ps), hold (+9.3 ps) and every other group pass. The rule also
took the ten configuration gates, whose registers stand up to 22 um from their
gate, and the readback select gate (``ICGx1``, six registers) broke the slew
limit. The slot gates' registers stand within 3.7 um of their gate.

Failed and unchecked
--------------------

The database fails sign-off, so it is not taken. A second build that
collapses only gates whose registers all lie within 5 um (15 gates: the 14
slots and the step gate; 645 hold buffers at the tree stage) was started and
was stopped during its detailed route, before its ECO stage; its power would differ from
the figures above only by the configuration gates' trees, which switch only on
configuration writes. A first form that took the trees out with raw database
edits crashed the next repair (signal 11 in ``repair_design``), and
``remove_buffers`` given names that matched nothing took out every buffer of
the tile, clock tree included, so the step now checks the count. Skipping the
slot nets in the tree builder (``cts::set_skip_clock_nets``) made it insert 25
delay buffers above the gates in place of 8, with 1,026 hold buffers, and was
dropped. The 5 um form is kept in the history (``2ae3b54``) and reverted
(``7e45104``), so the committed flow builds the tile of ``tile_threshold_1``.
Views, the top and flat timing were not run on this tile.
