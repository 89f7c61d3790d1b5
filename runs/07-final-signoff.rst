07 Hold side of scan_in only, and the second full sign-off
==========================================================

The RTL of commit ``85779d4`` (with the session fix of ``9849b3e``) went
through the flow with ``scan_in`` timed for hold alone. Synthesis gave 120,658
cells and 13,082 registers, and the outline 2569.44 x 2044.98 um (5.25 mm2).
The make run took about 9 minutes on 8 threads: 4 for synthesis, under 3 from
floorplan to GDS (the tree step 79 s, detailed routing 9 s) and one for the
routed reports, the skew check and the picture.

.. code-block:: text

       final |    2845 |    6859 |     1309 |      0 |   260 |    -0.2% |    1.040 |        0.0 |      0 | ...rotator.w_q[19]/D
   [INFO RSZ-0032] Inserted 486 hold buffers.
   Total          3351541        811129           24.20%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Repair after the tree no longer met the 15 chain heads that setup could never
close, and hold repair reached its 0.1 ns margin everywhere (no RSZ-0064).

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Run 06
     - Run 07
   * - Setup WNS, func, slow
     - +0.699 ns
     - +0.876 ns
   * - Hold, func and shift, fast
     - +0.076, +0.044 ns
     - +0.050, +0.050 ns
   * - Insertion, skew, clk_smp slow
     - 1.998, 0.137 ns
     - 2.072, 0.191 ns
   * - ``B_CLK`` lead, slow (target 1.00 ns)
     - 0.94 to 0.97 ns
     - 0.90 to 0.94 ns
   * - ``A_CLK`` lead, slow (target 0.90 ns)
     - 0.89 to 0.91 ns
     - 0.97 to 1.01 ns
   * - Hold cells
     - 844 cells, 7,564 um2 (0.37%)
     - 582 cells, 5,080 um2 (0.25%)
   * - Standard-cell area
     - 2.060 mm2
     - 2.051 mm2
   * - Wire, vias
     - 5.82 m, 1.01 million
     - 5.95 m, 1.00 million

The leads are set at the tree step with placement parasitics, to within half a
buffer (about 65 ps) of their targets, and routing moved them by up to 60 ps
more. The worst routed error is -0.101 ns (``B_CLK``, slow), within the 0.15 ns
of the schedule but with less room than run 06 had.

The full sign-off of this layout (run with ``--record``, 85 minutes, the DRC
deck 5,011 s) passed 27 checks. Bench, coverage, mutants and the gate-level
runs now pass on the mended RTL, and the reserved trajectory bits are listed.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 384 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pb_valid[2]
   OPEN  crossings    4 of 7 items passed, 372 s
           fail unlisted/func: 403 crossings with no [[crossing]] entry
   figures: ... power_mw=199.81 period_ns=7.82 setup_slack_ns=0.82207 hold_slack_ns=0.051048
   SIGNOFF FAIL dre (not signed off): 27 passed; failed: electrical; open: crossings

Cause of the electrical miss: the placer leaves some ports without a buffer
(``pb_valid[2]`` went straight to a NAND from placement on), and the port buffer
step of run 05 only added buffers to the scan ports. It now gives a buffer to
every signal port that lacks one of its own and keeps them all from repair.
The crossings have since been given their ``[[crossing]]`` entries in the
sign-off configuration. Both go into run 08.
