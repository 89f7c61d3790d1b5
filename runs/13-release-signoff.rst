13 Release 1.1 sign-off from a clean checkout
=============================================

Commit ``76f70da`` carries the views and checks of run 12: the abstract with
pin access, the shift-mode models and the integration trial. The RTL,
constraints, flow and layout are release 1.0's. In a fresh clone with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt synthesis, the
layout and the hand-off set, ran the project's own checks, each with its
planted fault, and then the whole sign-off with the kit's extra DRC rules.
``signoff run signoff/dre.toml --release`` then ran the release bars on the
same build. Both passed with nothing open, one after the other on 8 threads.

The routed DEF is byte for byte that of a build from release 1.0's scripts,
and every recorded figure equals run 11's, so ``runs/signoff.csv`` came out
unchanged. The GDS differs from another build of the same commit only in the
1,024 bytes of its structure dates.

.. code-block:: text

   PASS abstract check, 0 failures, 14 s
   trial PASS
   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  drc          3 of 3 items passed, 5364 s
   PASS  lvs          10 of 10 items passed, 1381 s
   SIGNOFF PASS dre: 30 passed; not applicable: frozen, levels, faults, record
   make signoff exit 0 after 6595 s

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1395 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS dre: 31 passed; not applicable: frozen, levels, faults
   release exit 0 after 1416 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 13 (release 1.1)
   * - Setup slack, func, slow
     - +0.784 ns
     - +0.784 ns
   * - Hold slack, func and shift, fast
     - +0.051 ns
     - +0.051 ns
   * - Power (workload, typical), IR drop
     - 202.25 mW, 0.120%
     - 202.25 mW, 0.120%
   * - Synthesized cells, die area
     - 120,649, 5,254,454 um2
     - 120,649, 5,254,454 um2
   * - Committed views against rebuilt
     - 4 of 4 equal
     - 7 of 7 equal (abstract, six models)
   * - Own checks
     - 17 targets
     - 21 targets, the abstract check and the trial added with their faults
   * - Checks passed
     - 30 (with ``--record``), 31 (``--release``)
     - 30 (with ``--record``), 31 (``--release``)

Not checked
-----------

Sign-off does not judge the abstract's pin access, the models against the
layout or the trial, which the own checks before it cover (run 12). No
chip-level DRC or LVS of a merged GDS was run. The stricter antenna deck of the
kit's notes was not run.
