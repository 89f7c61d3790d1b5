06 Retimed RTL to GDS, and the first full sign-off
==================================================

The RTL of commit ``36f1d81`` (CORDIC one iteration a stage, shorter tracker
jump check) went through the whole flow with the port buffers of run 05, and
then through the sign-off command in full. Synthesis gave 13,082 registers and
1.928 mm2 of scan cell area, so the outline shrank to 2567.52 x 2044.98 um
(5.25 mm2), and the feed points of the IR check were written again from the
new DEF.

.. code-block:: text

   [INFO FLW-0925] 32 scan port buffers added, 579 port buffers kept from repair
   [INFO FLW-0943] clk_smp SRAM lead 0.979 ns, target 1.000 ns
   [INFO FLW-0943] clk_mem SRAM lead 0.859 ns, target 0.900 ns
   Total          3349843        793118           23.68%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The flow took 1 minute 40 s of layout time from floorplan to GDS (the tree
step 45 s, detailed routing 7 s). The physical checks of the sign-off command
passed: placement, macros, grid, routing, antenna, power, IR, LVS, parasitics,
corners, slack, clocks, electrical, and the constraint checks. So did the
equivalence of the final netlist with the synthesized one and with the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - Setup WNS, func, slow (flow extraction)
     - +0.699 ns
   * - Hold, func and shift, fast (flow extraction)
     - +0.076 ns, +0.044 ns
   * - Insertion delay, slow: clk_smp, clk_mem, clk_ring
     - 1.998, 1.900, 1.017 ns
   * - Skew, slow: clk_smp, clk_mem, clk_ring
     - 0.137, 0.072, 0.033 ns
   * - ``B_CLK`` lead, slow, typical, fast
     - 0.94 to 0.97, 0.61 to 0.62, 0.42 ns
   * - ``A_CLK`` lead, slow, typical, fast
     - 0.89 to 0.91, 0.55 to 0.57, 0.37 to 0.39 ns
   * - Hold cells
     - 844 cells, 7,564 um2 (0.37% of 2.060 mm2)
   * - Overflow, router violations
     - 0, 0
   * - Wire, vias
     - 5.82 m, 1.01 million

One fault of the flow showed in its own logs. Timing ``scan_in`` again in the
flow had taken back the setup side of its cut too, and the 16 ns shift budget
of those inputs then missed the functional periods by up to 10.3 ns at 15 chain
heads. Repair after the tree and after global routing chased them in vain and
left hold at one chain head 14 ps short of its margin (RSZ-0064). The flow now
takes back only the hold side (``unset_path_exceptions -hold``), which run 07
uses.

The sign-off run took 67 minutes, most of it in the kit's DRC deck with the
extra rules (4,032 s, no marker). Its verdict was FAIL. Apart from rows of
``signoff/pending`` under which nothing failed any more, the misses were not in
the layout.

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 13 s
           fail run/test=resets: BENCH FAIL, after: MISMATCH resets: edge 18320: band 1: no playback word
           accepted by the first epoch of its session
   OPEN  structure    5 of 6 items passed, 77 s
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": traj_data[52] ...
   OPEN  crossings    4 of 7 items passed, 252 s
           fail unlisted/func: 403 crossings with no [[crossing]] entry
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=199 period_ns=7.82 setup_slack_ns=0.58236 hold_slack_ns=0.051182

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 06
   * - Setup slack, func: slow, typical, fast
     - +0.582, +2.050, +2.657 ns
   * - Hold slack, func: slow, typical, fast
     - +0.257, +0.135, +0.065 ns
   * - Hold slack, shift: slow, typical, fast
     - +0.223, +0.119, +0.051 ns
   * - Clock latency, skew, port skew, clock slew
     - 2.028 ns, 0.129 ns, 0.067 ns, 62 ps
   * - Power (workload, typical), IR drop
     - 199 mW, 0.114% (1.37 mV)
   * - Router violations, DRC markers
     - 0, 0

The bench failure (``test=resets``) also stopped coverage and mutants and
failed the gate-level runs of both netlists. It came from the RTL and was
mended in commit ``9849b3e``. The unread inputs are the reserved bits of the
trajectory word, now listed under ``[[allow]]``. The crossings need their
``[[crossing]]`` entries, which are listed in ``signoff/pending``. ``record``
needs a run with ``--record``.
