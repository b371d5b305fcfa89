make signoff from a clean checkout of the present flow
======================================================

Run ``full_build_5``: a fresh clone of ``3f81ca6`` on this machine, with an
empty build folder and an empty ``HOME``, in an environment holding only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``::

   make signoff NUM_CORES=8

It ran beside the work folder's build of ``tile_route_5`` and
``lane_route_18``, and took each mend of the flow as it landed, by a
fast-forward of the clone, so that every stage ran on the content that the
work folder's databases came from:

.. list-table::
   :header-rows: 1

   * - Time
     - Clone at
     - What the make was doing
   * - 13:44
     - ``3f81ca6``
     - started from synthesis
   * - 14:31
     - ``e4d4690`` (ring tree: dummy loads)
     - the tile's route, before the top's tree stage
   * - 15:00
     - ``a5fb077`` (ECO route arguments)
     - the top's tree stage, before its ECO stage
   * - 15:45
     - ``404e23a`` (ECO round: port buffer, slew repair)
     - stopped in the top's ECO stage, which ran the round without the
       mend, and started again; the tile's ECO, final and view stages ran
       again, since ``flow/common/eco.tcl`` had changed
   * - 16:20
     - ``28f55a1`` (crossing entries)
     - the top's ECO stage
   * - 16:32
     - ``b264f7e``, ``be2b472`` (sign-off record, make signoff runs every
       step)
     - the tile's ``signoff run`` had failed its record check, since the
       clone's record was older than the databases, and the recipe, under
       the shell's ``-e``, had ended the target there; started again, it
       ran both ``signoff run`` calls and the own checks on the built
       databases

Databases
---------

Both levels equal the work folder's by sha256, through every stage that
was compared::

   ffe_tile 6_final.odb  a9d366b7df604703   (tile_route_5: a9d366b7df604703)
   ffe_lane 6_final.odb  2fc0f74a7f45316f   (lane_route_18: 2fc0f74a7f45316f)
   ffe_lane 4_cts.odb and 5_route.odb equal by md5 before the ECO stage

The tile's ECO, final and view stages, run again on the content that the
work folder's stamps were written for by hand (``tile_route_5``), gave the
same database and the same threshold swaps::

   eco threshold: 9368 cells tried in 804 s, swapped: L_to_R 1570, SL_to_R 4661, flop L_to_R 514, SL_to_L 509; 30 given back on the full update, 7224 kept

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs without ``--release``, with the record check passing on
the committed record; the release bars ran in the work folder
(``release_3``). The make's own checks then stopped with
no verdict: the flat-timing script of ``be2b472`` failed in its shift
sessions on the variable clash mended at ``089488d``, and the own-check
script ended during the power simulation's build with nothing written
after it, for a cause not found (the make reported status 2 after 45
minutes). After a fast-forward to ``9ed9ec2``, ``scripts/own_checks.sh``
ran again in the same environment (24 minutes) and gave the results of
``own_checks_10``::

   own: scan_shift_tile passed (66 s)
   own: scan_shift_lane passed (394 s)
   own: four_state passed (5 s)
   own: rtl_checks passed (29 s)
   own: cells_tile passed (1 s)
   own: cells_lane FAILED (2 s)
   own: flat_timing FAILED (402 s)
   own: power_ratios passed (561 s)
   own: latency passed (0 s)
   own: 7 passed, 2 failed

The two failures are the top's utilization (48.5%) and the routed range of
its ``clk`` registers (61.0 ps at SS, 57.8 ps at FF), both listed in
``signoff/pending``; flat setup and hold pass in both modes, and the
partial-load ratio reads 69.7% at TT. The run is no uninterrupted
``make signoff`` of one commit, since the flow was mended while it ran.
