19 Release 2.1 sign-off from a clean checkout
=============================================

Commit ``20ab2b1`` holds revision B as run 16 signed it off and ECO 2 as run 17
built it. In a fresh clone with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` rebuilt revision B's synthesis, layout
and hand-off set, ran the project's own checks, each with its planted fault,
and the RTL proof, built ECO 2 on the rebuilt revision B, and ran both whole
sign-offs with the kit's extra DRC rules. Both ended in ``SIGNOFF PASS``, the
fix's own checks passed, and make exited 0 after 2:22:38 wall on 8 threads,
with nothing else on the machine (R29). ``signoff run
signoff/dre_eco2.toml --release`` then ran the release bars on the same build
with ``signoff/pending`` empty.

The run went through these steps, with times from its log:

- 11:21 to 11:40, 19 min: revision B rebuilt, its hand-off set and ECO 2's
  hand-off set built, own checks and RTL proof;
- 11:40 to 12:43: revision B's sign-off; the fix's own checks ran beside it
  and passed;
- 12:43 to 13:44: the fix's sign-off.

``make signoff`` starts the fix's sign-off once 38 GB have stayed free for
5 min, or when revision B's run ends. The free memory never reached 38 GB: in
revision B's DRC tail the sign-off command's own process held 11.5 GB and the
DRC process 4.7 GB, and about 27 GB stayed free. The fix's run therefore started
when revision B's ended, and the machine's used memory peaked at 35.9 GB at
12:54, with the fix's run alone. The two runs could not have shared the
machine's 47 GB, so the recipe saved no time here.

The rebuilt revision B matched its fingerprint, and the fix's start and its
result matched theirs. The mapping of the fix is run 17's, item for item:

.. code-block:: text

   44 passed, 0 failed                        (revision B against signoff/dre.fingerprint)
   44 passed, 0 failed                        (the fix against signoff/dre_eco2.fingerprint)
   masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   10 base layers unchanged
   used_spares 6
   touched_nets 13
   antenna_rounds 0
   gate                       spare                    master            distance     setup      hold
   strobe_local               spare_35_inv_0           sg13g2_inv_1          70.6     0.981     0.196
   decoder.strobe_previous    spare_35_flop            sg13g2_sdfrbp_1       85.7     2.551     0.196
   epoch_edge_n               spare_35_nand2           sg13g2_nand2_1        94.3     0.981     0.321
   epoch_edge_drive           spare_35_buf             sg13g2_buf_4          74.6     0.981     0.321
   ident_bit4_n               spare_47_nor2            sg13g2_nor2_1        112.9    34.808     0.509
   ident_bit4                 spare_47_inv_0           sg13g2_inv_1         134.7    34.808     0.509
   copy gate enable   slow_1p08V_125C func  setup   1.158  hold   1.919
   copy gate enable   fast_1p32V_m40C func  setup   2.703  hold   0.711
   strobe_previous D  slow_1p08V_125C func  setup   2.686  hold   0.366
   strobe_previous D  fast_1p32V_m40C func  setup   3.304  hold   0.097

The own checks of revision B and of the fix:

.. code-block:: text

   hold cells 6831 um2, 0.33% of it, budget 2.00%          (both)
   PASS abstract check, 0 failures, 8 s                    (revision B; the fix 9 s)
   trial PASS                                              (both)
   PASS chains: 16 chains as reported, every spare flip-flop on a chain of its clock
   15 passed, 0 failed in 7.0 s                            (revision B's spare report)
   PASS used: 6 spares listed in build/eco2/reports/used_spares.txt, every input connected
   16 passed, 0 failed in 8.0 s                            (the fix's spare report)
   SCAN PASS: 16 chains                                    (both)
   XCHECK PASS: every output and state register known at every sample after release   (both)
   paired: exit 0 after 1 s                                (RTL proof, 33025 compare points)
   reset: exit 0 after 56 s                                (RTL proof, 3125 compare points)

The equivalence checker proved revision B's routed netlist equal to its RTL in
391 s and the fixed netlist equal to the patched RTL in 227 s. Every planted
fault failed its check as expected.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 3664 s
   PASS  faults       1 of 1 items passed, 34 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dre: 31 passed; not applicable: frozen, levels, record

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 1200 s
           note: not a full proof: 1890 of 42289 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 37 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dre_eco2: 32 passed; not applicable: levels, record
   ECO 2 checks passed (build/eco2/signoff-checks.log)
   make signoff: 2:22:38 wall, exit 0

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1270 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS dre_eco2: 33 passed; not applicable: levels
   release: 29:55 wall

The figures of the fix against release 2.0, from the sign-off figures of this
run unless the row names another source:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 16)
     - Release 2.1 (this run)
   * - Setup slack (WNS), func, slow
     - +0.691 ns
     - +0.691 ns
   * - Setup TNS
     - 0.0 ns
     - 0.0 ns
   * - Hold slack, func and shift, fast
     - +0.065 ns (``traj_data[3]``)
     - +0.065 ns (``traj_data[3]``, 17 fs less)
   * - Strobe to copy gate enable, setup, slow (own report)
     - +1.531 ns (run 17)
     - +1.158 ns
   * - New register's D, hold, fast (own report)
     - +0.141 ns at ``epoch`` (run 17)
     - +0.097 ns
   * - Placed cells
     - 136,191
     - 136,191, none added, removed, moved or resized
   * - Nets rerouted, wire added
     - none
     - 13, 469 um (run 17); the sign-off's wire length rose by 460 um, to its
       10 um resolution
   * - Timed endpoints
     - 74,631
     - 74,633 (the new register's D and its scan input)
   * - Power (workload, typical)
     - 201.38 mW
     - 201.38 mW
   * - IR drop
     - 0.158%
     - 0.158% (run 18; the ``ir`` check passed here)
   * - Masks changed
     - all layers (full-layer build)
     - Metal1 to Metal5, Via1 to Via4

Not run here: a chip-level DRC and LVS of a merged layout. The fix's first edge
after reset and the copy gate's enable cannot be seen at the ports and rest on
the equivalence proof.
