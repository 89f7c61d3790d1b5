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
- The interface specification says a disabled band's integrator holds its
  state, but the RTL integrates on the free clock. The generator refuses a
  first epoch after a disable that does not load all three fields unless rate
  and acceleration were zero, so neither behaviour is tested.
- Where the specification gives a bound rather than a cycle (session start,
  underflow edges), the bench allows valid or invalid in a bounded window, but
  a valid sample must always equal the model.
