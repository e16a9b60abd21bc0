Elias-ACS integration notes
===========================

Elias-ACS is delivered as the block ``elias_acs``, a rectangle of 4940.16 by
1232.28 um. It contains the shared logic, two SRAMs and four instances
(``u_pair0`` to ``u_pair3``, west to east, all in R0) of the hardened
partition ``acs_pair``, which holds two SRAMs of its own. The chip sees only
``elias_acs``. All its signal pins are on the west edge, where the
channelizer abuts and where the message stream leaves for the payload
processor. The partition is described as well, because its views are
delivered with the block and because the top's timing rests on its timing
model.

Measured figures in this document come from the run that their table or
sentence names. Figures of the partition alone come from run route-2 (RTL of
commit 64d1a10), whose partition is also the partition of every later top
run. Figures of the top come from run route-6 (the top of commit eb7eb59
with the partition of route-2), which the release run rebuilt from a clean
checkout with identical results. The design is not signed off (see Known
limits).

Clocks and resets
-----------------

``core_clk`` (100 MHz) and ``cap_clk`` (24.576 MHz, from the channelizer) are
asynchronous and enter on the west edge. In ``shift`` both run at 25 MHz.
The block synchronizes both resets itself.

.. list-table:: Resets at the top pins
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
     - Clears
   * - ``core_rst_n``
     - 4 ``cap_clk`` cycles (163 ns), both clocks running
     - through ``u_core_rst_sync`` at the top and each partition's own
       synchronizer
     - every core register of both levels, the ingress FIFO, the message
       queue
   * - ``cap_rst_n``
     - 4 ``cap_clk`` cycles (163 ns), both clocks running
     - through ``u_cap_rst_sync``
     - the ingress FIFO and the instant being assembled

Both resets are asserted together at power-up. Releases may come in any
order, and ``s_axis_tready`` rises at most 12 ``cap_clk`` cycles after the
later one. Either reset alone is allowed at any time. A core reset alone
lowers ``s_axis_tready`` within 3 ``cap_clk`` cycles and holds
``m_axis_tvalid`` low. A capture reset alone keeps the configuration,
covariance, jobs, weights and queue. What each reset does to the other
domain is given in the Elias-ACS specification (Resets).

``core_rst_n`` reaches the four partitions from the top pin through buffers
only. Each partition releases it through its own two-stage synchronizer, so
the partitions may leave reset one cycle apart. The top therefore issues no
command to them until 8 cycles after its own release. At the partition pin
the reset is bounded to one core period, with no hold check, and the minimum
length above covers the partition's synchronizer.

Streams
-------

The channelizer must send each sample instant as two consecutive beats of one
channel and must mark the first instant of every slot on each channel. A
slot is processed when the start flag of the next slot of its channel
arrives, so the last slot before a pause in the stream waits for the next
flag. Configuration beats can be sent at any time between instants and take
effect at the next start flag of their channel.

The payload processor receives messages on ``m_axis_*``. Every message starts
with a header word, marked by ``m_axis_tuser``, that holds its type and
length. After a core reset of Elias-ACS a message may end without
``m_axis_tlast``. The receiver must discard an unfinished message when it
sees a new header. A status message ends every slot and channel that was
processed and carries the counts of discarded slots, abandoned sources,
dropped messages and malformed sample events. Back-pressure is allowed at
any time. Messages that do not fit in the 256-word queue are dropped and
counted, and the engine never stalls.

Scan
----

``scan_mode`` and ``scan_en`` must be 0 in functional use. In ``shift`` both
are 1, both clocks run at 25 MHz, the reset synchronizers are bypassed and
the root clock gates are held open. Every chain shifts on the rising edge of
its clock and never mixes clocks. The scan ports have 4.0 ns input and
output delay from the mean arrival of their clock.

.. list-table:: Scan chains of ``elias_acs``
   :header-rows: 1

   * - Chain
     - Clock
     - Where
     - Flops
   * - 0
     - ``cap_clk``
     - top, ingress write side
     - 568 (route-6)
   * - 1, 2, 11 to 14
     - ``core_clk``
     - top
     - 641 in chains 1, 2, 11, 12 and 13, 637 in chain 14 (route-6)
   * - 3 + 2k, 4 + 2k
     - ``core_clk``
     - chains 0 and 1 of ``u_pairk``
     - 622 each (route-2)

Chain j runs from ``scan_in[j]`` to ``scan_out[j]``. Each partition's chains
run from its ``scan_in[1:0]`` to its ``scan_out[1:0]`` on the west edge.
The longest chain takes 641 shift cycles (25.6 us at 25 MHz). Every chain
of route-6 passes the project's scan shift simulation on the final
netlists of both levels. The SRAMs' BIST ports
are tied inactive inside their wrappers.

Physical
--------

Abstract and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All signal pins of ``elias_acs`` are on Metal3 on the west edge, between
y = 24 um and y = 1230 um. The abstract obstructs Metal1 to TopMetal2 over
the full width from y = 11.195 um to y = 1230.325 um, which is where the
block has shapes. The chip may not route over the block on any layer. There
is no layer above TopMetal2 in the kit.

Power
~~~~~

The supply pins of ``elias_acs`` are its TopMetal2 stripes: 16 for VDD and
16 for VSS, 5.0 um wide, running the full width of the block, one of each net
every 75.6 um. They reach both the west and the east edge, where the chip's
grid must join them on TopMetal2. Below them the top has TopMetal1 stripes
and Metal1 rails, and Metal5 stripes over its SRAMs.

The static IR-drop limit of 3% is shared as 1.5% in the partition and 1.5%
at the top, because their drops add. Sign-off measures 0.086% in
``acs_pair`` (route-2) and 0.058% in ``elias_acs`` (route-6).

Antennas
~~~~~~~~

The abstract of ``acs_pair`` carries the antenna data of every signal pin,
found in its routed database by ``flow/scripts/pin_antenna.py``. An input
gives ANTENNAGATEAREA, the gate area of every cell input on the pin's net,
and ANTENNADIFFAREA of the antenna diode beside it. An output gives
ANTENNADIFFAREA of its driver. Every pin gives ANTENNAPARTIALMETALAREA and
ANTENNAPARTIALCUTAREA of the partition's own wiring on its net, layer by
layer, as the LEF antenna model for hierarchical checks defines them. The
top's antenna check therefore judges every net into a partition. The gate
and diffusion areas carry no layer, although 18 inputs and 55 outputs reach
their cells only through Metal4 or Metal5, so the check counts the diode or
driver as joined on Metal3 as well. ``make handoff`` fails when a signal pin
of the abstract lacks these values (``scripts/check_abstract.sh``).

The flow also places an antenna diode (``sg13g2_antennanp``, the
``EDGE_DIODE_CELL`` of the late flow settings) beside the first gate of
every input port at both levels, and at the top beside every gate that a
partition drives. The abstract of ``elias_acs`` carries no antenna data,
and the chip's own wires to the top's inputs meet a diode inside the block.

Density
~~~~~~~

The GDS contains the routed layout of both levels with filler cells (no
decoupling cells) and the layouts of the ten SRAMs. No metal fill for
density is inserted, and sign-off did not check density. Metal fill for
density is left to the chip.

Delivered views
---------------

``make handoff`` builds the views below into ``build/handoff`` from the final
database of each level, and fails when any of them cannot be made or is
empty.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``elias_acs.gds``, ``acs_pair.gds``
     - layout, the top's with the four partitions and all ten SRAMs merged
   * - ``elias_acs.lef``, ``acs_pair.lef``
     - abstract: pins, supply pins, obstructions by layer
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of each level at each corner
   * - ``elias_acs.v``, ``acs_pair.v``
     - final netlist with scan chains and antenna diodes, without filler
       cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of each level at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each level in each mode

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance x 0.88

The flow extracts one set of nominal parasitics, so the hand-off uses the
extraction that sign-off makes of each layout (OpenRCX with the kit's rule
file and sign-off's via resistances). It scales the capacitance by corner
through the SPEF's ``C_UNIT`` and leaves the resistance unscaled. The
netlists come from the same export, so every net of the SPEF is in the
netlist.

Each Liberty view is written in an OpenROAD session that holds its corner
alone, from the routed level with that corner's parasitics and without port
drivers. With several corners in one session the fast view would get the
slow clock-to-output and hide hold misses. The views of ``elias_acs`` are
written with the partition's hand-off views of the same corner.

The constraints of each mode are read on the routed level at the slow
corner with propagated clocks and written out again. The port budgets,
which count from the mean clock arrival at the registers, then name a
register near that mean (``-reference_pin``), and the files need no script
of the project.

The partition
-------------

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the partition's
registers, applies in both modes and assumes an sg13g2_buf_4 driver and a
10 fF load at every port.

.. list-table:: Budgets of ``acs_pair``
   :header-rows: 1

   * - Ports
     - Edge
     - Budget (max / min)
   * - ``cmd_in_*``, ``err_in_*``
     - west
     - input delay 4.0 / 0.0 ns
   * - ``cmd_out_*``, ``err_out_*``
     - east
     - output delay 6.0 / 0.0 ns
   * - ``psum_*``
     - west
     - output delay 7.0 / 0.0 ns
   * - ``scan_in*``, ``scan_en``, ``scan_mode``
     - west
     - input delay 4.0 / 0.0 ns
   * - ``scan_out*``
     - west
     - output delay 4.0 / 0.0 ns
   * - ``core_rst_n``
     - west
     - one core period from the pin, no hold check
   * - ``pair_id[1:0]``
     - west
     - static, tied at the top, one core period, no hold check

A chain output budget and the next partition's input budget add up to one
period, so a hop across a 40 um channel is timed exactly once.

The routed partition, timed alone with its own constraints and parasitics in
``func``, achieves the figures below against these budgets. The setup slack
is the time by which the budget could grow. The hold slack is the margin by
which the outside path may be shorter than the minimum of 0.0 ns.

.. list-table:: Achieved by ``acs_pair`` (route-2, ``func``)
   :header-rows: 1

   * - Ports
     - Setup slack, slow
     - Largest budget met
     - Hold slack, slow
     - Hold slack, fast
   * - ``cmd_in_*``
     - 4.113 ns
     - 8.113 ns
     - 0.381 ns
     - 0.124 ns
   * - ``err_in_*``
     - 4.184 ns
     - 8.184 ns
     - 0.431 ns
     - 0.133 ns
   * - ``cmd_out_*``, ``err_out_*``
     - 1.332 ns
     - 7.332 ns
     - 0.598 ns
     - 0.180 ns
   * - ``psum_*``
     - 1.693 ns
     - 8.693 ns
     - 0.443 ns
     - 0.152 ns
   * - ``scan_in*``, ``scan_out*``
     - 4.101 ns
     - 8.101 ns
     - 0.570 ns
     - 0.147 ns

Hold slack is the same in ``shift``, and setup slack grows by 29.1 ns with
the longer period. The chain outputs have the least setup slack because
most of the station registers are placed in the west half of the partition
and their outputs cross it to the east edge.

Clock
~~~~~

``core_clk`` enters on the west edge and feeds the partition's own tree. The
table gives the insertion delay from the clock pin at each corner, as the
Liberty views carry it (rising edge, written without a port driver) and as
the partition's own timing finds it with the sg13g2_buf_4 driver and late
derate. Skew is the spread of arrival over all registers, and over the 126
registers that the port groups start or end at.

.. list-table:: ``core_clk`` of ``acs_pair`` (route-2)
   :header-rows: 1

   * - Corner
     - Liberty, min / max
     - Own timing, min / mean / max
     - Skew, all registers
     - Skew, port registers
   * - slow
     - 1.339 / 1.545 ns
     - 1.570 / 1.746 / 1.787 ns
     - 0.217 ns
     - 0.112 ns
   * - typ
     - 0.862 / 0.999 ns
     - 0.998 / 1.111 / 1.142 ns
     - 0.144 ns
     - 0.091 ns
   * - fast
     - 0.590 / 0.690 ns
     - 0.670 / 0.748 / 0.774 ns
     - 0.105 ns
     - 0.078 ns

The top's tree balances the partitions' clock pins against this insertion
delay.

Pins
~~~~

The partition is 920.16 by 1194.48 um. Every signal pin is on Metal3 at the
die boundary, 1.68 um apart, in the band between the two slot memories. The
chain outputs leave the east edge at the heights of their inputs on the west
edge.

.. list-table:: Pin map of ``acs_pair``
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - y (um)
   * - ``psum_*`` (41)
     - west
     - Metal3
     - 478.80 to 546.00
   * - ``core_clk``, ``core_rst_n``, ``pair_id``, ``scan_*`` (10)
     - west
     - Metal3
     - 552.72 to 567.84
   * - ``cmd_in_*`` (48)
     - west
     - Metal3
     - 574.56 to 653.52
   * - ``err_in_*`` (33)
     - west
     - Metal3
     - 660.24 to 714.00
   * - ``cmd_out_*`` (48)
     - east
     - Metal3
     - 574.56 to 653.52
   * - ``err_out_*`` (33)
     - east
     - Metal3
     - 660.24 to 714.00

Supply pins and the top's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins of ``acs_pair`` are its TopMetal1 stripes, 2.2 um wide and
the full height of the partition: 12 for VSS from x = 22.58 um and 12 for
VDD from x = 60.38 um, each every 75.6 um. The top's TopMetal2 stripes cross
them, and the top's grid joins every crossing of the same net with a
TopVia2 array (``flow/elias_acs/pdn.tcl``, grid ``partition_grid``). That
gives 192 connection points per net in each partition (12 stripes by 16). The
top also places TopMetal1 stripes of its own between the partition's
stripes over ``u_pair0``, ``u_pair1`` and ``u_pair3`` (route-6), which
connect only to TopMetal2.

Routing over the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs Metal1 to Metal5 over the whole partition. TopMetal1
holds only the supply stripes, which are pins, so its blanket obstruction is
left out of the abstract: with it, the global router also closes TopMetal2
over the partition. The top closes TopMetal1 over each partition with an
obstruction of its own (``flow/elias_acs/global_route.tcl``) and routes
there on TopMetal2 alone, apart from its own stripes. A net that crosses a
partition must therefore reach its final height in a channel. Every
crossing net (the partial sums, the partitions' scan inputs and outputs,
``scan_en``, ``scan_mode`` and ``core_rst_n``) has a track of its own, with
a fixed repeater at that height in each channel where it starts or ends
(``flow/elias_acs/crossing_nets.tcl``). The top's margins north and south
of the partitions are closed to every horizontal layer, TopMetal2
included.

Timing model against flat timing
--------------------------------

The top is implemented and signed off with the partition as a Liberty cell.
``scripts/model_check.sh`` compares that timing with flat timing of the same
paths on the hand-off views. The model timing reads the top's netlist and
parasitics with the partition's Liberty view. The flat timing reads both
netlists and the partition's parasitics once for each instance. Both read
the top's constraints of the mode. For each port group of each instance it
reports the worst setup and hold slack of the paths through the group's
pins, and it fails when a group has a path in one timing and not in the
other. The east outputs of ``u_pair3`` drive nothing and are not timed.

The table gives setup at the slow corner and hold at the fast corner in
``func``. A positive difference means the model is optimistic. In ``shift``
the paths and differences are the same, and setup slack is 29.1 ns larger.

.. list-table:: Model against flat timing (release run, route-6 layout, ``func``, ns)
   :header-rows: 1

   * - Instance
     - Group
     - Setup model
     - Setup flat
     - Diff.
     - Hold model
     - Hold flat
     - Diff.
   * - ``u_pair0``
     - ``cmd_in``
     - 7.515
     - 7.157
     - 0.358
     - 0.326
     - 0.297
     - 0.029
   * - ``u_pair0``
     - ``err_in``
     - 7.915
     - 7.730
     - 0.185
     - 0.194
     - 0.157
     - 0.037
   * - ``u_pair0``
     - ``psum``
     - 6.482
     - 6.419
     - 0.063
     - 0.621
     - 0.638
     - -0.017
   * - ``u_pair0``
     - chain out
     - 6.340
     - 6.170
     - 0.170
     - 0.337
     - 0.339
     - -0.002
   * - ``u_pair0``
     - scan
     - 3.294
     - 2.982
     - 0.312
     - 0.405
     - 0.488
     - -0.083
   * - ``u_pair1``
     - ``cmd_in``
     - 6.340
     - 6.170
     - 0.170
     - 0.337
     - 0.339
     - -0.002
   * - ``u_pair1``
     - ``err_in``
     - 7.086
     - 6.905
     - 0.181
     - 0.390
     - 0.368
     - 0.022
   * - ``u_pair1``
     - ``psum``
     - 6.905
     - 6.853
     - 0.052
     - 0.451
     - 0.464
     - -0.013
   * - ``u_pair1``
     - chain out
     - 6.332
     - 6.173
     - 0.159
     - 0.338
     - 0.334
     - 0.004
   * - ``u_pair1``
     - scan
     - 2.765
     - 2.907
     - -0.142
     - 0.364
     - 0.391
     - -0.027
   * - ``u_pair2``
     - ``cmd_in``
     - 6.332
     - 6.173
     - 0.159
     - 0.338
     - 0.334
     - 0.004
   * - ``u_pair2``
     - ``err_in``
     - 7.078
     - 6.907
     - 0.171
     - 0.392
     - 0.363
     - 0.029
   * - ``u_pair2``
     - ``psum``
     - 6.567
     - 6.514
     - 0.053
     - 0.510
     - 0.524
     - -0.014
   * - ``u_pair2``
     - chain out
     - 6.281
     - 6.091
     - 0.190
     - 0.360
     - 0.371
     - -0.011
   * - ``u_pair2``
     - scan
     - 2.365
     - 2.508
     - -0.143
     - 0.397
     - 0.424
     - -0.027
   * - ``u_pair3``
     - ``cmd_in``
     - 6.281
     - 6.091
     - 0.190
     - 0.360
     - 0.371
     - -0.011
   * - ``u_pair3``
     - ``err_in``
     - 7.035
     - 6.838
     - 0.197
     - 0.413
     - 0.399
     - 0.014
   * - ``u_pair3``
     - ``psum``
     - 5.992
     - 5.966
     - 0.026
     - 0.594
     - 0.596
     - -0.002
   * - ``u_pair3``
     - scan
     - 2.171
     - 2.343
     - -0.172
     - 0.444
     - 0.486
     - -0.042

The chain outputs of ``u_pair3`` drive nothing and have no row. The
largest difference is 0.358 ns, setup of the command inputs of
``u_pair0``, followed by its scan inputs with 0.312 ns. The model is
optimistic in setup on the command, error and chain paths (0.16 to
0.36 ns) and within 0.07 ns on the partial sums. On the scan inputs of
``u_pair1`` to ``u_pair3``, which now arrive through the crossing
repeaters, it is pessimistic by up to 0.172 ns. In hold the differences lie
between -0.083 ns and +0.037 ns. The largest differences are at
``u_pair0``, whose command nets are the longest (703 um) and reach the pins
with the slowest edges. The model's input arcs are single values, taken
with an ideal edge at the pin, and cannot follow the input slew. Every
group still has positive flat slack. Flat timing remains the sign-off for
paths across the hierarchy.

The model contains only the timing seen at the pins: setup and hold at the
inputs, clock-to-output at the outputs and the insertion delay of the clock
pin. It leaves out every path that starts and ends inside the partition,
including the slot memory read paths, the reset synchronizer and the clock
gating checks of the partition's root clock gates and synthesis clock
gates. Those are timed by the partition's own sign-off (route-2: setup
+0.565 ns, hold +0.081 ns). The model is written from the constraints of
both modes together, without case analysis, so the same arcs serve ``func``
and ``shift``.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure (route-6)
   * - The top is not signed off. Sign-off of ``elias_acs`` gives SIGNOFF
       OPEN, with only the mutant bar missed, and ``acs_pair`` gives
       SIGNOFF PASS. The top fails its release bars on the same item.
     - 24 of 30 mutants caught against a bar of 26
   * - The top's cell count is about twice its estimate of 15,000.
     - 30,696 after synthesis, 32,921 placed
   * - Density was not checked and no metal fill is inserted.
     - left to the chip
   * - The top was implemented and signed off with partition views that carry
       the nominal parasitics at every corner. The hand-off views carry the
       parasitics of each corner.
     - arcs differ by up to 0.34 ns at slow (``scan_en`` setup) and 0.13 ns
       at fast, and flat timing closes with the per-corner parasitics
   * - The timing model is optimistic at the partition's inputs.
     - up to 0.358 ns in setup and 0.037 ns in hold (``func``)
