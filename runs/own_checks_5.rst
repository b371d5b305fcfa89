Flat timing in func mode on tile_route_4 and lane_route_6
=========================================================

In ``own_checks_4`` the worst top-to-tile setup path in func mode ran from
``scan_in[12]`` into the scan input of a flop in ``u_tile_6``, at -3.3 ps
at SS. The top's constraints take the tiles' chain inputs out of func-mode
setup with ``set_false_path -setup -to [get_pins u_tile_*/scan_in*]``.
With the tile as a timing model that pin is an endpoint. Flat, it is a
hierarchical pin on the way to the chain's first flop, so the exception
matched no path and the script timed a path that the top's own timing
leaves out.

``scripts/flat_timing.tcl`` now gives the same exception again in func mode,
from the same 16 chain inputs and with the 16 tile scan pins as
``-through`` points. Hold on those paths stays timed, as in the
constraints. ``scripts/flat_timing.sh --modes func --corners "SS FF"`` ran
on the final netlists and sign-off's SPEF files of ``tile_route_4`` and
``lane_route_6``::

   flat func/SS: func-mode setup false from 16 chain inputs through 16 tile scan pins
   flat func/SS: setup WNS -9.9 ps, TNS -9.9 ps, 1 failing endpoints (220 s)
   flat func/SS: top to tile setup worst slack 134.8 ps, 0 failing of 1000 endpoints searched, u_feeder.g_group[4].slot_sample[2]$_SDFF_PN0_/QN to u_tile_7/g_sub[3].samples[2]$_SDFF_PN0_/D (252 s)
   flat func/SS: top to tile hold worst slack 59.2 ps, 0 failing of 1000 endpoints searched, u_engine.upd_dir[61]$_SDFF_PP0_/QN to u_tile_7/beat_dir[5]$_SDFF_PN0_/D (304 s)
   flat func/SS: clock arrival clk tiles less top 12.5 ps
   FAIL flat_timing/func/SS: setup slack -9.9 ps (447 s)
   flat func/FF: top to tile hold worst slack 4.3 ps, 0 failing of 1000 endpoints searched, u_reset.tile_rst_n[6]$_DFF_P_/QN to u_tile_6/reset_boundary$_DFF_P_/D (307 s)
   FAIL flat_timing/func/FF: hold slack -23.7 ps (441 s)
   flat_timing: 0 passed, 2 failed (reports in build/flat_timing)

.. list-table::
   :header-rows: 1

   * - Func mode, ``lane_route_6``
     - ``own_checks_4``
     - ``own_checks_5``
   * - top to tile setup, SS
     - -3.3 ps (``scan_in[12]``)
     - 134.8 ps
   * - top to tile hold, SS and FF
     - 59.2 ps, 4.3 ps
     - 59.2 ps, 4.3 ps
   * - whole design, SS setup and FF hold
     - -9.9 ps, -23.7 ps
     - -9.9 ps, -23.7 ps

The script still fails on the top's own misses, which are real and are
listed as pending. A boundary path that misses is still reported. With
``--extra-uncertainty 140`` at SS the run failed on the top-to-tile path
above::

   flat func/SS: top to tile setup worst slack -5.2 ps, 1 failing of 1000 endpoints searched, u_feeder.g_group[4].slot_sample[2]$_SDFF_PN0_/QN to u_tile_7/g_sub[3].samples[2]$_SDFF_PN0_/D (249 s)
   FAIL flat_timing/func/SS: setup slack -149.9 ps; hold slack -127.7 ps (447 s)

The shift mode was not run again, since the change
applies to func mode only.
