grade-2: read registers behind their memories, and a limit on the chain outputs
================================================================================

grade-2 is the partition of grade-1 with the two fixes that grade-1's paths
gave (commit 32036df, built by ``make route-111`` in the working build). The
placement is that of grade-1, because neither fix reaches it. Sign-off's
extraction and timing were run with ``signoff run
signoff/acs_pair_111.toml --only parasitics,corners,slack,electrical,constrained``.
The top was started with the grade-2 views and stopped in global route once
the partition's electrical result was known. Excerpts are in
``runs/grade-2/``.

Read registers
--------------

After the tree, ``flow/acs_pair_111/clock_memories.tcl`` put 6 delay stages
in front of the read registers of ``u_slot_mem0`` and 12 in front of those
of ``u_slot_mem1``, one for each leaf net whose registers were clocked
ahead of ``B_CLK`` in the flow's estimate (``clock_memories.txt``). At
sign-off's extraction the late arrivals of the read registers now start
0.028 ns (``u_slot_mem0``) and 0.013 ns (``u_slot_mem1``) before the memory
clock, against 0.182 ns in grade-1, and the memory read path gains 0.14 ns
(+0.310 to +0.45 ns). The rest of the difference between the two clocks at
sign-off is the OCV derate on the branches below the lane gate, which the
flow's estimate does not show. The worst path is now the channel select
into the multiplier at +0.33 ns (``pair_endpoints.txt``). It was +0.47 ns
in grade-1 with the same placement, so the routing of this path moved it by
0.14 ns, and neither fix touched it.

Chain outputs
-------------

::

  fail slew/func/slow_1p08V_125C: 25 pins over; worst cmd_out_addr[10] 1.009 ns (at most 0.4), cmd_out_data[8] 0.8467 ns (at most 0.4)

The transition limit of 0.400 ns on ``cmd_out_*`` and ``err_out_*`` was in
the flow's constraints at every stage, but the flow's repair does not act on
a limit set on an output port, and the layout was the same as without it.
Sign-off does check the limit, so the partition now fails electrical on 25
chain outputs (``pair_port_slew.txt``). The worst, ``cmd_out_addr[10]``, has
its port buffer (sg13g2_buf_1) at the west edge, 0.9 mm from its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-2
   * - setup / hold at sign-off
     - +0.310 / +0.070 ns
     - +0.326 / +0.066 ns
   * - memory read path
     - +0.310 ns
     - +0.45 ns
   * - read registers ahead of ``B_CLK`` (late arrivals)
     - up to 0.182 ns
     - up to 0.028 ns
   * - chain outputs over 0.400 ns (slow)
     - not checked
     - 25, worst 1.009 ns
   * - cells after routing
     - 19,414
     - 19,456

Fix
---

grade-3 swaps the port buffer of every chain output for sg13g2_buf_8 before
the tree (``flow/acs_pair_111/port_buffers.tcl``) and keeps the limit in the
constraints, where sign-off checks it.
