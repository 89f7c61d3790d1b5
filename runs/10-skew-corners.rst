10 SRAM clock leads at the sign-off corners
===========================================

The routed layout of run 08 was not rebuilt. Its 18 SRAM clock leads were
measured again with the parasitics that sign-off extracts from it, one SPEF for
each corner: slow with maximum RC (capacitance times 1.12), typical, and fast
with minimum RC (times 0.88). ``make check-skew-corners`` was pointed at those
files through ``SKEW_SPEF_slow``, ``SKEW_SPEF_typ`` and ``SKEW_SPEF_fast``, and
timed each corner in a session of its own. The three sessions took 17 s on 4
threads.

.. code-block:: text

   corner clock     registers  insertion_ns  mean_ns  skew_ns  result
   slow  clk_smp       11797         2.048    1.962    0.175  PASS
   slow  clk_mem         696         2.117    2.074    0.090  PASS
   slow  gen_band[1].band_unit.gen_bank[0].memory.memory/A_CLK          0.900    1.006   +0.106  PASS
   misses 0

Every lead stayed within 0.15 ns of its target at every corner, so the schedule
and its limit are unchanged. The sign-off parasitics make every tree slower
than the flow's extraction does, by 0.07 ns on the mean register arrival of
clk_smp at the slow corner, and the SRAM trees slow down by about as much. No
lead moved by more than 0.026 ns (``B_CLK`` of band 1, bank 0, slow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow extraction
     - Sign-off parasitics
   * - Insertion, mean arrival, slow: clk_smp
     - 1.969, 1.891 ns
     - 2.048, 1.962 ns
   * - Insertion, mean arrival, slow: clk_mem
     - 2.061, 2.011 ns
     - 2.117, 2.074 ns
   * - ``B_CLK`` lead error, slow
     - -0.046 to -0.008 ns
     - -0.034 to +0.012 ns
   * - ``B_CLK`` lead error, typical
     - -0.043 to -0.020 ns
     - -0.040 to -0.013 ns
   * - ``B_CLK`` lead error, fast
     - -0.047 to -0.032 ns
     - -0.045 to -0.029 ns
   * - ``A_CLK`` lead error, slow
     - +0.048 to +0.095 ns
     - +0.053 to +0.106 ns
   * - ``A_CLK`` lead error, typical
     - +0.037 to +0.068 ns
     - +0.048 to +0.081 ns
   * - ``A_CLK`` lead error, fast
     - -0.004 to +0.016 ns
     - +0.011 to +0.030 ns
   * - Largest error
     - +0.095 ns, ``A_CLK`` band 2, bank 0, slow
     - +0.106 ns, ``A_CLK`` band 1, bank 0, slow

The largest error is on the write side, where every routed lead is longer than
its target. The flow set the clk_mem lead to 0.876 ns with placement parasitics
(run 08), and the routed trees add about 0.1 ns to it. With the offset limit set
to 0.10 ns in a copy of the schedule, the report gives the tree of that pin:

.. code-block:: text

   slow  gen_band[1].band_unit.gen_bank[0].memory.memory/A_CLK          0.900    1.006   +0.106  FAIL
            2.074  mean of registers                clk_mem
            0.000  port                             clk_mem
            0.279  sg13g2_buf_8                     sram_clk_mem_root/X
            0.388  sg13g2_inv_16                    clkbuf_0_sram_clk_mem/Y
            0.483  sg13g2_inv_16                    clkbuf_1_0_0_sram_clk_mem/Y
            0.595  sg13g2_inv_16                    clkbuf_2_0_0_sram_clk_mem/Y
            0.794  sg13g2_buf_2                     clkbuf_3_0_0_sram_clk_mem/X
            0.895  sg13g2_inv_4                     clkbuf_4_0__f_sram_clk_mem/Y
            1.064  sg13g2_buf_8                     clkbuf_leaf_1_sram_clk_mem/X
            1.067  RM_IHPSG13_2P_512x32_c2_bm_bist  gen_band[1].band_unit.gen_bank[0].memory.memory/A_CLK

The flow's extraction gave the same figures whether the three corners were
timed in one session or in three, and so did the sign-off parasitics with each
corner's SPEF read for its own corner. The check keeps one session per corner
because sign-off times its corners that way.

A trial with the hand-off extraction (``make handoff-spef`` into a folder of
its own) passed as well, with the largest error +0.107 ns (``A_CLK`` band 2,
bank 0, slow) and no lead more than 0.013 ns from the figures above.

``make check-skew-corners-fault`` moved the fast target of the first ``A_CLK``
to 1.00 ns. The fast session failed with ``misses 1`` and listed the tree of
that pin, and the slow and typical sessions passed. A copy of the fast SPEF
without the net ``clknet_leaf_7_sram_clk_mem`` was refused before any lead was
measured.

The committed target reads the hand-off SPEF, which ``make handoff`` extracts
from the same layout, and runs in ``make ci`` and before sign-off. Its figures
are the ones in the skew schedule: every lead within 0.15 ns at every corner,
the largest error +0.107 ns on ``A_CLK`` of band 2, bank 0 at the slow corner.
The skew schedule's tree figures were not checked against sign-off, which does
not judge the leads.
