Antenna diodes placed again after timing repair (antenna-2)
===========================================================

Run antenna-2 builds both levels and both ECOs with the second fix and
signs them off. The build folder took the stages of commit 591a58d up to
the partition's clock tree, whose inputs the fix does not change, and ran
everything after them at commit 4d4ab38, with 4 threads for synthesis and
placement and 8 for the tree, routing and the ECOs. `make signoff` then ran
at commit c16ea9d with ``SIGNOFF_RECORD=1``. Excerpts are in
``runs/antenna-2/``.

Cause
-----

In run antenna-1 the top's one net at the limit was an input port whose
diode had been placed beside the port buffer before global routing. The
timing repair of that stage then put a hold buffer between the port and
the buffer, 100 um from the diode, and the route joined the diode only
through Metal5 (202.0 on Metal3 in the GDS, 197.27 in check_antennas).

Fix
---

The diodes are placed by one procedure, which adds a diode beside a gate
or block pin only where the net has none within reach: 30 um of a gate,
and 60 um of a block pin, since the halo keeps the first diode of a
memory pin 23 to 43 um from it (measured on the partition). The
procedure runs before global routing, and again ahead of the antenna
repair of that stage, after the timing repair, with incremental global
routing around it. It also puts a diode beside every gate on an input
port's net, where before only the first gate had one.

A first trial with a reach of 30 um for block pins added 240 second
diodes at the memories' pins, which the first ones already protected. The
first routing of the top then stopped at once, because the top's own
script read a variable that the shared script no longer set; the top's
script now sets it.

On the partition the second placement added 10 diodes on input ports'
nets, after 21 hold buffers. On the top, which was placed again with the
partition's new views, the timing repair added 1 hold buffer, and the
second placement added 5 diodes at block inputs and 4 at gates that blocks
drive.

Results
-------

Both levels pass the GDS antenna check (``antennas.txt``). The partition
has two nets at the limit, both of standard cells alone, which stand within
1.1 times it, and the top's own nets have none::

  net 1: Ant.b_Metal2 200.3 against 200 (stands, at most 220), also 5 higher layers; 2 gates, one at (825.36, 863.06) in u_lane.update_qi\[21\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
  net 2: Ant.b_Metal4 200.5 against 200 (stands, at most 220), also 3 higher layers; 2 gates, one at (63.28, 458.34) in u_lane.beam_qi\[37\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
  ANTENNA PASS: 31 rules, 2 nets at or above a limit and within 1.1 times it

The second net is the register input of release 1.2's partition that read
200.6. check_antennas passes both, so the flow's repair leaves them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 layouts (run flush-2; diodes and GDS check on the
       rebuild of commit 591a58d in run antenna-1)
     - antenna-2
   * - GDS antenna check, ``acs_pair``
     - fails, 222.7 on Metal4 in ``u_slot_mem0``
     - passes, 200.5 at most
   * - GDS antenna check, top's own nets
     - no net at the limit
     - no net at the limit
   * - antenna diodes, ``acs_pair`` / top
     - 119 / 277
     - 811 / 1,332
   * - ``acs_pair`` setup / hold (ns)
     - +0.565 / +0.081
     - +0.597 / +0.064
   * - top setup / hold (ns)
     - +1.296 / +0.046
     - +1.059 / +0.050
   * - flat timing setup / hold (ns)
     - +0.565 / +0.046
     - +0.597 / +0.050
   * - static IR drop, ``acs_pair`` / top
     - 0.086% / 0.077%
     - 0.085% / 0.081%
   * - placed cells, ``acs_pair`` / top
     - 19,300 / 33,130
     - 19,993 / 34,128
   * - partition utilization (layout check)
     - 55.2%
     - 56.0%
   * - flush ECO: added, removed, moved, resized, rerouted
     - 52, 28, 0, 0, 118
     - 53, 28, 0, 0, 117
   * - release 1.2 ECO: cells added, removed
     - 385, 137
     - 386, 137

``acs_pair`` gives SIGNOFF PASS with 29 checks. ``elias_acs_flush`` gives
SIGNOFF OPEN on its pending mutant row alone, with 31 checks passing, the
goals and both planted faults among them, and the same draw and survivors
as before. The output comparison finds all 420 runs equal. Loop latency is
13 in all four instances, idle power 6.5% and 6.7%, and scan, the
four-state check, the flush race, the layout checks and ``make handoff``
pass.

What failed
-----------

The model check fails on its transition range (``model_check.txt``). Every
model row is within the 30 ps tolerance (0.027 ns at most), but the top
now presents faster edges at a few partition pins than the views were
characterized for: ``err_in`` 0.063 ns against 0.070 and ``scan_in`` 0.071
against 0.075 at the slow corner, ``core_rst_n`` 0.034 against 0.035 at the
fast one. The top was placed again with the partition's new views, which
moved the drivers of those pins. Run antenna-3 widens the boundary from
this run's hand-off views and builds the top again.

`make signoff` ran the antenna check as a make target beside ``make
check-layout``, and the two makes raced on the stage sums, so that step
failed before it started (``make_signoff_first.txt``). The two checks were
then run by the same script on their own, on this run's layouts
(``antennas.txt``). Commit cf61684 runs the check by script as two steps.
The script was changed while the run was still going, which stopped it at
the summary line with an unbound variable; the results of every step were
already written. A second `make signoff` at cf61684 was stopped after 8
minutes, when run antenna-3 began.

Not run on these layouts: ``signoff run --release``, the 111 MHz grade with
the diodes, and the kit's extra DRC rules at the top.
