08 A buffer at every port, and the third full sign-off
======================================================

Same RTL as run 07 (commit ``85779d4``), on the frozen outline of 2519.52 x
2007.18 um of core, with the port buffer step giving a buffer to every signal
port that the placer left without one.

.. code-block:: text

   [INFO FLW-0925] 34 port buffers added, 580 port buffers kept from repair
   [INFO FLW-0943] clk_smp SRAM lead 0.953 ns, target 1.000 ns
   [INFO FLW-0943] clk_mem SRAM lead 0.876 ns, target 0.900 ns
   Total          3351541        810459           24.18%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Besides the 32 scan ports, two functional inputs had no buffer after
placement. From synthesis already done, the flow took 3 minutes 30 s on 8
threads to the routed reports.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Run 07
     - Run 08
   * - Setup WNS, func, slow
     - +0.876 ns
     - +0.893 ns
   * - Hold, func and shift, fast
     - +0.050 ns
     - +0.061 ns
   * - Insertion, skew, slow: clk_smp
     - 2.072, 0.191 ns
     - 1.969, 0.168 ns
   * - Insertion, skew, slow: clk_mem
     - 1.994, 0.068 ns
     - 2.061, 0.092 ns
   * - ``B_CLK`` lead error, slow, typical, fast
     - -0.101 to -0.058 ns
     - -0.046 to -0.008, -0.043 to -0.020, -0.047 to -0.032 ns
   * - ``A_CLK`` lead error, slow, typical, fast
     - +0.070 to +0.108 ns
     - +0.048 to +0.095, +0.037 to +0.068, -0.004 to +0.016 ns
   * - Hold cells
     - 582 cells, 5,080 um2 (0.25%)
     - 864 cells, 7,521 um2 (0.36%)
   * - Standard-cell area
     - 2.051 mm2
     - 2.071 mm2
   * - Overflow, router violations
     - 0, 0
     - 0, 0

The full sign-off of this layout ran with ``--record`` in 81 minutes (the DRC
deck with the extra rules 4,819 s, LVS 1,143 s, RTL proof 1,315 s) and passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 289 s
   PASS  crossings    10 of 10 items passed, 272 s
   PASS  drc          3 of 3 items passed, 4819 s
   figures: ... cell_area_um2=2.0707e+06 wire_length_um=5.9476e+06 power_mw=202.25 period_ns=7.82
   setup_slack_ns=0.78426 hold_slack_ns=0.050874
   SIGNOFF PASS dre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func
     - +0.784 ns
     - +2.104 ns
     - +2.696 ns
   * - Setup slack, shift
     - +13.516 ns
     - +17.749 ns
     - +20.065 ns
   * - Hold slack, func and shift
     - +0.238 ns
     - +0.123 ns
     - +0.051 ns

Clock latency 2.073 ns, skew 0.175 ns, port skew 0.089 ns, clock slew 54 ps;
202 mW on the workload at the typical corner and 0.120% (1.44 mV) of static
drop from the assumed TopMetal2 feed points; no router or DRC marker. The
figures are in ``runs/signoff.csv``.

Not checked by sign-off: density (the run does not ask for it), the inside of
the SRAMs (black boxes), glitch power, and the skew schedule's leads, which
``make check-skew`` holds (all 54 within 0.1 ns of target). The stricter
antenna deck of the kit's notes was not run.

``make ci`` from an empty build folder took 21 minutes on 8 threads (synthesis,
layout to GDS, routed reports, the sign-off command's quick and early checks,
the netlist checks and each planted fault), and gave the same DEF as this run,
byte for byte.
