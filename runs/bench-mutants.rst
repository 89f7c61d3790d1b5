Bench coverage and surviving mutants
====================================

The sign-off command's coverage and mutant checks run in CI with the bench.
In sign-off run 08 the bench's 12 runs reached 99.9% of the RTL's lines and
99.3% of its branches, and caught 28 of the 30 mutants drawn over all modules
and 18 of the 20 in control logic.

We then added two phases to existing runs, because the design check allows at
most 12 bench runs and all 12 were taken:

- ``wraps`` goes on with a long pause. Each band starts a new session whose
  stream stops at 300, 400 or 500 words, and its reader runs on past the written
  count by more than the buffer (band 2 by more than 12,288 samples, past the
  word count's modulus) before the stream resumes. Band 1 first steps back to
  one word beyond the guard behind the stopped tail. The run grew from 13,420
  to 27,276 clk_smp cycles.
- ``testmode`` goes on with the production test of the SRAMs through the
  playback stream on all three bands, six patterns in 9,218 words a band, read
  at one sample a clock. The run grew from 4,653 to 44,574 clk_smp cycles.

We ran the sign-off command's lock, design, bench, coverage and mutant checks
on the bench before and after the change. Before, they gave the figures of
sign-off run 08, and after, the same:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 279 s
   figures: bench_steady_from_ns=5854 bench_steady_to_ns=63488 bench_samples_per_clock=1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.9%
     - 99.9%
   * - Branches
     - 99.3%
     - 99.3%
   * - Mutants, all modules
     - 28 of 30
     - 28 of 30
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
   * - RTL simulation of the 12 runs
     - 1.3 s
     - 1.6 s

The one branch that is excluded is the default item of the arctangent table in
``band_rotator``, which the generate loop indexes with 0 to 13 only.

Mutants of the default draw that survive, each with the reason no test from
the specification reaches it (none of these is proved):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 109
     - ``lead[47:18] != HIGH_MIN`` stuck at 1 in ``band_tracker``
     - the lead would have to fall to -2^47 samples, which takes at least
       6.9 x 10^10 clk_smp cycles even with a 2047-sample step at every edge
   * - 14, 98
     - the enable of the count copy's clock gate in ``count_sync``
     - the copy is refreshed earlier, which the specification allows (a copy
       up to 2 us old); a torn capture is not visible in simulation
   * - 15
     - the test enable of band 1's datapath clock gate stuck at 1
     - it only keeps a disabled band's datapath clock running, and every gated
       register is reloaded before the next session's first valid output, so
       no port shows it. A bench check on the gated clock would have to reach
       inside the design, which the design check refuses (``bench/inside``).
       The sign-off command sets aside a mutant that shows only through a clock
       gate's test pin, but its proof ran out of time on this one. The own
       four-state run checks the gated clocks, and fails on this change
       (``make xcheck-gate-fault``).

Mutants 96 (the first-epoch reference compare) and 103 (the high part of the
position counter) survived an earlier draw and were killed by stronger cases in
the ``jumps`` and ``underflow`` runs.

Each new phase was seen to fail once on a bad input, with the bench built from
these sources. Vectors from a model whose tail ignores the written count fail
``wraps`` at band 1's step back, where the RTL gives valid samples 24 words
behind its stopped tail:

.. code-block:: text

   MISMATCH wraps: band 1, edge 22405, sample 8107: valid (-2048, 879) where the sample must be invalid (kind 1, m 1506, words accepted 400)

Vectors from a model that holds one flipped bit in word 4000 of the patterns
fail ``testmode`` at that word's sample on every band, and nowhere else:

.. code-block:: text

   MISMATCH testmode: band 0, edge 23688, sample 15999: output (-6, -6), expected (-8, -6) (m 16001)

Known weaknesses of the checks around the bench:

- The four-state reset run (``make xcheck``) now also runs every band in
  traffic with each reset alone, and finds a missing reset of the writer's
  session state, but only from power-up: 37 of 100 registers tried without
  their reset still go unseen (the netlist checks' record lists them).
- The generator does not know when the written count crosses. The model takes
  the stream limit as the written count, which gives the highest tail, and the
  generator keeps a second tail from the lowest count that the reader can have
  seen. A case whose guard decision or room check differs between the two
  tails is refused, so a step back while a resumed stream catches up is not
  tested.
- A disabled band's integrator keeps stepping. The interface specification
  says so (Integrator), and the RTL agrees, since ``band_integrator`` runs on
  the free clk_smp and not on the band's gated datapath clock. The count case
  below tests it through band 1, whose saturation count reaches 65,535 while
  the band is disabled. No output sample tests it, because the generator
  refuses a first epoch after a disable that does not load all three fields
  unless rate and acceleration were zero.
- Where the specification gives a bound rather than a cycle (session start,
  underflow edges), the bench allows valid or invalid in a bounded window, but
  a valid sample must always equal the model.

Count case
----------

Since release 1.2 the ``saturation`` run ends with a case that drives one
count of each band past 65,535. Band 0 underflows with no playback word, band
1 is disabled while its acceleration pushes the rate past RMAX, and band 2 has
a delay 4,096 samples from REF, so that the first epoch of each of its sessions
is a trajectory error. The epoch strobe is held high until 65,600 sessions of
band 2 have ended. All nine counts are then read over the ring, and must be
65,535 where driven and 0 elsewhere, and 0 for all after a ``rst_smp_n`` pulse.

Underflows and saturations come once a clk_smp cycle, so those counts are full
after 65,535 cycles. A trajectory error ends the session, so every error of
band 2 costs a restart of the session handshake:

- The reader drops its request. The writer sees that through two flops,
  closes, and rests 24 clk_mem cycles before it arms.
- The reader sees the writer armed through two flops and requests.
- The writer sees the request and runs, and the reader sees that through two
  flops and runs.
- The held epoch is the new session's first, and its error ends the session
  three cycles later.

We found no shorter cycle between errors that the interface specification
allows. Epochs on consecutive edges are already used. A step error needs a good
first epoch before it in the same session, so it gives no more errors per
session. A disable or a ``rst_mem_n`` pulse ends the session as an error does,
and the writer rests after it all the same. Restarts cannot overlap, because
the reader asks for a session only after the writer has armed. At the specified
10 ns the writer's rest sets the pace, and a restart takes 47 clk_smp cycles,
3.07 million for the case.

The bench therefore runs clk_mem faster while the errors are driven, and at
10 ns again for the reads. This is a bench device and not an operating point.
Release 1.2 used 1 ns, which gives a restart of 12 clk_smp cycles. We then
counted the instructions that the simulation executes per restart (Valgrind's
callgrind, 1,000 restarts less a run with none, so the machine's load does not
enter), and found that the cost follows the clock edges of both domains rather
than the clk_smp cycles. At 1 ns most clk_mem edges fall while the reader's
synchronisers are still working, and the fewest edges per restart come near
2.4 ns:

.. list-table::
   :header-rows: 1

   * - clk_mem in the case
     - clk_smp cycles per restart
     - Instructions per restart, band 0 enabled
     - Band 0 disabled
   * - 10 ns, as specified
     - 46.8
     - 1.42 million
     - 1.26 million
   * - 1.0 ns, release 1.2
     - 12.0
     - 1.21 million
     - 1.16 million
   * - 2.0 ns
     - 16.0
     - 0.98 million
     -
   * - 2.4 ns
     - 17.0
     - 0.93 million
     - 0.86 million
   * - 3.0 ns
     - 19.8
     - 0.95 million
     -

The bench of release 1.2 took 1.35 million instructions per restart at 1 ns,
because it formatted the place of every output sample as text at every edge,
for a message that only a failure prints. It now formats the place on a failure
only. The case now runs clk_mem at 2.4 ns, and disables band 0 after 70,000
clk_smp cycles, by which time its count has been full for about 4,400 cycles,
so that its datapath does not run through the remaining restarts. The case now
takes 1,115,189 clk_smp cycles.

What the device does and does not exercise:

- It exercises every step of the session handshake in its order, through both
  synchronisers, 65,600 times, with the reference check at each first epoch and
  the three count limits. The pass-through is still checked at every clk_mem
  edge.
- It does not exercise clk_mem at 100 MHz in this phase. The writer's rest
  lasts 58 ns instead of 240 ns, so the time for which ``pb_ready`` stays low
  after an error is not what a playback source sees in operation, although the
  clk_mem cycle counts that the specification gives are the same.
- At 10 ns each writer state lasts longer than a clk_smp cycle, so the reader
  sees every state in turn. At 2.4 ns (as at 1 ns) the one-cycle closing state
  can fall between two reader edges, so the reader sees running change straight
  to idle, a change of both Gray bits that never reaches it in operation. The
  reader's logic gives the same result for both, and the case passes.
- Crossing timing is not exercised in RTL simulation at any period. Sign-off's
  timing and crossing checks cover it.

Every other run, and this one outside the errors, keeps clk_mem at 10 ns, and
sign-off's bench check reads both periods:

.. code-block:: text

   clock/clk_mem: period_ns is 10.0; the runs applied 2.4, 10.0 ns

Simulation time of each run, as sign-off's bench check gives it, with the
release 1.2 bench and the new one checked at the same time on the same
machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 bench (s)
     - New bench (s)
   * - ``saturation``
     - 31.75
     - 21.49
   * - ``testmode``
     - 0.80
     - 0.42
   * - ``resets``
     - 0.81
     - 0.52
   * - ``wraps``
     - 0.57
     - 0.52
   * - ``jumps``
     - 0.31
     - 0.25
   * - ``underflow``
     - 0.28
     - 0.16
   * - the other six
     - 0.75
     - 0.60
   * - all 12 runs
     - 35.26
     - 23.96

Without the count case the ``saturation`` run takes about 4,600 clk_smp cycles
and 0.1 s, so nearly all of its time is in the case, and nearly all of the
case is the restarts of band 2. The machine was shared with other jobs, and the
same bench has read between 28.7 s and 36.9 s, so these times are for
comparison only.

The sign-off command's bench, coverage and mutant checks pass on the new bench,
with the figures of run 14 and the same survivors (14, 15 and 100):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 59 s
   PASS  coverage     4 of 4 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 504 s
   lines      99.86 % (at least 90), 714 of 715 covered
   branches   99.32 % (at least 90), 292 of 294 covered
   all        93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

With the counts of release 1.1, which wrap, the run fails as it should:

.. code-block:: text

   MISMATCH saturation: ring edge 219041: UNDERFLOW count of band 0 is 4483, expected 65535
   MISMATCH saturation: ring edge 219049: SATURATION count of band 1 is 1353, expected 65535
   MISMATCH saturation: ring edge 219057: TRAJ_ERROR count of band 2 is 64, expected 65535
   BENCH FAIL
