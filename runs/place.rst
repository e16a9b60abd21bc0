Placement of both levels (place-1, place-2)
===========================================

The first synthesis and placement of the full design, with every unit and
all ten SRAMs, was run with ``make place check-floorplan`` (4 threads a
level). In place-1 the RTL was the working tree just before commit ed87de3.
place-2 is the same flow on commit df56179, which changed only the top (the
combiner's stage arrangement and the HDLC receiver's payload write), so the
partition's stages were not rerun. The partition was placed first, and the
top used an abstract and Liberty views of the placed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - ``acs_pair`` worst slack, slow corner
     - +0.479 ns
     - +0.479 ns (not rerun)
   * - ``elias_acs`` worst slack, slow corner
     - +0.020 ns
     - +0.082 ns
   * - ``elias_acs`` cells after synthesis
     - 31,652
     - 30,477
   * - ``elias_acs`` utilization
     - 43.4%
     - 42.9%

Size
----

``LANE_MULTS`` = 2 gives 17,552 partition cells after synthesis, of which
822 are synthesis buffers and two are the slot memories. A plain mapping of
the one-multiplier build gave about 9,000. Two multipliers come nearer the
estimate of 15,000 and were kept. In place-1 the top had 31,652 cells with the four
partitions as macros, about 25,500 without its 6,146 synthesis buffers,
against an estimate of 15,000 (30,477 in place-2). Its flops are mostly in the re-detector
(1,193: two 28-byte frame buffers and the 16-entry key table), the combiner
(825) and the sequencer (685, of which 512 hold the seed column). The
combiner's five multiplications per sample take about 12,000 cells. These
counts follow from the specified function and were not reduced.

Timing
------

Both levels meet setup at placement (WNS 0, TNS 0). The worst paths go
through the multipliers (slack in ns, logic depth)::

   place-1  acs_pair   0.479  37  u_lane.read_channel -> u_lane.beam_qi[47]
   place-1  elias_acs  0.020  37  u_combiner.delay2_i[5] -> u_combiner.beam_i[13]
   place-2  elias_acs  0.082  38  u_combiner.stage2_sum[6] -> u_combiner.stage3_carry[26]

In place-1 the combiner's first stage (the sum of four partial sums and the
shift into v) was the tightest. Commit ed87de3 split every multiplication of
the combiner into registered carry-save rows, and in place-2 its stage 3
(m - r2 and the rows of d * mu) is the tightest. Report excerpts are in
runs/place-2/. The top's figure rests on ideal clocks and a
pre-tree abstract of the partition, so it is an estimate until the clock
tree is built.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - ``acs_pair``
     - ``elias_acs``
   * - core or die
     - 900 x 1171.8 um (aspect 1.302)
     - 4940.16 x 1232.28 um
   * - utilization, project's definition
     - 52.6% (limit 60%)
     - 42.9%
   * - macros
     - north R0, south MX, centred within 0.21 um
     - ``u_covar_mem`` north R0, ``u_msg_mem`` south MX
   * - channels
     -
     - 39.84 um
   * - pins on planned edges
     - all
     - all

The check was seen to fail once. With ``CHECK_SHIFT="*slot_mem0* 60 -30"``,
which moves a macro in memory before checking, it reported the macro off the
north edge, off centre by 59.78 um, and 912 cells inside the keep-out, and
exited 1.

Not checked in this run: clock tree, hold, global routing and IR drop.
