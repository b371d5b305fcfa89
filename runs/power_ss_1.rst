Slow-corner power split of the released databases
=================================================

Run ``power_ss_1``: the slow-corner power of ``own_checks_9`` run again,
in the clean checkout of ``8905df6`` of ``full_build_4`` (databases and
netlists equal to those of ``full_build_2`` and release 1.1 by sha256),
on the activity of that checkout's own typical-corner run::

   scripts/power_ratios.sh --source signoff --liberty-corner SS \
     --saif-from build/power_ratios --out build/power_ratios_ss --jobs 8     (4.6 minutes)

Inputs: the sign-off netlists (tile ``7b6e95c7e6bcf353``, top
``d29c62065ae47860``, sha256 prefixes) and the SS parasitics of
``full_build_4``'s own sign-off runs (tile ``2e586f1fd86889dc``, top
``8ebb07f4e2319c36``). Every one of 745,986 pins has activity; the 83
drivers without parasitics are the clock tree's dummy loads, which drive
no net (``parasitics: 0 drivers with loads without them, 83 without
loads``). The script ends with status 1, since the partial case fails its
limit::

   power workload   77.846 mW standard cells (internal 46.500, switching 27.200, leakage 4.146; clock tree 12.012, clock gates 0.765, flops 17.795, logic 47.393), SRAMs 4.654 mW, activity on 100.0% of 745986 pins, 38399.0 ns, Liberty SS, SPEF SS
   power idle        9.594 mW standard cells (internal 1.826, switching 1.681, leakage 6.087; clock tree 3.024, clock gates 0.247, flops 0.813, logic 5.511), SRAMs 0.000 mW, activity on 100.0% of 745986 pins, 3184.0 ns, Liberty SS, SPEF SS
   power partial    55.985 mW standard cells (internal 31.750, switching 19.190, leakage 5.045; clock tree 9.286, clock gates 0.605, flops 12.419, logic 33.631), SRAMs 0.000 mW, activity on 100.0% of 745986 pins, 4538.0 ns, Liberty SS, SPEF SS
   ratio idle     12.3% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 15%: PASS (11.6% with the SRAMs)
   ratio partial  71.9% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 70%: FAIL (67.9% with the SRAMs)
   POWER RATIOS FAIL at Liberty SS, SPEF SS

The totals, ratios and the workload's split equal those of
``own_checks_9``, whose record gave the idle and partial cases' totals
only; this run gives their split by class.

.. list-table:: Partial case against the workload by class
   :header-rows: 1

   * - Class
     - TT, mW (share)
     - SS, mW (share)
   * - clock tree
     - 11.384 of 14.774 (77.1%)
     - 9.286 of 12.012 (77.3%)
   * - clock gates
     - 0.759 of 0.967 (78.5%)
     - 0.605 of 0.765 (79.1%)
   * - flops
     - 14.731 of 21.343 (69.0%)
     - 12.419 of 17.795 (69.8%)
   * - logic
     - 35.675 of 52.719 (67.7%)
     - 33.631 of 47.393 (71.0%)
   * - all standard cells
     - 62.545 of 89.702 (69.73%)
     - 55.985 of 77.846 (71.9%)

The clock tree class is furthest from the share of enabled taps (7 of 11,
63.6%), since its buffers above the clock gates (the tiles' trunks and the
top's ring tree) are clocked in every case. The logic class is where the two corners
part: at SS it holds most of the cells' leakage, which is about the same in
every case and larger in the partial case (5.045 mW) than in the workload
(4.146 mW), so its share rises from 67.7% to 71.0%. The row
``power_partial_slow`` in ``signoff/pending`` stays, with this split as
its breakdown.
