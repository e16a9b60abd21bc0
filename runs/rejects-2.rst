rejects-2: routing the ECO's nets with the other wiring held
=============================================================

Release 1.2's ECO (runs/rejects-1.rst, runs/release-1.2.rst) rerouted 1146
nets against the goal of 700 that was written before the run. This run
routes the touched nets with every other net's wiring held, as
``make eco ECO_ROUTE=held``, in the working build at the flow of this
record's commit. The edit itself (cells, placement, repair) is the same as
release 1.2's. Excerpts are in ``runs/rejects-2/``.

Cause
-----

A comparison of the start and final DEF files of release 1.2's ECO gives
385 new nets, 137 nets of the removed cone, 237 nets whose connections
changed and 399 other nets whose wiring changed, 1158 in all. The command
counts 1146. The 399 are untouched neighbours of the new cells: the new
cells sit under existing Metal2 wiring, and the router's first pass left
1498 violations, which its repair passes cleared by ripping up the wiring
around them.

The goal's bound was set from the cone's own nets, its inputs and the scan,
clock and reset joins. It left out the 137 nets of the removed cone, which
the count includes. With no neighbour rerouted at all, the count would
still be about 750, so this patch cannot meet the bound of 700.

Fix tried
---------

``flow/scripts/eco_route_held.py`` reads the edited top from its DEF, turns
the wiring of every untouched net into special wiring with the same shapes,
and routes the 582 touched nets with global and detailed routing. The
router cannot move special wiring. A held net that lies in a violation, or
within 2 um of a violation between routed nets, is released and routed
from scratch in the next round (``flow/scripts/eco_route.sh``). When a
round routes clean, antennas are repaired in the same session, and the
wiring of the routed nets and the new diodes are copied into the edited
database, whose other wiring is untouched. The copy is compared with the
source, shape by shape.

Two faults were found and fixed on the way. Nets released without their
guides could not be rerouted (573 violations in a second round), so
released nets now lose their wiring. Names from the router's report carry
escaped brackets, and stripping them had kept 54 of the released nets held.

::

  round 1: 406 violations, 118 held nets released
  round 2: 6 violations, 6 held nets released
  round 3: 0 violations, routed with 124 released nets
  [INFO ANT-0002] Found 1 net violations.
  1 antenna diodes added
  copied the wiring of 706 nets

The first make run stopped in the finishing step, where an antenna repair
with every net free met DRT-1231 (a pin without an access point) on a net
that the ECO had not touched. The antenna repair was then moved into the
held session, and the last round was run again by hand with the released
list of the three rounds. Its sign-off then failed ``parasitics`` on 40
nets without wiring: removing the old cone's cells had taken the wiring of
the nets that they were on, and these nets were neither touched nor
routed. The held session now routes every net without wiring as well (124,
most of them with one pin). With them, the last round left 8 violations,
and two more rounds by hand, releasing the 8 held nets near them, left one
Metal2 spacing violation between two routed nets after the antenna repair
(``runs/rejects-2/eco_stage.txt``)::

  held 32365 nets with 462407 shapes, routing 582 touched, 132 released and 124 unwired nets
  violations after detailed routing: 1
  [INFO ANT-0002] Found 1 net violations.
  violations after detailed routing: 2
  2 violations left for the finishing step
  1 antenna diodes added
  copied the wiring of 754 nets

Result
------

The finishing step repaired the last violation with every net free. Its
first pass, in a fresh session from the combined database, found 863
violations, and the repair passes ripped up and rerouted neighbours again
(``runs/rejects-2/finish_and_signoff.txt``)::

  [INFO FLW-0976] The held routing left violations, which are repaired with every net free.
  [INFO DRT-0199]   Number of violations = 863.
  [INFO DRT-0199]   Number of violations = 0.
  PASS  antenna      1 of 1 items passed, 25 s
  PASS  slack        39 of 39 items passed, 44 s
  PASS  frozen       7 of 7 items passed, 49 s
  PASS  routing      6 of 6 items passed, 135 s
          fail nets_rerouted: 1180 (at most 700)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (default routing)
     - rejects-2 (held, then free repair)
   * - Untouched nets released or rerouted
     - 399 (DEF comparison)
     - 132 released by the rounds, more by the free repair
   * - Nets rerouted (command)
     - 1146
     - 1180
   * - Setup, slow / hold, fast (ns)
     - +1.295 / +0.046
     - +1.296 / +0.059
   * - Routing, antenna, frozen
     - pass
     - pass

The attempt does not meet the goal and is worse than release 1.2's
routing, because the last violation was repaired by a free detailed route,
which does not keep the held wiring. Only the sign-off checks above were
run on it (``--only frozen,goals,routing,antenna,parasitics,slack``); DRC,
LVS and the bench were not. A round that ends clean in the held session,
without the free repair, is still needed, for example by releasing a wider
area around the last violations. No whole ``make eco ECO_ROUTE=held`` from
a clean start was run with the final scripts.

Release 1.2 keeps the default routing, in which the router may rip up any
neighbour, because this run came after the release build had started. The
nets-rerouted row stays in signoff/pending.
