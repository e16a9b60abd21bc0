Reference model: separation of colliding messages
==================================================

The reference model (``model/acs_model.py``) was run on random two-transmitter
collisions to check that the specified fixed-point constant-modulus beamformer
separates messages that no single antenna can decode, and to choose the step
size ``mu`` and target modulus ``r2`` used by the test cases. Every trial
passes the same 8-bit samples through two paths that share the model's
re-detector: the eight antennas alone, and the S beams of a full job
(covariance, seeds, K update sweeps with the update delay D, final pass).

Stimulus
--------

Each trial is one slot built by ``model/aisgen.py`` with the settings of the
test cases (``model/make_cases.py``). Two AIS position reports (168 bits,
GMSK with BT = 0.4 and h = 0.5, two samples per bit) start at random offsets
so that both bursts lie inside the 512 samples. Their powers are within 1 dB,
with about 50 LSB of amplitude each, and the peak sample is near 90 of 127.
The array is a uniform line of eight elements at half a wavelength, with the
transmitters at least 20 degrees apart and each element's gain drawn between
0 and -6 dB per transmitter, which stands for differing element patterns.
Carrier offsets are up to 150 Hz and the noise is 3 LSB per component. Trials
use generator seeds 1000 to 1199.

Commands::

   cd model
   python3 separation.py --trials 200
   python3 separation.py --trials 200 --lane-mults 1
   python3 separation.py --trials 200 --sources 8
   python3 separation.py --trials 200 --spread 3
   python3 separation.py --trials 200 --gain-spread 0
   python3 separation.py --trials 200 --transmitters 3 --sources 8
   python3 separation.py --trials 200 --mu 64,4096,16384,32768,65535 --r2 1024
   python3 separation.py --trials 200 --mu 32768 --r2 256,4096,16384
   python3 separation.py --trials 200 --mu 64 --r2 4096

Results
-------

Counts are messages out of those sent (two per trial), except the last
column, which counts trials with every message decoded. No beam produced a
valid frame that was not sent.

.. list-table:: Decoded messages, mu = 32768, r2 = 1024, 200 trials
   :header-rows: 1

   * - Case
     - Sent
     - Any single antenna
     - Beamformed
     - All found
   * - S = 4, K = 4, ``LANE_MULTS`` = 2
     - 400
     - 3
     - 331
     - 131
   * - S = 4, K = 4, ``LANE_MULTS`` = 1
     - 400
     - 3
     - 333
     - 133
   * - S = 8, K = 4
     - 400
     - 3
     - 365
     - 165
   * - S = 4, K = 1
     - 400
     - 3
     - 237
     - 53
   * - S = 4, K = 16
     - 400
     - 3
     - 336
     - 136
   * - powers within 3 dB
     - 400
     - 10
     - 288
     - 88
   * - equal element gains
     - 400
     - 0
     - 310
     - 110
   * - three transmitters, S = 8
     - 600
     - 0
     - 465
     - 78

A single antenna decodes 3 of 400 messages, because the two bursts arrive
within 1 dB of each other. The beamformed job decodes 331, and every trial
yields at least one message. The second message is found in 131 of 200
collisions with S = 4 and in 165 with S = 8. The sources that miss it have
converged to the same transmitter as an earlier source. This is a property of
the specified seeds (columns of the covariance matrix), which all start from
a similar mixture of the two transmitters. The extra copies are removed by
duplicate suppression. The two values of ``LANE_MULTS`` (D = 16 and D = 8)
give the same rates.

The ``collide`` case holds six such jobs, and each of them decodes at least
one message that no antenna decodes alone. ``make_cases.py`` stops with an
error if a regenerated ``collide`` case loses this property.

Step size and target modulus
----------------------------

.. list-table:: Beamformed messages of 400, S = 4, K = 4
   :header-rows: 1

   * - mu
     - r2 = 256
     - r2 = 1024
     - r2 = 4096
     - r2 = 16384
   * - 64
     -
     -
     - 34
     -
   * - 4096
     -
     - 157
     -
     -
   * - 16384
     -
     - 310
     -
     -
   * - 32768
     - 290
     - 331
     - 295
     - 299
   * - 65535
     -
     - 335
     -
     -

The cases use ``mu`` = 32768 and ``r2`` = 1024. The modulus settles where
(v^2 >> 8) equals ``r2``, that is at 16 sqrt(r2) = 512. A seed beam at the
input level of the cases already has a median modulus of 521, so the first
sweep spends no updates on gain and the weights stay near their seeds (at
most 12,496 in any part over 40 trials, against the 16-bit limit of 32,767).
The decode rate rises steeply up to ``mu`` = 16384 and changes little above
32768, which leaves a factor of two below the field's maximum. At these
values the median signal to interference and noise ratio of a beam (20
trials, four sources each) rises from 2 dB at the seed to 17 dB after two
sweeps and 27 dB after four, and it stays there over 255 sweeps (``largest``
case). The rate scales with the input power: at half the amplitude the beam
reaches 21 dB only after 16 sweeps.

The specified fixed-point scaling lets the beamformer converge, so no change
of the arithmetic is proposed. The reset values (``mu`` = 64, ``r2`` = 4096)
decode only 34 of 400 messages in four sweeps, because a step of 64 moves the
weights by a few LSB per slot. Every case therefore writes its configuration
before its first start flag.

Not checked
-----------

The figures come from the model alone. No RTL result exists yet. Collisions
with time offsets larger than the slot allows, Doppler beyond 150 Hz and
other input levels were not run. The reset behaviour, abandoned sources and
dropped messages are outside the model's normal path (the full-queue
expectation of ``dup_queue`` is the exception).
