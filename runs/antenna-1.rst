Antenna diodes at the hardened blocks (antenna-1)
=================================================

Run antenna-1 measures the antenna ratios of the GDS of both levels with
the metal and gates inside the SRAMs, and makes the first fix. It ran in
two build folders side by side, with 4 threads for synthesis and placement
and 8 for the tree, routing and the ECOs: one rebuilt commit 591a58d from
an empty folder, the other took that folder's stages up to the
partition's tree and ran again from its global routing with the first fix.
The GDS check is ``scripts/antenna_strict.sh`` (``make check-antennas``),
on 2 to 4 threads. Excerpts are in ``runs/antenna-1/``.

Cause
-----

Sign-off's antenna check runs check_antennas, which sees an SRAM only
through its LEF, so the wiring inside the memory that joins an input pin to
its gates is not counted. The kit's antenna deck sees it, but counts any
diffusion on a net as protection at every layer, so a driver that the route
reaches only through Metal5 still protects the net at Metal4. The GDS check
runs the kit's deck with one change: a driver or diode protects a gate only
on the layers at and above the metal that joins it.

On commit 591a58d the partition has four nets at or above the limit of
200, in every instance at the top, and the top's own nets have none
(``acs_pair_before.txt``, ``elias_acs_before.txt``)::

  net 2: Ant.b_Metal4 222.7 against 200 (fails), also 3 higher layers; 2 gates, one at (431.81, 845.34) in u_slot_mem0.u_macro (RM_IHPSG13_2P_1024x32_c2_bm_bist)
  ANTENNA FAIL: 1 net over 1.1 times the kit's antenna limits, 3 more within it

Three of the four are inside the slot memories (212.0, 212.4 and 222.7 on
Metal4), and one is a register input in the west strip (200.6). The check
counts a ratio up to 1.1 times the limit as standing and lists it.

First fix
---------

``flow/scripts/global_route.tcl`` puts a diode beside every input pin of a
hardened block (the SRAMs at both levels, the partitions at the top), and
beside every gate that such a block drives, before global routing. Before,
only the input ports and the gates that a partition drives had one. The
partition got 632 diodes at its memories' inputs and 64 at its read
registers, and the top 946 at block inputs and 270 at gates that blocks
drive. The partition's GDS then has no net at or above a limit
(``acs_pair.txt``), and the flow's own slack at the finish was +0.88 ns
against +0.90 ns.

The top with the first fix, after both ECOs, has one net at 202.0 on
Metal3 (``elias_acs.txt``). It is the input port ``s_axis_tdata[14]``. The
port diode was placed beside the port buffer before global routing, and the
hold repair of that stage then put a delay cell between the port and the
buffer, 100 um west of the diode, which the route joins only through
Metal5. check_antennas reads 197.27 on Metal3 and 199.37 on Metal4 for the
same net (``check_antennas_port.txt``), so its repair had nothing to do.

The repair's ``-ratio_margin`` was tried as a guard against such nets. On
the partition's global routes it found the same 13 violations with a
margin of 30% as with none, so in this version the margin does not widen
what the repair finds. It was not kept. Run antenna-2
places the diodes again after the timing repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets at or above 200
     - Highest ratio
     - Over 220
   * - ``acs_pair``, commit 591a58d
     - 4 (3 in the memories)
     - 222.7 (Metal4)
     - 1
   * - ``elias_acs`` flush top, commit 591a58d
     - 4 in every partition, none of its own
     - 222.7 (Metal4)
     - 1
   * - ``acs_pair``, first fix
     - 0
     - below 200
     - 0
   * - ``elias_acs`` flush top, first fix
     - 1 (port net)
     - 202.0 (Metal3)
     - 0

The layouts of this run were not signed off. The check of release 1.2's
GDS took 5 minutes for the partition on 2 threads and 15 minutes for the
top on 3 to 4.
