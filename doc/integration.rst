Elias-ACS integration notes
===========================

Elias-ACS is delivered as the top block ``elias_acs`` with the hardened
partition ``acs_pair`` placed four times inside it. The chip sees only the
top. All its ports are on the west edge, where the channelizer abuts and
where the message stream leaves for the payload processor.

Clocks and resets
-----------------

``core_clk`` (100 MHz) and ``cap_clk`` (24.576 MHz, from the channelizer) are
asynchronous and enter on the west edge. The block synchronizes both resets
itself. Both clocks must run while either reset is asserted, and each reset
must be held for at least 4 ``cap_clk`` cycles. At power-up both resets are
asserted together. A reset of one domain alone is allowed at any time. Its
effect on the other domain is described in the Elias-ACS specification
(Resets).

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

Test
----

``scan_mode`` and ``scan_en`` must be 0 in functional use. In ``shift`` mode
both clocks run at 25 MHz. The top has eleven scan chains: chain 0 on
``cap_clk``, chains 1 and 2 in the top on ``core_clk``, and two chains in
each partition. The SRAMs' BIST ports are tied inactive inside their
wrappers.

Physical
--------

The top needs TopMetal2 for its power stripes and for the partial-sum
returns over the partitions. Supply pins are the TopMetal2 stripes of the
top. The static IR-drop limit is shared as 1.5% in the partition and 1.5%
at the top.
