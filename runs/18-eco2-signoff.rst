18 ECO 2 development sign-off
=============================

We ran ``signoff run signoff/dre_eco2.toml`` once on the fix that run 17
built, in the working tree at commit ``c0928d6``, without ``--record``. It
took 2 h 37 min, 2 h 28 min of it in the kit's extra DRC rules. The fix's own
checks and a CI rehearsal ran beside it for part of that time. Later commits change
the edit script only in paths that this fix does not take, and a rebuild with
them gave the same database byte for byte.

Every check passed except ``record``, which needs rows of ``dre_eco2`` in
``runs/signoff.csv``, written only by a run with ``--record``. This was a
development run. The fix's sign-off counts only from the one clean
``make signoff`` with ``--record`` that the release still needs (R29):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1180 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  slack        39 of 39 items passed, 546 s
   PASS  electrical   19 of 19 items passed, 530 s
   PASS  bench        17 of 17 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 1999 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  rtl          7 of 7 items passed, 2180 s
           note: not a full proof: 1890 of 42289 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 2333 s
   PASS  drc          3 of 3 items passed, 8864 s
   PASS  faults       1 of 1 items passed, 71 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dre_eco2 (not signed off): 32 passed; failed: record; not applicable: levels

``frozen`` held base layers, clock tree, ports, pins, pin order and outline
against the rebuilt start. ``goals`` counted 0 cells added, removed, moved and
resized, and 13 nets rerouted, the 13 that the edit touched. ``faults`` saw
revision B's decoder and ring node fail the fix's bench.

The fix's worst slacks are revision B's, on paths that it does not touch:
setup +0.691 ns on a Farrow to rotator path of band 2, and hold +0.065 ns from
``traj_data[3]`` at the fast corner (17 fs less than in run 16). The strobe's
paths, which the fix lengthened, are in run 17.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 16)
     - ECO 2 (run 18)
   * - Setup slack, func, slow
     - +0.691 ns
     - +0.691 ns
   * - Hold slack, func and shift, fast
     - +0.065 ns (``traj_data[3]``)
     - +0.065 ns (``traj_data[3]``)
   * - Hold slack, slow
     - +0.240 ns (a spare flip-flop's scan hop)
     - +0.240 ns (the same hop)
   * - Copy gate enable setup, slow (run 17)
     - +1.531 ns
     - +1.158 ns
   * - Placed cells
     - 136,191
     - 136,191
   * - Nets rerouted, wire added
     - none
     - 13, 469 um
   * - Power (workload, typical)
     - 201.38 mW
     - 201.4 mW
   * - IR drop, VDD and VSS
     - 0.158%
     - 0.158% and 0.136%
   * - Coverage, mutants
     - 99.9% / 99.3%, 28 of 30 and 19 of 20
     - 99.9% / 99.3%, 28 of 30 and 19 of 20
   * - Masks changed
     - all layers (full-layer build)
     - Metal1 to Metal5, Via1 to Via4

Not run here: the one clean ``make signoff`` of revision B and the fix
together, the fix's ``--release`` run, and a chip-level DRC and LVS of a merged
layout.
