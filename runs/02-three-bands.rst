02 Placement with three bands
=============================

With ``NUM_BANDS`` = 3 the scan netlist's cell area is 1.957 mm2, and the
outline at 65% starting utilization and 1.25:1 is a core of 2525.76 x 2018.52 um
in a die of 2575.68 x 2056.32 um (5.30 mm2). The band pitch is 672.84 um: a
219.77 um row of three SRAMs and a 453 um logic strip. Placement gave 136,456
cells, 2.056 mm2 and 66.9% utilization.

.. code-block:: text

   clock         wns_ns      tns_ns   failing endpoints
   clk_smp       -0.400     -10.650        86     23728
   clk_mem        1.330       0.000         0      1911

The worst paths are the Farrow filter's Horner multiply
(``farrow.mu_pipe[7][1]`` to ``farrow.gen_channel[1].floor1[20]``), a CORDIC
stage with two iterations (``rotator.cordic_z[4][2]`` to
``rotator.cordic_y[5][14]``, -0.399 ns) and the rotator's complex multiply
(``farrow.y_channel[1][2]`` to ``rotator.w_q[20]``, -0.36 ns). Each is a stage
whose logic is longer than its neighbours', so the fix is in the RTL: the stage
boundaries move within the fixed 22-cycle latency.

Holding each band's cells inside its row cost 2 to 3 ns of WNS, because the
strips are too narrow for a band's datapath beside its macros, so the rows are
set by the macros and pins alone.

Fast-corner hold before any repair: clk_smp -0.12 ns (including the SRAM
address pins) and clk_mem -0.13 ns.

Not run: clock tree, routing, hold repair and sign-off.
