Partition views of each corner, antenna values and a bounded model (routes 7 to 9)
====================================================================================

The top of release 1.0 was built and signed off with partition views written
from the flow's nominal parasitics, its abstract carried no antenna values,
and its timing model was up to 0.358 ns optimistic against flat timing
(runs/release-1.0.rst). Routes 7 to 9 rebuilt the partition from an empty
build folder (its netlist and layout are those of route-2), wrote its views
anew and rebuilt the top from its constraints stage three times. The RTL is
that of commit 64d1a10. Placement ran with 4 threads, the clock tree,
routing and repair with 8, and sign-off with 8.

Views of each corner
--------------------

The views stage now runs sign-off's extraction of the routed partition
(``signoff run signoff/acs_pair.toml --only parasitics``), which takes the
kit's nominal rule file and scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one, and writes each corner's Liberty from its own
SPEF in a session of its own. The top's flow, its sign-off configuration
and ``make handoff`` read these files, and the hand-off copies them instead
of writing its own.

Route-7 built the top on such views with the ideal edge at every pin, as
before. Its hand-off views gave the model check its first failure on a bad
model (runs/route-7/model_check.txt)::

   OPTIMISTIC u_pair0  cmd_in    func  slow  setup    7.540    7.171    0.369
   MODEL CHECK FAIL: the model is optimistic by more than 0.030 ns

Sixty rows were above the tolerance, all but a few in setup. Per-corner
parasitics alone did not remove the optimism.

The model against flat timing
-----------------------------

Four causes were found on route-7's layout, each by comparing the paths of
the two timings and then writing the views again with one change.

.. list-table::
   :header-rows: 1

   * - Views
     - Most optimistic row
     - Cause found
   * - ideal edges
     - 0.369 ns, ``u_pair0`` command setup, slow
     - the top presents transitions of up to 1.42 ns at the slow corner
       (runs/route-7/boundary.txt), which slow the partition's first cells
   * - the top's transitions, slowest for setup, fastest for hold
     - 0.072 ns, ``u_pair2`` error hold, slow
     - write_timing_model leaves out the OCV derates: a view written with
       the derates at 1.0 was identical, so the level above misses 5% of
       the partition's own clock and data delay in every setup and hold
       arc
   * - as above, input arcs with the slack that the derates take from
       their worst path
     - 0.083 ns, ``u_pair3`` partial-sum hold, slow
     - the 10 fF ``set_load`` of the constraints is folded into the
       clock-to-output tables (0.035 to 0.040 ns on the buf_1 driver at
       the slow corner), and the clock pin's slowest transition sets
       those arcs
   * - as above, loads muted and the clock pin at the middle of its range
     - 0.027 ns, ``u_pair3`` partial-sum hold, slow
     - within the tolerance

Setting the outputs' pin capacitance to zero was also tried, on the idea
that the tables already held the partition's wiring. It made the partial
sums 0.225 ns optimistic in setup, because the tables are indexed by the
total net capacitance, so the change was dropped. The inputs' pin
capacitance includes the partition's own wiring: ``cmd_in_valid`` reads
0.0128 pF in the slow view, the 2.59 fF of its buffer's pin and 10.23 fF of
wire, and ``core_clk`` 0.0730 pF (17.3 and 55.7 fF).

Antenna values
--------------

``flow/scripts/pin_antenna.py`` reads the routed partition and writes every
signal pin's gate or diffusion area and its partial metal and cut areas by
layer into the abstract. Its areas were compared with a separate union of
the DEF's shapes in KLayout and all 1,267 agreed. The hand-off's new check
failed once on route-7's abstract, written before the script was in the
flow (runs/route-7/check_abstract.txt)::

   CHECK ABSTRACT FAIL: 213 of 213 signal pins lack antenna values

Route-8 and route-9 built the top with the new abstract. The top's global
route now sees the partitions' gates::

   route-8  [INFO GRT-0012] Found 29 antenna violations.  ... Inserted 4 diodes.   Found 0
   route-9  [INFO GRT-0012] Found 7 antenna violations.   ... Inserted 11 diodes.  Found 0

Route-8
-------

Route-8 used the transitions measured on route-7 with 10% margin and the
antenna values. Its sign-off ran with the partition's at the same time and
was stopped in the kit's extra DRC rules:

- ``antenna`` passed with no note; the top's nets into the partitions are
  judged.
- ``lvs`` gave an error, ``nothing shows that this macro is clean`` for
  ``acs_pair``, because the partition's own sign-off had not yet ended.
  ``make signoff`` now runs the partition first.
- Three of the six extra DRC decks ended with no marker after 49 to 72
  minutes each on one core. A release of this size leaves them out, and
  the top's configuration now does so on every run.
- Every other check passed apart from ``mutants`` (open).

The model check on route-8 first showed ``u_pair0`` scan setup 0.179 ns
optimistic. The path starts at the top's ``scan_in[3]``, whose budget counts
from a register near the mean clock arrival, and in flat timing that
register was one inside ``u_pair1``, 0.186 ns later. Flat timing now takes
the register that the model timing chose. The rows then passed (0.027 ns at
most), but the transitions failed the range of the views::

   slow   scan_in   0.086   1.006   0.075   0.945  SLOWER than the views at u_pair0/scan_in[1]
   slow   reset     0.109   0.461   0.075   0.230  SLOWER than the views at u_pair0/core_rst_n

The range was then widened to cover both routes, and the slowest
transition of each group became the inputs' ``max_transition``, so that
the top's repair and sign-off hold the pins to it.

Mutants
-------

The mutants check ran with the default patience and once with
``patience = 4`` in a configuration that includes the top's
(runs/route-7/mutants.txt). Both draws and verdicts were equal, and every
proof command carried the same CPU limit::

   cd p1/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof13.blif; ...'
   cd p4/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof13.blif; ...'

The command's help says that patience multiplies every tool's time-out, but
the proofs' limit stayed at 20 s (21 s for the spread proofs), so the
command cannot decide the survivors at this size. The verdict of the
second run is FAIL rather than OPEN only because the configuration had
another name, which the pending row does not match. The row of
signoff/pending now starts with ``tool:``. Note that the mutant runs start
from all ones (``+verilator+rand+reset+1``), not from random states.

``scripts/mutant_compare.sh`` builds the mutated design from the run's own
command files with the bench's new ``+output_hash``, which folds every top
output into a hash at each edge of both clocks. Over all twelve runs from
five start states, each of the eight survivors of both draws gave the
unmutated hashes (480 runs), while caught mutant 4 differed in 10 of 60.
This is a simulation over the bench's stimulus, not a proof. The reason
for each survivor is given in the specification (Verification).

Route-9
-------

Route-9 is the flow of commit 077c132 (the views with the widened range,
``max_transition`` on every input and the antenna values), built from the
partition's views stage on, and ``make signoff`` ran at commit 21a965f,
which only leaves the extra DRC rules out of the top's sign-off. Excerpts
are in runs/route-9/.

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.0 (route-6 layout)
     - route-9
   * - ``acs_pair`` sign-off
     - PASS
     - PASS, same netlist and layout
   * - ``elias_acs`` sign-off
     - OPEN (mutants)
     - FAIL: ``electrical`` and ``record``; ``mutants`` open
   * - antenna, top
     - PASS, inputs of ``acs_pair`` not judged
     - PASS, with no note
   * - setup, top, slow
     - +1.526 ns
     - +1.150 ns (``core_rst_n`` into ``u_pair3``, whose reset arc now
       carries a 0.51 ns input transition and the OCV margin)
   * - hold, top, fast
     - +0.054 ns
     - +0.050 ns
   * - static IR drop, top
     - 0.058%
     - 0.064%
   * - routing, DRC, LVS
     - clean
     - clean (the kit's extra DRC rules left out)
   * - model check
     - PASS at no tolerance, largest difference 0.358 ns optimistic
     - FAIL on the transition at ``u_pair0/core_clk``; every row within
       30 ps (0.026 ns at most)
   * - idle power
     - 6.5%, 6.5%
     - 6.5%, 6.5% (top 1.108 of 17.045 mW)
   * - loop latency, scan shift, four-state, layout checks
     - PASS
     - PASS

``electrical`` failed on two pins::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pair0/core_clk 0.136 ns (at most 0.125)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_msg_mem.u_macro/B_DOUT[23] 64.67 fF (at most 64)

The clock pin of ``u_pair0`` is driven by the trunk buffer in the channel
west of it, which also drives the segment to the next channel. No repair
touches the trunk, so the new ``max_transition`` of the clock pin, taken
from routes 7 and 8 (0.113 ns measured, 10% added), was not held, and the
model check's range check fails on the same pin. The memory's read data
pin was under its limit when the repair stage checked it and rose above it
in that stage's incremental route. ``record`` failed because the setup
slack moved from +1.526 to +1.150 ns and the excepted endpoints from 8,030
to 8,042; runs/signoff.csv now holds route-9's figures.

Both misses are listed in signoff/pending and were not retried in this
run. The next run needs the clock pins held to one transition by the trunk
itself (a buffer of its own for each partition pin, or the range set from
the trunk's spread with the clock-to-output error that this costs, about
0.5 ns of arc for each ns of transition), and the repair stage to buffer a
pin that is within a margin of its capacitance limit. Release 1.1 from a
clean checkout follows once they pass.

Not run: ``signoff run --release`` at either level, and a build from a
clean checkout; the kit's extra DRC rules on route-9.
