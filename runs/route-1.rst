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

Top sign-off and hold repair
----------------------------

The top's first sign-off run, on the layout of ``make route`` without the
hold repair, passed every check it reached except two. Crossings listed
2,099 crossings with no entry, which the configuration now lists by scheme
(Gray pointers and handshake through ``acs_sync``, the two reset
synchronizers, the partitions' resets, and the FIFO words as qualified
data). Hold failed at 20 endpoints, by 0.098 ns at worst at the fast corner
and by 0.044 ns at the slow corner, on paths that the flow's hold repair had
met with its own parasitics. The run was stopped after LVS and static IR
drop had passed, to judge the repaired layout instead.

The hold repair (``flow/scripts/eco_hold.tcl``, the ``top-eco`` stage of
the Makefile) times the routed top with the parasitics that sign-off
extracts from it, repairs hold with a margin of 0.03 ns, reroutes the 151
nets whose cells were added or moved and writes the variant ``eco``::

   worst slack min -0.098
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0950] Hold repair changed or moved cells on 151 nets.

The detailed route of the repaired top ended with no violation. Sign-off of
the repaired layout then left one endpoint, the scan input of the core reset
synchronizer's second stage (``u_core_rst_sync.stage2/SCD``, driven by
``u_combiner.capture3_valid``), at -0.094 ns at the fast corner, which
``repair_timing`` had not mended. The stage now puts delay cells on the pin
of any endpoint that ``repair_timing`` leaves below the margin::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0951] 1 delay cells added where repair_timing left hold below the margin, 0 endpoints still below it.
   worst slack min 0.032
   [INFO FLW-0950] Hold repair changed or moved cells on 155 nets.

This second repair also routed with no violation. A whole sign-off run of
it found one net that the repair had rerouted above the antenna limit
(``net1441`` on Metal3, ratio 209.6 against 200), and passed every other
check but the mutant bar. The stage now repeats antenna repair and detailed
routing after its reroute until ``check_antennas`` is clean (one round
here). The whole sign-off run of that layout gives SIGNOFF OPEN, with 30
checks passed and only the mutant bar open
(runs/route-1/elias_acs_signoff.txt)::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN elias_acs (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Idle power
----------

``scripts/idle_power.sh`` on the routed netlists and their parasitics
(before the hold repair, typical corner) gives::

   LEVEL acs_pair u_pair3 load 21.729 mW idle 1.782 mW ratio 8.2 % limit 15 % PASS
   LEVEL elias_acs top load 24.489 mW idle 8.004 mW ratio 32.7 % limit 15 % FAIL
   PART elias_acs top idle clock tree 5.490 mW, of which balancing delay buffers 2.687 mW

The top misses the limit. Its lanes and engine stop as specified (the
engine gate pulses in none of the idle cycles), but the ungated part of its
clock tree takes 5.5 mW in idle, 2.7 mW of it in the buffers that the tree
builder added to delay the top's registers by the partitions' insertion
delay (about 2 ns at the slow corner). The rest of the idle power is
covariance, dispatch, ingress and the message queue, which run in idle by
definition. Without the balancing buffers the top would still read about
25%. A root clock gate for the covariance, dispatch and job units and a balance that
does not toggle in idle are the next steps; both change the RTL or the
clock structure and were not made in this run.

Flat timing
-----------

``scripts/flat_timing.sh`` times both netlists together with every
instance's parasitics from the levels' own sign-off runs, at the slow and
fast corners in both modes. On the layout before the hold repair it found
hold at -0.226 ns at the ``m_axis_tready`` port (slow corner, ``func``),
where the flat port budgets count from the mean clock arrival over the
registers of both levels. On the repaired layout every corner and mode
passes (runs/route-1/flat_timing.txt)::

   slow  func  setup  worst    0.516 ns  total     0.000 ns
   slow  func  hold   worst    0.176 ns  total     0.000 ns
   fast  func  setup  worst    3.364 ns  total     0.000 ns
   fast  func  hold   worst    0.028 ns  total     0.000 ns
   slow  func  core_clk top      registers  3845  insertion 3.904 to 4.595 ns, mean 4.158, spread 0.691
   slow  func  core_clk u_pair0  registers  1248  insertion 4.037 to 4.282 ns, mean 4.187, spread 0.245
   slow  func  core_clk u_pair3  registers  1248  insertion 3.145 to 3.390 ns, mean 3.294, spread 0.245

Every path across a partition's edge has at least 0.39 ns of hold slack at
the slow corner and 0.058 ns at the fast corner. The partitions' registers
arrive 0.9 ns apart from ``u_pair0`` to ``u_pair3``, because each lies
further from the root along the spine. The chain runs west to east, so each
hop gains hold and loses setup.
