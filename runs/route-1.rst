First full pass to GDS (route-1)
================================

Both levels were taken from the placed trial netlist through the clock tree,
global and detailed routing, fill and GDS with ``make route``, then judged by
``signoff run`` at both levels and by the project's own scripts. The clock
tree and routing stages ran with 8 threads, synthesis and placement with 4.
The RTL is that of commit df56179 throughout. Each finding below changed the
flow, a constraint, the bench or a document before the run that followed it.

Partition pins below the band
-----------------------------

The partition's first global route stopped in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire4121
   [INFO DPL-0035]  wire4120
   [ERROR DPL-0036] Detailed placement failed.

The two were repair buffers on the command chain, placed on top of the south
memory. The pin script had taken the band's centre from the memories before
they were placed, so all 213 signal pins sat between y = 81 and 310 um,
beside the south memory, and the chain crossed it on Metal5. The pins now
take the band from the memories' heights, the floorplan check holds every
signal pin between the memories (it failed on the old database with 213
pins outside), and the partition's legalizer may move a cell 150 rows.
Worst placed slack rose from +0.479 to +0.921 ns.

Fill before routing
-------------------

Fill placed ahead of detailed routing left no room for the diodes of the
router's own antenna repair (DPL-0036 on ANTENNA_32 to ANTENNA_34). Fill,
without decap cells, now follows routing.

Partition sign-off
------------------

The first ``signoff run signoff/acs_pair.toml`` failed five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - electrical
     - ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]`` meet logic with no
       buffer
     - the scan stitcher gives each scan port its own buffer, because port
       buffering runs before the chains exist
   * - equiv, rtl
     - scan outputs and 1,221 next states differ
     - ``[[inserted]]`` holds ``scan_en`` at 0
   * - crossings
     - 208 crossings with no entry
     - the reset synchronizer and the static ``pair_id`` are listed
   * - gatesim
     - ``reset_both`` fails on both netlists from every start; the message
       after the ``scan_mode`` case comes from the wrong phase
     - below
   * - slack
     - hold at the fast corner -0.018 ns, 38 input-port endpoints
     - ``HOLD_SLACK_MARGIN`` 0.05 to 0.1

The gatesim failure came from synthesis. Its inferred clock gates had their
test enable on ``scan_mode``, and the clockgate pass takes the enable out of
the register's data path, so with ``scan_mode`` high and ``scan_en`` low
every gated bank loaded in every cycle. A lock-step simulation of the RTL
and the netlist of the partition with random commands found no difference
in 200,000 cycles with ``scan_mode`` low, and its first difference 740
cycles in with ``scan_mode`` high (``psum_i`` f9666 against f8582). The
test enable of the inferred gates is now ``scan_en``, and the specification
says so (Levels, clocks and modes). The bench's ``scan_mode`` case now
passes on both netlists.

The bench also judged ``m_axis_tvalid`` at the first clock edge, before a
netlist from a random start had cleared its reset synchronizers (seed 3). It
now waits for two edges of each clock.

After these fixes every partition check passes except the mutant bar and
the run record, and a bench at the partition's own ports then raised the
mutants from 26 of 30 and 13 of 20 to 29 of 30 and 20 of 20.

Top global route
----------------

The top's global route overflowed four times. Each time the congestion
report was sorted by position and net, which gave the cause.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow
     - Where, and what crossed
     - Fix for the next attempt
   * - 1
     - 17,889
     - over ``u_pair0`` and ``u_pair1``: the combiner's capture and delay
       registers, placed in the channels beside the far partitions' pins,
       and their clock
     - soft blockages over the channels east of ``u_pair0``
   * - 2
     - 22,398
     - over all partitions: partial sums crossing two and three times, through
       buffers that placement had left in whichever channel was nearest
     - a TopMetal2 height for each crossing bit, with a repeater beside the
       pin and one beside the top region; placement's buffers on those nets
       removed
   * - 3
     - 3,712
     - over ``u_pair0`` only, 29 nets in every column on Metal3 and Metal5,
       which the partition blocks; 8 nets used TopMetal2, all outside the
       partitions' outline
     - TopMetal1 and TopMetal2 at full capacity; wider supply stripe pitch
       (no change, withdrawn)
   * - 4
     - 0
     - the partition's abstract no longer obstructs TopMetal1 as a whole
     -

With a blanket TopMetal1 obstruction in the abstract, the global router
gave TopMetal2 over the partitions no capacity (its TopMetal2 resources were
52,730 over the die, and 169,880 once the obstruction was dropped). TopMetal1
holds only the partition's supply stripes, which are pins of the abstract,
so the views script now removes that obstruction. The top then had no
overflow and met setup at global route (WNS 0).

Two later stops of the top's global route were the flow's: antenna repair
may not add a diode to a net marked dont-touch (ODB-0373), so the partial
sums' repeaters are released before global routing, and repair buffers on
nets over a partition were out of the legalizer's default reach, so the
stage's legalizations get the reach of placement (1,000 sites, 200 rows).
