Runs
====

Each row is one flow run of one level. Slack is at the slow corner (1.08 V,
125 C) with scan flops, clock gates, 5% OCV derates and 3% setup
uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC
are not measured before routing. Area is the standard-cell and macro area
after synthesis. A run that decided something has a record beside this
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
