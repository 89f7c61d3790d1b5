Bench coverage and surviving mutants
====================================

The sign-off command's coverage and mutant checks run in CI with the bench.
In sign-off run 08 the bench's 12 runs reached 99.9% of the RTL's lines and
99.3% of its branches, and caught 28 of the 30 mutants drawn over all modules
and 18 of the 20 in control logic.

.. code-block:: text

   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed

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
     - a clock gate's test enable stuck at 1
     - it only keeps a disabled band's datapath clock running; every gated
       register is reloaded before the next session's first valid output

Mutants 96 (the first-epoch reference compare) and 103 (the high part of the
position counter) survived an earlier draw and were killed by stronger cases in
the ``jumps`` and ``underflow`` runs.

Known weaknesses of the checks around the bench:

- The four-state reset run keeps every band disabled, so a missing reset in the
  session handshake's writer state is not caught by it.
- The reference model's ideal published tail does not stop at the written
  count, so the generator avoids a pause followed by a backward jump.
- Where the specification gives a bound rather than a cycle (session start,
  underflow edges), the bench allows valid or invalid in a bounded window, but
  a valid sample must always equal the model.
