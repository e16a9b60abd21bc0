Partition boundary widened (antenna-3)
======================================

Run antenna-3 widens the transition range of the partition's views to what
the top of run antenna-2 presents, and signs both levels off again. It ran
`make signoff` with ``SIGNOFF_RECORD=1`` at commit 223c8bf, in a copy of
run antenna-2's build folder, with 4 threads for placement and 8 for the
rest. Excerpts are in ``runs/antenna-3/``.

Cause and fix
-------------

In run antenna-2 the model check failed on its range alone: the top,
placed again with the partition's views after the antenna diodes, drove
``err_in`` and ``scan_in`` pins up to 7 ps faster, and ``core_rst_n`` 1 ps
faster at the fast corner, than the fastest transition that the views were
characterized for. ``scripts/boundary_slews.sh`` measured the transitions
in that run's hand-off views and widened ``flow/acs_pair/boundary.tcl``,
whose ranges only widen over the runs listed in it (route-7, route-8 and
now antenna-2). Among the changes::

  slow  err_in   {0.070 0.475} -> {0.055 0.490}
  slow  scan_in  {0.075 1.110} -> {0.060 1.110}
  fast  reset    {0.035 0.190} -> {0.030 0.190}

The partition's views were written again with the new ranges, and the
top's placement ran again with them. Its result was byte for byte that of
run antenna-2 (the same hash of ``3_6_place_repair_timing.odb``), so every
later stage of the top and both ECOs kept run antenna-2's results, and
every layout of this run is run antenna-2's. Only the views differ.

Results
-------

The model check passes (``model_check.txt``). Every transition at the
partitions' pins is within the views' range, and every model row is within
the 30 ps tolerance (0.027 ns at most, the partial-sum hold of ``u_pair0``
at the slow corner)::

  slow   err_in                  0.063   0.445           0.055   0.490
  BOUNDARY PASS
  MODEL CHECK PASS

`make signoff` gives 14 of 15 steps passing (``make_signoff.txt``). The
step that fails is the top's sign-off, which the script accepts only as
SIGNOFF PASS. ``elias_acs_flush`` gives SIGNOFF OPEN on its pending mutant
row alone, with 31 checks passing, the goals (53, 28, 0, 0 and 117) and
both planted faults among them, and the same figures as in run antenna-2:
setup +1.059 ns, hold +0.050 ns, IR 0.081%, 34,128 placed cells. The
mutants are the same draw with the same survivors, and the output
comparison finds all 420 runs equal. ``acs_pair`` gives SIGNOFF PASS with
29 checks, and ``signoff run --release`` on it afterwards gave SIGNOFF PASS
with 30 (``acs_pair_release.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, setup (slow) / hold (fast)
     - +0.597 / +0.050 ns, every bus positive
   * - GDS antenna check
     - passes at both levels; two partition nets at 200.3 and 200.5
   * - idle power, partition / top
     - 6.5% / 6.7%
   * - loop latency
     - 13 in all four instances, RTL and final netlists
   * - scan shift
     - 2 partition and 15 top chains, longest 643
   * - four-state check, flush race (516 cases), layout checks, hand-off
     - pass

Not run on these layouts: ``signoff run --release`` on the top, which
would fail on its mutant row, the 111 MHz grade with the diodes, and the
kit's extra DRC rules at the top. The design has not been built from a
fresh clone with these commits.
