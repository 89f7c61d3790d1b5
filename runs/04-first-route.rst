04 First routed layout and the first measured tree
==================================================

With the chain order mended, the same scratch copy ran through global and
detailed routing to GDS in about three minutes of layout time. Global routing
left no overflow, the router finished with no violation and antenna repair had
nothing left after it.

.. code-block:: text

   [INFO CTS-0901]  Latency 1827.2 - 1920.0 ps, skew 92.8 ps, largest slew at a register 85.9 ps   (clk_smp)
   [INFO CTS-0901]  Latency 831.7 - 836.3 ps, skew 4.6 ps, largest slew at a register 134.3 ps     (sram_clk_smp)
   [INFO FLW-0943] clk_smp SRAM lead 0.804 ns, target 1.000 ns
   [INFO FLW-0943] clk_mem SRAM lead 0.533 ns, target 0.900 ns
   [INFO DRT-0199]   Number of violations = 0.

This run measured the tree that sets the typical and fast targets of the skew
schedule. With the SRAM trees built beside the register trees and buffers at
the register roots, the routed leads were as follows (flow extraction, all
nine pins of each kind within 35 ps of each other).

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``B_CLK``
     - 1.04 to 1.07
     - 0.66 to 0.68
     - 0.44 to 0.46
   * - ``A_CLK``
     - 0.89 to 0.91
     - 0.57 to 0.58
     - 0.39 to 0.39

Two faults showed in the routed reports.

- Shift mode missed hold at the fast corner by 46 ps (two endpoints, TNS
  -0.059 ns), from ``scan_in`` straight into the first register of a chain.
  Functional mode cuts ``scan_in``, and the flow's constraints inherited that
  cut, so hold repair never saw these paths. ``flow/flow.sdc`` now takes the
  cut back with ``unset_path_exceptions``.
- The layout tool's ``check_setup`` listed 23 unconstrained endpoints in
  ``func`` and 9 in ``shift``, where the early sign-off run had found none. They
  were seven unused ``traj_data`` inputs, the 16 chain heads' ``SCD`` pins in
  functional mode, and, in shift mode, two synchroniser inputs that only
  ``set_max_delay`` bounds. The route report now leaves these
  classes out and counts what remains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - Setup WNS, func, slow (flow extraction)
     - +0.670 ns
   * - Hold, func, fast
     - +0.069 ns
   * - Hold, shift, fast
     - -0.046 ns
   * - Overflow, router violations
     - 0, 0
   * - Standard-cell area
     - 2.109 mm2
   * - Hold cells
     - 617 cells, 5,968 um2 (0.28%)

Not checked: sign-off, and the clock slew and port budgets of this layout.
