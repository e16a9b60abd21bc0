Runs
====

Each row is one flow run of one level. Slack is at the slow corner (1.08 V,
125 C) with scan flops, clock gates, 5% OCV derates and 3% setup
uncertainty, with ideal clocks before the clock tree and from sign-off's
extracted parasitics after routing. Hold is at the fast corner. Overflow is
the global router's, DRC the sign-off deck's. Area is the standard-cell and
macro area after synthesis; cells after routing are placed cells without
fill. A run that decided something has a record beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst slack (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - ``acs_pair``
     - working tree before ed87de3
     - detailed placement and repair
     - 0
     - 0
     - +0.479
     - not run
     - not run
     - not run
     - 17,552
     - 750,546
     - Placement of both levels
   * - place-1
     - ``elias_acs``
     - working tree before ed87de3
     - detailed placement and repair
     - 0
     - 0
     - +0.020
     - not run
     - not run
     - not run
     - 31,652
     - 661,388
     - Placement of both levels
   * - place-2
     - ``elias_acs``
     - df56179
     - detailed placement and repair
     - 0
     - 0
     - +0.082
     - not run
     - not run
     - not run
     - 30,477
     - 647,481
     - Placement of both levels
   * - route-1
     - ``acs_pair``
     - df56179
     - GDS, SIGNOFF PASS
     - 0
     - 0
     - +0.524
     - +0.029
     - 0
     - 0
     - 19,353
     - 750,546
     - First full pass to GDS
   * - route-1
     - ``elias_acs``
     - df56179
     - GDS after the hold repair, SIGNOFF OPEN (mutants)
     - 0
     - 0
     - +0.516
     - +0.028
     - 0
     - 0
     - 33,173
     - 647,481
     - First full pass to GDS
   * - route-2
     - ``acs_pair``
     - 64d1a10
     - GDS, SIGNOFF PASS, release bars pass
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - Root clock gates and a designed clock trunk
   * - route-2
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage, SIGNOFF FAIL (electrical, slack, routing, drc)
     - 0
     - 0
     - +1.400
     - -0.008
     - 0
     - 1
     - 32,725
     - 652,025
     - Root clock gates and a designed clock trunk
   * - route-3
     - ``elias_acs``
     - 64d1a10
     - detailed route, stopped in router iteration 10
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - 62 (router)
     - not measured
     - 652,025
     - TopMetal1 closed over the partitions (route-3, stopped)
   * - route-4
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage, SIGNOFF OPEN (routing, drc, lvs, mutants)
     - 0
     - 0
     - +1.335
     - +0.044
     - 0
     - 11
     - 32,764
     - 652,025
     - Partial sums on straight TopMetal2 tracks (route-4)
   * - route-6
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage, SIGNOFF OPEN (mutants) once the stale pending rows were removed
     - 0
     - 0
     - +1.526
     - +0.054
     - 0
     - 0
     - 32,921
     - 652,025
     - Every crossing net on a track of its own (route-6)
   * - release-1.0
     - ``acs_pair``
     - 64d1a10
     - GDS from a clean checkout, SIGNOFF PASS, release bars pass
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - Release 1.0 run
   * - release-1.0
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage from a clean checkout, SIGNOFF OPEN (mutants), release bars fail on mutants
     - 0
     - 0
     - +1.526
     - +0.054
     - 0
     - 0
     - 32,921
     - 652,025
     - Release 1.0 run
   * - route-7
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage; hand-off and model check only, on partition views with ideal edges
     - not judged
     - not judged
     - not judged
     - not judged
     - not recorded
     - not run
     - not counted
     - 652,025
     - Partition views of each corner, antenna values and a bounded model (routes 7 to 9)
   * - route-8
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage; sign-off stopped in the kit's extra DRC rules
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - three of six extra decks clean, rest not run
     - not counted
     - 652,025
     - Partition views of each corner, antenna values and a bounded model (routes 7 to 9)
   * - route-9
     - ``acs_pair``
     - 64d1a10
     - GDS from an empty build folder (route-2's netlist and layout), SIGNOFF PASS
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - Partition views of each corner, antenna values and a bounded model (routes 7 to 9)
   * - route-9
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage, SIGNOFF FAIL (electrical, record), mutants open
     - 0
     - 0
     - +1.150
     - +0.050
     - 0
     - 0
     - 32,847
     - 652,025
     - Partition views of each corner, antenna values and a bounded model (routes 7 to 9)
   * - route-10
     - ``elias_acs``
     - 64d1a10
     - GDS after the repair stage, SIGNOFF FAIL on a pending row whose check passed (electrical), mutants open
     - 0
     - 0
     - +1.294
     - +0.046
     - 0
     - 0
     - 32,858
     - 652,025
     - Release 1.1 run (route-10)
   * - release-1.1
     - ``acs_pair``
     - 64d1a10
     - GDS from a fresh clone, SIGNOFF PASS, release bars pass
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - Release 1.1 run (route-10)
   * - release-1.1
     - ``elias_acs``
     - 64d1a10
     - GDS from a fresh clone, SIGNOFF OPEN (mutants), release bars fail on mutants
     - 0
     - 0
     - +1.294
     - +0.046
     - 0
     - 0
     - 32,858
     - 652,025
     - Release 1.1 run (route-10)
   * - rejects-1
     - ``elias_acs``
     - d332d25 (patch)
     - ECO on release 1.1's top to GDS, SIGNOFF FAIL (design, frozen, mutants, goals, record)
     - 0
     - 0
     - +1.295
     - +0.046
     - 0
     - 0
     - 33,106
     - 651,655
     - rejects-1
   * - release-1.2
     - ``acs_pair``
     - 64d1a10
     - GDS from a fresh clone, SIGNOFF PASS, release bars pass
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - Release 1.2 run
   * - release-1.2
     - ``elias_acs``
     - 64d1a10
     - GDS of release 1.1's top from a fresh clone, SIGNOFF OPEN (mutants)
     - 0
     - 0
     - +1.293
     - +0.046
     - 0
     - 0
     - 32,858
     - 652,025
     - Release 1.2 run
   * - release-1.2
     - ``elias_acs``
     - 9f0e4e3 (patch)
     - ECO to GDS from a fresh clone, SIGNOFF OPEN (mutants, nets_rerouted)
     - 0
     - 0
     - +1.295
     - +0.046
     - 0
     - 0
     - 33,106
     - 651,655
     - Release 1.2 run
   * - rejects-2
     - ``elias_acs``
     - 1c5fd01 (patch)
     - ECO with held routing to GDS, partial sign-off (goals fail, nets_rerouted 1180)
     - 0
     - 0
     - +1.296
     - +0.059
     - 0
     - not run
     - not measured
     - 651,655
     - rejects-2
   * - grade-1
     - ``acs_pair``
     - 64d1a10, at 9.0 ns
     - routed, partial sign-off (parasitics, corners, slack, electrical, constrained pass)
     - 0
     - 0
     - +0.310
     - +0.070
     - 0
     - not run
     - 19,414
     - 749,594
     - grade-1
   * - grade-1
     - ``elias_acs``
     - 9f0e4e3 (patch), at 9.0 ns
     - global route, with release 1.2's partition views
     - 0
     - 0
     - +0.019 (flow's estimate after repair)
     - not run
     - 0
     - not run
     - not measured
     - not measured
     - grade-1
   * - grade-1
     - ``elias_acs``
     - 9f0e4e3 (patch), at 9.0 ns
     - hold repair with the grade-1 partition, partial sign-off (electrical fails on chain input slew)
     - 0
     - 0
     - +0.706
     - +0.056
     - 0
     - not run
     - 33,034
     - not measured
     - grade-1
   * - grade-2
     - ``acs_pair``
     - 64d1a10, at 9.0 ns
     - routed, partial sign-off (electrical fails on 25 chain outputs)
     - 0
     - 0
     - +0.326
     - +0.066
     - 0
     - not run
     - 19,456
     - 749,594
     - grade-2
   * - grade-3
     - ``acs_pair``
     - 64d1a10, at 9.0 ns
     - GDS in the working build, SIGNOFF PASS, release bars pass
     - 0
     - 0
     - +0.384
     - +0.066
     - 0
     - 0
     - 19,430
     - 749,594
     - grade-3
   * - grade-3
     - ``elias_acs``
     - 9f0e4e3 (patch), at 9.0 ns
     - GDS with hold repair in the working build, SIGNOFF OPEN (mutants)
     - 0
     - 0
     - +0.608
     - +0.051
     - 0
     - 0
     - 33,000
     - 651,655
     - grade-3
   * - flush-1
     - ``elias_acs``
     - 277481b (patches)
     - flush ECO on release 1.2's top to GDS, every net free; partial sign-off (goals fail, nets_rerouted 225)
     - 0
     - 0
     - not timed
     - not timed
     - 0
     - 0
     - 33,126
     - 653,308
     - flush-1
   * - flush-1
     - ``acs_pair``
     - 64d1a10
     - GDS rebuilt in an empty build folder, SIGNOFF PASS
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - flush-1
   * - flush-1
     - ``elias_acs``
     - ba0147c (patches)
     - flush ECO with held routing to GDS, SIGNOFF FAIL (mutants, now pending as a fault of the command)
     - 0
     - 0
     - +1.296
     - +0.046
     - 0
     - 0
     - 33,126
     - 653,308
     - flush-1
   * - flush-2
     - ``acs_pair``
     - 64d1a10
     - GDS of run flush-1, SIGNOFF PASS
     - 0
     - 0
     - +0.565
     - +0.081
     - 0
     - 0
     - 19,300
     - 749,594
     - flush-2
   * - flush-2
     - ``elias_acs``
     - 59e1274 (patches)
     - flush ECO with the mended request count, held routing, to GDS; SIGNOFF OPEN (mutants, a fault of the command)
     - 0
     - 0
     - +1.296
     - +0.046
     - 0
     - 0
     - 33,130
     - 653,793
     - flush-2
   * - antenna-1
     - ``acs_pair``
     - 64d1a10
     - diodes beside the memories' pins and the gates they drive, to GDS; GDS antenna check: no net at or above 200; not signed off
     - 0
     - 0
     - not timed
     - not timed
     - 0
     - not run
     - not counted
     - 749,594
     - antenna-1
   * - antenna-1
     - ``elias_acs``
     - 59e1274 (patches)
     - diodes beside every block's pins, both ECOs, to GDS; GDS antenna check: one port net at 202.0; not signed off
     - 0
     - 0
     - not timed
     - not timed
     - 0
     - not run
     - not counted
     - 653,793
     - antenna-1
   * - antenna-2
     - ``acs_pair``
     - 64d1a10
     - diodes placed again after timing repair, to GDS; SIGNOFF PASS; GDS antenna check passes (200.5 at most)
     - 0
     - 0
     - +0.597
     - +0.064
     - 0
     - 0
     - 19,993
     - 749,594
     - antenna-2
   * - antenna-2
     - ``elias_acs``
     - 59e1274 (patches)
     - both ECOs again on the top with the diodes, flush ECO to GDS; SIGNOFF OPEN (mutants, a fault of the command); model check fails on its range
     - 0
     - 0
     - +1.059
     - +0.050
     - 0
     - 0
     - 34,128
     - 653,793
     - antenna-2
   * - antenna-3
     - ``acs_pair``
     - 64d1a10
     - GDS of run antenna-2, views with a wider transition range; SIGNOFF PASS, ``--release`` PASS
     - 0
     - 0
     - +0.597
     - +0.064
     - 0
     - 0
     - 19,993
     - 749,594
     - antenna-3
   * - antenna-3
     - ``elias_acs``
     - 59e1274 (patches)
     - layouts of run antenna-2 (placement again byte for byte); SIGNOFF OPEN (mutants, a fault of the command); model check passes
     - 0
     - 0
     - +1.059
     - +0.050
     - 0
     - 0
     - 34,128
     - 653,793
     - antenna-3
