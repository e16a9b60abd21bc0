Elias-ACS bus plan
==================

The top ``elias_acs`` reaches its four partitions ``u_pair0`` to ``u_pair3``
over five kinds of bus. The command and error buses form a forward chain
that every partition registers once in its station and passes east. Each
partition returns its partial sum to the combiner in the top region. The
clock and the scan chains complete the set. The floorplan places the
partitions in a row east of the top region with 40 um channels between them
(Elias-ACS specification, Floorplan). Each partition blocks Metal1 to
TopMetal1, so a wire that crosses a partition must run on TopMetal2, which
is horizontal and is shared with the top's supply stripes.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Route
     - Layer
     - Repeaters
     - Stations
     - Cycles
   * - command
     - 48
     - top to ``u_pair0``, then each partition's east pins to the next one's
       west pins
     - Metal3 pins, straight across each channel
     - none
     - one register in each partition's station
     - 1 a hop
   * - error
     - 33
     - as command
     - as command
     - none
     - as command
     - 1 a hop
   * - partial sum of ``u_pair0``
     - 41
     - west pins of ``u_pair0`` to the capture registers beside the combiner
     - Metal2 to Metal5 in the top region
     - as the flow inserts them
     - capture register in the top
     - 1
   * - partial sum of ``u_pairk``, k = 1 to 3
     - 41 each
     - west pins of ``u_pairk`` over the nearer partitions to the capture
       registers
     - TopMetal2 over the partitions, one track a bit
     - two a bit: in the channel west of the partition and beside the top
       region, both at the bit's track height
     - capture register in the top
     - 1
   * - ``core_clk``
     - 1 to each partition
     - top root to each partition's west pin
     - TopMetal2 over the nearer partitions
     - clock buffers in the channels and the top region
     - none
     - insertion delay only
   * - scan
     - 4 to each partition
     - top ports to each partition's west pins
     - TopMetal2 over the nearer partitions
     - as the flow inserts them
     - none
     - 1 shift cycle a flop

The measured figures of the routed layout are given in the last section.

Method
------

Repeaters and layers follow Optimal Repeater Insertion for N-Tier Multilevel
Interconnect Architectures. Section II sizes each wiring tier so that its
longest wire meets a share beta of the clock period, with beta = 0.25 on the
first tier. Section III gives the number of repeaters on a wire as a factor
zeta of Bakoglu's optimum, where the optimum makes the delay of each
repeater equal to that of the wire segment it drives. Here the layers are
fixed by the kit and the floorplan, so the method is used the other way
round: for each bus the longest segment between repeaters is held to
beta = 0.25 of the 10 ns period (2.5 ns), and the repeater count is taken
from Bakoglu's optimum.

For a wire of length L with resistance r and capacitance c per unit length,
driven by repeaters of output resistance R0 and input capacitance C0, the
optimum count is

   k = L * sqrt(0.4 r c / (0.7 R0 C0))

The figures are taken from the kit. TopMetal2 is 2.0 um wide at a pitch of
4.0 um with 0.0145 ohm a square (r = 7.25 ohm/mm). Its capacitance to
ground from the technology LEF is 0.090 fF/um (plate 3.23e-6 pF/um2 over the
width and 4.18e-5 pF/um of fringe on each side). The repeater is
sg13g2_buf_8, with C0 = 8.0 fF and R0 = 0.55 kOhm from the slope of its
delay table in the slow Liberty (sg13g2_buf_4: 3.5 fF and 1.09 kOhm).

For the longest return, from ``u_pair3`` at x = 4020 um to the top region at
x = 1100 um, L is about 2.9 mm. Then 0.4 r c L^2 is 2.2 ps and
0.7 R0 C0 is 3.1 ps, so k is about 0.8. TopMetal2 is thick enough that its
own delay is negligible and the wire is a lumped load of about 260 fF plus
coupling. One repeater drives the whole crossing (zeta = 1). Its delay at
the slow corner is about 0.1 ns + 0.55 kOhm x 0.4 pF = 0.3 ns, well inside
2.5 ns. A second repeater beside the top region isolates the crossing from
the capture logic. The first repeater stands in the channel west of the
partition at the bit's track height, and the partition's output buffer
drives the wire up or down the channel to it (at most about 600 um on the
channel's vertical layers).

The command and error hops are 40 um of Metal3 across a channel. Their
delay is that of the station's output buffer and is about 0.1 ns, so no
repeater is needed.

Tracks
------

The pins of a partition lie in the band between its two memories, about
220 um tall, which holds about 40 TopMetal2 tracks between the supply
stripes. 123 partial-sum bits cross ``u_pair0``, 82 cross ``u_pair1`` and
41 cross ``u_pair2``. The scan inputs and outputs of ``u_pair1`` to
``u_pair3`` (12 nets), and ``scan_en``, ``scan_mode`` and ``core_rst_n``,
which reach every partition, cross them too, as does the ``core_clk``
trunk. Each crossing net is therefore given a TopMetal2 track of its own,
spread evenly over the core (138 nets on 204 free tracks, about one every
8.6 um). Tracks within 8 um of the partitions' clock pin are left to the
trunk. Over a partition there is no vertical layer to change height on, so
a net must reach its track in a channel and keep it across the partition.

Every crossing net has a repeater at its track's height in each channel
where it starts or ends: the channel west of its partition and the channel
beside the top region, and for the three nets that reach every partition,
the channel west of each. The repeaters are placed on the row whose pin
lies nearest the track and are fixed there before legalization, so both
ends of every crossing segment lie under the same track. The rows are
3.78 um apart and the tracks at least 4.0 um, so no two repeaters of a
channel share a row. The pins of each partition are assigned to tracks in
the order of their heights, so the nets of one partition do not cross each
other on their way along the channel. The bits of the three partitions are
interleaved. The repeaters and the nets between them are excluded from
timing repair, which would otherwise place its own buffers over the
partitions and legalize them into different channels, so that one net
crosses a partition more than once.

Both the router's capacity reduction and the TopMetal2 pitch matter here.
A routing cell holds one or two TopMetal2 tracks, so the layer is routed at
full capacity. A reduction of 15% rounded the capacity of half the cells
to nothing and left the crossing overflowed.

Measured
--------

The lengths below are measured on the routed layout of release 1.1 (top
after its repair stage, partition of route-2) by the project's own bus
report (``make bus-report``, excerpt in
``runs/release-1.1/bus_lengths.txt``). The bus slack is that of the same
run, by the flat timing script (``scripts/flat_timing.sh``).

The table gives, for each bus of each instance, the routed length of its
longest bit from the register or pin that drives it to the one that
takes it, the longest wire between repeaters, the repeaters on that bit
and the cycles it takes.

.. list-table::
   :header-rows: 1

   * - Bus
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
   * - command, path / longest wire (um)
     - 645 / 645
     - 41 / 41
     - 41 / 41
     - 41 / 41
   * - error, path / longest wire (um)
     - 274 / 274
     - 41 / 41
     - 41 / 41
     - 41 / 41
   * - command and error, repeaters and cycles
     - 1, 1
     - 0, 1
     - 0, 1
     - 0, 1
   * - partial sum, path / longest wire (um)
     - 278 / 168
     - 2105 / 1085
     - 3199 / 2139
     - 4270 / 2924
   * - partial sum, repeaters on the longest bit and cycles
     - 3, 1
     - 3, 1
     - 2, 1
     - 2, 1
   * - partial sum, TopMetal2 on the longest bit (um)
     - 0
     - 944
     - 1911
     - 2861
   * - scan in, path / longest wire (um), repeaters
     - 1150 / 1120, 2
     - 3156 / 1060, 4
     - 4161 / 1941, 5
     - 5104 / 2899, 6
   * - scan out, path / longest wire (um), repeaters
     - 1157 / 1137, 2
     - 3317 / 1666, 3
     - 4273 / 1969, 3
     - 5218 / 2891, 3
   * - ``core_clk``, path (um) and buffers from the root
     - 2154, 4
     - 3199, 5
     - 4244, 6
     - 4245, 6
   * - ``core_clk`` on TopMetal2 (um)
     - 939
     - 1883
     - 2814
     - 2814

Every command and error hop, and every partial sum, is taken by exactly one
register, so each bus takes one cycle as planned. The partial sums of
``u_pair0`` do not cross a partition and have no fixed repeater; the three on
its longest bit were added by timing repair, as was the one on the longest
command bit of ``u_pair0``. The clock rows count the whole of each net on
the way, so ``u_pair2``, whose pin buffer hangs on the segment that runs
on to ``u_pair3``'s channel, reads the same length as ``u_pair3``.
The partial-sum valid bit also feeds logic ahead of its capture register.
Every crossing partial-sum bit of ``u_pair1`` to ``u_pair3`` runs on
TopMetal2 over the partitions and the margins (``make check-layout``, 164
bits), and the longest wire between repeaters is the TopMetal2 crossing of
``u_pair3`` at 2924 um. The rest of each path is the climb along the
channel from the partition's pin to the track, mostly on Metal4.

At the slow corner the flat timing of the whole block leaves at least
5.8 ns of setup slack on every functional bus, far inside the share of
beta = 0.25 of the period that the method allows for one wire.

The scan buses (two inputs and two outputs for each partition) run at
25 MHz in ``shift`` and take one shift cycle a flop. The chains pass the
project's scan shift simulation on the final netlists of both levels.

Bus slack
~~~~~~~~~

Flat timing of release 1.1 (both netlists on sign-off's parasitics) gives
the worst setup at the slow corner and the worst hold at the fast corner of
each bus, scan kept apart. ``runs/release-1.1/buses.txt`` holds the
report.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bus
     - Setup, ``func`` (ns)
     - Hold, ``func`` (ns)
     - Setup, ``shift`` (ns)
     - Hold, ``shift`` (ns)
   * - ``u_pair0``
     - command
     - 6.968
     - 0.300
     - 36.068
     - 0.300
   * - ``u_pair0``
     - error
     - 7.616
     - 0.191
     - 36.716
     - 0.191
   * - ``u_pair0``
     - psum
     - 5.828
     - 0.691
     - 34.928
     - 0.692
   * - ``u_pair0``
     - scan
     - 3.451
     - 0.325
     - 32.551
     - 0.325
   * - ``u_pair1``
     - command
     - 6.152
     - 0.332
     - 35.252
     - 0.332
   * - ``u_pair1``
     - error
     - 6.887
     - 0.361
     - 35.987
     - 0.361
   * - ``u_pair1``
     - psum
     - 6.612
     - 0.542
     - 35.712
     - 0.542
   * - ``u_pair1``
     - scan
     - 2.805
     - 0.438
     - 31.905
     - 0.438
   * - ``u_pair2``
     - command
     - 6.130
     - 0.349
     - 35.230
     - 0.349
   * - ``u_pair2``
     - error
     - 6.864
     - 0.378
     - 35.964
     - 0.378
   * - ``u_pair2``
     - psum
     - 6.359
     - 0.522
     - 35.459
     - 0.522
   * - ``u_pair2``
     - scan
     - 2.429
     - 0.487
     - 31.529
     - 0.487
   * - ``u_pair3``
     - command
     - 5.978
     - 0.409
     - 35.078
     - 0.409
   * - ``u_pair3``
     - error
     - 6.721
     - 0.438
     - 35.821
     - 0.438
   * - ``u_pair3``
     - psum
     - 5.997
     - 0.582
     - 35.097
     - 0.582
   * - ``u_pair3``
     - scan
     - 2.523
     - 0.548
     - 31.623
     - 0.548

Every bus closes. The tightest functional hold is the error bus into
``u_pair0`` at +0.191 ns (+0.231 ns on route-9). The tightest setup
outside scan is the partial sum of ``u_pair0`` at +5.828 ns (+5.912 ns on
route-9).

The 111 MHz grade
-----------------

The grade at 9.0 ns keeps the buses, layers, tracks and repeater places
above, because its top is built by the same scripts on the same outlines
and pins. The figures below are measured on its routed layout (run grade-3,
``make bus-report-111``, excerpt in ``runs/grade-3/bus_lengths.txt``) and
by its flat timing at 9.0 ns (``runs/grade-3/flat_timing.txt``). Each bus
still takes one cycle: every command and error hop and every partial sum is
taken by exactly one register.

.. list-table:: Longest bit of each bus in the grade
   :header-rows: 1

   * - Bus
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
   * - command, path / longest wire (um), repeaters
     - 573 / 573, 0
     - 45 / 41, 1
     - 41 / 41, 1
     - 41 / 41, 0
   * - error, path / longest wire (um), repeaters
     - 151 / 151, 0
     - 41 / 41, 0
     - 41 / 41, 0
     - 41 / 41, 0
   * - partial sum, path / longest wire (um), repeaters
     - 313 / 170, 3
     - 2062 / 1085, 3
     - 3155 / 2139, 2
     - 4180 / 2924, 2
   * - partial sum, TopMetal2 on the longest bit (um)
     - 0
     - 939
     - 1911
     - 2861
   * - ``core_clk``, path (um) and buffers from the root
     - 2161, 3
     - 3207, 4
     - 4196, 5
     - 4197, 5

.. list-table:: Bus slack in the grade at 9.0 ns (setup at slow, hold at fast)
   :header-rows: 1

   * - Instance
     - Command, setup / hold (ns)
     - Error, setup / hold (ns)
     - Partial sum, setup / hold (ns)
     - Scan (``func``), setup / hold (ns)
   * - ``u_pair0``
     - 6.367 / 0.271
     - 6.049 / 0.265
     - 4.927 / 0.695
     - 2.314 / 0.346
   * - ``u_pair1``
     - 5.852 / 0.454
     - 5.190 / 0.316
     - 5.701 / 0.538
     - 1.972 / 0.385
   * - ``u_pair2``
     - 5.849 / 0.467
     - 5.188 / 0.329
     - 5.406 / 0.469
     - 1.716 / 0.471
   * - ``u_pair3``
     - 5.693 / 0.355
     - 5.032 / 0.387
     - 5.206 / 0.462
     - 1.455 / 0.471

Every bus closes at 9.0 ns. The tightest functional setup is the partial sum
of ``u_pair0`` at +4.927 ns, whose valid bit also feeds a synthesis clock
gate in the top, and the tightest hold is the error bus into ``u_pair0`` at
+0.265 ns. The partitions' mean clock arrivals at the slow corner are
2.291, 2.486, 2.676 and 2.695 ns, so the trunk hops are 0.195, 0.190 and
0.019 ns, inside the bound of about 1.1 ns that the 6.0 ns partial-sum
budget allows (Elias-ACS specification, 111 MHz grade). In ``shift`` every
bus has more than 31 ns of setup slack and the same hold.
