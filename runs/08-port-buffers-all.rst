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
