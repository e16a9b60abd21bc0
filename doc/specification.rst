Elias-ACS specification
=======================

Elias-ACS separates colliding AIS transmissions received on eight antennas.
Samples of both AIS channels (two samples per bit, 19.2 ksps) are written
into slot memories. A constant-modulus beamformer is swept over each stored
slot once per source, and each resulting beam is demodulated and decoded into
messages. The block is built in IHP SG13G2 at 100 MHz. It has two levels: the
top ``elias_acs`` and the partition ``acs_pair``, which is placed four times
(``u_pair0`` to ``u_pair3`` from west to east, one per antenna pair).

The ports, stream formats and message format are given in the interface
specification (Elias-ACS interface). Chip-level use is described in the
integration notes (Elias-ACS integration notes). The review of this plan is
kept in the design review table (Elias-ACS design review).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``elias_acs``
     - top level
     - ingress, dispatch, covariance, sequencer, combiner, re-detector,
       message queue; ``u_covar_mem`` and ``u_msg_mem``
   * - ``acs_pair``
     - hardened partition
     - station, capture, lane; ``u_slot_mem0`` and ``u_slot_mem1``;
       ``u_pairk`` holds antennas 2k and 2k+1
   * - ``core_clk``
     - clock, 100 MHz (10.000 ns)
     - every unit except the ingress write side, both levels
   * - ``cap_clk``
     - clock, 24.576 MHz (40.690 ns)
     - ingress write side only; asynchronous to ``core_clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 25 MHz (40.000 ns)

``scan_mode`` bypasses the reset synchronizers and holds the root clock
gates open. The gates that synthesis adds for load enables open on
``scan_en`` instead, so in capture (``scan_mode`` = 1, ``scan_en`` = 0) every
register bank still loads only when enabled and the block behaves exactly as
in ``func``. Scan chains never mix clocks, so the ingress write side has a
chain of its own.

The only crossings between the clocks are inside the ingress: the Gray write
and read pointers, the flush request and acknowledge of the reset handshake,
and each reset into the other domain. All of them pass through two-stage
synchronizers (``acs_sync``).

Data flow
---------

Samples enter on ``s_axis_*``. A sample instant of one channel is two beats
of four antennas each. Configuration beats travel in the same stream. The
ingress writes beats into an eight-entry asynchronous FIFO, and everything
behind it runs on ``core_clk``.

Dispatch assembles instants, keeps the pending configuration of each channel
and frames slots. For every instant that belongs to a slot it sends four
sample commands (one per partition) on the command bus and hands the instant
to covariance. Covariance accumulates R = sum x x^H (36 entries, upper
triangle) for the current slot of each channel in ``u_covar_mem``.

A slot is complete when exactly 512 instants have arrived between its start
flag and the next start flag of the same channel. The sequencer then takes
the slot as a job. For each source s (0 to S-1) it reads column s of the
slot's covariance, normalizes it into eight weight seeds, sends them on the
command bus, runs K update sweeps and one final pass over the slot's 512
samples. The combiner adds the four partial sums of each sample, computes the
modulus error and sends it back on the error bus, and passes the beam of a
final pass to the re-detector. The re-detector demodulates and decodes the
beam and writes each new valid message into the message queue, which sends
it on ``m_axis_*``.

Every partition registers the command and error buses once in its station
and forwards them east. Capture writes the pair's samples into the slot
memory of their channel (port A). The lane reads port B during a sweep,
forms the partial sum, holds the samples in a delay line until their error
arrives, and updates the weights.

Configuration
~~~~~~~~~~~~~

Each channel has a pending configuration, written by configuration beats of
that channel. At a slot start flag the pending configuration is copied into
the new slot's record. A job carries the record of its slot, and the
sequencer and combiner use that copy for all sweeps of the job. A
configuration beat therefore takes effect with the first slot whose start
flag follows it.

.. list-table:: Configuration fields and their bounds
   :header-rows: 1

   * - Field
     - Width
     - Range used
     - Reset value
   * - step size ``mu``
     - 16
     - 0 to 65535
     - 64
   * - target modulus ``r2``
     - 16
     - 0 to 65535
     - 4096
   * - sources S
     - 4
     - 1 to 8; 0 reads as 1, 9 to 15 as 8
     - 2
   * - update sweeps K
     - 8
     - 1 to ``KMAX``; 0 reads as 1, larger values as ``KMAX``
     - 4

``KMAX`` is 255 with ``LANE_MULTS`` = 2 and 127 with ``LANE_MULTS`` = 1.

Slot framing
~~~~~~~~~~~~

Each channel has a slot counter (12 bits, from 0 at the first start flag
after a core reset), a slot half (the slot counter's low bit) and an instant
index. After a core reset, instants of a channel are ignored until its first
start flag. The instant that carries a start flag is index 0 of a new slot.
Instants 0 to 511 are written into the slot memory half and accumulated into
the covariance buffer of the slot's parity. A 513th instant without a flag
marks the slot long, and it and later instants of the slot are neither
written nor accumulated. At the next start flag the finished slot becomes a
job if it had exactly 512 instants. Otherwise it is discarded and counted.

A half of the slot memory, and the covariance buffer of the same parity, are
rewritten from the start flag of slot n+2. At that flag the sequencer
abandons any job of slot n of the same channel, active or waiting. A job
that is waiting is dropped with all its sources counted as abandoned. An
active job finishes the sweep in progress. Its sources whose final pass has
not started are counted as abandoned, and its end is reported as usual.
Samples that a sweep reads while capture rewrites the same words may come
from either slot.

Jobs and sweeps
~~~~~~~~~~~~~~~

The sequencer holds one waiting job per channel and runs one job at a time,
in the order in which the jobs became complete. At a start flag dispatch
reports the finished slot (``slot_done`` or a discard) one cycle before the
start of the new one (``slot_start``). For source s of a job:

1. It reads the eight entries of column s from ``u_covar_mem`` when the port
   is free.
2. It normalizes them into seeds and issues eight seed commands (antenna 0
   to 7).
3. It issues K update sweeps and then one final pass. Each sweep command is
   followed by ``P`` cycles before the next command of the sequencer.
4. After the final pass of source S-1, or after an abandoned sweep, it
   reports the end of the job to the re-detector.

``P`` is 528 cycles with ``LANE_MULTS`` = 2 and 1040 with ``LANE_MULTS`` =
1, which is the time from a sweep command to the last weight update in
``u_pair3`` plus one cycle (see Sweep schedule). A sweep start in the bench
figure ``sweep_cycles`` therefore reads 528, within the limit of 540.

The worst case per slot, both channels at S = 8 and K = ``KMAX``, is
2 x 8 x 256 x 528 = 2.16 M cycles with two multipliers and
2 x 8 x 128 x 1040 = 2.13 M cycles with one, plus at most 23 cycles per
source for the column read and seeds, and up to 148 more while the column
read waits for the covariance port, against 2.67 M cycles in a slot of
26.67 ms.

Arithmetic
----------

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``sat_N`` clamps to
the range of an N-bit signed number, and products are exact. The reference
model and the RTL compute exactly the same values.

Covariance
~~~~~~~~~~

For an instant with samples x_a = (xr_a, xi_a), a = 0 to 7, each entry
(a, b) with a <= b is updated by

* re += xr_a * xr_b + xi_a * xi_b
* im += xi_a * xr_b - xr_a * xi_b

which is x_a conj(x_b). Both parts are 32 bits. The instant with the start
flag writes its products without the old value, which clears the buffer. The
entry index is ``a*8 - a*(a-1)/2 + (b - a)`` (0 to 35), and the word address
in ``u_covar_mem`` is ``{channel, half, index[5:0]}``. Bits 31:0 of a word
hold re and bits 63:32 hold im.

Seeds
~~~~~

Column s gives c_a = R[a][s] for a <= s and conj(R[s][a]) for a > s, eight
complex values of 32 bits. Let M be the largest of the sixteen values
``(v >= 0) ? v : ~v`` and h the position of its highest set bit (0 for M =
0). The seed of antenna a is ``c_a >>> (h - 13)`` when h >= 13 and
``c_a << (13 - h)`` otherwise, taken as 16 bits, which cannot overflow.

Lane
~~~~

Each antenna has a weight accumulator A = (Ar, Ai) of 24 bits. A seed sets
A = seed << 8. The weight used in the products is w = A >>> 8 (16 bits).
For sample n the partial sum of the pair is

* sr = sum over the two antennas of (wr * xr + wi * xi)
* si = sum over the two antennas of (wr * xi - wi * xr)
* p = (sr >>> 6, si >>> 6), 20 bits each, which cannot overflow.

This is w^H x. When the error e = (er, ei) of sample n arrives, each antenna
computes u = x conj(e), that is ur = xr * er + xi * ei and
ui = xi * er - xr * ei, and sets A = sat_24(A - (u >>> 2)) for both parts.

Combiner
~~~~~~~~

* y = p0 + p1 + p2 + p3 (22 bits each)
* v = (sat_16(yr >>> 6), sat_16(yi >>> 6))
* m = (vr * vr + vi * vi) >> 8 (unsigned)
* d = sat_16(m - r2)
* g = sat_16((d * mu) >>> 16)
* e = (sat_16((vr * g) >>> 8), sat_16((vi * g) >>> 8))

In an update sweep e is sent on the error bus. In a final pass v is sent to
the re-detector and no error is sent.

Update delay
~~~~~~~~~~~~

The weight used for sample n includes the updates of all samples up to
n - D, where D is 16 with ``LANE_MULTS`` = 2 and 8 with ``LANE_MULTS`` = 1.
Updates of the last D samples of a sweep land before the next sweep reads
its first weight, so every sweep starts from the weights after all 512
updates of the previous one.

Re-detector
~~~~~~~~~~~

For n >= 2 of a final pass, q[n] = vi[n] * vr[n-2] - vr[n] * vi[n-2] and the
level is l[n] = 1 when q[n] > 0, else 0. For n >= 4 the NRZI-decoded bit is
b[n] = 1 when l[n] = l[n-2], else 0. Phase 0 decodes the bits of even n and
phase 1 those of odd n, each in increasing n.

Each phase runs its own HDLC receiver on its bit stream with a count of
consecutive ones:

* A 1 when the count is below 5 is a data bit. The sixth 1 is not a data
  bit. A 1 after six ones is an abort: the frame is discarded and the
  receiver hunts for a flag.
* A 0 after exactly five ones is a stuffed bit and is dropped. A 0 after
  exactly six ones is a flag. Any other 0 is a data bit, which is ignored
  after an abort because the receiver is hunting.
* At a flag, an open frame is closed, and a new frame is opened. The last
  six data bits before a flag belong to the flag and are not part of the
  frame, also when the flag's leading 0 was taken as a stuffed bit. They are
  then the last 1 before that 0 and the flag's first five ones.
* While hunting, data bits are ignored.

A closed frame is valid when its length L in bits is a multiple of 8 between
32 and 240 and its CRC-16 (X.25: polynomial 0x1021 reflected, initial value
0xFFFF, bits in order of arrival) leaves the residue 0xF0B8. A frame that
exceeds 240 bits is discarded and the receiver hunts. The payload is the
first L - 16 bits, packed least significant bit first into bytes. The last
two bytes (the FCS) are the duplicate key with the payload length.

From release 1.2 a closed frame of 32 bits or more that is not valid is
rejected, and so is a frame that is discarded at its 241st bit. Each
receiver signals a rejection in the cycle of the bit that closes or
discards the frame. The two receivers take bits on alternate samples, so
their rejections never fall in one cycle, but the count adds both. An
abort, a close with fewer than 32 bits and the restart at the next beam
pass reject nothing. A phase decodes 254 bits of a pass (samples 4 to 511),
so a discard happens only when the opening flag starts at the first decoded
bit and no bit is stuffed, and a valid frame of 240 bits does not fit in a
pass with its flags.

Messages
~~~~~~~~

A valid frame becomes a message. Messages of a job are offered to the
message writer in the order of the sample index at which their closing flag
ends. A message whose key (payload length and FCS) equals the key of a
message already written to the queue in the same job is suppressed. A
message that does not fit whole in the queue is dropped and counted, and its
key is not entered, so a later copy can still be written. The queue holds
256 words: a message fits when the words written and not yet sent on
``m_axis`` plus its own words come to 256 or fewer. The key table has
16 entries; once it is full, later messages of the job are written without
the check. At the end of a job a status message is written, and the table is
cleared.

The status header carries the count of rejected frames from release 1.2.
The writer keeps it in a 6-bit register (``rejected``) that saturates at 63.
The header takes the register's value in the cycle in which the status
message is decided to fit, and the register clears in that same cycle, so a
rejection in that cycle counts towards the next status message. A status
message waits until the job's passes have drained, so every rejection of a
job's passes is counted before its status message.

Sweep schedule and loop latency
-------------------------------

The command and error buses form a forward chain. The top launches them into
``u_pair0``, and every station registers them once and drives them east. With
the sweep command in the top's launch register at cycle T, the registers of
``u_pairk`` for sample n are as follows (``LANE_MULTS`` = 2).

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
   * - station (sweep command)
     - T + k + 1
   * - port B address of sample n
     - T + k + 2 + n
   * - slot memory read register x[n]
     - T + k + 4 + n
   * - product register
     - T + k + 5 + n
   * - sum register
     - T + k + 6 + n
   * - partial-sum launch register
     - T + k + 7 + n
   * - top capture register of pair k
     - T + k + 8 + n
   * - alignment output (pairs 0 to 2 delayed by 3, 2, 1)
     - T + 11 + n
   * - combiner stages 1 to 5 (error launch register)
     - T + 12 + n to T + 16 + n
   * - station (error of sample n)
     - T + k + 17 + n
   * - update product register
     - T + k + 18 + n
   * - update delta register
     - T + k + 19 + n
   * - weight accumulator holds the update
     - T + k + 20 + n

The loop from partial-sum launch to weight update is therefore 13 cycles for
every instance: 4 + R + c + u with a return latency R = 1, a combiner depth
c = 5 and an update depth u = 3, against the limit of 16. The weight read
for sample m is the accumulator during cycle T + k + 4 + m, which includes
the update of sample n from m = n + 16 on (D = 16). The last update of
``u_pair3`` lands at T + 534, and the next sweep reads its first weight in
``u_pair3`` at T' + 7, so P = 528 leaves one cycle.

With ``LANE_MULTS`` = 1 a sample is read every second cycle (the read
register of sample n is at T + k + 4 + 2n), and each antenna's multiplier
takes beam operands in the cycles of that parity and update operands in the
other. The error of sample n reaches the station at T + k + 17 + 2n, which is
an update cycle, so the loop stays 13 cycles and D is 8. The last update of
``u_pair3`` lands at T + 1045, and P = 1040.

An extra station on any return bus adds one cycle to every loop and is
absorbed by the alignment.

Resets
------

Both resets are active low and asserted asynchronously. Each domain releases
its own reset through a reset synchronizer (``acs_reset_sync``), and each
partition has its own. In ``scan_mode`` the synchronizers are bypassed.

``cap_rst_n`` resets the ingress write side. ``core_rst_n`` resets every
``core_clk`` register of the top and the partitions, except the read side of
the ingress FIFO and the instant being assembled in dispatch. Neither reset
reaches the other domain's registers directly. Instead, the FIFO is emptied
by a handshake:

1. The write side raises a flush request while ``cap_rst_n`` is asserted or
   while it sees ``core_rst_n`` asserted through its own synchronizer. The
   request lowers ``s_axis_tready`` (a ``cap_clk`` register) and holds the
   write pointer, which has no reset.
2. The write pointer is cleared only once the same request has been seen
   on two ``cap_clk`` edges (``request_held``), at least two ``cap_clk``
   periods (81 ns) after the request rises. The count starts again with
   every request, also with one that rises within two cycles of the end of
   the previous flush. The read side sees the request within three
   ``core_clk`` cycles (30 ns), so the pointer's jump to 0, which is not a
   Gray step, reaches it only while it is already flushing.
3. The read side, once it sees the request, stops popping, clears the read
   pointer and the instant being assembled, and acknowledges when both
   pointers read 0.
4. The write side drops the request once both resets are released and the
   acknowledge is seen. ``s_axis_tready`` can rise in the next cycle, and a
   beat accepted then is written at address 0.

A core reset therefore first lowers ``s_axis_tready`` in ``cap_clk`` and only
then clears the core side of the FIFO. No beat is accepted while the write
side or the read side is being cleared, and no beat accepted before the
request is replayed after it.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Ports while asserted
   * - ``cap_rst_n``
     - ingress FIFO (both sides, by the handshake), the instant being
       assembled
     - configuration, slot framing, covariance, jobs, weights, queue
     - ``s_axis_tready`` = 0
   * - ``core_rst_n``
     - every core register of both levels, the ingress FIFO (both sides, by
       the handshake), the message queue
     - nothing
     - ``s_axis_tready`` = 0 from at most 3 ``cap_clk`` cycles after the
       assertion, ``m_axis_tvalid`` = 0

A beat accepted before ``cap_rst_n`` is asserted may be lost with the FIFO,
and so may a beat accepted in the three ``cap_clk`` cycles after
``core_rst_n`` is asserted. After a cap reset alone, dispatch ignores
instants until the next start flag of each channel. The slot in progress
keeps its count, so it is discarded at that flag unless no instant was lost. A message cut off by a core reset is not
completed. The next message begins with a header word marked by
``m_axis_tuser``, so a receiver discards the unfinished one.

Minimum lengths. Both clocks must run while either reset is asserted. Each
reset must stay asserted for at least 4 ``cap_clk`` cycles (163 ns, more
than 16 ``core_clk`` cycles), which covers the two-stage synchronizer of the other
domain with a cycle of margin and the reset synchronizers of the partitions.
Releases may come in any order. ``s_axis_tready`` rises at most 12
``cap_clk`` cycles after the later release. The top issues no command to the
partitions until 8 cycles after its own release, because the partitions'
synchronizers may release one cycle apart.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_slot_mem0``, ``u_slot_mem1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``acs_pair``
     - channel 0 and 1; address ``{half, index[8:0]}``; word = I and Q of
       antenna 2k (bits 15:0) and 2k+1 (bits 31:16); port A writes, port B
       reads
   * - ``u_covar_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``elias_acs``
     - 2 channels x 2 slots x 36 entries; read-modify-write, 74 cycles per
       instant
   * - ``u_msg_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``elias_acs``
     - message queue; port A writes, port B reads

Every macro sits behind a wrapper (``acs_slot_mem``, ``acs_covar_mem``,
``acs_msg_mem``) with its BIST pins held inactive, its bit masks all ones,
and A_DLY and B_DLY tied to 1. Clock-to-output at the slow corner is 7.4 to
7.55 ns for the 1024x32 and 5.2 to 5.4 ns for the others, so read data goes
straight into a register beside the pin. A port is enabled only in the cycles
in which it is accessed.

``u_covar_mem`` has one port. The read-modify-write of an instant holds it
for 74 cycles (reads at steps 0, 2 to 70 and writes at steps 3, 5 to 73),
and has priority. The instant that carries a start flag skips the reads. The sequencer reads a column entry only in a
cycle in which no read-modify-write holds the port, so under a stream
without gaps, from one channel or both, it waits 74 to 148 cycles.

Clocks and power
----------------

Every register of ``core_clk`` sits behind a root clock gate
(``acs_clock_gate``, an sg13g2_slgcp_1, whose test enable is ``scan_mode``).
A gate whose enable is tied to 1 clocks what must see every edge. Because
every branch then starts with the same cell, the tree builder balances a
handful of gates and needs no delay buffers in front of leaf clusters.
Register banks with a load enable get further clock gates from synthesis
behind the root gates, whose test enable is ``scan_en``.

.. list-table:: Root clock gates
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
   * - ``u_always_gate``
     - ``u_core_rst_sync``, the ``core_clk`` side of ``u_ingress``
     - 1
   * - ``u_dispatch_gate``
     - ``u_dispatch``
     - a beat taken, ``flush``, ``inst_ready`` or dispatch busy
   * - ``u_covar_gate``
     - ``u_covariance``, ``u_covar_mem``
     - ``inst_valid``, ``col_req`` or covariance busy
   * - ``u_record_gate``
     - ``u_job_table``, ``u_status_counts``
     - ``slot_start``, ``slot_done``, ``job_take``, any event, ``counts_clear``
   * - ``u_queue_gate``
     - ``u_msg_queue``, ``u_msg_mem``
     - ``push_valid`` or queue busy
   * - ``u_launch_gate``
     - ``u_cmd_launch``
     - ``seq_valid``, ``samp_valid`` or launch busy
   * - ``u_engine_gate``
     - sequencer, combiner, re-detector and message writer
     - ``job_valid`` or either engine busy flag
   * - ``u_free_gate`` (``acs_pair``)
     - reset synchronizer, station, ``lane_hold``, port A of both slot memories
     - 1
   * - ``u_lane_gate`` (``acs_pair``)
     - lane, port B of both slot memories
     - a sweep, a seed for the pair or an error at the station, or ``lane_hold``

No enable is registered, so the edge of the cycle in which a request is first
seen already passes. The rule for every gate is that its enable is 1 on each
edge on which a register of the gated unit takes a value that a later cycle
uses, and that no request to the unit is valid while it is 0. Data registers
that a valid flag qualifies may keep a stale value while the gate is closed.
The lane's products, sum and partial sum change for up to three edges after
the last update when the gate is held open, and hold their earlier value
when it closes, which is harmless because ``psum_i`` and ``psum_q`` are
undefined while ``psum_valid`` is 0. Each busy flag is built from the unit's
own registers, which hold while the gate is closed:

* Dispatch is busy while it holds a malformed-packet event, checks a packet,
  starts a slot, or has samples of an instant left to send or an instant
  that covariance has not taken. A first beat held for its second needs no
  edge until that beat or a flush arrives, and both are in the enable.
* Covariance is busy during a read-modify-write (74 cycles an instant), while
  a column read waits or is in flight, and while ``col_valid`` is high. Its
  memory enables are cleared on the last edge of that time.
* The job table and the status counts change only on the events in their
  enable, and an abandon flag clears on the edge after it is set, which its
  own event opens.
* The message queue is busy while a committed word has not been sent
  (``sent_pointer`` differs from ``commit_pointer``), so the gate is open for
  as long as ``m_axis_tvalid`` is 1, whatever ``m_axis_tready`` does.
* Command launch is busy until its start-up count ends and while
  ``cmd_valid`` is 1, which clears on the edge after a launch.

The lane gate opens while the station holds a sweep, a seed for its pair or
a valid error, and stays open while a hold counter in ``acs_pair`` (behind
the free gate) runs down. A sweep loads the counter with 529 (1040 with
``LANE_MULTS`` = 1), which covers the edge that loads the last update. An
error alone raises it to at least 2. Port B of each slot memory is on the
lane clock, so the read launch, the port B registers and the read registers
share one gated tree.

The engine gate is open while the job table holds a job or the sequencer or
re-detector is busy. The two busy flags are registers inside the gate. This
is safe because each flag stays set until its own work is done, and new work
reaches the engine only from the job table, whose flag opens the gate first.

Idle means capture and covariance running on both channels while the lanes
and the re-detector wait. The idle standard-cell power must be at most 15% of
the full-load power at each level.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the height of the partitions' clock
pins. A root buffer beside the pin (``clock_root``, sg13g2_buf_16) drives the
top's own tree and a trunk along the partitions' central band. In the
channel west of each partition a trunk buffer (``clock_trunk_k``,
sg13g2_buf_16) drives the next segment east, 960 um over the partition on
TopMetal2, and a pin buffer (``clock_pin_k``, sg13g2_buf_16) drives that
partition's clock pin alone, so every clock pin sees the same short net and
stays inside the transition range of the partition's timing views. The last
segment ends at ``clock_pin_3`` and has no trunk buffer.

The tree builder sees only the top's registers, whose branches all start at
a root gate, so it balances gates and not leaves. Its delay buffers stand in front of gates, and those behind a
gate are stopped with it. A gated region narrower than the buffer distance
gets all sixteen branches on its root buffer, so every clock buffer that
drives more than eight loads is given one more level, a copy of itself for
each group of eight nearby loads, to meet the Liberty fanout limit.

The partitions are clocked one trunk hop later each going east, and the
top's registers are balanced against ``u_pair0``'s. After the tree is built,
delay stages (sg13g2_dlygate4sd1_1) are added one at a time ahead of
whichever branch is early, the top's tree or the trunk, until the mean clock
arrival at the top's registers is within half a stage of the arrival at
``u_pair0``'s clock pin plus the partition's insertion (the
``max_clock_tree_path`` of its slow view).

The hop s between neighbours is bounded by three paths:

* Forward chain, hold. The station of ``u_pairk`` launches on its own clock
  and the station of ``u_pairk+1`` captures one hop later. Two abutting
  partitions on equal clock pins meet hold by 0.54 ns at the fast corner and
  1.33 ns at the slow corner (their views alone, no channel wire), so s must
  stay below 0.45 ns at the fast corner after the 50 ps uncertainty and the
  derates. The top's hold repair can pad the 40 um channel nets where that
  margin runs out.
* Partial sum, setup. The capture registers are balanced to ``u_pair0``, so
  the partial sum of ``u_pairk`` leaves k hops late and its 7.0 ns output
  budget shrinks to 7.0 - k s for the TopMetal2 wire, the repeaters and
  setup. With the longest bit about 1.5 ns this allows s up to about 1.8 ns.
* Command and error launch into ``u_pair0``, both ways. Balanced clocks give
  the 4.0 ns input budget unchanged, and hold needs only the partition's
  fast hold time (at most 0.43 ns) against the top's clock-to-output and wire.

The built tree is measured by the flat timing script, by level and by
instance, in the run records.

Floorplan
---------

Partition. The core is a rectangle 900 um wide and 1170 um tall (aspect
1.3). ``u_slot_mem0`` (685.49 x 385.37 um) sits centred against the north
edge in R0 and ``u_slot_mem1`` centred against the south edge in MX, so both
pin edges face a central band 399 um tall. Each macro has a 20 um keep-out
halo. Strips 107 um wide remain at the west and east edges beside the
macros. The band holds capture and the lane, the west strip the station
inputs and the partial-sum launch, and the east strip the chain outputs. All
partition pins are on the west and east edges, the outputs to the east at
the same heights as their inputs to the west. The partition routes on Metal1
to Metal5 and TopMetal1 and leaves TopMetal2 to the top. The top closes
TopMetal1 over each partition itself, because the partition's abstract
leaves the layer open between the supply stripes. Every net that crosses a
partition (the partial sums of ``u_pair1`` to ``u_pair3``, their scan
inputs and outputs, ``scan_en``, ``scan_mode`` and ``core_rst_n``) has a
TopMetal2 track of its own, reached in a channel, with a fixed repeater at
that height in each channel where the net starts or ends. The bus plan
gives the tracks.

Utilization is the standard-cell area over the core area left free by the
macros and their halos, 52% at placement. It is measured by the project's
floorplan check. Sign-off's utilisation_pct counts the macros too and reads
about 78% for the same layout.

Top. The die is about 1235 um tall and 4940 um wide. From west to east it
holds the top region, ``u_pair0``, ``u_pair1``, ``u_pair2`` and ``u_pair3``,
all in R0, with 40 um channels between neighbours and between the top region
and ``u_pair0``. In the top region the ingress and message queue sit by the
west pins, ``u_covar_mem`` along the north edge and ``u_msg_mem`` along the
south edge with their pins facing inward, and the combiner and sequencer at
the east side next to ``u_pair0``.

Power grid. The partition has Metal1 rails, Metal5 stripes crossing the
SRAMs' Metal4 supply pins, and TopMetal1 stripes that are its supply pins.
The top adds TopMetal2 stripes across the whole die that connect to every
TopMetal1 stripe below. The static IR-drop limit of 3% is split as 1.5% in
the partition and 1.5% at the top.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV derates and
an uncertainty of 3% of the period, hold at the slow and fast corners with
50 ps. Top port budgets count from the mean clock arrival at the registers.

Parasitics are extracted from each routed layout with the kit's rule file,
which gives nominal values only. The slow corner takes the extracted
capacitance times 1.12 and the fast corner times 0.88, the typical corner
takes it unscaled, and resistance is never scaled. These are the factors
that sign-off applies, and the partition's timing views used by the top's
flow, its sign-off and the hand-off are written from the same extraction of
each corner.

The partition's port budgets follow from the chain. Command and error
outputs leave a station register at the east edge and enter the next
partition's station register through a 40 um channel, and the partial sum
leaves a launch register at the west edge for a capture register beside the
combiner, up to 3.8 mm away on TopMetal2.

.. list-table:: Partition port budgets (``func``, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Budget
     - Left for the other side
   * - ``cmd_in_*``, ``err_in_*``
     - 4.0 ns input delay
     - 4.0 ns from the upstream register to the pin
   * - ``cmd_out_*``, ``err_out_*``
     - 6.0 ns output delay
     - 6.0 ns from the pin to the downstream register
   * - ``psum_*``
     - 7.0 ns output delay
     - 7.0 ns of TopMetal2 wire, repeaters and setup
   * - ``pair_id``
     - static, tied at the top
     -

111 MHz grade
-------------

A second speed grade of release 1.2 runs ``core_clk`` at 9.000 ns
(111 MHz). It is built from the same sources (the partition as released and
the top with the rejected-frame count and the flush mend), so every cycle
count above, the loop of 13 cycles and the sweep of 528 cycles are
unchanged. Both levels are
implemented again from synthesis in a flow variant of their own (``g111``),
with the same outlines, memories, pins and grid. The capture clock, scan
shift at 25 MHz and the top's port budgets to the channelizer and the payload
processor (16.0, 5.5 and 5.0 ns) do not change with the grade. The setup
uncertainty is 3% of the period (0.270 ns) and the hold uncertainty stays
50 ps.

Timed at 9 ns, release 1.2's layouts show where the grade's work lies.

.. list-table:: Release 1.2's layouts timed at 9.000 ns (slow corner, ``func``)
   :header-rows: 1

   * - Path
     - Slack at 10 ns
     - Slack at 9 ns
   * - ``u_lane.read_channel`` to the beam product registers
     - +0.565 ns
     - -0.405 ns (24 endpoints, 6 an instance)
   * - slot memory port B to the lane's read registers
     - +1.266 ns
     - +0.296 ns
   * - ``core_rst_n`` bound into ``u_pair3`` (top's sign-off)
     - +1.295 ns
     - +0.295 ns
   * - ``m_axis_tready`` to the message queue's output registers
     - +1.392 ns
     - +0.422 ns

The failing paths start at the lane's channel select (``read_channel``),
which chooses between the two memories' read words. Its register drives
0.130 pF through chains of small buffers, and the fan-out alone takes
2.43 ns of the 8.47 ns path before the multiplier starts, so the fix
expected is stronger buffering or a copy of the select for each part of the
multiplier. The memory read path has no logic to repair. The memory's
access time is 7.83 ns with the late derate, and the read registers are
clocked 0.42 ns ahead of the memory's ``B_CLK``, so the margin rests on the
partition's clock tree, which must clock those registers no earlier than the
memory. After the tree is built, delay stages (sg13g2_dlygate4sd1_1) are put
in front of the read registers of each leaf net until none is clocked ahead
of its memory in the flow's estimate. The grade's run records give this
path's slack for every run. The
reset bound is a maximum delay, which gains nothing from the lower
uncertainty. It counts from the mean clock arrival at the top's registers
(about 2.5 ns), so it leaves about 6.5 ns from the pin to the partition's
synchronizer, whose view gives 3.13 ns for that pin. Flat timing reads the
same path with 2.8 ns to spare.

The partition's port budgets are set from the top's bus timing. Flat timing
of release 1.2 leaves at least 5.8 ns of setup slack on every functional
bus at 10 ns, so the outside of each bus needs far less than its budget.
The partition's outputs keep the time that their inside share had at 10 ns
and give the whole nanosecond to the outside share. The chain inputs keep
their 4.0 ns outside budget, so their inside share drops from 5.70 to
4.73 ns, of which 1.59 ns is used. A chain hop's output and input budgets
still add up to one period. The outside need in the table is the worst
bit's flat path in release 1.2 less the partition's own share of it, both
at 10 ns.

The chain outputs must also arrive at the next partition within the
transition that its view allows (0.475 ns at the slow corner). The station's
output registers sit at the west edge and their port buffers drive about
0.9 mm of wire to the east pins, so the grade's constraints hold
``cmd_out_*`` and ``err_out_*`` to 0.400 ns.

.. list-table:: Partition port budgets at 9.000 ns (from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Budget
     - Left inside the partition
     - Outside need measured at 10 ns
   * - ``cmd_in_*``, ``err_in_*``
     - 4.0 ns input delay
     - 4.73 ns
     - 2.1 ns, station to pin of the upstream partition
   * - ``cmd_out_*``, ``err_out_*``
     - 5.0 ns output delay
     - 3.73 ns
     - 1.4 ns, channel and downstream station
   * - ``psum_*``
     - 6.0 ns output delay
     - 2.73 ns
     - 2.7 ns, TopMetal2 wire, repeaters and capture setup (``u_pair3``)
   * - ``scan_*``
     - 4.0 ns input and output delay
     - 4.73 ns
     - timed at 9 ns in ``func`` and at 40 ns in ``shift``

The trunk hop s between neighbouring partitions is bounded again for the
grade. The partial sum of ``u_pair3`` leaves three hops late, so its 6.0 ns
budget must still cover the 2.7 ns outside need, which allows s up to about
1.1 ns. Release 1.2's hops were 0.19, 0.17 and 0.01 ns at the slow corner.
The partial sums' valid bit is also taken at a synthesis clock gate in the
top, clocked about 0.8 ns ahead of the capture registers, which leaves it
4.9 ns at 9 ns. The hold bound of the chain hop depends on the partition's
fast view, so it is read again from the grade's own views, and the flat
timing of the grade gives the built hops.

In ``func`` the message stream keeps 3.23 ns from the mean clock arrival to
the ``m_axis`` pins. ``m_axis_tready`` keeps 3.73 ns from the mean arrival,
but its registers in the message queue were clocked 0.37 ns early in release
1.2, so it had 3.36 ns, and it reaches no memory pin.

Hold does not scale with the period. The grade's trees are built again, so
the hold figures of release 1.2 (+0.081 ns in the partition and +0.046 ns
at the top, fast corner) are not carried over, and hold repair runs with the
same margins as in release 1.2. The partition's timing views are written one
corner a session from sign-off's extraction of the grade's routed partition,
and the grade's top is balanced against the insertion delay those views
give.

The root clock gates and their enables are the same cells and logic. An
enable path starts at a register behind a gate and ends at a gate near the
root, so it loses the tree's insertion delay. At 9 ns on release 1.2's
layouts the tightest is the engine gate's enable with 1.64 ns. The grade is
judged on its own final layouts by the same own checks as release 1.2: flat
timing across both levels at 9 ns in both modes and corners, the loop
latency on the grade's netlists, and idle power on the grade's layouts at
9 ns. The flat timing script fails when the period it timed differs from the
period of the level's locked limits.

Top units
---------

The top's units and the signals between them are listed below. All are on
``core_clk`` except the ingress write side. ``eng_clk`` is the output of the
engine's root clock gate, and ``rst_n`` is the synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``acs_ingress``
     - ``cap_clk``, ``core_clk``
     - AXI4-Stream sink, eight-entry FIFO with Gray pointers, flush handshake
   * - ``acs_dispatch``
     - ``core_clk``
     - instant assembly, pending configuration, slot framing, sample commands
   * - ``acs_covariance``
     - ``core_clk``
     - read-modify-write of ``u_covar_mem``, column reads for the sequencer
   * - ``acs_job_table``
     - ``core_clk``
     - one waiting job per channel, abandon of waiting jobs
   * - ``acs_cmd_launch``
     - ``core_clk``
     - command bus arbitration and launch register, quiet after reset
   * - ``acs_sequencer``
     - ``eng_clk``
     - column read, normalization, seeds, sweeps, job end
   * - ``acs_combiner``
     - ``eng_clk``
     - partial-sum capture and alignment, error, error launch, beam
   * - ``acs_redetector``
     - ``eng_clk``
     - differential detection, two HDLC receivers, duplicate table, message
       writer
   * - ``acs_status_counts``
     - ``core_clk``
     - the four status counts
   * - ``acs_msg_queue``
     - ``core_clk``
     - ``u_msg_mem`` write and read pointers, output register stage

.. list-table:: Signals between the top units
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``beat_valid``, ``beat_ready``, ``beat_data[63:0]``,
       ``beat_user[2:0]``, ``beat_last``
     - ingress
     - dispatch
     - FIFO output, popped when both are 1
   * - ``flush``
     - ingress
     - dispatch
     - the read side is being cleared; discard a held first beat
   * - ``inst_valid``, ``inst_ready``, ``inst_data[127:0]``,
       ``inst_channel``, ``inst_half``, ``inst_first``
     - dispatch
     - covariance
     - one instant (antenna j in bits 16j+15:16j), first instant of a slot
   * - ``samp_valid``, ``samp_ready``, ``samp_op[2:0]``,
       ``samp_addr[11:0]``, ``samp_data[31:0]``
     - dispatch
     - command launch
     - sample write commands
   * - ``slot_start``, ``slot_start_channel``, ``slot_start_half``
     - dispatch
     - job table, sequencer
     - a start flag; the half named is rewritten from now on
   * - ``slot_done``, ``slot_done_channel``, ``slot_done_half``,
       ``slot_done_number[11:0]``, ``slot_done_mu[15:0]``,
       ``slot_done_r2[15:0]``, ``slot_done_sources[3:0]``,
       ``slot_done_sweeps[7:0]``
     - dispatch
     - job table
     - a complete slot with its configuration, sources and sweeps already
       clamped
   * - ``job_valid``, ``job_take``, ``job_channel``, ``job_half``,
       ``job_number[11:0]``, ``job_mu``, ``job_r2``, ``job_sources``,
       ``job_sweeps``
     - job table
     - sequencer
     - the oldest waiting job; ``job_take`` removes it
   * - ``col_req``, ``col_channel``, ``col_half``, ``col_source[2:0]``
     - sequencer
     - covariance
     - read column s (a one-cycle request)
   * - ``col_valid``, ``col_antenna[2:0]``, ``col_re[31:0]``,
       ``col_im[31:0]``, ``col_done``
     - covariance
     - sequencer
     - one column entry c_a a cycle, already conjugated; ``col_done`` with
       the last
   * - ``seq_valid``, ``seq_ready``, ``seq_op[2:0]``, ``seq_addr[11:0]``,
       ``seq_data[31:0]``
     - sequencer
     - command launch
     - seed and sweep commands; they win over sample commands
   * - ``sweep_issue``, ``sweep_update``, ``sweep_mu``, ``sweep_r2``,
       ``sweep_channel``, ``sweep_number[11:0]``, ``sweep_source[2:0]``
     - sequencer
     - combiner
     - a sweep command has been launched, with the job's values
   * - ``beam_valid``, ``beam_i[15:0]``, ``beam_q[15:0]``, ``beam_first``,
       ``beam_last``, ``beam_channel``, ``beam_number[11:0]``,
       ``beam_source[2:0]``
     - combiner
     - re-detector
     - v of a final pass, one sample a cycle at most
   * - ``job_end``, ``job_end_channel``, ``job_end_number[11:0]``
     - sequencer
     - re-detector
     - the job has ended; write its status message after its messages
   * - ``ev_discard``, ``ev_malformed``
     - dispatch
     - status counts
     - one-cycle events
   * - ``ev_abandon_a``, ``ev_abandon_count_a[3:0]``
     - job table
     - status counts
     - sources of a waiting job that was dropped
   * - ``ev_abandon_b``, ``ev_abandon_count_b[3:0]``
     - sequencer
     - status counts
     - sources of the active job that were abandoned
   * - ``ev_dropped``, ``counts[31:0]``, ``counts_clear``
     - re-detector
     - status counts
     - a dropped message; the status word; clear after it is written
   * - ``push_valid``, ``push_data[31:0]``, ``push_first``, ``push_last``,
       ``room[8:0]``
     - re-detector
     - message queue
     - message words, committed at ``push_last``; free words
   * - ``eng_busy``
     - sequencer, re-detector
     - engine gate
     - work in progress

The engine gate is open when ``job_valid`` or either ``eng_busy`` is 1. The
partitions' psum outputs are captured by the combiner and the error launch
register drives ``err_in_*`` of ``u_pair0``. The command launch register
drives ``cmd_in_*`` of ``u_pair0``.

RTL
---

The RTL is SystemVerilog, one module per file. The sizing parameter
``LANE_MULTS`` (1 or 2) selects the lane's multiplier count, ``P``, D and
``KMAX``. It is set in ``acs_config_pkg`` (2, or the value of the define
``ACS_LANE_MULTS``), because the hardened partition is instantiated without
a parameter override. Two multipliers give about 17,500 partition cells
after synthesis and are the delivered build.

The top's own logic synthesizes to about 30,700 cells, twice the first
estimate of 15,000. Mapped unit by unit without the flow's buffers, the
combiner takes about 7,200 cells (the sum of four partial sums, the modulus
square ``y |y|^2`` and the scaled error), the re-detector about 6,200 (two
detection phases, the frame buffers and the duplicate key table), the
covariance accumulator about 2,800 and the sequencer about 2,100 (the seed
column's normalization). Ingress, dispatch, the message queue, the job
table, the status counts and the command launch take about 3,000 together,
and synthesis buffers and ties the rest. These counts come from a Yosys
mapping of each unit to the typical Liberty, outside the flow.

The RTL is frozen at commit df56179, after the first pass of both levels to
GDS and through sign-off. A later change to any file under ``rtl/`` needs a
reason from a report, a review finding or a failing test, which is given in
its commit message and in the record of the run that follows it.

Verification
------------

The top's testbench is self-checking and written from this specification
and the interface specification. Its runs and the partition's own bench
are listed in the design review table. Sign-off draws 30 mutants of the
top's RTL, and six of them survive every run of the bench. For each, the
RTL gives a reason why no top output can differ. These reasons were found
by reading the RTL and are not proofs. ``scripts/mutant_compare.sh``
simulates each survivor as the mutant run built it, over all twelve runs
of the bench from five start states, and finds every top output equal to
that of the unmutated design in every cycle.

.. list-table:: Mutants of the top that no output shows
   :header-rows: 1

   * - Mutant
     - Change
     - Why no top output shows it
   * - 3
     - ``job_take`` held at 1 as the load enable of the sequencer's
       ``active_number``
     - The register then reloads ``job_number`` in every idle cycle, but
       it is read only at ``sweep_issue`` and with ``job_end``, and at both
       it holds the number loaded when the job was taken.
   * - 6
     - bit 13 of the combiner's ``stage1_v_q`` inverted while it holds
     - The register is loaded afresh in every cycle with ``stage1_valid``
       or ``beam_valid``, and every reader qualifies it with the valid bit
       that travels beside it.
   * - 9
     - the job table's ``older`` without reset
     - ``older`` is read only while both channels wait, and each waiting
       bit is set in the same cycle as ``older`` is written, so it is
       always written after a reset before it is read.
   * - 13
     - the engine's root clock gate held open
     - While the gate would be closed the sequencer is idle and every
       engine register holds its value. For the combiner this rests on a
       count of cycles from the last error launch with no cycle to spare,
       made for ``LANE_MULTS`` = 2 only.
   * - 18
     - ``cmd_out_addr`` of the station of ``u_pair0`` without reset
     - It can differ only while ``cmd_out_valid`` is 0, and every reader
       in the partitions qualifies the address with that valid bit.
   * - 24
     - ``psum_valid`` of the lane of ``u_pair1`` held at 1
     - The combiner's capture register for ``u_pair1`` then loads in every
       cycle, but it is read only at ``capture3_valid``, when it holds the
       valid partial sum of the same sample, because the four lanes run
       the same schedule one cycle apart.

Sign-off's proof of each survivor stops at its CPU limit of 20 s, which
its patience setting does not raise, so the mutant bar of the top is open
on a fault of the command (signoff/pending).

Engineering changes
-------------------

A functional change to a delivered top is made as an ECO on its routed
database, and the frozen release stays buildable. Release 1.2 is such a
change on release 1.1: the rejected-frame count of the status header. The
flush mend of the ingress (Resets) is a second ECO, on release 1.2's routed
top. It works in the same way, with its own patch (``eco/flush.patch``,
applied after ``eco/rejects.patch`` to a copy in ``build/eco/flush``), flow
variant ``flush``, and sign-off configuration
``signoff/elias_acs_flush.toml``. Its top is the delivered one.

The antenna diodes beside the hardened blocks' pins (Integration notes,
Antennas) changed the flow of both levels after release 1.2. At the head,
make therefore lays out release 1.1's design with those diodes, and both
ECOs are made again on that top. The layouts of each release are rebuilt
from its own commit.

* The frozen design's RTL, testbench, model, cases and flow stay as they
  are, so ``make route`` still rebuilds release 1.1's design. The change
  to the RTL, the reference model and the testbench is one patch,
  ``eco/rejects.patch``, which make applies to a copy in ``build/eco/rejects``.
  The test case ``rejects`` (tests/cases) is read only by the patched bench.
* The copy's RTL is synthesized with the top's own settings (flow variant
  ``rejects``). ``flow/scripts/eco_function.tcl`` then works on release 1.1's
  final top database, after its hold repair. The changed registers are
  named in the Makefile (``rejected[5:0]`` and ``push_data[13:8]`` of the
  writer). Their data cones are copied from the new netlist up to registers,
  with synthesis buffers skipped. Registers are found by name, and one pair
  that synthesis had merged under the other name is given as an alias.
  Gates that then drive nothing are removed, with their antenna diodes.
* The new cells start at the mean place of what they connect to and are
  legalized into free rows, with every other cell locked. New registers are
  scan flops on the engine clock's nearest leaves with spare fanout, on the
  nearest reset and scan-enable nets, and are joined at the end of the
  nearest top scan chain. Slew and fanout are repaired on the new nets with
  the start cells held, timed with sign-off's parasitics of the start, and
  only nets whose pins changed are routed again. Antennas are repaired and
  the fill is placed again.
* The detailed router's repair passes also rip up and reroute untouched
  neighbours of the new cells. With ``make eco ECO_ROUTE=held`` the touched
  nets are instead routed in a session of their own, read from the DEF, in
  which every other net's wiring is held as special wiring
  (``flow/scripts/eco_route_held.py``). Held nets found in a violation, or
  within 2 um of one between routed nets, are released and routed again in
  the next round, for at most five rounds. The wiring of the routed nets is
  then copied into the edited database, and whatever violations the last
  round left are repaired with every net free. Release 1.2 was built with
  the default, in which the router may rip up any neighbour. The flush ECO
  is always routed with the other wiring held.
* The flush ECO also maps an input port at the cone's edge to the net
  behind its port buffer, moves a register that loses its reset onto a tie
  cell's net of a register without one, and keeps a scan chain from ending
  on a synchronizer's first stage.
* The ECO has its own sign-off configuration, ``signoff/elias_acs_rejects.toml``,
  with the same locked limits. Its frozen table keeps ports, pins, pin order,
  outline, placement and clock tree of the start, with the removed cells and
  the new clock sinks listed, and its goals bound the cells added, removed,
  moved and resized and the nets routed again.
