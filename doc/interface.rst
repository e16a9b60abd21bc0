Elias-ACS interface
===================

This document gives what can be seen at the ports of ``elias_acs`` and
``acs_pair``, fully enough to verify the block from them. The arithmetic that
produces message contents is in the Elias-ACS specification (Arithmetic).

Top ports
---------

Every port is on the west edge of the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
     - Function
   * - ``s_axis_tdata[63:0]``
     - in
     - ``cap_clk``
     - 16 ns input delay
     - sample or configuration beat
   * - ``s_axis_tuser[2:0]``
     - in
     - ``cap_clk``
     - 16 ns input delay
     - bit 0 configuration, bit 1 channel, bit 2 slot start
   * - ``s_axis_tlast``
     - in
     - ``cap_clk``
     - 16 ns input delay
     - second beat of an instant
   * - ``s_axis_tvalid``
     - in
     - ``cap_clk``
     - 16 ns input delay
     -
   * - ``s_axis_tready``
     - out
     - ``cap_clk``
     - 16 ns output delay
     - from a register
   * - ``m_axis_tdata[31:0]``
     - out
     - ``core_clk``
     - 5.5 ns output delay
     - message word, from a register
   * - ``m_axis_tuser``
     - out
     - ``core_clk``
     - 5.5 ns output delay
     - 1 on the header word of a message
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - 5.5 ns output delay
     - 1 on the last word of a message
   * - ``m_axis_tvalid``
     - out
     - ``core_clk``
     - 5.5 ns output delay
     - from a register
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - 5.0 ns input delay
     -
   * - ``core_clk``, ``cap_clk``
     - in
     -
     -
     - clocks
   * - ``core_rst_n``, ``cap_rst_n``
     - in
     - asynchronous
     -
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - ``shift`` mode only
     - scan shift enable, test mode
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     -
     - ``shift`` mode only
     - chain 0 ``cap_clk``; chains 1, 2 and 11 to 14 top ``core_clk``;
       chains 3 + 2k and 4 + 2k those of ``u_pairk``

Both streams follow AXI4-Stream: a transfer happens in a cycle with TVALID
and TREADY high, a source holds TVALID and its data until the transfer, and
TVALID does not wait for TREADY. Every port has an sg13g2_buf_4 driver and a
10 fF load in the constraints.

Sample beats
~~~~~~~~~~~~

A sample instant of one channel is two beats with ``s_axis_tuser[0]`` = 0.
The first carries antennas 0 to 3 with ``s_axis_tlast`` = 0, the second
antennas 4 to 7 with ``s_axis_tlast`` = 1. Antenna j of a beat is in bits
16j+15 to 16j: I in the low byte and Q in the high byte, each 8-bit two's
complement. ``s_axis_tuser[1]`` gives the channel and must be equal on both
beats. ``s_axis_tuser[2]`` on the first beat marks the first instant of a
slot and is ignored on the second.

Any other sequence is malformed. A second sample beat with ``s_axis_tlast`` =
0 or another channel, a first beat with ``s_axis_tlast`` = 1, and a
configuration beat between the two beats of an instant each discard the
instant held so far and count one malformed event. The offending beat is
discarded with it, except for a configuration beat, which is applied.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``s_axis_tuser[0]`` = 1 is a configuration beat for the channel
in ``s_axis_tuser[1]``. ``s_axis_tlast`` and ``s_axis_tuser[2]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - step size ``mu`` (unsigned)
   * - 31:16
     - target modulus ``r2`` (unsigned)
   * - 35:32
     - sources S
   * - 47:40
     - update sweeps K
   * - 39:36, 63:48
     - ignored

The fields replace the channel's pending configuration. It is applied from
the next slot start flag of that channel (Elias-ACS specification,
Configuration). Several configuration beats before one flag leave the last
one in force. A configuration beat and the start flag in the same instant
cannot meet, because a configuration beat between the two beats of an instant
is malformed, so a configuration beat is either before the flag's instant
(applied to its slot) or after it (applied to the next).

Messages
~~~~~~~~

Each message is a header word followed by its payload words, with
``m_axis_tuser`` = 1 on the header and ``m_axis_tlast`` = 1 on the last word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - type: 0 AIS message, 1 status
   * - 30
     - channel
   * - 29:18
     - slot number of the channel (from 0 at the first start flag after a
       core reset, modulo 4096)
   * - 17:15
     - source (0 for status)
   * - 14
     - phase: 0 even samples, 1 odd samples (0 for status)
   * - 13:8
     - rejected frames (status from release 1.2, otherwise 0)
   * - 7:0
     - payload length in bytes (2 to 28 for AIS, 4 for status)

Payload byte j (0 first) is in word 1 + j / 4 at bits 8(j mod 4) + 7 to
8(j mod 4). Bytes past the length in the last word are 0. An AIS payload is
the frame without its FCS, each byte with its first received bit in bit 0.

A status message ends every job that the sequencer takes. A waiting job that
is dropped writes none, and its sources are counted as abandoned towards the
next status message. The payload word holds four counts since the previous
status message, each saturating at 255:

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Count
   * - 7:0
     - slots discarded as short or long
   * - 15:8
     - sources abandoned
   * - 23:16
     - messages dropped because the queue had no room
   * - 31:24
     - malformed sample events

From release 1.2 the status header also counts rejected frames in bits 13:8,
saturating at 63. A frame is rejected when a phase's HDLC receiver closes it
at a flag with 32 or more frame bits and it is not valid, or discards it for
exceeding 240 bits (Elias-ACS specification, Re-detector). Aborted frames,
frames closed with fewer than 32 bits and frames cut by the end of a beam
pass are not counted. Both phases of every source count. In release 1.1 the
field is 0, and an AIS header holds 0 there in every release.

The counts are cleared when a status message is written. A status message
that does not fit is dropped, not counted, and leaves the counts running, so
the next status message that is written holds the rejected frames of both
jobs.

Order. Jobs end in the order in which their slots became complete. Within a
job the messages of source 0 come first, then those of source 1 and so on,
each source's messages in the order of the sample index at which their
closing flag ends, and the status message last. Message words are sent in
that order and never interleaved.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two copies of one message (same payload length and FCS) in one job,
       from two phases or two sources
     - the first in the order above is written, and the later one is
       suppressed and not counted, also when it would not fit in the queue
   * - A message that does not fit whole in the queue
     - dropped and counted; its key is not entered, so a later copy in the
       same job is written if it fits
   * - The queue is full and ``m_axis_tready`` stays low
     - messages keep being dropped and counted; the engine does not stall
   * - Instants of both channels arrive together
     - covariance serves them in arrival order, each for 74 cycles; sample
       commands follow the same order. Under a stream without gaps the
       block takes one instant every 78 ``core_clk`` cycles on average
       (single intervals 77 to 81)
   * - A column read of the sequencer and an instant's read-modify-write of
       ``u_covar_mem``
     - the read-modify-write takes the port; the column read waits, at most
       148 cycles
   * - Sample commands of dispatch and seed or sweep commands of the
       sequencer on the command bus
     - the sequencer's commands go first; dispatch waits and back-pressure
       reaches ``s_axis_tready`` through the FIFO
   * - Capture writes a slot memory half that a sweep reads (slot n+2 of a
       job still running)
     - the job is abandoned after the sweep in progress; that sweep may read
       samples of either slot
   * - Slot n+1 of a channel completes while slot n of the channel still
       waits
     - slot n is dropped and its S sources are counted as abandoned
   * - A configuration beat while a slot is being captured
     - applied from the next start flag of that channel
   * - Start flag of slot n+1 arrives after fewer or more than 512 instants
     - slot n is discarded and counted; slot n+1 starts normally

Partition ports
---------------

``acs_pair`` has the ports below. Command and error buses enter at the west
edge and leave at the east edge at the same heights. Output ports come from
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``cmd_in_valid``, ``cmd_in_op[2:0]``, ``cmd_in_addr[11:0]``,
       ``cmd_in_data[31:0]``
     - in
     - west
     - command bus (48 bits)
   * - ``err_in_valid``, ``err_in_i[15:0]``, ``err_in_q[15:0]``
     - in
     - west
     - error bus (33 bits)
   * - ``cmd_out_*``, ``err_out_*``
     - out
     - east
     - the station's registers, same names as the inputs
   * - ``psum_valid``, ``psum_i[19:0]``, ``psum_q[19:0]``
     - out
     - west
     - partial sum (41 bits)
   * - ``pair_id[1:0]``
     - in
     - west
     - position k, tied at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - west
     - clock, reset
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - west
     - scan

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``op``
     - Command
     - ``addr``
     - ``data``
   * - 1
     - sample write, channel 0
     - 11:10 pair, 9 half, 8:0 index
     - 15:0 antenna 2k (I low byte, Q high byte), 31:16 antenna 2k+1
   * - 2
     - sample write, channel 1
     - as op 1
     - as op 1
   * - 3
     - weight seed
     - 11:10 pair, 9 antenna within the pair
     - 15:0 I, 31:16 Q (16 bits each)
   * - 4
     - sweep
     - 9 channel, 8 half, 0 update (1) or final pass (0)
     - 0
   * - 0, 5 to 7
     - none
     -
     -

A partition acts on sample writes and seeds whose pair equals ``pair_id``
and on every sweep. The station forwards every command unchanged. A sweep
reads the 512 samples of the half in order, one a cycle (``LANE_MULTS`` = 2)
or one every second cycle (``LANE_MULTS`` = 1), and the first partial sum
leaves 6 cycles after the station holds the command. ``psum_valid`` is 1 for
each of the 512 partial sums. Every error with ``err_in_valid`` = 1 updates
the weights with the sample that produced it. The partition pairs an error
with its sample by time alone, so the error of sample n must reach the
station 10 cycles after that sample's partial sum was launched (T + k + 17 +
n with ``LANE_MULTS`` = 2 and T + k + 17 + 2n with 1, in the terms of the
sweep schedule of the Elias-ACS specification). With ``LANE_MULTS`` = 2 an
error at another time is applied with an unrelated sample. With
``LANE_MULTS`` = 1 an error must not arrive in a cycle in which the read
register holds a sample, because the shared multiplier then works on the
beam. The lane asserts this rule (``error_in_beam_cycle``). ``psum_i`` and ``psum_q`` are undefined
while ``psum_valid`` is 0. The sequencer never issues a
seed or sweep before the previous sweep's last update has landed, and dispatch
never writes the half that a sweep reads except in the abandon case.

Scan
~~~~

In ``shift`` mode ``scan_in[j]`` enters chain j and ``scan_out[j]`` leaves
it, on the rising edge of ``core_clk`` (``cap_clk`` for chain 0 of the top).
In the RTL the scan outputs are 0 and the chains are stitched after
placement.
