16 Release 2.0 sign-off from a clean checkout
=============================================

Commit ``0f5828d`` holds revision B as run 15 built it: ECO 1 in the sources,
the spare groups, the pins from the committed abstract, revision B's views and
its fingerprint. In a fresh clone with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` rebuilt synthesis, the layout and the
hand-off set, ran the project's own checks, each with its planted fault, and
the RTL proof, and then the whole sign-off with the kit's extra DRC rules.
``signoff run signoff/dre.toml --release`` then ran the release bars on the
same build. Both ran alone on the machine, on 8 threads.

The rebuilt layout matched the committed fingerprint in all 44 items: the
database and DEF digests, every GDS layer and the placement of cells, and the
tool versions and thread count. The routed DEF is the one that run 15 built in
another folder.

Setup slack fell by 93 ps from release 1.2's, on a Farrow to rotator path of
band 2, and is still positive at every corner; no violation was left to fix.
The IR drop rose from 0.120% to 0.158% with the new placement, against the 3%
limit. Nothing failed in the sign-off run, so no path needed a fix.

One start failed. The first clean run, on commit ``7b0f1cf``, stopped in the
own checks at the planted equivalence fault: the planter flips the gate that
drives ``capture_bus.first_stage[5]``, and in revision B's layout that gate is
a hold delay cell, which it had no opposite for. The planter now turns a hold
delay cell into an inverter, the checker refuted the planted netlist at
``pt_out[5]`` in 188 s, and the run was started again from a new clone. In
that run the equivalence checker proved the routed netlist equal to the RTL in
368 s.

.. code-block:: text

   44 passed, 0 failed                        (rebuild against signoff/dre.fingerprint)
   PASS chains: 16 chains as reported, every spare flip-flop on a chain of its clock
   15 passed, 0 failed in 19.4 s              (spare report)
   hold cells 6831 um2, 0.33% of it, budget 2.00%
   worst SRAM clock lead error +0.114 ns (slow), +0.054 (typical), -0.053 (fast); misses 0
   PASS abstract check, 0 failures, 22 s
   trial PASS
   SCAN PASS: 16 chains
   XCHECK PASS: every output and state register known at every sample after release
   paired: exit 0 after 2 s                   (RTL proof, 33025 compare points)
   reset: exit 0 after 114 s                  (RTL proof, 3125 compare points)

.. code-block:: text

   PASS  bench        17 of 17 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  rtl          7 of 7 items passed, 2260 s
           note: not a full proof: 1874 of 42286 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 9152 s
   PASS  faults       1 of 1 items passed, 77 s
   SIGNOFF PASS dre: 31 passed; not applicable: frozen, levels, record
   make signoff: 3:04:33 wall, 2 h 33 min of it in the sign-off command

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2240 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS dre: 32 passed; not applicable: frozen, levels
   release: 38:52 wall

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 14)
     - Release 2.0 (run 16)
   * - Setup slack, func, slow
     - +0.784 ns
     - +0.691 ns
   * - Hold slack, func and shift, fast
     - +0.051 ns (input ports)
     - +0.065 ns (input port ``traj_data[3]``)
   * - Hold slack, slow
     - not recorded
     - +0.240 ns (a spare flip-flop's scan hop)
   * - Placed cells
     - 135,937
     - 136,191, of which 1,616 spares
   * - Standard-cell area, utilization of the core
     - 2.071 mm2, 67.8%
     - 2.077 mm2, 67.9%
   * - Power (workload, typical)
     - 202.26 mW
     - 201.38 mW
   * - IR drop
     - 0.120%
     - 0.158%
   * - Clock skew, insertion delay (slow)
     - 0.180 ns, 2.073 ns
     - 0.169 ns, 2.038 ns
   * - SRAM clock leads, worst error
     - 0.106 ns
     - 0.114 ns
   * - Hold-buffer area
     - 0.36%
     - 0.33%
   * - Synthesized cells
     - 120,667
     - 120,667
   * - Coverage, mutants
     - 99.9% / 99.3%, 28 of 30 and 19 of 20
     - 99.9% / 99.3%, 28 of 30 and 19 of 20
   * - RTL bench time
     - 36.9 s
     - 23.9 s

Not run here: a metal-only fix on the spares, chip-level DRC and LVS of a
merged layout, and the gate-level cost of the count case on another machine.
