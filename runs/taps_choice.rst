Choice of TAPS from the first synthesis
=======================================

The planned size is 206,000 placed cells for eight tiles and the top, with
``TAPS`` free from 8 to 12. The tile was synthesized at each candidate with
the flow's timing-driven mapping against the slow Liberty files (DFFHQx4 and
the platform's excluded cells left out), and the top's own logic with the
tiles and memories as black boxes.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - tile cells
     - tile area (um2)
     - eight tiles and top (cells)
   * - 10
     - 22,422
     - 2,785
     - about 187,000
   * - 11
     - 24,438
     - 3,049
     - about 204,500
   * - 12
     - 26,053
     - 3,253
     - about 218,000

The top's own logic synthesized to 7,961 cells at ``TAPS`` = 10, and about
9,000 are expected at 11, where ``GROUP`` rises from 2 to 3 and the engine
holds 96 correlators instead of 64. Placement adds about 3% (buffers and
taps: 22,253 synthesized cells became 22,900 placed in the first tile run),
which puts ``TAPS`` = 11 at about 211,000 and 10 at about 193,000. Eleven
taps come nearest the plan and were chosen. The top's own logic is far
below the requirement's estimate of 14,000 cells; nothing was added to make
up the difference.

Figures from ``build/tile_rtl/synth.sh TAPS speed`` (a quick synthesis
outside the flow) and from the flow's first synthesis of both levels at
``TAPS`` = 10. They are estimates until the placed counts at ``TAPS`` = 11
are recorded in the runs table.
