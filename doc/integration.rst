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
run. Figures of the top come from release 1.1 (commit 79728d9, built from a
fresh clone, with the partition of route-2) where the table or sentence
names it, and from route-6 (release 1.0) elsewhere. The design is not
signed off (see Known limits).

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
     - 568 (release 1.1)
   * - 1, 2, 11 to 14
     - ``core_clk``
     - top
     - 641 in chains 1, 2, 11, 12 and 13, 637 in chain 14 (release 1.1)
   * - 3 + 2k, 4 + 2k
     - ``core_clk``
     - chains 0 and 1 of ``u_pairk``
     - 622 each (route-2)

Chain j runs from ``scan_in[j]`` to ``scan_out[j]``. Each partition's chains
run from its ``scan_in[1:0]`` to its ``scan_out[1:0]`` on the west edge.
The longest chain takes 641 shift cycles (25.6 us at 25 MHz). Every chain
of release 1.1 passes the project's scan shift simulation on the final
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
``acs_pair`` (route-2) and 0.077% in ``elias_acs`` (release 1.1).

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
``EDGE_DIODE_CELL`` of the late flow settings) beside every gate on an
input port's net, beside every input pin of a hardened block and beside
every gate that a hardened block drives. The hardened blocks are the SRAMs
at both levels and the partitions at the top. The diodes are placed before
global routing and again, where one is missing, after the timing repair of
that stage, which can put a hold buffer between a port and its first gate.
The abstract of ``elias_acs`` carries no antenna data, and the chip's own
wires to the top's inputs meet a diode inside the block.

Sign-off's antenna check reads the SRAMs through their abstracts, so it
does not see the metal and gates inside them, and the kit's antenna deck
counts any diffusion on a net as protection at every layer. ``make
check-antennas`` (``scripts/antenna_strict.sh``) therefore runs the kit's
deck on the merged GDS of each level with one change: a driver or diode
protects a gate only on the layers at and above the metal that joins it.
It lists every net at or above the deck's limits, and fails on a ratio
above 1.1 times the limit (220 on the metal layers). The copy reads a few
percent above check_antennas on nets of standard cells alone (202.0 against
199.4 on one port net), and such nets stand within that allowance.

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
drivers or port loads. With several corners in one session the fast view
would get the slow clock-to-output and hide hold misses. The views of
``elias_acs`` are written with the partition's views of the same corner.

The partition's views are made once, in the flow's views stage, and the
top's flow, its sign-off and the hand-off all read those files. Each input
pin is characterized under the transition that the top presents at it
(``flow/acs_pair/boundary.tcl``, by pin group and corner): the slowest for
setup arcs and the fastest for hold arcs, with 10% added on each side.
The clock pin takes the middle of its range, because its edge also sets the
clock-to-output arcs. The slowest transition is each input's
``max_transition``, so the top's repair and sign-off hold the pins to it.
The model writer leaves out the 5% OCV derates, so every setup and hold arc
of an input carries the slack that the derates take from its worst path.
Pin capacitance includes the partition's own wiring to the first cell.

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
netlists and the partition's parasitics once for each instance, and takes
the port-budget reference register that the model timing chose. Both read
the top's constraints of the mode. For each port group of each instance it
reports the worst setup and hold slack of the paths through the group's
pins, in ``func`` and ``shift`` at the slow and fast corners. The check
fails when a group has a path in one timing and not in the other, when the
model shows more than 30 ps of slack that flat timing does not in any row,
or when the top presents a transition at a partition pin outside the range
that the views were made with. Pessimism is not limited. The east outputs
of ``u_pair3`` drive nothing and are not timed.

The table gives the ``func`` rows of release 1.1
(runs/release-1.1/model_check.txt).
A positive difference means the model is optimistic. In ``shift`` the
differences are the same, and setup slack is 29.1 ns larger.

.. list-table:: Model against flat timing (release 1.1, ``func``, ns)
   :header-rows: 1

   * - Instance
     - Group
     - Setup model, slow
     - Setup flat, slow
     - Diff.
     - Hold diff., slow
     - Hold diff., fast
   * - ``u_pair0``
     - ``cmd_in``
     - 6.815
     - 6.968
     - -0.153
     - -0.086
     - -0.026
   * - ``u_pair0``
     - ``err_in``
     - 7.620
     - 7.616
     - 0.004
     - -0.053
     - -0.016
   * - ``u_pair0``
     - ``psum``
     - 5.803
     - 5.828
     - -0.025
     - 0.022
     - 0.007
   * - ``u_pair0``
     - chain out
     - 5.638
     - 6.152
     - -0.514
     - -0.091
     - -0.026
   * - ``u_pair0``
     - scan
     - 3.272
     - 3.297
     - -0.025
     - -0.058
     - -0.026
   * - ``u_pair1``
     - ``cmd_in``
     - 5.638
     - 6.152
     - -0.514
     - -0.091
     - -0.026
   * - ``u_pair1``
     - ``err_in``
     - 6.782
     - 6.887
     - -0.105
     - -0.019
     - -0.004
   * - ``u_pair1``
     - ``psum``
     - 6.591
     - 6.612
     - -0.021
     - 0.019
     - 0.003
   * - ``u_pair1``
     - chain out
     - 5.616
     - 6.130
     - -0.514
     - -0.092
     - -0.028
   * - ``u_pair1``
     - scan
     - 2.627
     - 2.651
     - -0.024
     - -0.046
     - -0.018
   * - ``u_pair2``
     - ``cmd_in``
     - 5.616
     - 6.130
     - -0.514
     - -0.092
     - -0.028
   * - ``u_pair2``
     - ``err_in``
     - 6.759
     - 6.864
     - -0.105
     - -0.020
     - -0.005
   * - ``u_pair2``
     - ``psum``
     - 6.338
     - 6.359
     - -0.021
     - 0.023
     - 0.006
   * - ``u_pair2``
     - chain out
     - 5.468
     - 5.978
     - -0.510
     - -0.092
     - -0.027
   * - ``u_pair2``
     - scan
     - 2.250
     - 2.274
     - -0.024
     - -0.037
     - -0.013
   * - ``u_pair3``
     - ``cmd_in``
     - 5.468
     - 5.978
     - -0.510
     - -0.092
     - -0.027
   * - ``u_pair3``
     - ``err_in``
     - 6.616
     - 6.721
     - -0.105
     - -0.020
     - -0.004
   * - ``u_pair3``
     - ``psum``
     - 5.978
     - 5.997
     - -0.019
     - 0.023
     - 0.006
   * - ``u_pair3``
     - scan
     - 2.344
     - 2.368
     - -0.024
     - -0.039
     - -0.014

Every row lies within the tolerance, and the top's transitions at every
partition pin lie within the views' range. The most optimistic rows are
the partial-sum holds of ``u_pair2`` and ``u_pair3`` at the slow corner,
0.023 ns, because the clock-to-output arcs are taken at the middle of the
clock pin's range (0.083 ns at the slow corner) while every clock pin sees
about 0.05 ns. The model is pessimistic by up to 0.514 ns on the chain
paths into ``u_pair1`` to ``u_pair3``, whose command inputs are
characterized at the slowest transition that any of them sees, with 10%
added (1.56 ns at the slow corner). Flat timing remains the sign-off for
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

The 111 MHz grade
-----------------

The grade runs ``core_clk`` at 9.000 ns with the same ports, pins, outlines,
supply pins, scan chains and resets as release 1.2, so everything above
holds for it except the figures given here. ``make signoff-111`` builds it
and ``make handoff-111`` writes its views into ``build/handoff-111`` under
the same file names as the release's. The constraints of each mode carry
the 9.000 ns period. The capture clock, scan shift and the top's budgets to
the channelizer and the payload processor are unchanged. Measured figures
are from run grade-3 (runs/grade-3.rst).

.. list-table:: Budgets of ``acs_pair`` in the grade (``func``, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Budget (max / min)
     - Setup slack, slow
     - Hold slack, slow / fast
   * - ``cmd_in_*``
     - input delay 4.0 / 0.0 ns
     - 3.206 ns
     - 0.280 / 0.076 ns
   * - ``err_in_*``
     - input delay 4.0 / 0.0 ns
     - 2.735 ns
     - 0.375 / 0.098 ns
   * - ``cmd_out_*``
     - output delay 5.0 / 0.0 ns
     - 1.979 ns
     - 0.536 / 0.191 ns
   * - ``err_out_*``
     - output delay 5.0 / 0.0 ns
     - 1.429 ns
     - 0.726 / 0.240 ns
   * - ``psum_*``
     - output delay 6.0 / 0.0 ns
     - 1.730 ns
     - 0.407 / 0.134 ns
   * - ``scan_in*``, ``scan_en``, ``scan_mode``
     - input delay 4.0 / 0.0 ns
     - 3.500 ns
     - 0.334 / 0.080 ns
   * - ``scan_out*``
     - output delay 4.0 / 0.0 ns
     - 3.133 ns
     - 0.815 / 0.277 ns

The chain outputs are also held to a transition of 0.400 ns, below the
0.475 ns that the next partition's slow view allows at its inputs. The
partition's insertion delay from the clock pin, with the driver and late
derate, is 1.607 to 2.103 ns (mean 1.802 ns) at the slow corner and 0.680
to 0.880 ns at the fast corner.

The grade's timing model was compared with flat timing by the model check
on the grade's hand-off views. Every row of every port group, instance,
mode and corner is within 30 ps: the most optimistic is the partial-sum
hold of ``u_pair1`` at the slow corner (0.030 ns), and the model is
pessimistic by up to 0.407 ns on the chain inputs. The check still fails,
because the top presents faster edges at the chain inputs than the views
were characterized with (0.036 ns against 0.070 ns at ``err_in`` at the
slow corner), so the hold arcs at those pins are taken at a slower edge
than the top gives. The grade's partition drives its chain outputs with
sg13g2_buf_8, and those views used the transitions measured on release
1.2's top. The grade's views are now written with a boundary file of their
own (``flow/acs_pair_111/boundary.tcl``), which includes grade-3's
transitions, and with it the check passes on grade-3's top. The top rebuilt
with those views has not been signed off, so the item is open
(runs/grade-3.rst).

``make handoff-111`` writes the same 22 files as ``make handoff``, in
``build/handoff-111``, from the grade's final layouts. Both levels'
constraints carry the 9.000 ns period, and the partition's carry the
grade's budgets and the transition limit of its chain outputs.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure (release 1.1)
   * - The top is not signed off. Sign-off of ``elias_acs`` gives SIGNOFF
       OPEN on its mutant bar alone, which rests on a fault of the
       sign-off command (its proofs stop at a CPU limit that its patience
       setting does not raise), and so it fails its release bars.
       ``acs_pair`` gives SIGNOFF PASS and passes its release bars.
     - 24 of 30 mutants caught against a bar of 26; every top output of
       the eight survivors equals the unmutated design's over 480 runs of
       the bench (a simulation, not a proof)
   * - The timing model is pessimistic on the chain inputs, which are
       characterized at the slowest transition that any instance sees.
     - up to 0.514 ns of setup, slow corner
   * - The antenna gate and diffusion areas of the partition's pins carry
       no layer, so a diode or driver that a pin reaches only through
       Metal4 or Metal5 is counted at Metal3 as well.
     - 18 inputs and 55 outputs
   * - The top's cell count is about twice its estimate of 15,000.
     - 30,696 after synthesis, 32,858 placed
   * - Two partition nets of standard cells alone read just above the
       antenna limit in the GDS check, which check_antennas passes.
     - 200.3 (Metal2) and 200.5 (Metal4) against 200, within the check's
       allowance of 220; run antenna-2
   * - Density was not checked, no metal fill is inserted, and the kit's
       extra DRC rules are left out of the top's sign-off.
     - left to the chip; route-8 ran three of the six extra decks with no
       marker
